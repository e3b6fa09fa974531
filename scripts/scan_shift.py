#!/usr/bin/env python3
# Scan shift simulation

import argparse
import os
import random
import re
import shlex
import subprocess
import sys
import time
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent))
import gate_netlist  # noqa: E402

ROOT = Path(__file__).resolve().parent.parent
SCAN_FLOP = re.compile(r"^SDF\w*_ASAP7_75t_\w+$")
BUFFER = re.compile(r"^(BUF|HB)\w*_ASAP7_75t_\w+$")
INVERTER = re.compile(r"^(INV|CKINV)\w*_ASAP7_75t_\w+$")
MACRO_MODELS = ("sim/fakeram_256x128.sv", "sim/fakeram7_64x256.sv", "sim/fakeregfile_64x64.sv")


def say(text):
    print(f"scan_shift: {text}", flush=True)


def read_chains(path):
    chains = {}
    for number, line in enumerate(Path(path).read_text().splitlines(), 1):
        if not line.strip() or line.startswith("#"):
            continue
        fields = line.split()
        if len(fields) != 4 or not fields[0].isdigit() or not fields[1].isdigit():
            raise gate_netlist.NetlistError(f"{path}:{number}: cannot read '{line}'")
        index, position, clock, name = int(fields[0]), int(fields[1]), fields[2], fields[3]
        chain = chains.setdefault(index, {"clock": clock, "flops": []})
        if position != len(chain["flops"]) or clock != chain["clock"]:
            raise gate_netlist.NetlistError(f"{path}:{number}: position {position} of chain {index} is out of order")
        chain["flops"].append(re.sub(r"\\(.)", r"\1", name))
    if not chains:
        raise gate_netlist.NetlistError(f"{path}: no chain")
    return chains


def trace_back(connectivity, net, stop):
    # Follow a net back through buffers and inverters to a scan flop output or a port
    inversions = 0
    for _ in range(64):
        driver = connectivity.driver(net)
        if driver is None:
            count = len(connectivity.drivers.get(connectivity.find(net), []))
            return None, inversions, f"net {net} has {count} drivers"
        inst, pin = driver
        if inst == "port":
            return ("port", pin), inversions, None
        master = connectivity.netlist.masters[inst]
        if SCAN_FLOP.match(master) and pin == "QN":
            return (inst, pin), inversions, None
        if BUFFER.match(master) or INVERTER.match(master):
            inversions += 1 if INVERTER.match(master) else 0
            net = connectivity.net_of(inst, "A")
            if net is None:
                return None, inversions, f"{inst} ({master}) has no input"
            continue
        return None, inversions, f"driven by {inst}/{pin} ({master})"
    return None, inversions, f"more than 64 cells back from {stop}"


def check_structure(connectivity, chains, width):
    # Trace every link of every chain in the netlist
    netlist = connectivity.netlist
    results = {}
    for index in sorted(chains):
        chain = chains[index]
        faults = []
        inversions = 0
        previous = ("port", f"scan_in[{index}]")
        for position, flop in enumerate(chain["flops"]):
            master = netlist.masters.get(flop)
            if master is None:
                faults.append(f"position {position}: no instance {flop} in the netlist")
                previous = None
                continue
            if not SCAN_FLOP.match(master):
                faults.append(f"position {position}: {flop} is a {master}, not a scan flop")
            scan_in = connectivity.net_of(flop, "SI")
            if scan_in is None:
                faults.append(f"position {position}: {flop}/SI is not connected")
                previous = (flop, "QN")
                continue
            source, link_inversions, problem = trace_back(connectivity, scan_in, f"{flop}/SI")
            if problem:
                faults.append(f"position {position}: {flop}/SI {problem}")
            elif previous is not None and source != previous:
                faults.append(f"position {position}: {flop}/SI comes from {'/'.join(source)}, "
                              f"expected {'/'.join(previous)}")
            inversions += link_inversions + 1
            previous = (flop, "QN")
        source, link_inversions, problem = trace_back(connectivity, f"scan_out[{index}]", f"scan_out[{index}]")
        if problem:
            faults.append(f"scan_out[{index}] {problem}")
        elif source != previous:
            faults.append(f"scan_out[{index}] comes from {'/'.join(source)}, expected {'/'.join(previous)}")
        inversions += link_inversions
        results[index] = {"length": len(chain["flops"]), "inversions": inversions, "faults": faults}
    missing = [index for index in range(width) if index not in chains]
    return results, missing


