#!/usr/bin/env python3
# Reset from unknown state

import argparse
import os
import re
import shlex
import subprocess
import sys
import time
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent))
import gate_netlist  # noqa: E402

ROOT = Path(__file__).resolve().parent.parent
CONTROL_OUTPUTS = ("rx_axis_tready", "buf_ready", "used_valid", "dma_awvalid", "dma_wvalid", "dma_wlast",
                   "dma_bready", "csr_awready", "csr_wready", "csr_arready", "csr_bvalid", "csr_rvalid", "irq")
READY_INPUTS = ("used_ready", "dma_awready", "dma_wready", "csr_bready", "csr_rready")
MACRO_MODELS = ("sim/fakeram_256x128.sv", "sim/fakeram7_64x256.sv", "sim/fakeregfile_64x64.sv")


def say(text):
    print(f"xprop_reset: {text}", flush=True)


def write_bench(path, netlist, outputs, args):
    half = args.period_ps / 2000.0
    connections = []
    for port in netlist.ports:
        direction = netlist.directions.get(port)
        if port in (args.clock, args.control_clock, args.reset, args.control_reset):
            connections.append(f"    .{port}({port})")
        elif direction == "input":
            value = "'1" if port in READY_INPUTS else "'0"
            connections.append(f"    .{port}({value})")
        else:
            connections.append(f"    .{port}({port})")
    declarations = []
    for port in netlist.ports:
        if netlist.directions.get(port) == "output":
            bits = len(gate_netlist.port_bits(netlist, port))
            declarations.append(f"  wire [{bits - 1}:0] {port};" if bits > 1 else f"  wire {port};")
    checks = "\n".join(
        f"""      if ($isunknown({port})) begin
        unknown++;
        if (!reported[{index}]) begin
          $display("xprop_reset: {port} is %b in %s cycle %0d", {port}, phase, cycle);
          reported[{index}] = 1'b1;
        end
      end""" for index, port in enumerate(outputs))
    path.write_text(f"""// Reset from unknown state
`timescale 1ns/1ps

module xprop_reset_tb;

  logic {args.clock} = 1'b0;
  logic {args.control_clock} = 1'b0;
  logic {args.reset} = 1'b0;
  logic {args.control_reset} = 1'b0;
{chr(10).join(declarations)}
  logic [{len(outputs) - 1}:0] reported = '0;
  int unknown = 0;
  int samples = 0;
  string phase;

  {netlist.name} dut (
{",".join(chr(10) + line for line in connections).lstrip(chr(10))}
  );

  // Run both clocks with aligned rising edges
  initial begin
    forever begin
      #{half};
      {args.clock} = 1'b1;
      {args.control_clock} = ~{args.control_clock};
      #{half};
      {args.clock} = 1'b0;
    end
  end

  // Sample the control outputs in the low half of each clock cycle
  task automatic check(input int cycle);
      samples++;
{checks}
  endtask

  // Hold both resets, release them and watch the control outputs
  initial begin
    phase = "reset";
    $display("xprop_reset: both resets low for {args.reset_cycles} cycles from an unknown state");
    for (int cycle = 0; cycle < {args.reset_cycles}; cycle++) begin
      @(negedge {args.clock});
      if (cycle >= {args.settle_cycles}) begin
        check(cycle);
      end
    end
    {args.reset} = 1'b1;
    {args.control_reset} = 1'b1;
    phase = "release";
    $display("xprop_reset: resets released at %0.2f ns", $realtime);
    for (int cycle = 0; cycle < {args.check_cycles}; cycle++) begin
      @(negedge {args.clock});
      check(cycle);
    end
    $display("xprop_reset: checked %0d samples of {len(outputs)} control outputs, %0d unknown", samples, unknown);
    if (unknown != 0) begin
      $error("xprop_reset: control outputs unknown");
    end
    $finish;
  end

endmodule
""")


