#!/usr/bin/env python3
# Flow gate
import argparse
import fnmatch
import glob
import os
import re
import sys

REQUIRED = [
    "slack:setup/{mode}/slow",
    "slack:setup/{mode}/fast",
    "slack:hold/{mode}/slow",
    "slack:hold/{mode}/fast",
    "constrained",
    "routing:unrouted_nets",
    "routing:router_violations",
    "grid:unconnected_supply_pins",
    "placement:illegal_macros",
    "placement:illegal_cells",
]

# Report keys as the sign-off command's checks and items
ITEM_KEYS = {
    "constrained": "constrained:unconstrained_endpoints",
    "routing:unrouted_nets": "routing:unrouted_nets",
    "routing:router_violations": "routing:router_violations",
    "grid:unconnected_supply_pins": "grid:unconnected_supply_pins",
    "placement:illegal_macros": "placement:illegal_macros",
    "placement:illegal_cells": "placement:illegal_cells",
}


def cannot_run(message):
    print(f"flow_gate: FAIL, {message}")
    sys.exit(2)


def read_report(path):
    if not os.path.isfile(path):
        cannot_run(f"no report {path}")
    values = {}
    with open(path) as handle:
        for number, line in enumerate(handle, 1):
            line = line.strip()
            if not line:
                continue
            parts = line.split(None, 1)
            if len(parts) != 2:
                cannot_run(f"{path}:{number}: cannot read '{line}'")
            values[parts[0]] = parts[1]
    return values


def read_pending(path):
    rows = []
    if not os.path.isfile(path):
        print(f"flow_gate: no {path}, so no item is pending")
        return rows
    with open(path) as handle:
        for line in handle:
            line = line.strip()
            if not line or line.startswith("#"):
                continue
            key = line.split(None, 1)[0]
            reason = line[len(key):].strip()
            rows.append((key, reason))
    return rows


def covers(row_key, item_key):
    # Rows without a colon are the project's own figures
    row = row_key.split(":", 2)
    if len(row) < 2:
        return False
    item = item_key.split(":", 2)
    if not fnmatch.fnmatchcase(item[0], row[0]) or not fnmatch.fnmatchcase(item[1], row[1]):
        return False
    if len(row) == 2:
        return True
    return len(item) == 3 and fnmatch.fnmatchcase(item[2], row[2])


def count_unmatched(log_paths, patterns_path):
    if not os.path.isfile(patterns_path):
        cannot_run(f"no message patterns {patterns_path}")
    with open(patterns_path) as handle:
        patterns = [re.compile(line.strip()) for line in handle if line.strip() and not line.startswith("#")]
    if not patterns:
        cannot_run(f"{patterns_path} holds no pattern")
    logs = []
    for path in log_paths:
        logs += sorted(glob.glob(os.path.join(path, "*.log"))) if os.path.isdir(path) else [path]
    missing = [path for path in logs if not os.path.isfile(path)]
    if not logs or missing:
        cannot_run(f"no logs in {' '.join(missing or log_paths)}")
    found = []
    for log in logs:
        with open(log, errors="replace") as handle:
            for line in handle:
                if any(pattern.search(line) for pattern in patterns):
                    found.append(f"{os.path.basename(log)}: {line.strip()}")
    print(f"flow_gate: {len(logs)} logs read for constraints that match nothing")
    return found


def read_guide_overflow(path):
    """Total overflow of the global route that detailed routing follows, from its log"""
    if not os.path.isfile(path):
        cannot_run(f"no global route log {path}")
    with open(path, errors="replace") as handle:
        lines = handle.read().splitlines()
    starts = [number for number, line in enumerate(lines) if "Final congestion report" in line]
    if not starts:
        cannot_run(f"{path} has no final congestion report")
    for line in lines[starts[-1] + 1:]:
        if line.startswith("Total"):
            match = re.match(r"Total\s+\d+\s+\d+\s+[\d.]+%\s+(\d+)\s*/\s*(\d+)\s*/\s*(\d+)\s*$", line)
            if not match:
                cannot_run(f"{path}: cannot read '{line.strip()}'")
            return int(match.group(3))
    cannot_run(f"{path}: the final congestion report has no Total line")


def main():
    parser = argparse.ArgumentParser(description="Hold a routed design to the CI bars, less the pending rows")
    parser.add_argument("report", help="key and value report of the routed design")
    parser.add_argument("--design", default="virtio_rx")
    parser.add_argument("--mode", default="func")
    parser.add_argument("--pending", default="signoff/pending")
    parser.add_argument("--logs", required=True, nargs="+", help="the flow's logs, or folders of them")
    parser.add_argument("--sdc-messages", required=True, help="patterns of log lines about unmatched SDC objects")
    parser.add_argument("--guides-log", required=True,
                        help="log of the global route whose guides detailed routing follows")
    args = parser.parse_args()

    print(f"flow_gate: reading {args.report}")
    values = read_report(args.report)
    rows = read_pending(args.pending)

    # Collect the items and their figures
    items = []
    for key in REQUIRED:
        key = key.format(mode=args.mode)
        if key not in values:
            cannot_run(f"the report has no line {key}")
        try:
            value = float(values[key])
        except ValueError:
            cannot_run(f"{key} is '{values[key]}', not a number")
        if key.startswith("slack:"):
            items.append((key, value < 0, f"{value:.2f} ps"))
        else:
            items.append((ITEM_KEYS[key], value > 0, f"{value:g}"))
    overflow = read_guide_overflow(args.guides_log)
    items.append(("routing:guide_overflow", overflow > 0, f"{overflow} tracks over the adjusted capacity"))
    unmatched = count_unmatched(args.logs, args.sdc_messages)
    items.append(("constrained:unmatched_constraints", bool(unmatched), str(len(unmatched))))

    # Judge each item against the pending rows
    failed = []
    for key, bad, figure in items:
        item_key = f"{args.design}:{key}"
        if not bad:
            print(f"flow_gate: pass    {item_key} {figure}")
            continue
        row = next((row for row in rows if covers(row[0], item_key)), None)
        if row:
            print(f"flow_gate: pending {item_key} {figure} ({row[0]}: {row[1]})")
        else:
            print(f"flow_gate: FAIL    {item_key} {figure}")
            failed.append(item_key)
    for line in unmatched[:20]:
        print(f"flow_gate:   {line}")

    if failed:
        print(f"flow_gate: FAIL, {len(failed)} items are not met and not pending")
        sys.exit(1)
    print("flow_gate: PASS")


if __name__ == "__main__":
    main()
