#!/bin/bash
# Build the bench with the inside checks on a copy of the RTL that carries one of the sign-off
# mutants that the sign-off bench lets survive, and show which runs fail and on which check.
# Usage: tests/inside/run_mutant.sh NAME WORK_DIR   (NAME: ctx16_host, done_q158, host_valid_reset, awvalid_end_soon)
# Exits 0 when at least one run fails, since the mutant is then caught, and 1 when all pass.
set -e
cd "$(dirname "$0")/../.."
name=$1
work=$2
if [ -z "$name" ] || [ -z "$work" ]; then
  echo "usage: $0 ctx16_host|done_q158|host_valid_reset|awvalid_end_soon WORK_DIR"; exit 2
fi
rm -rf "$work"
mkdir -p "$work"
cp -r rtl sim tb tests model "$work"/
case "$name" in
  ctx16_host)
    # Bit 4 of the constant 16 inverted in context 16's host gate enable
    file=rtl/context_array.sv
    from=".enable      (host_valid \&\& (host_ctx == 6'(i))),"
    to=".enable      (host_valid \&\& (host_ctx == ((i == 16) ? 6'd0 : 6'(i)))),";;
  done_q158)
    # The queue compare of queue 158's completion inverted
    file=rtl/queue_state.sv
    from="assign is_done\[q\]   = done_valid \& (done_queue == 8'(q));"
    to="assign is_done[q]   = done_valid \& ((done_queue == 8'(q)) ^ (q == 158));";;
  host_valid_reset)
    # The reset of the host page write inverted, so no host page is written out of reset
    file=rtl/translation_unit.sv
    from="    if (!rst_n) begin\n      host_valid <= 1'b0;"
    to="    if (rst_n) begin\n      host_valid <= 1'b0;";;
  awvalid_end_soon)
    # The end condition of a post's AW valid stuck at 1
    file=rtl/dma_engine.sv
    from="(~end_write_soon \& (post_skid_valid | post_head))"
    to="(1'b1 \& (post_skid_valid | post_head))";;
  *)
    echo "run_mutant: unknown mutant $name"; exit 2;;
esac
sed -i -z "s/$from/$to/" "$work/$file"
if cmp -s "$file" "$work/$file"; then
  echo "run_mutant: the mutation of $name did not apply to $file"; exit 2
fi
diff "$file" "$work/$file" || true
# Run the bench's 12 runs and the directed runs of tests/inside, as make inside does
runs=("+test=workload" "+test=records" "+test=drops" "+test=park_wrap" "+test=replay" "+test=offsets"
      "+test=resets" "+test=sync" "+test=control" "+test=early_free" "+test=stress +seed=1" "+test=stress +seed=2"
      "+test=w_rate" "+test=bready" "+test=hit_replay" "+test=aw_queue" "+test=replay_count")
set +e
(cd "$work" && BENCH_INSIDE=1 BENCH_BUILD=build/tb bash tb/run_bench.sh "${runs[@]}")
status=$?
set -e
grep -h "^ERROR" "$work"/build/tb/*.log | sed 's/^ERROR [0-9]* cycle [0-9]*: //' | sort | uniq -c | sort -rn | head -5 || true
if [ "$status" -eq 0 ]; then
  echo "run_mutant: $name SURVIVES the bench with the inside checks"; exit 1
fi
echo "run_mutant: $name caught"