def main():
    parser = argparse.ArgumentParser(description="Four-state reset of a gate netlist from an unknown start")
    parser.add_argument("netlist", nargs="?", default="build/virtio_rx/synth/virtio_rx.v")
    parser.add_argument("--top", default="virtio_rx")
    parser.add_argument("--simulator", default=os.environ.get("XPROP_SIMULATOR", ""),
                        help="four-state simulator command that takes the files and --top (or XPROP_SIMULATOR)")
    parser.add_argument("--work", default="build/checks/xprop_reset", help="folder for model copies and bench")
    parser.add_argument("--platform", default=os.path.join(os.environ.get("FLOW_HOME", "/opt/orfs/flow"),
                                                           "platforms", "asap7"))
    parser.add_argument("--clock-gate-model", default=str(ROOT / "sim" / "ICGx2_ASAP7_75t_L.sv"))
    parser.add_argument("--model", action="append", default=[], help="further model file (default: the SRAM models)")
    parser.add_argument("--outputs", default=",".join(CONTROL_OUTPUTS), help="control outputs, comma separated")
    parser.add_argument("--clock", default="clk")
    parser.add_argument("--control-clock", default="ctrl_clk")
    parser.add_argument("--reset", default="rst_n")
    parser.add_argument("--control-reset", default="ctrl_rst_n")
    parser.add_argument("--period-ps", type=int, default=640, help="period of the clock; the control clock has twice it")
    parser.add_argument("--reset-cycles", type=int, default=16)
    parser.add_argument("--settle-cycles", type=int, default=8, help="reset cycles before the outputs are checked")
    parser.add_argument("--check-cycles", type=int, default=32, help="cycles checked after the release")
    parser.add_argument("--timeout", type=int, default=3600)
    args = parser.parse_args()
    work = Path(args.work).resolve()
    work.mkdir(parents=True, exist_ok=True)
    started = time.time()
    if not args.simulator:
        say("FAIL, no simulator command (--simulator or XPROP_SIMULATOR)")
        return 2

    # Read the netlist
    say(f"reading {args.netlist}")
    try:
        netlist = gate_netlist.read_netlist(args.netlist, args.top)
    except (OSError, gate_netlist.NetlistError) as error:
        say(f"FAIL, {error}")
        return 2
    masters = set(netlist.masters.values())
    say(f"{len(netlist.instances)} instances of {len(masters)} cells")
    outputs = [port for port in args.outputs.split(",") if port]
    absent = [port for port in outputs + [args.clock, args.control_clock, args.reset, args.control_reset]
              if port not in netlist.ports]
    if absent:
        say(f"FAIL, the netlist has no port {', '.join(absent)}")
        return 2
    for port in netlist.ports:
        if netlist.directions.get(port) == "output" and re.search(r"(valid|ready)$", port) and port not in outputs:
            outputs.append(port)
    say(f"control outputs: {' '.join(outputs)}")

    # Copy the cell models
    try:
        cells, missing = gate_netlist.kit_models(args.platform, masters, work / "cells.v")
        gates = gate_netlist.clock_gate_models(masters, args.clock_gate_model, work / "clock_gates.sv")
        stubs = gate_netlist.physical_stubs(masters, work / "physical.v")
    except (OSError, gate_netlist.NetlistError) as error:
        say(f"FAIL, {error}")
        return 2
    macro_models = args.model or [str(ROOT / model) for model in MACRO_MODELS]
    model_files = [work / "cells.v", work / "clock_gates.sv", work / "physical.v"] + [Path(m) for m in macro_models]
    defined = set()
    for model in model_files:
        defined.update(gate_netlist.model_pins(model))
    unknown = sorted(masters - defined)
    if missing or unknown:
        say(f"FAIL, no model for {', '.join(sorted(set(missing + unknown))[:10])}")
        return 2
    say(f"{cells} cell models copied from the kit, {gates} clock gate models, {stubs} physical stubs, "
        f"{len(macro_models)} macro models")

    # Write the bench and run it
    write_bench(work / "xprop_reset_tb.sv", netlist, outputs, args)
    files = [work / "xprop_reset_tb.sv", Path(args.netlist).resolve()] + [Path(m).resolve() for m in model_files]
    (work / "files.f").write_text("".join(f"{path}\n" for path in files))
    command = shlex.split(args.simulator) + ["-f", str(work / "files.f"), "--top", "xprop_reset_tb"]
    say(f"simulating, log in {work / 'run.log'}")
    try:
        with open(work / "run.log", "w") as handle:
            handle.write(" ".join(shlex.quote(part) for part in command) + "\n")
            handle.flush()
            result = subprocess.run(command, stdout=handle, stderr=subprocess.STDOUT, cwd=work, timeout=args.timeout)
    except (OSError, subprocess.TimeoutExpired) as error:
        say(f"FAIL, the simulation did not finish ({error})")
        return 2
    log = (work / "run.log").read_text()
    for line in log.splitlines():
        if line.startswith("xprop_reset:"):
            print(line, flush=True)
    summary = re.search(r"xprop_reset: checked (\d+) samples of \d+ control outputs, (\d+) unknown", log)
    if summary is None:
        say(f"FAIL, the simulation ended with {result.returncode} before its summary; last lines:")
        print("\n".join(log.splitlines()[-15:]), flush=True)
        return 2
    passed = result.returncode == 0 and summary.group(2) == "0"
    say(f"{'PASS' if passed else 'FAIL'}, {summary.group(2)} unknown of {summary.group(1)} samples, "
        f"simulator exit {result.returncode}, {time.time() - started:.0f} s")
    return 0 if passed else 1


if __name__ == "__main__":
    sys.exit(main())
