#!/usr/bin/env python3
# Context count sizing runs

import argparse
import os
import re
import shutil
import subprocess
import sys
import time
from pathlib import Path

ROOT = Path(__file__).resolve().parent.parent
DUT_LINE = "  virtio_rx dut ("
BENCH_RUNS = {"workload": "beats_per_kcycle", "sizing": "parked_64b_beats_per_kcycle"}
RATE_LIMIT = 990


def say(message):
    print(f"sizing_contexts: {message}", flush=True)


def run(command, cwd, log_path, env=None, timeout=None):
    start = time.time()
    with open(log_path, "w") as log:
        try:
            result = subprocess.run(command, cwd=cwd, stdout=log, stderr=subprocess.STDOUT, env=env, timeout=timeout)
            status = result.returncode
        except subprocess.TimeoutExpired:
            status = "time-out"
    return status, time.time() - start


def export_sources(commit, source):
    # Export the commit so that edits in the working tree stay out of the runs
    if source.exists():
        shutil.rmtree(source)
    source.mkdir(parents=True)
    archive = subprocess.run(["git", "-C", str(ROOT), "archive", commit], check=True, capture_output=True).stdout
    subprocess.run(["tar", "-x", "-C", str(source)], input=archive, check=True)


def read_summary(path):
    figures = {}
    for line in path.read_text().splitlines():
        fields = line.split()
        if len(fields) != 2:
            raise ValueError(f"unparsed line in {path}: {line}")
        figures[fields[0]] = float(fields[1])
    for key in ("cells", "flops", "standard_cell_area_um2", "worst_slack_ps"):
        if key not in figures:
            raise ValueError(f"no {key} in {path}")
    return figures


def synthesize(source, work, contexts, threads):
    build = work / f"contexts_{contexts}"
    build.mkdir(parents=True, exist_ok=True)
    say(f"NUM_CONTEXTS {contexts}: synthesis into {build / 'synth'}")
    command = ["make", "--no-print-directory", "synth", f"BUILD={build}", f"TOOL_THREADS={threads}",
               f"SYNTH_PARAMETERS=NUM_CONTEXTS={contexts}"]
    status, seconds = run(command, source, build / "make_synth.log")
    if status != 0:
        say(f"NUM_CONTEXTS {contexts}: synthesis FAILED ({status}), log in {build / 'make_synth.log'}")
        return None
    log = (build / "synth" / "synth.log").read_text()
    if f"synth: top parameter NUM_CONTEXTS={contexts}" not in log:
        say(f"NUM_CONTEXTS {contexts}: synthesis log does not show the parameter")
        return None
    figures = read_summary(build / "synth" / "summary.txt")
    say(f"NUM_CONTEXTS {contexts}: {int(figures['cells'])} cells, {int(figures['flops'])} flops in {seconds:.0f} s")
    return figures


def build_bench(source, work, contexts, jobs):
    bench = work / f"contexts_{contexts}" / "bench"
    bench.mkdir(parents=True, exist_ok=True)

    # Copy the bench top with the parameter set on the design instance
    # The bench itself overrides no parameter of the design, so the override lives only in this copy.
    text = (source / "tb" / "virtio_rx_tb.sv").read_text()
    if text.count(DUT_LINE + "\n") != 1:
        say(f"NUM_CONTEXTS {contexts}: the bench top has no single line '{DUT_LINE.strip()}'")
        return None
    text = text.replace(DUT_LINE + "\n", f"  virtio_rx #(.NUM_CONTEXTS({contexts})) dut (\n")
    top = bench / "virtio_rx_tb.sv"
    top.write_text(text)

    # Build as tb/run_bench.sh does, from the copy
    say(f"NUM_CONTEXTS {contexts}: building the bench in {bench}")
    environment = dict(os.environ)
    if shutil.which("ccache"):
        environment["OBJCACHE"] = "ccache"
        environment["CCACHE_DIR"] = str(work / "ccache")
    rtl = sorted(str(path.relative_to(source)) for path in (source / "rtl").glob("*.sv"))
    models = sorted(str(path.relative_to(source)) for path in (source / "sim").glob("*.sv"))
    command = ["verilator", "--binary", "--timing", "-Wno-fatal", "-Wno-lint", "-Wno-style", "-j", str(jobs),
               "--top-module", "virtio_rx_tb", "-Itb", "-Mdir", str(bench / "obj")] + rtl + models + [str(top)]
    status, seconds = run(command, source, bench / "build.log", env=environment)
    if status != 0:
        say(f"NUM_CONTEXTS {contexts}: bench build FAILED ({status}), log in {bench / 'build.log'}")
        return None
    say(f"NUM_CONTEXTS {contexts}: bench built in {seconds:.0f} s")
    return bench