def scan_enable_faults(connectivity, port):
    faults = 0
    for name, master in connectivity.netlist.masters.items():
        if not SCAN_FLOP.match(master):
            continue
        net = connectivity.net_of(name, "SE")
        source, inversions, problem = None, 0, "is not connected"
        if net is not None:
            source, inversions, problem = trace_back(connectivity, net, f"{name}/SE")
        if problem or source != ("port", port) or inversions % 2:
            faults += 1
            if faults <= 10:
                found = problem or f"comes from {'/'.join(source)} through {inversions} inverters"
                say(f"FAULT: {name}/SE {found}, not from {port}")
    return faults


def write_bench(path, netlist, cycles, period, clocks, settings, width):
    half = period / 2.0
    connections = []
    for port in netlist.ports:
        direction = netlist.directions.get(port)
        if port in clocks:
            connections.append(f"    .{port}(clock)")
        elif port == "scan_in":
            connections.append(f"    .{port}(scan_in)")
        elif port == "scan_out":
            connections.append(f"    .{port}(scan_out)")
        elif direction == "input":
            connections.append(f"    .{port}({settings.get(port, chr(39) + '0')})")
        else:
            connections.append(f"    .{port}()")
    connection_text = ",\n".join(connections)
    path.write_text(f"""// Scan shift bench
`timescale 1ns/1ps

module scan_shift_tb;

  logic clock = 1'b0;
  logic [{width - 1}:0] scan_in;
  wire [{width - 1}:0] scan_out;
  logic [{width - 1}:0] pattern [0:{cycles - 1}];
  integer out_file;

  {netlist.name} dut (
{connection_text}
  );

  // Shift one bit into every chain a cycle and log the chain ends before each rising edge
  initial begin
    $readmemb("pattern.mem", pattern);
    out_file = $fopen("scan_out.txt", "w");
    for (int cycle = 0; cycle < {cycles}; cycle++) begin
      scan_in = pattern[cycle];
      #({half});
      $fwrite(out_file, "%b\\n", scan_out);
      clock = 1'b1;
      #({half});
      clock = 1'b0;
      if (cycle % 1000 == 999) begin
        $display("scan_shift: %0d of {cycles} shift cycles", cycle + 1);
      end
    end
    $fclose(out_file);
    $display("scan_shift: shift finished after {cycles} cycles");
    $finish;
  end

endmodule
""")


def run_logged(command, log, cwd):
    with open(log, "w") as handle:
        handle.write(" ".join(shlex.quote(str(part)) for part in command) + "\n")
        handle.flush()
        return subprocess.run(command, stdout=handle, stderr=subprocess.STDOUT, cwd=cwd).returncode


def best_latency(sent, seen, limit):
    # Find the shortest delay and polarity at which the chain end repeats the pattern
    seen_text = "".join(seen)
    for latency in range(0, limit):
        for polarity in (0, 1):
            expected = "".join(str(bit ^ polarity) for bit in sent[:len(seen) - latency])
            if seen_text[latency:] == expected:
                return latency, polarity
    return None, None


