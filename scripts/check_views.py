#!/usr/bin/env python3
"""Hand-off views read-back check

Seen to fail on bad input, on copies of r22's A0 views in a scratch folder: a LEF without the pin buf_data[5]
(FAIL lef: 1 DEF pins missing from the LEF: buf_data[5]), the slow Liberty with the setup arc of rx_axis_tdata[0]
raised by 50 ps (FAIL lib_slow: rx_axis_tdata[0] setup to clk: view -37.2 ps against block -87.2 ps), the fast
SPEF removed (FAIL spef_fast: missing or empty file), and a LEF pin with a TAPERRULE statement, which the reader
does not take (FAIL lef: unparsed). Both runs exited 1.
"""

import argparse
import mmap
import os
import re
import shutil
import subprocess
import sys
import threading
import time
from concurrent.futures import ThreadPoolExecutor

VIEWS = ["gds", "netlist", "sdc", "lef", "spef_slow", "spef_fast", "lib_slow", "lib_fast"]
CORNERS = ["slow", "fast"]
DEFAULT_PORTS = ["rx_axis_tvalid", "rx_axis_tdata[0]", "csr_arvalid", "dma_awvalid", "dma_wdata[255]", "csr_rvalid"]
# The flow blocks each reserved M7 track over at least this share of the die height (scripts/check_floorplan.py)
M7_OPEN_SHARE = 0.8
ORIENTATIONS = {
    "N": lambda x, y: (x, y), "S": lambda x, y: (-x, -y), "E": lambda x, y: (-y, x), "W": lambda x, y: (y, -x),
    "FN": lambda x, y: (-x, y), "FS": lambda x, y: (x, -y), "FE": lambda x, y: (y, x), "FW": lambda x, y: (-y, -x),
}

print_lock = threading.Lock()


def say(text):
    with print_lock:
        print(f"check_views: {text}", flush=True)


class Unparsed(Exception):
    pass


# DEF: units, die, tracks, pins and the layers that carry wires
def read_def(path):
    units = None
    die = None
    tracks = {}
    pins = {}
    layers = set()
    section = None
    statement = []
    route_layer = re.compile(r"(?:ROUTED|NEW|FIXED|COVER)\s+(\w+)")
    seen = set()
    with open(path) as handle:
        for number, line in enumerate(handle, 1):
            text = line.strip()
            if section is None:
                if text.startswith("UNITS DISTANCE MICRONS"):
                    units = int(text.split()[3])
                elif text.startswith("DIEAREA"):
                    values = [int(value) for value in re.findall(r"-?\d+", text)]
                    if len(values) != 4:
                        raise Unparsed(f"{path}:{number}: DIEAREA is not one rectangle")
                    die = values
                elif text.startswith("TRACKS"):
                    match = re.match(r"TRACKS ([XY]) (-?\d+) DO (\d+) STEP (\d+) LAYER (\S+) ;", text)
                    if not match:
                        raise Unparsed(f"{path}:{number}: {text}")
                    axis, start, count, step, layer = match.groups()
                    tracks.setdefault((axis, layer), (int(start), int(count), int(step)))
                elif re.match(r"PINS \d+ ;", text):
                    section = "PINS"
                elif re.match(r"(SPECIALNETS|NETS) \d+ ;", text):
                    section = "NETS"
                    seen.add(text.split()[0])
            elif section == "PINS":
                if text == "END PINS":
                    section = None
                    seen.add("PINS")
                    continue
                statement.append(text)
                if text.endswith(";"):
                    pin = parse_def_pin(" ".join(statement), path, number)
                    pins[pin["name"]] = pin
                    statement = []
            elif section == "NETS":
                if text in ("END SPECIALNETS", "END NETS"):
                    section = None
                    continue
                layers.update(route_layer.findall(text))
    for name, value in (("UNITS", units), ("DIEAREA", die)):
        if value is None:
            raise Unparsed(f"{path}: no {name}")
    for name in ("PINS", "SPECIALNETS", "NETS"):
        if name not in seen:
            raise Unparsed(f"{path}: no {name} section")
    if section is not None or statement:
        raise Unparsed(f"{path}: {section} section not closed")
    return {"units": units, "die": die, "tracks": tracks, "pins": pins, "layers": layers}


