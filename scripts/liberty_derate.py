#!/usr/bin/env python3
"""Derate the clock-to-output arcs of a block Liberty view"""

import argparse
import re
import sys

# The abstract writer puts the early arcs of a pin in the timing groups that carry an sdf_cond
EARLY_NOTE = "Early times stand in the groups with an sdf_cond."
MARK = "Clock-to-output arcs derated by scripts/liberty_derate.py"
EDGE_TYPES = ("rising_edge", "falling_edge")
DELAY_TABLES = ("cell_rise", "cell_fall")
KEPT_TABLES = ("rise_transition", "fall_transition")
ARC_ATTRIBUTES = ("related_pin", "timing_type", "timing_sense", "sdf_cond")
NUMBER = re.compile(r"-?\d+(?:\.\d*)?(?:[eE][-+]?\d+)?")


class Unparsed(Exception):
    pass


def say(text):
    print(f"liberty_derate: {text}", flush=True)


# Liberty text: groups, simple and complex attributes with their places
def parse(text, path):
    token = re.compile(r'\s+|/\*.*?\*/|"(?:[^"\\]|\\.)*"|\\\n|[{}();:,]|[^\s{}();:,"]+', re.S)
    items = []
    for match in token.finditer(text):
        value = match.group()
        if value.isspace() or value.startswith("/*") or value == "\\\n":
            continue
        items.append((value, match.start(), match.end()))
    position = 0

    def line(at):
        return text.count("\n", 0, at) + 1

    def group_body(node):
        nonlocal position
        while True:
            if position >= len(items):
                raise Unparsed(f"{path}: ends inside group {node['name']}")
            value, start, _ = items[position]
            if value == "}":
                node["end"] = items[position][2]
                position += 1
                return node
            name = value
            position += 1
            if position >= len(items):
                raise Unparsed(f"{path}:{line(start)}: ends after {name}")
            kind = items[position][0]
            if kind == ":":
                position += 1
                parts = []
                while position < len(items) and items[position][0] != ";":
                    parts.append(items[position][0])
                    position += 1
                position += 1
                node["attributes"].append((name, " ".join(parts).strip('"')))
            elif kind == "(":
                position += 1
                arguments = []
                open_at = items[position - 1][2]
                while position < len(items) and items[position][0] != ")":
                    if items[position][0] != ",":
                        arguments.append(items[position][0])
                    position += 1
                if position >= len(items):
                    raise Unparsed(f"{path}:{line(start)}: {name} not closed")
                close_at = items[position][1]
                position += 1
                following = items[position][0] if position < len(items) else None
                if following == "{":
                    position += 1
                    child = {"name": name, "arguments": arguments, "start": start, "attributes": [],
                             "children": [], "complex": []}
                    node["children"].append(group_body(child))
                else:
                    if following == ";":
                        position += 1
                    node["complex"].append({"name": name, "arguments": arguments, "open": open_at,
                                            "close": close_at})
            else:
                raise Unparsed(f"{path}:{line(start)}: '{name}' followed by '{kind}'")

    root = {"name": "file", "arguments": [], "start": 0, "attributes": [], "children": [], "complex": []}
    while position < len(items):
        value, start, _ = items[position]
        if position + 2 >= len(items) or items[position + 1][0] != "(":
            raise Unparsed(f"{path}:{line(start)}: '{value}' outside a group")
        position += 2
        arguments = []
        while items[position][0] != ")":
            arguments.append(items[position][0])
            position += 1
        position += 1
        if items[position][0] != "{":
            raise Unparsed(f"{path}:{line(start)}: {value} is not a group")
        position += 1
        node = {"name": value, "arguments": arguments, "start": start, "attributes": [], "children": [],
                "complex": []}
        root["children"].append(group_body(node))
    return root


def attribute(node, name):
    values = [value for key, value in node["attributes"] if key == name]
    return values[0] if values else None


def scale_table(text, table, factor):
    values = [complex_ for complex_ in table["complex"] if complex_["name"] == "values"]
    if len(values) != 1:
        raise Unparsed(f"{table['name']} table with {len(values)} values statements")
    start, end = values[0]["open"], values[0]["close"]
    body = text[start:end]
    count = 0

    def scaled(match):
        nonlocal count
        count += 1
        return f"{float(match.group()) * factor:.3f}".rstrip("0").rstrip(".")

    new = re.sub(r'"[^"]*"', lambda quoted: NUMBER.sub(scaled, quoted.group()), body)
    leftover = re.sub(r'"[^"]*"|[\s,\\]', "", body)
    if leftover or not count:
        raise Unparsed(f"{table['name']} values not read: {body[:60]}")
    return start, end, new, count