def main():
    parser = argparse.ArgumentParser(description="Shift a pattern through every scan chain of a stitched netlist")
    parser.add_argument("netlist", help="stitched gate netlist (Verilog)")
    parser.add_argument("--chains", default="build/virtio_rx/scan_chains.txt", help="chain list written by the flow")
    parser.add_argument("--top", default="virtio_rx")
    parser.add_argument("--work", default="build/checks/scan_shift", help="folder for models, bench and build")
    parser.add_argument("--platform", default=os.path.join(os.environ.get("FLOW_HOME", "/opt/orfs/flow"),
                                                           "platforms", "asap7"))
    parser.add_argument("--clock-gate-model", default=str(ROOT / "sim" / "ICGx2_ASAP7_75t_L.sv"))
    parser.add_argument("--model", action="append", default=[], help="further model file (default: the SRAM models)")
    parser.add_argument("--period-ns", type=float, default=10.0, help="test clock period (100 MHz shift)")
    parser.add_argument("--margin", type=int, default=64, help="cycles shifted beyond twice the longest chain")
    parser.add_argument("--seed", type=int, default=1)
    parser.add_argument("--clock", action="append", default=None, help="clock port driven by the test clock")
    parser.add_argument("--verilator", default="verilator", help="Verilator command (or a wrapper that takes its options)")
    parser.add_argument("--build-jobs", type=int, default=2)
    parser.add_argument("--timeout", type=int, default=3600, help="seconds for the build and for the run")
    args = parser.parse_args()
    clocks = args.clock or ["clk", "ctrl_clk"]
    settings = {"scan_en": "1'b1", "test_mode": "1'b1", "rst_n": "1'b1", "ctrl_rst_n": "1'b1"}
    work = Path(args.work).resolve()
    work.mkdir(parents=True, exist_ok=True)
    started = time.time()

    # Read the netlist and the chain list
    say(f"reading {args.netlist}")
    try:
        netlist = gate_netlist.read_netlist(args.netlist, args.top)
        chains = read_chains(args.chains)
    except (OSError, gate_netlist.NetlistError) as error:
        say(f"FAIL, {error}")
        return 2
    masters = set(netlist.masters.values())
    say(f"{len(netlist.instances)} instances of {len(masters)} cells, {len(chains)} chains in {args.chains}")
    for port in ["scan_in", "scan_out", "scan_en", "test_mode"] + clocks:
        if port not in netlist.ports:
            say(f"FAIL, the netlist has no port {port}")
            return 2
    width = len(gate_netlist.port_bits(netlist, "scan_in"))

    # Build the cell models
    say("writing cell models from the Liberty files")
    macro_models = args.model or [str(ROOT / model) for model in MACRO_MODELS]
    try:
        gate_netlist.run_yosys_models(gate_netlist.liberty_files(args.platform), work / "cells.v", work / "cells.log")
        gates = gate_netlist.clock_gate_models(masters, args.clock_gate_model, work / "clock_gates.sv")
        stubs = gate_netlist.physical_stubs(masters, work / "physical.v")
    except (OSError, gate_netlist.NetlistError) as error:
        say(f"FAIL, {error}")
        return 2
    model_files = [work / "cells.v", work / "clock_gates.sv", work / "physical.v"] + [Path(m) for m in macro_models]
    directions = {}
    for model in model_files:
        directions.update(gate_netlist.model_pins(model))
    unknown = sorted(masters - set(directions))
    if unknown:
        say(f"FAIL, no model for {', '.join(unknown[:10])}")
        return 2
    say(f"{gates} clock gate models, {stubs} physical cell stubs, {len(macro_models)} macro models")

    # Trace the chains in the netlist
    try:
        connectivity = gate_netlist.Connectivity(netlist, directions)
    except gate_netlist.NetlistError as error:
        say(f"FAIL, {error}")
        return 2
    structure, missing = check_structure(connectivity, chains, width)
    failed = False
    if missing:
        say(f"FAULT: no chain listed for scan_in {missing}")
        failed = True
    listed = {flop for chain in chains.values() for flop in chain["flops"]}
    scan_flops = {name for name, master in netlist.masters.items() if SCAN_FLOP.match(master)}
    unchained = sorted(scan_flops - listed)
    if unchained:
        say(f"FAULT: {len(unchained)} scan flops on no chain, first {unchained[0]}")
        failed = True
    if len(listed) != sum(len(chain["flops"]) for chain in chains.values()):
        say("FAULT: a flop is listed on more than one chain")
        failed = True
    enable_faults = scan_enable_faults(connectivity, "scan_en")
    if enable_faults:
        say(f"FAULT: {enable_faults} scan flops whose SE is not scan_en")
        failed = True
    lengths = [result["length"] for result in structure.values()]
    say(f"{len(listed)} flops on {len(chains)} chains, lengths {min(lengths)} to {max(lengths)}")

    # Write the pattern and the bench
    longest = max(lengths)
    cycles = 2 * longest + args.margin
    generator = random.Random(args.seed)
    streams = {index: [generator.getrandbits(1) for _ in range(cycles)] for index in range(width)}
    with open(work / "pattern.mem", "w") as handle:
        for cycle in range(cycles):
            handle.write("".join(str(streams[index][cycle]) for index in reversed(range(width))) + "\n")
    write_bench(work / "scan_shift_tb.sv", netlist, cycles, args.period_ns, clocks, settings, width)

    # Leave out the tap and fill cells, which have no pins
    text = Path(args.netlist).read_text()
    text, removed = re.subn(r"^[ \t]*(?:TAPCELL|FILLER|DECAP)\w*_ASAP7_75t_\w+[ \t]+\S+[ \t]*\([ \t]*\)[ \t]*;[ \t]*\n",
                            "", text, flags=re.M)
    (work / "netlist.v").write_text(text)
    say(f"{removed} tap and fill cells left out of the simulation")

    # Build the simulation
    say(f"building the simulation ({args.verilator}), log in {work / 'build.log'}")
    command = shlex.split(args.verilator) + [
        "--binary", "--timing", "-Wno-fatal", "-Wno-lint", "-Wno-style", "--top-module", "scan_shift_tb",
        "--x-assign", "unique", "--x-initial", "unique", "--build-jobs", str(args.build_jobs), "--threads", "1",
        "-Mdir", str(work / "obj"), "-o", "scan_shift_sim", str(work / "scan_shift_tb.sv"),
        str(work / "netlist.v")] + [str(Path(model).resolve()) for model in model_files]
    try:
        code = run_logged(command, work / "build.log", work)
    except OSError as error:
        say(f"FAIL, cannot start the build ({error})")
        return 2
    if code != 0:
        say(f"FAIL, the build ended with {code}; last lines of {work / 'build.log'}:")
        print("".join(open(work / "build.log").readlines()[-15:]), flush=True)
        return 2
    say(f"built in {time.time() - started:.0f} s")

    # Run the shift
    say(f"shifting {cycles} cycles at {args.period_ns:g} ns into {width} chains")
    (work / "scan_out.txt").unlink(missing_ok=True)
    with open(work / "run.log", "w") as handle:
        result = subprocess.run([str(work / "obj" / "scan_shift_sim"), "+verilator+rand+reset+2",
                                 f"+verilator+seed+{args.seed}"], stdout=handle, stderr=subprocess.STDOUT,
                                cwd=work, timeout=args.timeout)
    print(open(work / "run.log").read().rstrip(), flush=True)
    lines = (work / "scan_out.txt").read_text().split() if (work / "scan_out.txt").exists() else []
    if result.returncode != 0 or len(lines) != cycles or any(len(line) != width for line in lines):
        say(f"FAIL, the run ended with {result.returncode} after {len(lines)} of {cycles} cycles")
        return 2

    # Compare each chain end with its input delayed by the chain length
    say("chain  clock     length  inversions  result")
    for index in range(width):
        seen = [line[width - 1 - index] for line in lines]
        sent = streams[index]
        if index not in structure:
            say(f"{index:5d}  {'-':8s}  {'-':>6s}  {'-':>10s}  FAIL, not on the chain list")
            continue
        length = structure[index]["length"]
        polarity = structure[index]["inversions"] % 2
        errors = sum(seen[cycle] != str(sent[cycle - length] ^ polarity) for cycle in range(length, cycles))
        faults = structure[index]["faults"]
        if errors == 0 and not faults:
            verdict = f"PASS, {cycles - length} bits back after exactly {length} cycles"
        else:
            failed = True
            latency, found_polarity = best_latency(sent, seen, cycles - args.margin // 2)
            found = "no delay gives the pattern back" if latency is None else \
                f"pattern seen after {latency} cycles{' inverted' if found_polarity != polarity else ''}"
            verdict = f"FAIL, {errors} of {cycles - length} bits wrong, {found}"
        say(f"{index:5d}  {chains[index]['clock']:8s}  {length:6d}  {structure[index]['inversions']:10d}  {verdict}")
        for fault in faults[:5]:
            say(f"       {fault}")
        if len(faults) > 5:
            say(f"       {len(faults) - 5} more faults on chain {index}")

    say(f"{'FAIL' if failed else 'PASS'}, {width} chains, {len(listed)} flops, {time.time() - started:.0f} s")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
