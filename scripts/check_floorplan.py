#!/usr/bin/env python3
# Floorplan and scan check

import argparse
import re
import sys
from pathlib import Path

# Targets of the specification's floorplan, power and test sections
UTILIZATION_PCT = 56.0
UTILIZATION_TOLERANCE_PCT = 1.0
ASPECT = 1.6
ASPECT_TOLERANCE = 0.02
HALO_UM = 2.0
MACRO_COUNT = 22
MACRO_ORIENTATIONS = {"N", "FN", "FS", "S"}
PIN_CHANNEL_UM = 12.0
CHAIN_COUNT = 32
CLOCKS = {"clk", "ctrl_clk"}
SIGNAL_LAYERS = {"M1", "M2", "M3", "M4", "M5", "M6", "M7"}
SUPPLY_LAYERS = {"M8", "M9"}
# The supply stacks from M6 to M9 take short pieces of M7 under the M9 straps
M7_COVERAGE = 0.8
EDGES = [
    ("rx_axis_*", "west", {"M4", "M6"}),
    ("dma_*", "east", {"M4", "M6"}),
    ("buf_*", "north", {"M5"}),
    ("used_*", "north", {"M5"}),
    ("csr_*", "south", {"M5"}),
    ("irq", "south", {"M5"}),
    ("clk", "south", {"M5"}),
    ("ctrl_clk", "south", {"M5"}),
    ("rst_n", "south", {"M5"}),
    ("ctrl_rst_n", "south", {"M5"}),
    ("scan_*", "south", {"M5"}),
    ("test_mode", "south", {"M5"}),
]
PHYSICAL_ONLY = re.compile(r"^(TAPCELL|FILLER|DECAP)")

failures = []
pending_rows = {}
pending_used = set()


def check(condition, message, item=None):
    key = f"check-floorplan:{item}" if item else None
    if not condition and key in pending_rows:
        print(f"PENDING: {message} ({pending_rows[key]})")
        pending_used.add(key)
        return
    print(("pass: " if condition else "FAIL: ") + message)
    if not condition:
        failures.append(message)


def read_lefs(paths):
    sizes = {}
    classes = {}
    directions = {}
    for path in paths:
        macro = None
        pin = None
        for line in Path(path).read_text().splitlines():
            words = line.split()
            if not words:
                continue
            if words[0] == "MACRO":
                macro = words[1]
                directions[macro] = {}
            elif macro and words[0] == "CLASS" and pin is None:
                classes[macro] = words[1]
            elif macro and words[0] == "SIZE":
                sizes[macro] = (float(words[1]), float(words[3]))
            elif macro and words[0] == "PIN":
                pin = words[1]
            elif macro and pin and words[0] == "DIRECTION":
                directions[macro][pin] = words[1]
            elif macro and pin and words[0] == "END" and len(words) > 1 and words[1] == pin:
                pin = None
            elif macro and words[0] == "END" and len(words) > 1 and words[1] == macro:
                macro = None
    return sizes, classes, directions


def section(text, name):
    match = re.search(r"^%s\b.*?;\s*$(.*?)^END %s\b" % (name, name), text, re.M | re.S)
    return match.group(1) if match else ""


