#!/usr/bin/env python3
# Instances added by the layout flow

import argparse
import collections
import re
import sys
from pathlib import Path

STAGES = ["floorplan", "place", "cts", "route", "final"]

# Name prefixes of the flow's own instances, by kind
# The first match wins, so longer prefixes come before shorter ones.
PREFIX_KINDS = [
    ("clkbuf_leaf", "clock tree buffers"),
    ("clkbuf", "clock tree buffers"),
    ("clock_balance", "clock tree buffers"),
    ("sram_clock", "clock tree buffers"),
    ("late_gate", "useful-skew delay cells"),
    ("late_port", "useful-skew delay cells"),
    ("hold", "hold buffers"),
    ("rebuffer", "timing and slew buffers"),
    ("load_slew", "timing and slew buffers"),
    ("remap", "remapped gates"),
    ("input", "port buffers"),
    ("output", "port buffers"),
    ("scan_out_buffer", "scan output buffers"),
]

KIND_ORDER = [
    "timing and slew buffers",
    "hold buffers",
    "clock tree buffers",
    "port buffers",
    "useful-skew delay cells",
    "remapped gates",
    "tie cells",
    "scan output buffers",
]

PHYSICAL_ORDER = ["taps", "fill", "decap"]


def physical_kind(master):
    if master.startswith("TAPCELL"):
        return "taps"
    if master.startswith("DECAP"):
        return "decap"
    if master.startswith("FILLER"):
        return "fill"
    return None


def added_kind(name, master):
    if master.startswith(("TIEHI", "TIELO")):
        return "tie cells"
    leaf = name.split("/")[-1]
    for prefix, kind in PREFIX_KINDS:
        if leaf.startswith(prefix):
            return kind
    return None


def removed_kind(master):
    if master.startswith(("BUF", "HB")):
        return "buffers"
    if master.startswith(("INV", "CKINV")):
        return "inverters"
    if master.startswith(("TIEHI", "TIELO")):
        return "tie cells"
    return "logic gates"


def clean(name):
    return name.replace("\\", "")


def read_def(path):
    components = {}
    declared = None
    inside = False
    with open(path) as def_file:
        for line in def_file:
            if not inside:
                if line.startswith("COMPONENTS"):
                    declared = int(line.split()[1])
                    inside = True
                continue
            if line.startswith("END COMPONENTS"):
                break
            match = re.match(r"\s*-\s+(\S+)\s+(\S+)", line)
            if match:
                components[clean(match.group(1))] = match.group(2)
    if declared is None:
        sys.exit(f"sizing_instances: no COMPONENTS section in {path}")
    if declared != len(components):
        sys.exit(f"sizing_instances: {path} declares {declared} components, {len(components)} read")
    return components


def read_netlist(path, top):
    cells = {}
    inside = False
    header = False
    statement = ""
    with open(path) as netlist:
        for line in netlist:
            stripped = line.strip()
            if not inside:
                if re.match(rf"module\s+{re.escape(top)}\b", stripped):
                    inside = True
                    header = not stripped.endswith(";")
                continue
            if header:
                header = not stripped.endswith(";")
                continue
            if stripped.startswith("endmodule"):
                break
            statement += " " + stripped
            if not stripped.endswith(";"):
                continue
            match = re.match(r"\s*(\w+)\s+(\\\S+|\w+)\s*\(", statement)
            statement = ""
            if not match or match.group(1) in ("input", "output", "inout", "wire", "assign", "supply0", "supply1"):
                continue
            cells[clean(match.group(2))] = match.group(1)
    if not inside:
        sys.exit(f"sizing_instances: no module {top} in {path}")
    return cells


def origin(name, layouts):
    # Take the stage after the last one that lacks the name, so that a reused name counts where it came back
    stage = None
    for step in STAGES:
        if name not in layouts[step]:
            stage = None
        elif stage is None:
            stage = step
    return stage


def format_table(header, rows):
    widths = [max(len(str(row[i])) for row in [header] + rows) for i in range(len(header))]
    rule = "  ".join("=" * width for width in widths)
    lines = [rule, "  ".join(str(header[i]).ljust(widths[i]) for i in range(len(header))).rstrip(), rule]
    for row in rows:
        lines.append("  ".join(str(row[i]).ljust(widths[i]) for i in range(len(header))).rstrip())
    lines.append(rule)
    return "\n".join(lines)


