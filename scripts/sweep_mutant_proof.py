#!/usr/bin/env python3
# Sweep mutant proof

import argparse
import os
import re
import subprocess
import sys
import time

ROOT = os.path.abspath(os.path.join(os.path.dirname(__file__), ".."))
ORIGINAL = "seq_write = ~sweep_last;"
MUTATED = "seq_write = 1'b1;"

OUTPUTS = [
    ("hot_enable", 1), ("hot_buffer_posted", 1), ("hot_bind_slot", 2), ("check_write_ptr", 3),
    ("check_full_now", 1), ("check_full_next", 1), ("retire_slot", 2), ("ready_group", 16),
    ("ready_index", 64), ("ready_slot", 32), ("drop_room", 1), ("reg_resp_valid", 1), ("reg_resp_rdata", 32),
]

INPUTS = [
    ("rst_n", 1), ("scan_en", 1), ("first_accept", 1), ("first_queue", 8), ("bind_valid", 1), ("bind_queue", 8),
    ("check_load", 1), ("check_queue", 8), ("post_valid", 1), ("post_queue", 8), ("post_next", 3),
    ("retire_check_queue", 8), ("commit_valid", 1), ("commit_queue", 8), ("done_valid", 1), ("done_queue", 8),
    ("done_slot", 2), ("drop_a_valid", 1), ("drop_a_queue", 8), ("drop_b_valid", 1), ("drop_b_queue", 8),
    ("reg_req_valid", 1), ("reg_req_write", 1), ("reg_req_addr", 10), ("reg_req_wdata", 32),
]

BOXES = """(* blackbox *)
module fakeram_256x128 (
  input          clk,
  input          ce_in,
  input          we_in,
  input  [7:0]   addr_in,
  input  [127:0] wd_in,
  output [127:0] rd_out
);
endmodule
"""


def width(bits):
    return "" if bits == 1 else "[%d:0] " % (bits - 1)


# Both copies side by side, with the outputs that count in every cycle compared here
def miter_text():
    ports = ["  input  logic         clk"]
    ports += ["  input  logic %s%s" % (width(bits), name) for name, bits in INPUTS]
    ports += ["  output logic [5:0]   bind_device_a", "  output logic [5:0]   bind_device_b",
              "  output logic         others_equal"]
    lines = ["module sweep_miter (", ",\n".join(ports), ");"]
    for name, bits in OUTPUTS:
        lines.append("  logic %s%s_a, %s_b;" % (width(bits), name, name))
    for module, instance, tag in (("queue_state", "orig", "a"), ("queue_state_mutant", "mut", "b")):
        connections = [".clk(clk)"] + [".%s(%s)" % (name, name) for name, _ in INPUTS]
        connections += [".bind_device(bind_device_%s)" % tag]
        connections += [".%s(%s_%s)" % (name, name, tag) for name, _ in OUTPUTS]
        lines.append("  %s %s (%s);" % (module, instance, ", ".join(connections)))
    lines.append("  assign others_equal = {%s} == {%s};" % (
        ", ".join(name + "_a" for name, _ in OUTPUTS), ", ".join(name + "_b" for name, _ in OUTPUTS)))
    lines.append("endmodule")
    return "\n".join(lines) + "\n"