def parse_def_pin(text, path, number):
    tokens = text.replace("(", " ( ").replace(")", " ) ").split()
    if tokens[0] != "-" or tokens[-1] != ";":
        raise Unparsed(f"{path}:{number}: pin statement '{text[:80]}'")
    pin = {"name": tokens[1].replace("\\", ""), "direction": None, "use": "SIGNAL", "shapes": []}
    ports = []
    current = None
    index = 2
    tokens = tokens[:-1]

    # Read points written as ( x y ) from a token on
    def points(at, count):
        values = []
        for point in range(count):
            group = tokens[at + 4 * point:at + 4 * point + 4]
            if len(group) != 4 or group[0] != "(" or group[3] != ")":
                raise Unparsed(f"{path}:{number}: pin {pin['name']} point {' '.join(group)}")
            values += [int(group[1]), int(group[2])]
        return values

    while index < len(tokens):
        token = tokens[index]
        if token == "+":
            index += 1
            continue
        if token in ("NET", "DIRECTION", "USE"):
            if token != "NET":
                pin[token.lower()] = tokens[index + 1]
            index += 2
        elif token == "SPECIAL":
            index += 1
        elif token == "PORT":
            current = {"rects": [], "place": None}
            ports.append(current)
            index += 1
        elif token == "LAYER":
            if current is None:
                current = {"rects": [], "place": None}
                ports.append(current)
            layer = tokens[index + 1]
            index += 2
            while tokens[index] != "(":
                if tokens[index] in ("MASK", "SPACING", "DESIGNRULEWIDTH"):
                    index += 2
                else:
                    raise Unparsed(f"{path}:{number}: pin {pin['name']} LAYER option {tokens[index]}")
            x1, y1, x2, y2 = points(index, 2)
            current["rects"].append((layer, x1, y1, x2, y2))
            index += 8
        elif token in ("PLACED", "FIXED", "COVER"):
            if current is None:
                raise Unparsed(f"{path}:{number}: pin {pin['name']} placed before its shapes")
            x, y = points(index + 1, 1)
            current["place"] = (x, y, tokens[index + 5])
            index += 6
        else:
            raise Unparsed(f"{path}:{number}: pin {pin['name']} statement {token}")
    for port in ports:
        if port["place"] is None:
            raise Unparsed(f"{path}:{number}: pin {pin['name']} has a port without a place")
        x, y, orient = port["place"]
        if orient not in ORIENTATIONS:
            raise Unparsed(f"{path}:{number}: pin {pin['name']} orientation {orient}")
        turn = ORIENTATIONS[orient]
        for layer, x1, y1, x2, y2 in port["rects"]:
            ax, ay = turn(x1, y1)
            bx, by = turn(x2, y2)
            pin["shapes"].append((layer, x + min(ax, bx), y + min(ay, by), x + max(ax, bx), y + max(ay, by)))
    if not pin["shapes"]:
        raise Unparsed(f"{path}:{number}: pin {pin['name']} has no shape")
    return pin


# LEF: the macro's size, pins and obstructions
def lef_tokens(path):
    tokens = []
    with open(path) as handle:
        for number, line in enumerate(handle, 1):
            line = line.split("#", 1)[0]
            for token in line.replace(";", " ; ").split():
                tokens.append((token, number))
    return tokens


def read_lef(path, design):
    tokens = lef_tokens(path)
    index = 0
    macro = None

    def take():
        nonlocal index
        if index >= len(tokens):
            raise Unparsed(f"{path}: ends inside a statement")
        token = tokens[index]
        index += 1
        return token

    def statement():
        words = []
        while True:
            token, _ = take()
            if token == ";":
                return words
            words.append(token)

    def rect(words, number, origin):
        if len(words) != 5 or words[0] != "RECT":
            raise Unparsed(f"{path}:{number}: {' '.join(words)}")
        x1, y1, x2, y2 = (float(value) for value in words[1:])
        return (x1 + origin[0], y1 + origin[1], x2 + origin[0], y2 + origin[1])

    def layer_block(end_words, origin):
        shapes = []
        layer = None
        while True:
            token, number = tokens[index]
            if token == "END" and end_words(index):
                take()
                return shapes
            words = statement()
            if words[0] == "LAYER":
                layer = words[1]
            elif words[0] == "RECT" and layer is not None:
                shapes.append((layer,) + rect(words, number, origin))
            else:
                raise Unparsed(f"{path}:{number}: {' '.join(words)}")

    while index < len(tokens):
        token, number = take()
        if token in ("VERSION", "BUSBITCHARS", "DIVIDERCHAR"):
            statement()
        elif token == "UNITS":
            while take()[0] != "UNITS":
                pass
        elif token == "MACRO":
            name, _ = take()
            macro = {"name": name, "size": None, "origin": (0.0, 0.0), "pins": {}, "obs": []}
            while True:
                token, number = tokens[index]
                if token == "END":
                    take()
                    if take()[0] != name:
                        raise Unparsed(f"{path}:{number}: END of MACRO {name} expected")
                    break
                if token == "PIN":
                    take()
                    pin_name, _ = take()
                    pin = {"direction": None, "use": "SIGNAL", "shapes": []}
                    while True:
                        token, number = tokens[index]
                        if token == "END":
                            take()
                            if take()[0] != pin_name:
                                raise Unparsed(f"{path}:{number}: END of PIN {pin_name} expected")
                            break
                        if token == "PORT":
                            take()
                            pin["shapes"] += layer_block(lambda at: True, macro["origin"])
                            continue
                        words = statement()
                        if words[0] in ("DIRECTION", "USE"):
                            pin[words[0].lower()] = words[1]
                        elif words[0] in ("SHAPE",) or words[0].startswith("ANTENNA"):
                            pass
                        else:
                            raise Unparsed(f"{path}:{number}: PIN {pin_name}: {' '.join(words)}")
                    macro["pins"][pin_name] = pin
                elif token == "OBS":
                    take()
                    macro["obs"] += layer_block(lambda at: True, macro["origin"])
                else:
                    words = statement()
                    if words[0] == "SIZE" and len(words) == 4 and words[2] == "BY":
                        macro["size"] = (float(words[1]), float(words[3]))
                    elif words[0] == "ORIGIN":
                        macro["origin"] = (float(words[1]), float(words[2]))
                    elif words[0] in ("CLASS", "FOREIGN", "SYMMETRY", "SITE", "PROPERTY"):
                        pass
                    else:
                        raise Unparsed(f"{path}:{number}: MACRO {name}: {' '.join(words)}")
            if name == design:
                break
        elif token == "END" and index < len(tokens) and tokens[index][0] == "LIBRARY":
            break
        else:
            raise Unparsed(f"{path}:{number}: {token}")
    if macro is None or macro["name"] != design:
        raise Unparsed(f"{path}: no MACRO {design}")
    if macro["size"] is None:
        raise Unparsed(f"{path}: MACRO {design} has no SIZE")
    return macro