def main():
    parser = argparse.ArgumentParser(description="Count the instances that the layout flow adds to the synthesized netlist")
    parser.add_argument("build", help="layout build folder with synth/ and a DEF for each stage")
    parser.add_argument("--top", default="virtio_rx")
    parser.add_argument("--out", help="file for the tables")
    args = parser.parse_args()
    build = Path(args.build)

    # Read the synthesized netlist and each stage's DEF
    synth_path = build / "synth" / f"{args.top}.v"
    print(f"sizing_instances: reading {synth_path}", flush=True)
    synthesized = read_netlist(synth_path, args.top)
    print(f"sizing_instances: {len(synthesized)} synthesized cells", flush=True)
    layouts = {}
    for stage in STAGES:
        path = build / stage / f"{args.top}.def"
        print(f"sizing_instances: reading {path}", flush=True)
        layouts[stage] = read_def(path)
        print(f"sizing_instances: {stage} has {len(layouts[stage])} components", flush=True)
    final = layouts["final"]

    # Sort the final instances
    physical = collections.Counter()
    added = collections.Counter()
    unknown = []
    for name, master in final.items():
        kind = physical_kind(master)
        if kind:
            physical[kind] += 1
            continue
        if name in synthesized:
            continue
        kind = added_kind(name, master)
        if kind is None:
            unknown.append(f"{name} ({master})")
            continue
        added[(kind, origin(name, layouts))] += 1
    if unknown:
        print(f"sizing_instances: FAIL, {len(unknown)} added instances of no known kind, such as:")
        for line in unknown[:20]:
            print(f"  {line}")
        sys.exit(1)

    # Find the synthesized cells that the flow took out
    removed = collections.Counter()
    for name, master in synthesized.items():
        if name in final:
            continue
        gone = next(stage for stage in STAGES if name not in layouts[stage])
        removed[(removed_kind(master), gone)] += 1

    # Count the scan flops swapped in under the synthesized names
    swapped = sum(1 for name, master in synthesized.items()
                  if name in final and master.startswith("DFF") and final[name].startswith("SDF"))

    # Check the sums
    added_total = sum(added.values())
    removed_total = sum(removed.values())
    logic_total = len(final) - sum(physical.values())
    if len(synthesized) + added_total - removed_total != logic_total:
        sys.exit(f"sizing_instances: FAIL, {len(synthesized)} + {added_total} - {removed_total} is not {logic_total}")
    placed_total = logic_total + physical["taps"]

    # Tabulate the added instances by kind and stage
    stage_columns = STAGES[:-1]
    header = ["kind"] + stage_columns + ["total"]
    rows = []
    for kind in KIND_ORDER:
        counts = [added[(kind, stage)] for stage in stage_columns]
        rows.append([kind] + [f"{count:,}" for count in counts] + [f"{sum(counts):,}"])
    for kind in ("buffers", "inverters", "logic gates", "tie cells"):
        counts = [-removed[(kind, stage)] for stage in stage_columns]
        rows.append([f"synthesized {kind} removed"] + [f"{count:,}" for count in counts] + [f"{sum(counts):,}"])
    net = [sum(count for (kind, where), count in added.items() if where == stage)
           - sum(count for (kind, where), count in removed.items() if where == stage) for stage in stage_columns]
    rows.append(["net added"] + [f"{count:,}" for count in net] + [f"{sum(net):,}"])
    kinds_table = format_table(header, rows)

    # Tabulate the whole layout
    summary_rows = [
        ["synthesized cells", f"{len(synthesized):,}"],
        ["added by the flow, net", f"{added_total - removed_total:,}"],
        ["cells and macros of the final layout", f"{logic_total:,}"],
        ["taps", f"{physical['taps']:,}"],
        ["placed instances, taps included", f"{placed_total:,}"],
        ["fill", f"{physical['fill']:,}"],
        ["decap", f"{physical['decap']:,}"],
        ["components of the final DEF", f"{len(final):,}"],
        ["scan flops swapped in under their synthesized names", f"{swapped:,}"],
    ]
    summary_table = format_table(["item", "count"], summary_rows)

    report = f"{kinds_table}\n\n{summary_table}\n"
    print(report)
    if args.out:
        Path(args.out).write_text(report)
        print(f"sizing_instances: tables written to {args.out}")
    print(f"sizing_instances: {added_total - removed_total} instances added net, {placed_total} placed with taps")


if __name__ == "__main__":
    main()