# The paired macro and the properties
# Both macros start from zeros and, as long as the first property holds, receive the same writes or
# a write of the word that row 0 already holds, so they keep equal contents. One free word therefore
# serves every read the two copies make together, and a read by the mutant alone returns row 0,
# which the bench tracks exactly. The device output counts only two cycles after a first beat's
# read, where the block takes it.
def top_text():
    ports = ["  input %s%s" % (width(bits), name) for name, bits in INPUTS] + ["  input [127:0] read_word"]
    connections = [".clk(clk)"] + [".%s(%s)" % (name, name) for name, _ in INPUTS]
    connections += [".bind_device_a(bind_device_a)", ".bind_device_b(bind_device_b)", ".others_equal(others_equal)"]
    connections += [".\\orig.%s (%s_a)" % (name, name) for name in ("step", "sweep_addr", "sweep_issued", "first_taken")]
    for tag in ("a", "b"):
        connections += [".macro_%s_clk(clk_%s)" % (tag, tag), ".macro_%s_ce_in(ce_%s)" % (tag, tag),
                        ".macro_%s_we_in(we_%s)" % (tag, tag), ".macro_%s_addr_in(addr_%s)" % (tag, tag),
                        ".macro_%s_wd_in(wd_%s)" % (tag, tag), ".macro_%s_rd_out(rd_%s)" % (tag, tag)]
    return """module proof_top (
%s
);
  reg clk = 1'b0;
  always @($global_clock) clk <= !clk;

  wire [5:0] bind_device_a, bind_device_b;
  wire others_equal, clk_a, clk_b, ce_a, we_a, ce_b, we_b;
  wire [7:0] addr_a, addr_b;
  wire [127:0] wd_a, wd_b;
  wire [2:0] step_a;
  wire [7:0] sweep_addr_a;
  wire sweep_issued_a, first_taken_a;
  reg [127:0] rd_a = 128'd0, rd_b = 128'd0, row0 = 128'd0;

  sweep_miter u_miter (%s);

  always @(posedge clk) begin
    if (ce_a) rd_a <= read_word;
    if (ce_b) rd_b <= ce_a ? read_word : row0;
    if (ce_a && we_a && addr_a == 8'd0) row0 <= wd_a;
  end

  wire same_access = (ce_a == ce_b) && (!ce_a || (we_a == we_b && addr_a == addr_b && (!we_a || wd_a == wd_b)));
  wire held_write = ce_b && we_b && !ce_a && addr_b == 8'd0 && wd_b == row0;

  reg first_1 = 1'b0, first_2 = 1'b0;
  always @(posedge clk) begin
    first_1 <= first_accept && rst_n;
    first_2 <= first_1 && rst_n;
  end

  always @* begin
    assert (same_access || held_write);
    assert (others_equal);
    if (first_2) assert (bind_device_a == bind_device_b);
  end

  // Lemmas that make the properties inductive
  // In the sweep the write data is zero and row 0 holds zero once its write has landed. The read
  // words differ only from the mutant's write to the next access, in the sweep, idle or read step.
  wire sweeping = step_a == 3'd0 && sweep_issued_a;

  always @* begin
    if (sweeping) assert (wd_a == 128'd0);
    if (sweeping && !(sweep_addr_a == 8'd0 && first_taken_a))
      assert (row0 == 128'd0 || (sweep_addr_a == 8'd0 && ce_a && we_a && addr_a == 8'd0));
    if (rd_a != rd_b) assert (step_a == 3'd0 || step_a == 3'd1 || (step_a == 3'd2 && ce_a && ce_b));
  end
endmodule
""" % (",\n".join(ports), ", ".join(connections))


EVERT = """read_verilog -sv -lib boxes.v
read_slang --top sweep_miter -j 1 --single-unit --ignore-timing --ignore-assertions {rtl}/queue_state.sv queue_state_mutant.sv {rtl}/clock_gate.sv {sim}/ICGx2_ASAP7_75t_L.sv {rtl}/sram_256x128.sv miter.sv
hierarchy -top sweep_miter
proc
flatten
cd sweep_miter
rename orig.u_sram.u_macro macro_a
rename mut.u_sram.u_macro macro_b
cd ..
expose -evert -sep _ c:macro_a c:macro_b
expose -sep _ w:orig.step w:orig.sweep_addr w:orig.sweep_issued w:orig.first_taken
write_rtlil everted.il
"""