def edges(shapes, width, height, tolerance):
    found = set()
    for _, x1, y1, x2, y2 in shapes:
        if abs(x1) <= tolerance:
            found.add("west")
        if abs(x2 - width) <= tolerance:
            found.add("east")
        if abs(y1) <= tolerance:
            found.add("south")
        if abs(y2 - height) <= tolerance:
            found.add("north")
    return found


def tech_layer_width(tech_lef, layer):
    with open(tech_lef) as handle:
        text = handle.read()
    match = re.search(rf"LAYER {layer}\b(.*?)END {layer}\b", text, re.S)
    width = match and re.search(r"\bWIDTH ([\d.]+) ;", match.group(1))
    if not width:
        raise Unparsed(f"{tech_lef}: no WIDTH for layer {layer}")
    return float(width.group(1))


def check_lef(args, design_def, lef_path, tech_lef):
    problems = []
    notes = []
    macro = read_lef(lef_path, args.design)
    units = design_def["units"]
    die_x1, die_y1, die_x2, die_y2 = design_def["die"]
    width = (die_x2 - die_x1) / units
    height = (die_y2 - die_y1) / units
    tolerance = args.pin_tolerance_um

    # Compare the size with the die
    lef_width, lef_height = macro["size"]
    size_ok = abs(lef_width - width) <= tolerance and abs(lef_height - height) <= tolerance
    say(f"lef: size {lef_width:g} x {lef_height:g} um, DEF die {width:g} x {height:g} um")
    if not size_ok:
        problems.append(f"size {lef_width:g} x {lef_height:g} um against the die's {width:g} x {height:g} um")

    # Compare every pin's direction, layers, edges and shapes
    def_pins = design_def["pins"]
    missing = []
    wrong = []
    for name, pin in sorted(def_pins.items()):
        lef_pin = macro["pins"].get(name)
        if lef_pin is None:
            missing.append(name)
            continue
        shapes = [(layer, (x1 - die_x1) / units, (y1 - die_y1) / units, (x2 - die_x1) / units, (y2 - die_y1) / units)
                  for layer, x1, y1, x2, y2 in pin["shapes"]]
        def_layers = sorted({shape[0] for shape in shapes})
        lef_layers = sorted({shape[0] for shape in lef_pin["shapes"]})
        reasons = []
        if pin["direction"] and lef_pin["direction"] and pin["direction"] != lef_pin["direction"]:
            reasons.append(f"direction {lef_pin['direction']} against {pin['direction']}")
        if def_layers != lef_layers:
            reasons.append(f"layers {lef_layers} against {def_layers}")
        def_edges = edges(shapes, width, height, tolerance)
        lef_edges = edges(lef_pin["shapes"], lef_width, lef_height, tolerance)
        if def_edges != lef_edges:
            reasons.append(f"edges {sorted(lef_edges)} against {sorted(def_edges)}")
        unmatched = [shape for shape in shapes if not any(
            other[0] == shape[0] and all(abs(a - b) <= tolerance for a, b in zip(other[1:], shape[1:]))
            for other in lef_pin["shapes"])]
        if unmatched or len(shapes) != len(lef_pin["shapes"]):
            reasons.append(f"{len(unmatched)} of {len(shapes)} shapes not within {tolerance} um "
                           f"({len(lef_pin['shapes'])} in the LEF)")
        if reasons:
            wrong.append(f"{name}: {', '.join(reasons)}")
    extra = sorted(set(macro["pins"]) - set(def_pins))
    count = {}
    for name, pin in def_pins.items():
        if name in macro["pins"]:
            edge = ",".join(sorted(edges([(layer, (x1 - die_x1) / units, (y1 - die_y1) / units,
                                            (x2 - die_x1) / units, (y2 - die_y1) / units)
                                           for layer, x1, y1, x2, y2 in pin["shapes"]], width, height, tolerance)))
            count[edge or "inside"] = count.get(edge or "inside", 0) + 1
    say(f"lef: {len(def_pins)} DEF pins, {len(macro['pins'])} LEF pins; by edge "
        + ", ".join(f"{edge} {number}" for edge, number in sorted(count.items())))
    if missing:
        problems.append(f"{len(missing)} DEF pins missing from the LEF: {', '.join(missing[:8])}")
    if extra:
        problems.append(f"{len(extra)} LEF pins not in the DEF: {', '.join(extra[:8])}")
    if wrong:
        problems.append(f"{len(wrong)} pins differ: " + "; ".join(wrong[:5]))

    # Compare the obstruction layers with the layers the DEF routes on
    obs_layers = {shape[0] for shape in macro["obs"]}
    routed = {layer for layer in design_def["layers"] if re.fullmatch(r"M\d+|Pad", layer)}
    say(f"lef: obstructions on {', '.join(sorted(obs_layers))}; DEF wires on {', '.join(sorted(routed))}")
    if not routed:
        problems.append("the DEF has no routed layer")
    if routed - obs_layers:
        problems.append(f"no obstruction on routed layers {', '.join(sorted(routed - obs_layers))}")

    # Measure how much of each reserved M7 track the obstructions leave open
    if ("X", "M7") not in design_def["tracks"]:
        raise Unparsed("the DEF has no vertical M7 tracks")
    start, count, step = design_def["tracks"][("X", "M7")]
    half = tech_layer_width(tech_lef, "M7") / 2
    m7 = [shape[1:] for shape in macro["obs"] if shape[0] == "M7"]
    least = None
    short = 0
    reserved = 0
    for index in range(0, count, 3):
        x = (start + index * step - die_x1) / units
        spans = sorted((y1, y2) for x1, y1, x2, y2 in m7 if x1 < x + half and x2 > x - half)
        covered = 0.0
        top = 0.0
        for y1, y2 in spans:
            y1 = max(y1, top, 0.0)
            y2 = min(y2, lef_height)
            if y2 > y1:
                covered += y2 - y1
                top = y2
        share = 1.0 - covered / lef_height
        least = share if least is None else min(least, share)
        short += share < M7_OPEN_SHARE
        reserved += 1
    say(f"lef: {reserved} reserved M7 tracks (every third of {count}), least left open "
        f"{100 * least:.1f}% of the height, {short} under {100 * M7_OPEN_SHARE:.0f}%")
    if short:
        problems.append(f"{short} of {reserved} reserved M7 tracks are obstructed over more than "
                        f"{100 * (1 - M7_OPEN_SHARE):.0f}% of the height (least open {100 * least:.1f}%)")
    notes.append(f"{len(def_pins)} pins")
    return problems, notes, macro