# SDC: the global derates of cell and net delays
def read_derates(path):
    factors = {}
    with open(path) as handle:
        for number, line in enumerate(handle, 1):
            words = line.split("#", 1)[0].split()
            if not words or words[0] != "set_timing_derate":
                continue
            if "[" in line or "-cell_check" in words:
                continue
            if set(words[1:]) & {"-clock", "-data", "-rise", "-fall", "-static", "-dynamic", "-increment"}:
                raise Unparsed(f"{path}:{number}: {line.strip()}: options this script does not take")
            kinds = [kind for kind in ("-cell_delay", "-net_delay") if kind in words] or ["-cell_delay", "-net_delay"]
            sides = [side for side in ("-early", "-late") if side in words]
            values = [word for word in words[1:] if NUMBER.fullmatch(word)]
            if len(sides) != 1 or len(values) != 1:
                raise Unparsed(f"{path}:{number}: {line.strip()}")
            for kind in kinds:
                factors[(sides[0][1:], kind[1:])] = float(values[0])
    for side in ("early", "late"):
        cell = factors.get((side, "cell_delay"))
        net = factors.get((side, "net_delay"))
        if cell is None:
            raise Unparsed(f"{path}: no global {side} derate of cell delays")
        if net is not None and net != cell:
            raise Unparsed(f"{path}: {side} derates of cells ({cell}) and nets ({net}) differ, "
                           f"which one factor on the arc cannot stand for")
    return factors[("early", "cell_delay")], factors[("late", "cell_delay")]


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("liberty", help="block Liberty view from the abstract")
    parser.add_argument("--sdc", help="SDC the view was written with, for its global derates")
    parser.add_argument("--early", type=float, help="early factor, instead of the SDC's")
    parser.add_argument("--late", type=float, help="late factor, instead of the SDC's")
    parser.add_argument("-o", "--output", required=True)
    args = parser.parse_args()
    try:
        # Find the factors
        if args.sdc:
            early, late = read_derates(args.sdc)
            say(f"sdc: early {early}, late {late} on cell and net delays ({args.sdc})")
        elif args.early is None or args.late is None:
            raise Unparsed("give --sdc, or both --early and --late")
        early = args.early if args.early is not None else early
        late = args.late if args.late is not None else late

        # Read the view
        with open(args.liberty) as handle:
            text = handle.read()
        if MARK in text:
            raise Unparsed(f"{args.liberty} is derated already")
        if EARLY_NOTE not in text:
            raise Unparsed(f"{args.liberty} does not say which arcs are early ('{EARLY_NOTE}')")
        root = parse(text, args.liberty)
        libraries = [node for node in root["children"] if node["name"] == "library"]
        if len(libraries) != 1:
            raise Unparsed(f"{args.liberty}: {len(libraries)} library groups")
        cells = [node for node in libraries[0]["children"] if node["name"] == "cell"]
        if len(cells) != 1:
            raise Unparsed(f"{args.liberty}: {len(cells)} cell groups, not one")

        # Scale each edge arc, late groups by the late factor and early groups by the early one
        edits = []
        counts = {"early": 0, "late": 0, "values": 0, "pins": 0}
        pins = []
        for group in cells[0]["children"]:
            if group["name"] == "pin":
                pins.append(group)
            elif group["name"] == "bus":
                if any(child["name"] == "timing" for child in group["children"]):
                    raise Unparsed(f"{args.liberty}: bus {group['arguments'][0]} has timing of its own")
                pins += [child for child in group["children"] if child["name"] == "pin"]
            elif group["name"] == "bundle":
                raise Unparsed(f"{args.liberty}: bundle groups are not taken")
        for pin in pins:
            name = pin["arguments"][0].strip('"')
            arcs = {}
            for timing in pin["children"]:
                if timing["name"] != "timing" or attribute(timing, "timing_type") not in EDGE_TYPES:
                    continue
                unknown = [key for key, _ in timing["attributes"] if key not in ARC_ATTRIBUTES]
                unknown += [child["name"] for child in timing["children"]
                            if child["name"] not in DELAY_TABLES + KEPT_TABLES]
                if unknown:
                    raise Unparsed(f"{args.liberty}: pin {name}: edge arc with {', '.join(unknown)}")
                side = "early" if attribute(timing, "sdf_cond") is not None else "late"
                key = (attribute(timing, "related_pin"), attribute(timing, "timing_type"))
                arcs.setdefault(key, []).append(side)
                for table in timing["children"]:
                    if table["name"] in DELAY_TABLES:
                        start, end, new, count = scale_table(text, table, early if side == "early" else late)
                        edits.append((start, end, new))
                        counts["values"] += count
                counts[side] += 1
            for (related, kind), sides in arcs.items():
                if sorted(sides) != ["early", "late"]:
                    raise Unparsed(f"{args.liberty}: pin {name} {kind} from {related} has "
                                   f"{', '.join(sides)} groups, not one early and one late")
            counts["pins"] += bool(arcs)
        if not edits:
            raise Unparsed(f"{args.liberty}: no clock-to-output arc")

        # Write the view with a note beside the writer's own
        for start, end, new in sorted(edits, reverse=True):
            text = text[:start] + new + text[end:]
        note = f"  /* {MARK}, early x{early:g} and late x{late:g}. */\n"
        at = text.index("\n", text.index(EARLY_NOTE)) + 1
        text = text[:at] + note + text[at:]
        with open(args.output, "w") as handle:
            handle.write(text)
        say(f"{counts['pins']} output pins, {counts['late']} late arcs x{late:g}, {counts['early']} early arcs "
            f"x{early:g}, {counts['values']} values, written {args.output}")
    except (Unparsed, OSError, ValueError, IndexError) as error:
        say(f"FAIL: {error}")
        return 1
    return 0


if __name__ == "__main__":
    sys.exit(main())