def run_bench(source, bench, contexts):
    # Run through the bench script, which takes the binary built above
    environment = dict(os.environ, BENCH_BUILD=str(bench), BENCH_NO_BUILD="1")
    plusargs = [f"+test={name}" for name in BENCH_RUNS]
    say(f"NUM_CONTEXTS {contexts}: running {' '.join(plusargs)}")
    run(["tb/run_bench.sh"] + plusargs, source, bench / "run_bench.log", env=environment, timeout=600)
    results = {}
    for name, figure in BENCH_RUNS.items():
        log_path = bench / f"test={name}.log"
        value = None
        passed = False
        if log_path.exists():
            lines = log_path.read_text().splitlines()
            for line in lines:
                match = re.match(rf"FIGURE {figure} (\d+)$", line)
                if match:
                    value = int(match.group(1))
            passed = bool(lines) and [line for line in lines if not line.startswith("- ")][-1] == "BENCH PASS"
        results[name] = (value, passed)
        shown = "no figure" if value is None else f"{figure} {value}"
        say(f"NUM_CONTEXTS {contexts}: {name} {shown}, {'passed' if passed else 'FAILED'}")
    packets = None
    sizing_log = bench / "test=sizing.log"
    if sizing_log.exists():
        match = re.search(r"^FIGURE parked_64b_packets_per_kcycle (\d+)$", sizing_log.read_text(), re.M)
        if match:
            packets = int(match.group(1))
    results["packets"] = packets
    return results


def format_table(header, rows):
    widths = [max(len(str(row[i])) for row in [header] + rows) for i in range(len(header))]
    rule = "  ".join("=" * width for width in widths)
    lines = [rule, "  ".join(str(header[i]).ljust(widths[i]) for i in range(len(header))).rstrip(), rule]
    for row in rows:
        lines.append("  ".join(str(row[i]).ljust(widths[i]) for i in range(len(header))).rstrip())
    lines.append(rule)
    return "\n".join(lines)


def main():
    parser = argparse.ArgumentParser(description="Synthesize and run the bench at several NUM_CONTEXTS settings")
    parser.add_argument("--settings", default="16,20,24,28,32", help="comma-separated NUM_CONTEXTS values")
    parser.add_argument("--work", default="build/sizing", help="folder for the sources, builds and logs")
    parser.add_argument("--commit", default="HEAD", help="commit whose sources are measured")
    parser.add_argument("--threads", type=int, default=6, help="threads of synthesis")
    parser.add_argument("--jobs", type=int, default=3, help="compile jobs of the bench build")
    args = parser.parse_args()
    settings = [int(value) for value in args.settings.split(",")]
    work = Path(args.work).resolve()
    commit = subprocess.run(["git", "-C", str(ROOT), "rev-parse", "--short", args.commit], check=True,
                            capture_output=True, text=True).stdout.strip()
    source = work / "src"
    say(f"exporting {commit} into {source}")
    export_sources(commit, source)

    # Synthesize every setting, one at a time
    synthesis = {contexts: synthesize(source, work, contexts, args.threads) for contexts in settings}

    # Build and run the bench at every setting
    bench = {}
    for contexts in settings:
        folder = build_bench(source, work, contexts, args.jobs)
        bench[contexts] = run_bench(source, folder, contexts) if folder else None

    # Tabulate
    header = ["NUM_CONTEXTS", "cells", "flops", "cell area (um²)", "workload", "64 B, 16 parked", "packets",
              "holds both"]
    rows = []
    holding = []
    for contexts in settings:
        figures = synthesis[contexts]
        results = bench[contexts]
        row = [str(contexts)]
        if figures:
            row += [f"{int(figures['cells']):,}", f"{int(figures['flops']):,}", f"{figures['standard_cell_area_um2']:,.1f}"]
        else:
            row += ["failed"] * 3
        holds = results is not None
        if results:
            for name in BENCH_RUNS:
                value, passed = results[name]
                row.append("none" if value is None else f"{value}{'' if passed else ' (fail)'}")
                holds = holds and value is not None and value >= RATE_LIMIT and passed
            row.append("none" if results["packets"] is None else str(results["packets"]))
        else:
            row += ["failed"] * 3
        row.append("yes" if holds else "no")
        if holds:
            holding.append(contexts)
        rows.append(row)
    table = format_table(header, rows)
    print(table)
    report = work / "sizing_contexts.txt"
    report.write_text(f"commit {commit}\n\n{table}\n")
    say(f"table written to {report}")
    if holding:
        say(f"smallest setting that holds both figures: {min(holding)}")
    else:
        say("no setting holds both figures")
    failed = [contexts for contexts in settings if synthesis[contexts] is None or bench[contexts] is None]
    if failed:
        say(f"FAIL, no result at {', '.join(str(contexts) for contexts in failed)}")
        sys.exit(1)


if __name__ == "__main__":
    main()
