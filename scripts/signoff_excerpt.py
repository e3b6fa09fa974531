#!/usr/bin/env python3
"""Short excerpt of one sign-off run"""

import argparse
import json
import re
import sys

FIGURES = ["setup_slack_func_SS_ns", "setup_slack_func_TT_ns", "setup_slack_func_FF_ns",
           "hold_slack_func_FF_ns", "hold_slack_func_SS_ns", "ir_drop_pct", "ir_drop_mv", "power_mw",
           "port_skew_ns", "mutants_percent", "control_mutants_percent", "placed_cells", "synth_cells"]
CHECK_LINE = re.compile(r"^(PASS|FAIL|ERROR|N/A|OPEN)\s+\S+\s")


# Folders outside the repository that a check line may name, and the words that stand for them
OUTSIDE = [(re.compile(r"there is no \.\./\S*lock\b"), "no locked limits lie beside the project"),
           (re.compile(r"\.\./\S*lock\b"), "the locked limits beside the project")]


def inside_terms(line):
    """A check line with the paths outside the repository put in words"""
    for pattern, words in OUTSIDE:
        line = pattern.sub(words, line)
    return line


def run_lines(log, name):
    """Check lines and verdict of the last run of configuration NAME in LOG"""
    with open(log, errors="replace") as handle:
        lines = handle.read().splitlines()
    header = re.compile(r"^signoff \S+: " + re.escape(name) + r" \(")
    starts = [number for number, line in enumerate(lines) if header.match(line)]
    if not starts:
        raise ValueError(f"no run of {name} in {log}")
    taken = []
    for line in lines[starts[-1] + 1:]:
        if CHECK_LINE.match(line):
            taken.append(inside_terms(line))
        elif line.startswith("SIGNOFF "):
            if not re.match(r"^SIGNOFF \S+ " + re.escape(name) + r"[: ]", line):
                raise ValueError(f"verdict line of another run: {line}")
            taken.append(line)
            return lines[starts[-1]].split(";")[0], taken
    raise ValueError(f"the run of {name} in {log} has no verdict line")


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("log", help="console output that holds the run")
    parser.add_argument("report", help="the run's report.json")
    parser.add_argument("--name", required=True, help="the configuration's name, as the run prints it")
    parser.add_argument("--title", required=True, help="first line: which run, from which commit and command")
    parser.add_argument("--figure", action="append", default=[], help="a further figure of report.json")
    parser.add_argument("-o", "--output", required=True)
    args = parser.parse_args()
    try:
        header, taken = run_lines(args.log, args.name)
        with open(args.report) as handle:
            report = json.load(handle)
        if report.get("name") != args.name:
            raise ValueError(f"{args.report} is a report of {report.get('name')}, not {args.name}")
        figures = report["figures"]
        missing = [name for name in FIGURES + args.figure if name not in figures]
        if missing:
            raise ValueError(f"{args.report} has no figure {', '.join(missing)}")
    except (OSError, ValueError, KeyError, json.JSONDecodeError) as error:
        print(f"signoff_excerpt: ERROR: {error}", file=sys.stderr)
        return 1
    verdict = report.get("verdict")
    release = "yes" if report.get("release") else "no"
    out = [f"# {args.title}",
           f"# written by scripts/signoff_excerpt.py from the run's console output and report.json"
           f" (paths outside the repository put in words)",
           f"# {header}",
           *taken,
           f"# report.json: verdict {verdict}, release bars {release}",
           *(f"{name} = {figures[name]}" for name in FIGURES + args.figure)]
    with open(args.output, "w") as handle:
        handle.write("\n".join(out) + "\n")
    print(f"signoff_excerpt: {len(taken)} lines and {len(FIGURES) + len(args.figure)} figures into {args.output}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
