#!/usr/bin/env python3
"""Outline and pin comparison between two layouts"""

import argparse
import hashlib
import re
import sys


def fail(message):
    print(f"outline_pins: FAIL {message}")
    sys.exit(1)


def read_def(path):
    try:
        text = open(path).read()
    except OSError as error:
        fail(f"cannot read {path}: {error}")
    print(f"outline_pins: reading {path}", file=sys.stderr)

    # Take the die area and the units
    units = re.search(r"^UNITS DISTANCE MICRONS (\d+) ;", text, re.M)
    die = re.search(r"^DIEAREA (.*?) ;", text, re.M)
    if not units or not die:
        fail(f"{path} has no UNITS or DIEAREA line")

    # Take the rows
    rows = re.findall(r"^ROW .*?;", text, re.M)
    if not rows:
        fail(f"{path} has no ROW lines")

    # Take each pin with its shapes
    pins_match = re.search(r"^PINS (\d+) ;(.*?)^END PINS", text, re.M | re.S)
    if not pins_match:
        fail(f"{path} has no PINS section")
    count = int(pins_match.group(1))
    pins = {}
    for block in re.split(r"^\s*- ", pins_match.group(2), flags=re.M)[1:]:
        body = " ".join(block.split())
        name = body.split()[0]
        shapes = re.findall(r"\+ LAYER (\S+) (\( -?\d+ -?\d+ \) \( -?\d+ -?\d+ \))", body)
        places = re.findall(r"\+ (PLACED|FIXED|COVER) (\( -?\d+ -?\d+ \)) (\S+)", body)
        if not shapes and "+ SPECIAL" not in body:
            fail(f"{path}: pin {name} has no shape")
        pins[name] = " ".join(f"{layer} {rect}" for layer, rect in shapes) + " at " + \
            " ".join(f"{point} {orient}" for _, point, orient in places)
    if len(pins) != count:
        fail(f"{path}: PINS says {count} pins, {len(pins)} read")

    rows_digest = hashlib.sha256("\n".join(rows).encode()).hexdigest()
    return {"units": units.group(1), "die": die.group(1), "rows": len(rows), "rows_digest": rows_digest,
            "pins": pins}


def write_reference(layout, out):
    out.write("# Outline and pins of a layout, written by scripts/outline_pins.py write\n")
    out.write(f"units {layout['units']}\n")
    out.write(f"die {layout['die']}\n")
    out.write(f"rows {layout['rows']} {layout['rows_digest']}\n")
    for name in sorted(layout["pins"]):
        out.write(f"pin {name} {layout['pins'][name]}\n")


def read_reference(path):
    try:
        lines = open(path).read().splitlines()
    except OSError as error:
        fail(f"cannot read {path}: {error}")
    print(f"outline_pins: reading reference {path}", file=sys.stderr)
    layout = {"pins": {}}
    for number, line in enumerate(lines, 1):
        if not line or line.startswith("#"):
            continue
        key, _, rest = line.partition(" ")
        if key in ("units", "die"):
            layout[key] = rest
        elif key == "rows":
            count, digest = rest.split()
            layout["rows"] = int(count)
            layout["rows_digest"] = digest
        elif key == "pin":
            name, _, shape = rest.partition(" ")
            layout["pins"][name] = shape
        else:
            fail(f"{path} line {number} not understood: {line}")
    for key in ("units", "die", "rows"):
        if key not in layout:
            fail(f"{path} has no {key} line")
    return layout


def compare(reference, layout):
    problems = []
    for key in ("units", "die"):
        if reference[key] != layout[key]:
            problems.append(f"{key}: {layout[key]} where the reference has {reference[key]}")
    if (reference["rows"], reference["rows_digest"]) != (layout["rows"], layout["rows_digest"]):
        problems.append(f"rows: {layout['rows']} rows (digest {layout['rows_digest'][:12]}) where the "
                        f"reference has {reference['rows']} (digest {reference['rows_digest'][:12]})")
    for name in sorted(set(reference["pins"]) | set(layout["pins"])):
        if name not in layout["pins"]:
            problems.append(f"pin {name}: missing")
        elif name not in reference["pins"]:
            problems.append(f"pin {name}: not in the reference")
        elif reference["pins"][name] != layout["pins"][name]:
            problems.append(f"pin {name}: {layout['pins'][name]} where the reference has {reference['pins'][name]}")
    return problems


def main():
    parser = argparse.ArgumentParser(description="Write or check the die area, rows and pins of a DEF")
    sub = parser.add_subparsers(dest="command", required=True)
    write = sub.add_parser("write", help="print the outline and pins of a DEF")
    write.add_argument("def_file")
    check = sub.add_parser("check", help="compare a DEF against a written reference")
    check.add_argument("reference")
    check.add_argument("def_file")
    args = parser.parse_args()

    if args.command == "write":
        write_reference(read_def(args.def_file), sys.stdout)
        return

    reference = read_reference(args.reference)
    layout = read_def(args.def_file)
    problems = compare(reference, layout)
    for problem in problems[:40]:
        print(f"outline_pins: {problem}")
    if problems:
        fail(f"{len(problems)} differences from {args.reference}")
    print(f"outline_pins: PASS die, {layout['rows']} rows and {len(layout['pins'])} pins equal the reference")


if __name__ == "__main__":
    main()
