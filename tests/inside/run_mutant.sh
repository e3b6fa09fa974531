#!/bin/bash
# Build the bench with the inside checks on a copy of the RTL that carries one of the sign-off
# mutants that the sign-off bench lets survive, and show which runs fail and on which check.
# Usage: tests/inside/run_mutant.sh NAME WORK_DIR   (NAME: ctx16_host, done_q158)
# Exits 0 when at least one run fails, since the mutant is then caught, and 1 when all pass.
set -e
cd "$(dirname "$0")/../.."
name=$1
work=$2
if [ -z "$name" ] || [ -z "$work" ]; then
  echo "usage: $0 ctx16_host|done_q158 WORK_DIR"; exit 2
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
  *)
    echo "run_mutant: unknown mutant $name"; exit 2;;
esac
sed -i "s/$from/$to/" "$work/$file"
if cmp -s "$file" "$work/$file"; then
  echo "run_mutant: the mutation of $name did not apply to $file"; exit 2
fi
diff "$file" "$work/$file" || true
set +e
(cd "$work" && BENCH_INSIDE=1 BENCH_BUILD=build/tb bash tb/run_bench.sh)
status=$?
set -e
grep -h "^ERROR" "$work"/build/tb/*.log | sed 's/^ERROR [0-9]* cycle [0-9]*: //' | sort | uniq -c | sort -rn | head -5 || true
if [ "$status" -eq 0 ]; then
  echo "run_mutant: $name SURVIVES the bench with the inside checks"; exit 1
fi
echo "run_mutant: $name caught"