def liberty_pins(path):
    with open(path) as handle:
        text = handle.read()
    if not re.search(r"^\s*cell\s*\(", text, re.M):
        raise Unparsed(f"{path}: no cell group")
    return set(re.findall(r'(?<![\w_])pin\s*\(\s*"?([^")]+?)"?\s*\)', text))


def check_gds(path, design):
    with open(path, "rb") as handle, mmap.mmap(handle.fileno(), 0, access=mmap.ACCESS_READ) as data:
        if data[:4] != b"\x00\x06\x00\x02":
            return [f"{path} does not begin with a GDS HEADER record"]
        name = design.encode()
        if len(name) % 2:
            name += b"\x00"
        record = (4 + len(name)).to_bytes(2, "big") + b"\x06\x06" + name
        if data.find(record) < 0:
            return [f"{path} has no structure named {design}"]
        size = len(data)
    say(f"gds: {size / 1e6:.1f} MB, structure {design} found")
    return []


# SDC: clock margins and port loads, in either written or source form
def sdc_statements(path):
    statements = []
    pending = ""
    with open(path) as handle:
        for line in handle:
            line = line.rstrip("\n")
            if line.endswith("\\"):
                pending += line[:-1] + " "
                continue
            statements.append(pending + line)
            pending = ""
    if pending:
        statements.append(pending)
    return statements


def object_names(text):
    match = re.search(r"\[(?:get_clocks|get_ports)\s+(?:\{([^}]*)\}|([^\s\]]+))\]", text)
    if match:
        return (match.group(1) or match.group(2)).split()
    if re.search(r"\[all_clocks\]|\[all_outputs\]", text):
        return ["*"]
    words = text.split()
    return words[-1:] if words and re.fullmatch(r"[\w\[\]]+", words[-1]) else None


