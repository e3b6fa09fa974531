#!/usr/bin/env python3
# Revision B0 change budget

import argparse
import re
import sys
from pathlib import Path

# Cells that the budget does not count: taps, fillers and decaps come and go with every ECO
UNCOUNTED = re.compile(r"^(TAPCELL|FILLER|DECAP)")
REGISTER = re.compile(r"^(SDF|DFF|ICG|DHL|DLL)")
HOLD_BUFFER = re.compile(r"^(BUF|HB)")
MACRO = re.compile(r"^fake")


def fail(message):
    print(f"b0_budget: FAIL, {message}")
    sys.exit(2)


def read_lef_sizes(paths):
    sizes = {}
    for path in paths:
        macro = None
        for line in Path(path).read_text().splitlines():
            words = line.split()
            if len(words) >= 2 and words[0] == "MACRO":
                macro = words[1]
            elif macro and len(words) >= 4 and words[0] == "SIZE":
                sizes[macro] = float(words[1]) * float(words[3])
    if not sizes:
        fail("no cell size in the LEF files")
    return sizes


def read_components(path):
    text = Path(path).read_text()
    match = re.search(r"^COMPONENTS\s+(\d+)\s*;(.*?)^END COMPONENTS", text, re.S | re.M)
    if not match:
        fail(f"no COMPONENTS section in {path}")
    components = {}
    for entry in match.group(2).split(";"):
        words = entry.split()
        if not words:
            continue
        if words[0] != "-" or len(words) < 3:
            fail(f"unparsed component in {path}: {entry.strip()[:80]}")
        name, master = words[1], words[2]
        location = None
        for index, word in enumerate(words):
            if word in ("PLACED", "FIXED", "COVER") and index + 5 < len(words):
                location = (int(words[index + 2]), int(words[index + 3]), words[index + 5])
        components[name] = (master, location)
    if len(components) != int(match.group(1)):
        fail(f"{path} declares {match.group(1)} components and holds {len(components)}")
    return components


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--start", required=True, help="DEF of the routed A0 database")
    parser.add_argument("--final", required=True, help="DEF after the ECO")
    parser.add_argument("--lef", action="append", required=True)
    parser.add_argument("--instance-limit", type=float, default=3.0, help="percent of instances changed")
    parser.add_argument("--area-limit", type=float, default=7.0, help="percent of cell area in hold buffers")
    args = parser.parse_args()

    # Read both layouts
    sizes = read_lef_sizes(args.lef)
    print(f"b0_budget: reading {args.start}")
    start = read_components(args.start)
    print(f"b0_budget: reading {args.final}")
    final = read_components(args.final)

    # Compare the counted cells
    counted_start = {name: value for name, value in start.items() if not UNCOUNTED.match(value[0])}
    counted_final = {name: value for name, value in final.items() if not UNCOUNTED.match(value[0])}
    added = [name for name in counted_final if name not in counted_start]
    removed = [name for name in counted_start if name not in counted_final]
    resized = []
    moved = []
    for name, (master, location) in counted_start.items():
        if name not in counted_final:
            continue
        final_master, final_location = counted_final[name]
        if final_master != master:
            resized.append(name)
        elif final_location != location:
            moved.append(name)
    changed = len(added) + len(removed) + len(resized) + len(moved)
    instances = len(counted_start)

    # Sum the cell area and the hold buffers' area
    missing = sorted({master for master, _ in counted_start.values() if master not in sizes} |
                     {counted_final[name][0] for name in added if counted_final[name][0] not in sizes})
    if missing:
        fail(f"no LEF size for {', '.join(missing[:5])}")
    cell_area = sum(sizes[master] for master, _ in counted_start.values() if not MACRO.match(master))
    buffer_area = sum(sizes[counted_final[name][0]] for name in added if HOLD_BUFFER.match(counted_final[name][0]))
    registers_touched = [name for name in moved + resized + removed if REGISTER.match(counted_start[name][0])]

    # Report against the budget
    instance_pct = 100.0 * changed / instances
    area_pct = 100.0 * buffer_area / cell_area
    print(f"b0_budget: {instances} instances in the start layout, standard cell area {cell_area:.1f} um2")
    print(f"b0_budget: {len(added)} added, {len(removed)} removed, {len(resized)} resized, {len(moved)} moved")
    failures = 0
    checks = [
        (instance_pct <= args.instance_limit,
         f"instances changed {changed} ({instance_pct:.2f}%, limit {args.instance_limit}%)"),
        (area_pct < args.area_limit,
         f"hold buffer area {buffer_area:.1f} um2 ({area_pct:.2f}% of cell area, limit {args.area_limit}%)"),
        (not registers_touched,
         f"registers and clock gates moved, resized or removed: {len(registers_touched)}"
         + (f" (first {registers_touched[0]})" if registers_touched else "")),
    ]
    for passed, text in checks:
        print(f"{'pass' if passed else 'FAIL'}: {text}")
        failures += 0 if passed else 1
    print(f"b0_budget: {'PASS' if failures == 0 else f'FAIL, {failures} failures'}")
    sys.exit(1 if failures else 0)


if __name__ == "__main__":
    main()