# Gated clocks and the latch of each clock gate become logic of one global clock
MODEL = """read_rtlil everted.il
read_verilog -sv -formal proof_top.sv
hierarchy -top proof_top
proc
flatten
memory -nomap
memory_map
opt_clean
setundef -init -zero
opt_clean
scc -select; simplemap; select -clear
clk2fflogic
opt_clean
formalff -setundef -clk2ff -ff2anyinit -hierarchy
chformal -live -fair -cover -remove
opt_clean
setundef -undriven -anyseq
opt -fast
formalff -assume
setattr -unset keep
delete -output
opt -full
techmap
opt -fast
formalff -clk2ff -ff2anyinit
simplemap
dffunmap
aigmap
opt_clean
stat
write_aiger -I -B -zinit -no-startoffset proof.aig
"""

PROVE = "read_aiger proof.aig; fold; strash; scleanup; &get; &lcorr; &scl; &scorr; &put; scleanup; print_stats; pdr -v"


def run(command, log, cwd, seconds=None):
    start = time.time()
    with open(os.path.join(cwd, log), "w") as out:
        try:
            code = subprocess.run(command, cwd=cwd, stdout=out, stderr=subprocess.STDOUT, timeout=seconds).returncode
        except subprocess.TimeoutExpired:
            code = None
    print("  %s: %s in %.0f s" % (log, "time-out" if code is None else "exit %d" % code, time.time() - start))
    return code


def main():
    parser = argparse.ArgumentParser(description="Prove the sweep mutant of the queue state unobservable")
    parser.add_argument("--out", default=os.path.join(ROOT, "build", "proofs", "sweep_mutant"))
    parser.add_argument("--mutated", default=MUTATED, help="statement that replaces '%s'" % ORIGINAL)
    parser.add_argument("--seconds", type=int, default=3600, help="time limit of the proof")
    args = parser.parse_args()
    os.makedirs(args.out, exist_ok=True)

    # Write the mutated copy
    print("writing the mutated copy of the queue state: '%s' becomes '%s'" % (ORIGINAL, args.mutated))
    with open(os.path.join(ROOT, "rtl", "queue_state.sv")) as source:
        text = source.read()
    if text.count(ORIGINAL) != 1:
        print("PROOF FAILED: '%s' found %d times in the queue state" % (ORIGINAL, text.count(ORIGINAL)))
        return 1
    text = text.replace(ORIGINAL, args.mutated)
    text = re.sub(r"^module queue_state \(", "module queue_state_mutant (", text, count=1, flags=re.M)
    files = {"queue_state_mutant.sv": text, "boxes.v": BOXES, "miter.sv": miter_text(), "proof_top.sv": top_text(),
             "evert.ys": EVERT.format(rtl=os.path.join(ROOT, "rtl"), sim=os.path.join(ROOT, "sim")),
             "model.ys": MODEL}
    for name, content in files.items():
        with open(os.path.join(args.out, name), "w") as out:
            out.write(content)

    # Cut the macros out and build the proof model
    print("cutting the macros out of both copies")
    if run(["yosys", "-q", "-l", "evert.log", "evert.ys"], "evert.out", args.out) != 0:
        print("PROOF FAILED: the macros could not be cut out (evert.log)")
        return 1
    print("building the model of one global clock")
    if run(["yosys", "-q", "-l", "model.log", "model.ys"], "model.out", args.out) != 0:
        print("PROOF FAILED: the proof model could not be built (model.log)")
        return 1

    # Prove the properties and lemmas together
    print("proving, at most %d s" % args.seconds)
    code = run(["yosys-abc", "-c", PROVE], "prove.log", args.out, args.seconds)
    with open(os.path.join(args.out, "prove.log")) as log:
        result = log.read()
    for line in result.splitlines():
        if "i/o =" in line or "Property proved" in line or "asserted" in line:
            print("  " + re.sub(r"\x1b\[[0-9;]*m", "", line).strip())
    if code == 0 and "Property proved" in result:
        print("PROOF PASSED: the mutant changes no output that the block uses")
        return 0
    if "was asserted" in result or "Counter-example" in result:
        print("PROOF FAILED: counterexample (prove.log)")
        return 1
    print("PROOF UNDECIDED: no answer within the limit (prove.log)")
    return 2


if __name__ == "__main__":
    sys.exit(main())