def read_sdc(path):
    uncertainty = {"setup": {}, "hold": {}}
    loads = {}
    for statement in sdc_statements(path):
        words = statement.split()
        if not words:
            continue
        if words[0] == "set_clock_uncertainty":
            kinds = [kind for kind in ("setup", "hold") if f"-{kind}" in words] or ["setup", "hold"]
            values = [word for word in words[1:] if re.fullmatch(r"-?[\d.]+", word)]
            names = object_names(statement)
            if len(values) != 1 or not names or re.search(r"-from|-to|-rise_from|-fall_from", statement):
                raise Unparsed(f"{path}: {statement}")
            for kind in kinds:
                # Let a later statement on all clocks replace the earlier ones, as the timer does
                if names == ["*"]:
                    uncertainty[kind].clear()
                for name in names:
                    uncertainty[kind][name] = float(values[0])
        elif words[0] == "set_load":
            values = [word for word in words[1:] if re.fullmatch(r"[\d.]+", word)]
            names = object_names(statement)
            if len(values) != 1 or not names:
                raise Unparsed(f"{path}: {statement}")
            for name in names:
                loads[name] = float(values[0])
    return uncertainty, loads


def margin(uncertainty, kind, clock):
    table = uncertainty[kind]
    if clock in table:
        return table[clock]
    if "*" in table:
        return table["*"]
    raise Unparsed(f"no {kind} uncertainty for clock {clock} in the SDC")


# Timer sessions
def run_timer(args, step, corner, work, environment):
    result = os.path.join(work, f"{step}_{corner}.txt")
    log = os.path.join(work, f"{step}_{corner}.log")
    if os.path.exists(result):
        os.remove(result)
    environment = dict(os.environ, STEP=step, CORNER=corner, RESULT_FILE=result, DESIGN=args.design,
                       PLATFORM_DIR=args.platform_dir, NUM_THREADS=str(args.threads_per_session),
                       PORTS=" ".join("{" + port + "}" for port in args.ports), **environment)
    start = time.time()
    say(f"{corner}: {step} timing, log in {log}")
    with open(log, "w") as handle:
        try:
            code = subprocess.run([args.openroad, "-no_init", "-exit", args.tcl], stdout=handle,
                                  stderr=subprocess.STDOUT, env=environment, timeout=args.timeout).returncode
        except subprocess.TimeoutExpired:
            return None, f"{step} timing at {corner} timed out after {args.timeout} s"
        except OSError as error:
            return None, f"{step} timing at {corner} could not start {args.openroad}: {error}"
    with open(log) as handle:
        lines = handle.read().splitlines()
    errors = [line for line in lines if line.startswith("[ERROR") or line.startswith("check_views: ERROR")]
    say(f"{corner}: {step} timing ended with {code} after {time.time() - start:.0f} s")
    if code != 0 or errors or not os.path.exists(result):
        return None, f"{step} timing at {corner} failed (exit {code}): " + ("; ".join(errors[-2:]) or lines[-1:])
    parsed = {"clocks": {}, "ports": {}}
    with open(result) as handle:
        rows = [line.split() for line in handle if line.strip()]
    if not rows or rows[-1] != ["end"]:
        return None, f"{step} timing at {corner} wrote an unfinished {result}"
    for row in rows[:-1]:
        try:
            if row[0] == "clock":
                parsed["clocks"][row[1]] = float(row[2])
            elif row[0] == "input":
                parsed["ports"][row[1]] = {"direction": "input", "clock": row[2], "setup_slack": float(row[3]),
                                           "setup_clock": row[4], "setup_end": row[5], "hold_slack": float(row[6]),
                                           "hold_clock": row[7], "hold_end": row[8]}
            elif row[0] == "output":
                parsed["ports"][row[1]] = {"direction": "output", "clock": row[2], "late": float(row[3]),
                                           "start": row[4], "early": float(row[5])}
            elif row[0] in ("netlist", "spef", "sdc"):
                parsed[row[0]] = [float(value) for value in row[1:]]
            else:
                raise ValueError
        except (ValueError, IndexError):
            return None, f"{step} timing at {corner}: unparsed line in {result}: {' '.join(row)}"
    parsed["warnings"] = [line for line in lines if line.startswith("[WARNING")]
    return parsed, None


def write_wrapper(path, top, design, macro):
    ports = {}
    for name, pin in macro["pins"].items():
        if pin["use"] in ("POWER", "GROUND"):
            continue
        match = re.fullmatch(r"(\w+)\[(\d+)\]", name)
        base, bit = (match.group(1), int(match.group(2))) if match else (name, None)
        entry = ports.setdefault(base, {"direction": pin["direction"], "bits": []})
        if bit is not None:
            entry["bits"].append(bit)
    lines = [f"// Wrapper for the {design} view, written by scripts/check_views.py",
             f"module {top} ({', '.join(sorted(ports))});"]
    for base, entry in sorted(ports.items()):
        kind = {"INPUT": "input", "OUTPUT": "output"}.get(entry["direction"], "inout")
        width = f"[{max(entry['bits'])}:{min(entry['bits'])}] " if entry["bits"] else ""
        lines.append(f"  {kind} {width}{base};")
    connections = ", ".join(f".{base}({base})" for base in sorted(ports))
    lines += [f"  {design} u_block ({connections});", "endmodule", ""]
    with open(path, "w") as handle:
        handle.write("\n".join(lines))