def read_def(path):
    text = Path(path).read_text()
    design = {}
    design["units"] = int(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
    die = re.search(r"DIEAREA\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)", text)
    design["die"] = tuple(int(value) for value in die.groups())
    rows = re.findall(r"^ROW\s+\S+\s+(\S+)\s+(-?\d+)\s+(-?\d+)\s+\S+\s+DO\s+(\d+)\s+BY\s+(\d+)\s+STEP\s+(\d+)", text, re.M)
    design["rows"] = [(int(x), int(y), int(count) * int(step)) for _, x, y, count, _, step in rows]
    tracks = re.findall(r"^TRACKS\s+([XY])\s+(-?\d+)\s+DO\s+(\d+)\s+STEP\s+(\d+)\s+LAYER\s+(\S+)", text, re.M)
    design["tracks"] = {(axis, layer): (int(start), int(count), int(step)) for axis, start, count, step, layer in tracks}

    components = {}
    for entry in section(text, "COMPONENTS").split(";"):
        match = re.search(r"-\s+(\S+)\s+(\S+)(.*)", entry, re.S)
        if not match:
            continue
        name, master, rest = match.groups()
        place = re.search(r"\+\s+(PLACED|FIXED|COVER)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\S+)", rest)
        halo = re.search(r"\+\s+HALO\s+(?:SOFT\s+)?(\d+)\s+(\d+)\s+(\d+)\s+(\d+)", rest)
        components[name] = {
            "master": master,
            "place": (int(place.group(2)), int(place.group(3)), place.group(4)) if place else None,
            "halo": tuple(int(value) for value in halo.groups()) if halo else None,
        }
    design["components"] = components

    pins = {}
    for entry in section(text, "PINS").split(";"):
        match = re.search(r"-\s+(\S+)\s+\+\s+NET", entry)
        if not match:
            continue
        layer = re.search(r"LAYER\s+(\S+)", entry)
        place = re.search(r"(PLACED|FIXED)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)", entry)
        direction = re.search(r"DIRECTION\s+(\S+)", entry)
        pins[match.group(1)] = {
            "layer": layer.group(1) if layer else None,
            "at": (int(place.group(2)), int(place.group(3))) if place else None,
            "direction": direction.group(1) if direction else None,
        }
    design["pins"] = pins

    blockages = []
    for entry in section(text, "BLOCKAGES").split(";"):
        layer = re.search(r"-\s+LAYER\s+(\S+)", entry)
        soft = re.search(r"-\s+PLACEMENT\s+\+\s+SOFT", entry)
        rect = re.search(r"RECT\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)", entry)
        if rect:
            kind = layer.group(1) if layer else ("soft" if soft else "placement")
            blockages.append((kind, tuple(int(value) for value in rect.groups())))
    design["blockages"] = blockages

    nets = {}
    routed_layers = set()
    for entry in section(text, "NETS").split(";\n"):
        match = re.search(r"-\s+(\S+)", entry)
        if not match:
            continue
        head = entry.split("+")[0]
        nets[match.group(1)] = re.findall(r"\(\s*(\S+)\s+(\S+)\s*\)", head[match.end():])
        routed_layers.update(re.findall(r"(?:ROUTED|NEW)\s+(M\d+)", entry))
    design["nets"] = nets
    design["routed_layers"] = routed_layers
    special = section(text, "SPECIALNETS")
    design["supply_layers"] = set(re.findall(r"(?:ROUTED|NEW)\s+(M\d+)", special))
    return design


def check_utilization(design, sizes, classes):
    units = design["units"]
    rows = design["rows"]
    core_x0 = min(x for x, _, _ in rows)
    core_y0 = min(y for _, y, _ in rows)
    core_x1 = max(x + length for x, _, length in rows)
    row_height = min(b - a for a, b in zip(sorted({y for _, y, _ in rows}), sorted({y for _, y, _ in rows})[1:]))
    core_y1 = max(y for _, y, _ in rows) + row_height
    width = (core_x1 - core_x0) / units
    height = (core_y1 - core_y0) / units
    cells = 0.0
    macros = 0.0
    for component in design["components"].values():
        master = component["master"]
        if master not in sizes:
            sys.exit(f"check_floorplan: no LEF for {master}")
        if PHYSICAL_ONLY.match(master):
            continue
        area = sizes[master][0] * sizes[master][1]
        if classes.get(master) == "BLOCK":
            macros += area
        else:
            cells += area
    utilization = 100 * (cells + macros) / (width * height)
    print(f"check_floorplan: core {width:.3f} x {height:.3f} um, cells {cells:.1f} um2, macros {macros:.1f} um2")
    check(abs(utilization - UTILIZATION_PCT) <= UTILIZATION_TOLERANCE_PCT,
          f"utilization at floorplan {utilization:.2f}% (target {UTILIZATION_PCT} +- {UTILIZATION_TOLERANCE_PCT})",
          "utilization")
    check(abs(width / height - ASPECT) <= ASPECT_TOLERANCE, f"core aspect {width / height:.3f} (target {ASPECT})")
    return (core_x0, core_y0, core_x1, core_y1, int(round(row_height)))


def check_macros(design, sizes, classes, core):
    units = design["units"]
    core_x0, core_y0, core_x1, core_y1, row_height = core
    halo = int(round(HALO_UM * units))
    boxes = []
    for name, component in sorted(design["components"].items()):
        if classes.get(component["master"]) != "BLOCK":
            continue
        x, y, orient = component["place"]
        width, height = (round(value * units) for value in sizes[component["master"]])
        box = (x, y, x + width, y + height)
        boxes.append((name, component["master"], orient, box))
        check(orient in MACRO_ORIENTATIONS, f"{name} orientation {orient}")
        check(component["halo"] == (halo, halo, halo, halo), f"{name} halo {component['halo']}")
        check((y - core_y0) % row_height == 0, f"{name} on the row grid")
        check(core_x0 <= box[0] and box[2] <= core_x1 and core_y0 <= box[1] and box[3] <= core_y1,
              f"{name} inside the core")
    check(len(boxes) == MACRO_COUNT, f"{len(boxes)} macros (expected {MACRO_COUNT})")
    for index, (name, _, _, box) in enumerate(boxes):
        for other, _, _, other_box in boxes[index + 1:]:
            overlap = box[0] < other_box[2] and other_box[0] < box[2] and box[1] < other_box[3] and other_box[1] < box[3]
            if overlap:
                check(False, f"{name} overlaps {other}")

    # Every facing pair of left-edge pin macros needs its channel and a soft blockage at its mouth
    channel = int(round(PIN_CHANNEL_UM * units))
    soft = [rect for kind, rect in design["blockages"] if kind == "soft"]
    pairs = 0
    for name, master, orient, box in boxes:
        if orient != "FN":
            continue
        for other, other_master, other_orient, other_box in boxes:
            if other_master == master and other_orient == "N" and other_box[1] == box[1] \
                    and other_box[0] - box[2] == channel:
                pairs += 1
                mouth = any(rect[0] < other_box[0] and box[2] < rect[2] for rect in soft)
                check(mouth, f"soft blockage at the channel mouth of {name} and {other}")
    check(pairs == 8, f"{pairs} facing SRAM pairs with {PIN_CHANNEL_UM} um channels (expected 8)")


def check_pins(design):
    die = design["die"]
    tolerance = design["units"]
    edges_seen = {}
    for name, pin in sorted(design["pins"].items()):
        if name in ("VDD", "VSS"):
            continue
        expected = None
        for pattern, edge, layers in EDGES:
            if re.fullmatch(pattern.replace("*", ".*"), name.split("[")[0]) or \
                    re.fullmatch(pattern.replace("*", ".*"), name):
                expected = (edge, layers)
                break
        if expected is None:
            check(False, f"pin {name} belongs to no interface")
            continue
        if pin["at"] is None:
            check(False, f"pin {name} is not placed")
            continue
        x, y = pin["at"]
        if abs(x - die[0]) <= tolerance:
            edge = "west"
        elif abs(x - die[2]) <= tolerance:
            edge = "east"
        elif abs(y - die[1]) <= tolerance:
            edge = "south"
        elif abs(y - die[3]) <= tolerance:
            edge = "north"
        else:
            edge = "inside"
        ok = edge == expected[0] and pin["layer"] in expected[1]
        if not ok:
            check(False, f"pin {name} on {edge} {pin['layer']}, expected {expected[0]} {sorted(expected[1])}")
        edges_seen[expected[0]] = edges_seen.get(expected[0], 0) + 1
    for edge in ("west", "east", "north", "south"):
        check(edges_seen.get(edge, 0) > 0, f"{edges_seen.get(edge, 0)} pins checked on the {edge} edge")


def check_layers(design, config):
    check(config.get("MIN_ROUTING_LAYER") in SIGNAL_LAYERS, f"MIN_ROUTING_LAYER {config.get('MIN_ROUTING_LAYER')}")
    check(config.get("MAX_ROUTING_LAYER") == "M7", f"MAX_ROUTING_LAYER {config.get('MAX_ROUTING_LAYER')} (M7)")
    check(config.get("MACRO_PLACE_HALO", "").split() == ["2", "2"], f"MACRO_PLACE_HALO {config.get('MACRO_PLACE_HALO')}")
    signal_pins = {pin["layer"] for name, pin in design["pins"].items() if pin["layer"] and name not in ("VDD", "VSS")}
    check(not signal_pins & SUPPLY_LAYERS, f"pin layers {sorted(signal_pins)} stay off M8 and M9")
    check(not design["routed_layers"] - SIGNAL_LAYERS,
          f"signal wiring on {sorted(design['routed_layers']) or 'no layer yet'} (M1 to M7)")
    check(SUPPLY_LAYERS <= design["supply_layers"], f"supply mesh on {sorted(design['supply_layers'] & SUPPLY_LAYERS)}")

    # Every third M7 track blocked, one wire wide, broken only where supply stacks land on M7
    start, count, step = design["tracks"][("X", "M7")]
    die = design["die"]
    covered = {}
    for kind, rect in design["blockages"]:
        if kind == "M7":
            centre = (rect[0] + rect[2]) // 2
            covered[centre] = covered.get(centre, 0) + rect[3] - rect[1]
    expected = [start + index * step for index in range(0, count, 3)]
    check(sorted(covered) == expected, f"{len(covered)} M7 tracks reserved, every third of {count}")
    least = min(covered.values()) / (die[3] - die[1]) if covered else 0.0
    check(least >= M7_COVERAGE, f"each reserved M7 track blocked over {100 * least:.1f}% of the die height or more")


def check_chains(design, directions, chains_path):
    components = design["components"]
    nets = design["nets"]
    pin_net = {}
    net_pins = {}
    for net, terminals in nets.items():
        net_pins[net] = terminals
        for inst, pin in terminals:
            pin_net[(inst, pin)] = net

    def driver(net):
        for inst, pin in net_pins.get(net, []):
            if inst == "PIN":
                if design["pins"].get(pin, {}).get("direction") == "INPUT":
                    return ("PIN", pin)
                continue
            master = components[inst]["master"] if inst in components else None
            if master and directions.get(master, {}).get(pin) == "OUTPUT":
                return (inst, pin)
        return None

    def source(inst, pin):
        net = pin_net.get((inst, pin))
        for _ in range(64):
            if net is None:
                return None
            found = driver(net)
            if found is None:
                return None
            if found[0] == "PIN":
                return found[1]
            master = components[found[0]]["master"]
            if master.startswith("ICG"):
                net = pin_net.get((found[0], "CLK"))
                continue
            inputs = [name for name, direction in directions[master].items()
                      if direction == "INPUT" and (found[0], name) in pin_net]
            if len(inputs) != 1:
                return None
            net = pin_net.get((found[0], inputs[0]))
        return None

    def repeater(inst):
        # Buffers pass a value on as it is, inverters turn it over
        master = components[inst]["master"]
        if re.match(r"(BUF|HB)", master):
            return 0
        if re.match(r"(INV|CKINV)", master):
            return 1
        return None

    def single_pin(inst, kind):
        return [name for name, direction in directions[components[inst]["master"]].items() if direction == kind][0]

    def upstream(net):
        # The nets that drive this one through repeaters, with the number of inversions on the way
        found = {net: 0}
        turns = 0
        for _ in range(32):
            drive = driver(net)
            if drive is None or drive[0] == "PIN" or repeater(drive[0]) is None:
                break
            turns += repeater(drive[0])
            net = pin_net.get((drive[0], single_pin(drive[0], "INPUT")))
            found.setdefault(net, turns)
        return found

    def reaches(start_net, port):
        # Search forward through repeaters for the port, with an even number of inversions
        frontier = [(start_net, 0)]
        for _ in range(32):
            following = []
            for net, turns in frontier:
                terminals = net_pins.get(net, [])
                if ("PIN", port) in terminals:
                    return turns % 2 == 0
                for inst, pin in terminals:
                    if inst in components and repeater(inst) is not None \
                            and directions[components[inst]["master"]].get(pin) == "INPUT":
                        following.append((pin_net.get((inst, single_pin(inst, "OUTPUT"))), turns + repeater(inst)))
            frontier = [(net, turns) for net, turns in following if net]
            if not frontier:
                return False
        return False

    chains = {}
    for line in Path(chains_path).read_text().splitlines():
        if not line.strip() or line.startswith("#"):
            continue
        index, position, clock, inst = line.split()
        chains.setdefault(int(index), []).append((int(position), clock, inst))
    check(sorted(chains) == list(range(CHAIN_COUNT)), f"{len(chains)} chains listed (expected {CHAIN_COUNT})")

    scan_flops = {name for name, component in components.items() if component["master"].startswith("SDFH")}
    listed = set()
    for index, members in sorted(chains.items()):
        members.sort()
        domains = set()
        broken = 0
        previous = pin_net.get(("PIN", f"scan_in[{index}]"))
        for position, clock, inst in members:
            listed.add(inst)
            domains.add(source(inst, "CLK"))
            links = upstream(pin_net.get((inst, "SI")))
            if previous is None or links.get(previous, 1) % 2 != 0:
                broken += 1
            previous = pin_net.get((inst, "QN"))
        last = members[-1][2]
        ends = reaches(previous, f"scan_out[{index}]")
        first_stage = (source(last, "D") or "").endswith("rst_n")
        ok = len(domains) == 1 and domains <= CLOCKS and broken == 0 and ends and not first_stage
        check(ok, f"chain {index}: {len(members)} flops on {sorted(str(d) for d in domains)}, "
                  f"{broken} breaks, ends on scan_out[{index}] {ends}, synchroniser end {first_stage}")
    check(listed == scan_flops, f"{len(listed)} of {len(scan_flops)} scan flops on chains")


def read_config(path):
    config = {}
    for line in Path(path).read_text().splitlines():
        match = re.match(r"\s*export\s+(\w+)\s*\??=\s*(.*)", line)
        if match:
            config[match.group(1)] = match.group(2).strip()
    return config


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--floorplan-def", required=True)
    parser.add_argument("--chains")
    parser.add_argument("--config", required=True)
    parser.add_argument("--lef", action="append", required=True)
    parser.add_argument("--only", default="outline,macros,pins,layers,chains")
    parser.add_argument("--pending", help="pending list whose check-floorplan rows hold items open")
    args = parser.parse_args()
    parts = args.only.split(",")

    # Read the rows that hold items of this check open
    if args.pending:
        for line in Path(args.pending).read_text().splitlines():
            fields = line.split(None, 1)
            if fields and not line.startswith("#") and fields[0].startswith("check-floorplan:"):
                pending_rows[fields[0]] = fields[1] if len(fields) > 1 else "no reason given"
        print(f"check_floorplan: {len(pending_rows)} pending rows in {args.pending}")

    # Read the inputs
    print(f"check_floorplan: reading {len(args.lef)} LEF files")
    sizes, classes, directions = read_lefs(args.lef)
    config = read_config(args.config)
    print(f"check_floorplan: reading {args.floorplan_def}")
    floorplan = read_def(args.floorplan_def)
    print(f"check_floorplan: reading {args.def_file}")
    design = read_def(args.def_file)

    # Check outline, macros, pins, layers and chains
    core = check_utilization(floorplan, sizes, classes) if "outline" in parts or "macros" in parts else None
    if "macros" in parts:
        check_macros(design, sizes, classes, core)
    if "pins" in parts:
        check_pins(design)
    if "layers" in parts:
        check_layers(design, config)
    if "chains" in parts and args.chains:
        check_chains(design, directions, args.chains)
    elif "chains" in parts:
        check(False, "no chain list given")

    # A pending row under which nothing fails must go
    for key in sorted(set(pending_rows) - pending_used):
        check(False, f"pending row {key} holds no failing item open")

    if failures:
        print(f"check_floorplan: FAIL, {len(failures)} failures")
        sys.exit(1)
    print(f"check_floorplan: PASS, {len(pending_used)} items pending" if pending_used else "check_floorplan: PASS")


if __name__ == "__main__":
    main()