def write_wrapper_sdc(path, flat, uncertainty, loads, clock_ports):
    lines = ["# Constraints of the view's wrapper, written by scripts/check_views.py"]
    for clock, period in sorted(flat["clocks"].items()):
        if clock not in clock_ports:
            raise Unparsed(f"no create_clock on a port for clock {clock}")
        lines.append(f"create_clock -name {clock} -period {period} [get_ports {{{clock_ports[clock]}}}]")
        lines.append(f"set_clock_uncertainty -setup {margin(uncertainty, 'setup', clock)} {clock}")
        lines.append(f"set_clock_uncertainty -hold {margin(uncertainty, 'hold', clock)} {clock}")
    lines.append("set_propagated_clock [all_clocks]")
    for port, figures in flat["ports"].items():
        if figures["direction"] == "input":
            lines.append(f"set_input_delay 0 -clock {figures['clock']} [get_ports {{{port}}}]")
        else:
            load = loads.get(port, loads.get("*"))
            if load is None:
                raise Unparsed(f"no set_load for {port} in the SDC")
            lines.append(f"set_output_delay 0 -clock {figures['clock']} [get_ports {{{port}}}]")
            lines.append(f"set_load {load} [get_ports {{{port}}}]")
    with open(path, "w") as handle:
        handle.write("\n".join(lines) + "\n")


def compare(args, corner, flat, model, uncertainty):
    problems = []
    say(f"{corner}: {'port':18s} {'figure':22s} {'block':>9s} {'view':>9s} {'diff':>7s}")
    for port in args.ports:
        block = flat["ports"].get(port)
        view = model["ports"].get(port)
        if block is None or view is None:
            problems.append(f"{port} not timed")
            continue
        if block["direction"] == "input":
            period = flat["clocks"][block["setup_clock"]]
            rows = [("setup to " + block["setup_clock"],
                     period - margin(uncertainty, "setup", block["setup_clock"]) - block["setup_slack"],
                     period - margin(uncertainty, "setup", view["setup_clock"]) - view["setup_slack"]),
                    ("hold to " + block["hold_clock"],
                     -block["hold_slack"] - margin(uncertainty, "hold", block["hold_clock"]),
                     -view["hold_slack"] - margin(uncertainty, "hold", view["hold_clock"]))]
            if block["setup_clock"] != view["setup_clock"] or block["hold_clock"] != view["hold_clock"]:
                problems.append(f"{port} is checked against {view['setup_clock']} in the view, "
                                f"{block['setup_clock']} in the block")
        else:
            rows = [("late output from " + block["clock"], block["late"], view["late"]),
                    ("early output from " + block["clock"], block["early"], view["early"])]
            if block["clock"] != view["clock"]:
                problems.append(f"{port} is launched by {view['clock']} in the view, {block['clock']} in the block")
        for figure, ours, theirs in rows:
            difference = theirs - ours
            allowed = max(args.tolerance_ps, args.tolerance_pct / 100 * abs(ours))
            mark = "" if abs(difference) <= allowed else "  over tolerance"
            say(f"{corner}: {port:18s} {figure:22s} {ours:9.1f} {theirs:9.1f} {difference:7.1f}{mark}")
            if mark:
                problems.append(f"{port} {figure}: view {theirs:.1f} ps against block {ours:.1f} ps")
    return problems


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("views", help="views folder")
    parser.add_argument("--def", dest="def_file", required=True, help="final DEF of the same layout")
    parser.add_argument("--work", required=True, help="folder for the timer's inputs, logs and results")
    parser.add_argument("--design", default="virtio_rx")
    parser.add_argument("--sdc", help="functional SDC of the views (default: DESIGN.sdc or DESIGN_func.sdc)")
    parser.add_argument("--ports", nargs="+", default=DEFAULT_PORTS)
    # A plain 5 ps: 5% of a 560 ps clock-to-output would be 28 ps, more than a missing 5% derate moves it
    parser.add_argument("--tolerance-ps", type=float, default=5.0)
    parser.add_argument("--tolerance-pct", type=float, default=0.0,
                        help="also pass a figure within this share of itself (default: not used)")
    parser.add_argument("--pin-tolerance-um", type=float, default=0.005)
    parser.add_argument("--platform-dir",
                        default=os.path.join(os.environ.get("FLOW_HOME", "/opt/orfs/flow"), "platforms", "asap7"))
    parser.add_argument("--openroad", default=os.environ.get("OPENROAD", "openroad"))
    parser.add_argument("--threads", type=int, default=4, help="threads for all timer sessions together")
    parser.add_argument("--timeout", type=int, default=1800, help="seconds for one timer session")
    args = parser.parse_args()
    args.tcl = os.path.join(os.path.dirname(os.path.abspath(__file__)), "check_views.tcl")
    args.threads_per_session = max(1, args.threads // len(CORNERS))
    os.makedirs(args.work, exist_ok=True)
    design = args.design
    verdicts = {view: [] for view in VIEWS}
    notes = {view: [] for view in VIEWS}

    # Find every file
    files = {"gds": f"{design}.gds", "netlist": f"{design}.v", "lef": f"{design}.lef",
             "spef_slow": f"{design}_slow.spef", "spef_fast": f"{design}_fast.spef",
             "lib_slow": f"{design}_slow.lib", "lib_fast": f"{design}_fast.lib"}
    files = {view: os.path.join(args.views, name) for view, name in files.items()}
    if args.sdc:
        files["sdc"] = args.sdc
    else:
        found = [os.path.join(args.views, name) for name in (f"{design}.sdc", f"{design}_func.sdc")
                 if os.path.isfile(os.path.join(args.views, name))]
        files["sdc"] = found[0] if found else os.path.join(args.views, f"{design}.sdc")
    tech_lef = os.path.join(args.platform_dir, "lef", "asap7_tech_1x_201209.lef")
    missing = [path for path in list(files.values()) + [args.def_file, tech_lef, args.tcl]
               if not os.path.isfile(path) or os.path.getsize(path) == 0]
    for view, path in files.items():
        if path in missing:
            verdicts[view].append(f"missing or empty file {path}")
        else:
            say(f"{view}: {path}")
    if shutil.which(args.openroad) is None:
        missing.append(args.openroad)
    if [path for path in missing if path not in files.values()]:
        for view in VIEWS:
            verdicts[view].append("cannot run: missing " + ", ".join(p for p in missing if p not in files.values()))

    # Read the DEF and check the GDS and LEF
    design_def = None
    if not any("cannot run" in problem for problem in verdicts["lef"]):
        try:
            say(f"def: reading {args.def_file}")
            start = time.time()
            design_def = read_def(args.def_file)
            say(f"def: {len(design_def['pins'])} pins, die {design_def['die']}, read in {time.time() - start:.0f} s")
        except Unparsed as error:
            verdicts["lef"].append(f"unparsed DEF: {error}")
    if not verdicts["gds"]:
        verdicts["gds"] += check_gds(files["gds"], design)
    macro = None
    if design_def and not verdicts["lef"]:
        try:
            problems, lef_notes, macro = check_lef(args, design_def, files["lef"], tech_lef)
            verdicts["lef"] += problems
            notes["lef"] += lef_notes
        except Unparsed as error:
            verdicts["lef"].append(f"unparsed: {error}")
    if macro is None and not verdicts["lef"]:
        verdicts["lef"].append("the LEF was not read")

    # Check that each Liberty has the DEF's signal pins
    for corner in CORNERS:
        view = f"lib_{corner}"
        if verdicts[view] or design_def is None:
            continue
        try:
            pins = liberty_pins(files[view])
        except Unparsed as error:
            verdicts[view].append(f"unparsed: {error}")
            continue
        signals = {name for name, pin in design_def["pins"].items() if pin["use"] not in ("POWER", "GROUND")}
        say(f"{view}: {len(pins)} pins, {len(signals)} signal pins in the DEF")
        if pins != signals:
            verdicts[view].append(f"pins differ from the DEF: {len(signals - pins)} missing "
                                  f"({', '.join(sorted(signals - pins)[:4])}), {len(pins - signals)} extra")

    # Read the SDC's margins and loads, and write the flat session's copy without driving cells
    uncertainty = loads = None
    if not verdicts["sdc"]:
        try:
            uncertainty, loads = read_sdc(files["sdc"])
            say(f"sdc: setup uncertainty {uncertainty['setup']}, hold {uncertainty['hold']}")
            flat_sdc = os.path.join(args.work, "flat.sdc")
            with open(flat_sdc, "w") as handle:
                dropped = 0
                for statement in sdc_statements(files["sdc"]):
                    if statement.lstrip().startswith("set_driving_cell"):
                        dropped += 1
                        continue
                    handle.write(statement + "\n")
            say(f"sdc: {dropped} set_driving_cell lines left out, as for the views")
        except Unparsed as error:
            verdicts["sdc"].append(f"unparsed: {error}")

    # Time the block and each view at both corners
    timing_ready = (uncertainty is not None and macro is not None and not verdicts["netlist"]
                    and not any("cannot run" in problem for problem in verdicts["sdc"]))
    clock_ports = {}
    spef_notes = {}

    def corner_pipeline(corner):
        problems = {f"spef_{corner}": [], f"lib_{corner}": [], "netlist": [], "sdc": []}
        if verdicts[f"spef_{corner}"]:
            problems[f"lib_{corner}"].append(f"no block timing: the {corner} SPEF is missing")
            return problems, None
        flat, error = run_timer(args, "flat", corner, args.work, {
            "NETLIST": files["netlist"], "SPEF_FILE": files[f"spef_{corner}"],
            "SDC_FILE": os.path.join(args.work, "flat.sdc")})
        if flat is None:
            problems[f"spef_{corner}"].append(error)
            problems[f"lib_{corner}"].append("no block timing to compare")
            return problems, None
        unannotated, partial, loaded = flat["spef"]
        if loaded:
            problems[f"spef_{corner}"].append(f"{loaded:.0f} drivers with loads have no parasitics "
                                              f"({unannotated:.0f} unannotated, {partial:.0f} partially)")
        spef_notes[corner] = f"{unannotated + partial:.0f} unloaded drivers without wires"
        if not flat["clocks"]:
            problems["sdc"].append(f"no clock at {corner}")
        if verdicts[f"lib_{corner}"]:
            return problems, flat
        wrapper_sdc = os.path.join(args.work, f"wrapper_{corner}.sdc")
        try:
            write_wrapper_sdc(wrapper_sdc, flat, uncertainty, loads, clock_ports)
        except Unparsed as error:
            problems["sdc"].append(f"unparsed: {error}")
            problems[f"lib_{corner}"].append("no wrapper constraints")
            return problems, flat
        model, error = run_timer(args, "model", corner, args.work, {
            "LEF_FILE": files["lef"], "LIBERTY_FILE": files[f"lib_{corner}"],
            "WRAPPER_FILE": os.path.join(args.work, "wrapper.v"), "WRAPPER_TOP": f"{design}_views",
            "WRAPPER_SDC": wrapper_sdc})
        if model is None:
            problems[f"lib_{corner}"].append(error)
            return problems, flat
        for line in model["warnings"][:5]:
            say(f"lib_{corner}: timer {line}")
        try:
            problems[f"lib_{corner}"] += compare(args, corner, flat, model, uncertainty)
        except Unparsed as error:
            problems[f"lib_{corner}"].append(f"unparsed: {error}")
        return problems, flat

    if timing_ready:
        write_wrapper(os.path.join(args.work, "wrapper.v"), f"{design}_views", design, macro)
        for statement in sdc_statements(files["sdc"]):
            if statement.lstrip().startswith("create_clock"):
                name = re.search(r"-name\s+(\S+)", statement)
                port = object_names(statement)
                if not name or not port:
                    verdicts["sdc"].append(f"unparsed: {statement}")
                    continue
                clock_ports[name.group(1)] = port[0]
        with ThreadPoolExecutor(max_workers=len(CORNERS)) as pool:
            results = list(pool.map(corner_pipeline, CORNERS))
        flats = []
        for problems, flat in results:
            for view, found in problems.items():
                verdicts[view] += [problem for problem in found if problem not in verdicts[view]]
            flats.append(flat)
        if any(flat is None for flat in flats):
            verdicts["netlist"].append("not linked and timed at both corners")
            verdicts["sdc"].append("not read at both corners")
        else:
            notes["netlist"].append(f"{flats[0]['netlist'][0]:.0f} instances")
            notes["sdc"].append(f"{len(flats[0]['clocks'])} clocks")
        for corner, note in spef_notes.items():
            notes[f"spef_{corner}"].append(note)
        if not verdicts["spef_slow"] and not verdicts["spef_fast"]:
            with open(files["spef_slow"], "rb") as slow, open(files["spef_fast"], "rb") as fast:
                same = os.path.getsize(files["spef_slow"]) == os.path.getsize(files["spef_fast"]) and \
                    all(a == b for a, b in zip(iter(lambda: slow.read(1 << 20), b""),
                                               iter(lambda: fast.read(1 << 20), b"")))
            if same:
                say("spef: the slow and fast files are the same extraction")
                notes["spef_fast"].append("same extraction as slow")
    else:
        for view in ("netlist", "sdc", "spef_slow", "spef_fast", "lib_slow", "lib_fast"):
            if not verdicts[view]:
                verdicts[view].append("not timed: an input of the timing comparison is missing or unparsed")

    # Print one verdict a view
    failed = 0
    for view in VIEWS:
        if verdicts[view]:
            failed += 1
            print(f"check_views: FAIL {view}: " + "; ".join(verdicts[view]), flush=True)
        else:
            extra = f" ({', '.join(notes[view])})" if notes[view] else ""
            print(f"check_views: PASS {view}{extra}", flush=True)
    print(f"check_views: {len(VIEWS) - failed} of {len(VIEWS)} views pass", flush=True)
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
