#!/usr/bin/env python3
"""Open the reserved M7 tracks in the block LEF"""

import argparse
import re
import sys
import time

LAYER = "M7"
# Every third track of the layer, from the first, is reserved for the tile's buses (flow/m7_reserve.tcl)
RESERVED_EVERY = 3
ORIENTATIONS = {
    "N": lambda x, y: (x, y), "S": lambda x, y: (-x, -y), "E": lambda x, y: (-y, x), "W": lambda x, y: (y, -x),
    "FN": lambda x, y: (-x, y), "FS": lambda x, y: (x, -y), "FE": lambda x, y: (y, x), "FW": lambda x, y: (-y, -x),
}
NET_ATTRIBUTES = {"USE", "SOURCE", "WEIGHT", "ORIGINAL", "PATTERN", "ESTCAP", "FIXEDBUMP", "FREQUENCY", "VOLTAGE",
                  "PROPERTY", "NONDEFAULTRULE", "SHAPE"}
DEF_SECTIONS = {"VIAS", "NONDEFAULTRULES", "REGIONS", "COMPONENTS", "PINS", "BLOCKAGES", "SPECIALNETS", "NETS",
                "FILLS", "GROUPS", "PROPERTYDEFINITIONS", "SCANCHAINS", "STYLES", "SLOTS", "PINPROPERTIES",
                "COMPONENTMASKSHIFT", "BEGINEXT"}


class Unparsed(Exception):
    pass


def say(text):
    print(f"lef_open_tracks: {text}", flush=True)


def transform(rect, orient, x, y):
    turn = ORIENTATIONS[orient]
    ax, ay = turn(rect[0], rect[1])
    bx, by = turn(rect[2], rect[3])
    return (x + min(ax, bx), y + min(ay, by), x + max(ax, bx), y + max(ay, by))


# Technology LEF: the layer's rules, routing layers and fixed vias
def read_tech(path, units):
    with open(path) as handle:
        text = handle.read()
    block = re.search(rf"^LAYER {LAYER}\s*$(.*?)^END {LAYER}\s*$", text, re.M | re.S)
    if not block:
        raise Unparsed(f"{path}: no LAYER {LAYER}")
    block = block.group(1)
    widths = re.findall(r"^\s*WIDTH ([\d.]+) ;", block, re.M)
    spacings = re.findall(r"^\s*SPACING ([\d.]+) ;", block, re.M)
    if len(widths) != 1 or len(spacings) != 1:
        raise Unparsed(f"{path}: LAYER {LAYER} has {len(widths)} WIDTH and {len(spacings)} SPACING statements, "
                       f"not one each")
    rules = {"width": round(float(widths[0]) * units), "spacing": round(float(spacings[0]) * units), "table": []}

    # Read the spacing table, taking each width's largest spacing over the run lengths
    table = re.search(r"SPACINGTABLE\s+PARALLELRUNLENGTH\s+([\d.\s]+?)\s+(WIDTH[\d.\sWIDTH]*?);", block)
    if "SPACINGTABLE" in block and not table:
        raise Unparsed(f"{path}: LAYER {LAYER} spacing table not read")
    if table:
        lengths = len(table.group(1).split())
        for row in re.findall(r"WIDTH\s+([\d.\s]+?)(?=WIDTH|$)", table.group(2)):
            values = [float(value) for value in row.split()]
            if len(values) != lengths + 1:
                raise Unparsed(f"{path}: LAYER {LAYER} spacing table row 'WIDTH {row.strip()}'")
            rules["table"].append((round(values[0] * units), round(max(values[1:]) * units)))
    routing = set(re.findall(r"^LAYER (\S+)\s*\n\s*TYPE ROUTING ;", text, re.M))
    if LAYER not in routing:
        raise Unparsed(f"{path}: {LAYER} is not a routing layer")

    # Read the fixed vias
    vias = {}
    for match in re.finditer(r"^VIA (\S+)[^\n]*\n(.*?)^END \1\s*$", text, re.M | re.S):
        vias[match.group(1)] = via_shapes(match.group(1), match.group(2), units, path)
    return rules, routing, vias


def via_shapes(name, body, units, path):
    shapes = {}
    layer = None
    for statement in body.split(";"):
        words = statement.split()
        if not words:
            continue
        if words[0] == "LAYER" and len(words) == 2:
            layer = words[1]
            shapes.setdefault(layer, [])
        elif words[0] == "RECT" and layer is not None:
            if len(words) == 7 and words[1] == "MASK":
                words = words[:1] + words[3:]
            if len(words) != 5:
                raise Unparsed(f"{path}: VIA {name}: {' '.join(words)}")
            x1, y1, x2, y2 = (round(float(value) * units) for value in words[1:])
            shapes[layer].append((min(x1, x2), min(y1, y2), max(x1, x2), max(y1, y2)))
        elif words[0] in ("RESISTANCE", "PROPERTY", "DEFAULT"):
            continue
        elif words[0] == "POLYGON" and layer != LAYER:
            continue
        else:
            raise Unparsed(f"{path}: VIA {name}: {' '.join(words)}")
    return shapes


# Library LEFs: the macros that carry shapes on the layer
def read_library(paths):
    masters = set()
    touching = set()
    for path in paths:
        macro = None
        with open(path) as handle:
            for line in handle:
                words = line.split("#", 1)[0].split()
                if len(words) >= 2 and words[0] == "MACRO":
                    macro = words[1]
                    masters.add(macro)
                elif macro and words[:2] == ["END", macro]:
                    macro = None
                elif macro and len(words) >= 2 and words[0] == "LAYER" and words[1] == LAYER:
                    touching.add(macro)
    return masters, touching


# DEF: die, tracks, vias and every shape on the layer
class Design:
    def __init__(self, path, rules, routing, tech_vias, masters, touching):
        self.path = path
        self.rules = rules
        self.routing = routing
        self.vias = dict(tech_vias)
        self.masters = masters
        self.touching = touching
        self.units = None
        self.die = None
        self.tracks = []
        self.ndr = {}
        self.shapes = []
        self.counts = {}
        self.blockages = 0
        self.touching_vias = None

    def add(self, source, rect, spacing=None):
        self.shapes.append((rect, spacing))
        self.counts[source] = self.counts.get(source, 0) + 1

    def via_layers(self, name, number):
        if name not in self.vias:
            raise Unparsed(f"{self.path}:{number}: via {name} is not defined")
        return self.vias[name]

    def read(self):
        section = None
        tokens = []
        start_line = 0
        used = set()
        with open(self.path) as handle:
            for number, line in enumerate(handle, 1):
                text = line.strip()
                if not text or text.startswith("#"):
                    continue
                if section is None:
                    words = text.split()
                    if words[0] in DEF_SECTIONS:
                        section = words[0]
                        if section == "VIAS" and self.units is None:
                            raise Unparsed(f"{self.path}:{number}: VIAS before UNITS")
                    elif words[:3] == ["UNITS", "DISTANCE", "MICRONS"]:
                        self.units = int(words[3])
                    elif words[0] == "DIEAREA":
                        values = [int(value) for value in re.findall(r"-?\d+", text)]
                        if len(values) != 4:
                            raise Unparsed(f"{self.path}:{number}: DIEAREA is not one rectangle")
                        self.die = values
                    elif words[0] == "TRACKS":
                        match = re.fullmatch(r"TRACKS ([XY]) (-?\d+) DO (\d+) STEP (\d+) (?:MASK \d+ (?:SAMEMASK )?)?"
                                             r"LAYER ([\w ]+?) ;", text)
                        if not match:
                            raise Unparsed(f"{self.path}:{number}: {text}")
                        if match.group(1) == "X" and LAYER in match.group(5).split():
                            self.tracks.append(tuple(int(value) for value in match.group(2, 3, 4)))
                    continue
                if text == f"END {section}":
                    if tokens:
                        raise Unparsed(f"{self.path}:{start_line}: statement not closed before END {section}")
                    section = None
                    continue
                if section not in ("VIAS", "NONDEFAULTRULES", "COMPONENTS", "PINS", "BLOCKAGES", "SPECIALNETS",
                                   "NETS", "FILLS"):
                    continue
                if not tokens:
                    start_line = number
                tokens += text.replace(";", " ; ").split()
                if tokens[-1] != ";":
                    continue
                statement, tokens = tokens, []
                if statement[0] != "-":
                    raise Unparsed(f"{self.path}:{start_line}: {' '.join(statement[:8])}")
                if section == "COMPONENTS":
                    used.add(statement[2])
                elif section == "VIAS":
                    self.via_definition(statement, start_line)
                elif section == "NONDEFAULTRULES":
                    self.nondefault_rule(statement, start_line)
                elif section == "PINS":
                    if LAYER in statement or any(word in self.vias and LAYER in self.vias[word] for word in statement):
                        raise Unparsed(f"{self.path}:{start_line}: pin {statement[1]} has a shape on {LAYER}, "
                                       f"which this script does not take")
                elif section == "BLOCKAGES":
                    if statement[1:3] == ["LAYER", LAYER]:
                        self.blockages += 1
                elif section == "FILLS":
                    self.fill(statement, start_line)
                elif section in ("SPECIALNETS", "NETS"):
                    self.net(statement, start_line, section == "SPECIALNETS")
        if section is not None:
            raise Unparsed(f"{self.path}: section {section} not closed")
        for name, value in (("UNITS", self.units), ("DIEAREA", self.die)):
            if value is None:
                raise Unparsed(f"{self.path}: no {name}")
        if len(self.tracks) != 1:
            raise Unparsed(f"{self.path}: {len(self.tracks)} vertical track patterns on {LAYER}, not one")
        unknown = sorted(used - self.masters)
        if unknown:
            raise Unparsed(f"{self.path}: {len(unknown)} masters not in the library LEFs: {', '.join(unknown[:5])}")
        placed = sorted(used & self.touching)
        if placed:
            raise Unparsed(f"{self.path}: masters with shapes on {LAYER}, which this script does not take: "
                           f"{', '.join(placed[:5])}")
        say(f"def: {len(used)} masters, none with shapes on {LAYER}")

    def via_definition(self, words, number):
        name = words[1]
        if "VIARULE" not in words:
            shapes = {}
            index = 2
            while words[index] != ";":
                if words[index:index + 2] == ["+", "RECT"]:
                    layer = words[index + 2]
                    index += 3
                    if words[index:index + 2] == ["+", "MASK"]:
                        index += 2
                    x1, y1, x2, y2 = self.points(words, index, 2, number)
                    shapes.setdefault(layer, []).append((min(x1, x2), min(y1, y2), max(x1, x2), max(y1, y2)))
                    index += 8
                elif words[index:index + 2] == ["+", "POLYGON"] and words[index + 2] != LAYER:
                    index += 3
                    while words[index] not in ("+", ";"):
                        index += 1
                else:
                    raise Unparsed(f"{self.path}:{number}: via {name}: {' '.join(words[index:index + 4])}")
            self.vias[name] = shapes
            return
        values = {}
        index = 2
        counts = {"VIARULE": 1, "CUTSIZE": 2, "LAYERS": 3, "CUTSPACING": 2, "ENCLOSURE": 4, "ROWCOL": 2,
                  "ORIGIN": 2, "OFFSET": 4, "PATTERN": 1}
        while words[index] != ";":
            if words[index] != "+" or words[index + 1] not in counts:
                raise Unparsed(f"{self.path}:{number}: via {name}: {' '.join(words[index:index + 3])}")
            key = words[index + 1]
            values[key] = words[index + 2:index + 2 + counts[key]]
            index += 2 + counts[key]
        for key in ("CUTSIZE", "LAYERS", "CUTSPACING", "ENCLOSURE", "ROWCOL"):
            if key not in values:
                raise Unparsed(f"{self.path}:{number}: via {name} has no {key}")
        cut_x, cut_y = (int(value) for value in values["CUTSIZE"])
        space_x, space_y = (int(value) for value in values["CUTSPACING"])
        rows, columns = (int(value) for value in values["ROWCOL"])
        bottom_x, bottom_y, top_x, top_y = (int(value) for value in values["ENCLOSURE"])
        origin_x, origin_y = (int(value) for value in values.get("ORIGIN", ["0", "0"]))
        offsets = [int(value) for value in values.get("OFFSET", ["0"] * 4)]
        half_x = (columns * cut_x + (columns - 1) * space_x) // 2
        half_y = (rows * cut_y + (rows - 1) * space_y) // 2
        bottom, _, top = values["LAYERS"]
        shapes = {}
        for layer, (enclose_x, enclose_y), (offset_x, offset_y) in (
                (bottom, (bottom_x, bottom_y), offsets[0:2]), (top, (top_x, top_y), offsets[2:4])):
            x = origin_x + offset_x
            y = origin_y + offset_y
            shapes.setdefault(layer, []).append((x - half_x - enclose_x, y - half_y - enclose_y,
                                                 x + half_x + enclose_x, y + half_y + enclose_y))
        self.vias[name] = shapes

    def nondefault_rule(self, words, number):
        name = words[1]
        for index, word in enumerate(words):
            if words[index:index + 3] == ["+", "LAYER", LAYER]:
                rule = {}
                at = index + 3
                while words[at] in ("WIDTH", "SPACING", "DIAGWIDTH", "WIREEXT"):
                    rule[words[at]] = int(words[at + 1])
                    at += 2
                if "WIDTH" not in rule:
                    raise Unparsed(f"{self.path}:{number}: rule {name} gives {LAYER} no WIDTH")
                self.ndr[name] = rule

    def points(self, words, index, count, number):
        values = []
        for point in range(count):
            group = words[index + 4 * point:index + 4 * point + 4]
            if len(group) != 4 or group[0] != "(" or group[3] != ")":
                raise Unparsed(f"{self.path}:{number}: point {' '.join(group)}")
            values += [int(group[1]), int(group[2])]
        return values

    def fill(self, words, number):
        if words[1] == "VIA":
            if LAYER in self.via_layers(words[2], number):
                raise Unparsed(f"{self.path}:{number}: fill via {words[2]} on {LAYER}, which this script does not take")
            return
        if words[1:3] != ["LAYER", LAYER]:
            return
        index = 3
        while words[index] != ";":
            if words[index] == "+" and words[index + 1] == "MASK":
                index += 3
            elif words[index] == "+" and words[index + 1] == "OPC":
                index += 2
            elif words[index] == "RECT":
                x1, y1, x2, y2 = self.points(words, index + 1, 2, number)
                self.add("fill", (min(x1, x2), min(y1, y2), max(x1, x2), max(y1, y2)))
                index += 9
            else:
                raise Unparsed(f"{self.path}:{number}: fill {' '.join(words[index:index + 4])}")

    # Nets: paths, patches and vias
    def net(self, words, number, special):
        if self.touching_vias is None:
            self.touching_vias = {name for name, shapes in self.vias.items() if LAYER in shapes}
        if LAYER not in words and not self.touching_vias.intersection(words):
            return
        spacing = None
        width = self.rules["width"]
        if "NONDEFAULTRULE" in words:
            rule = self.ndr.get(words[words.index("NONDEFAULTRULE") + 1])
            if rule is None:
                raise Unparsed(f"{self.path}:{number}: net {words[1]} names an unknown or {LAYER}-less rule")
            width = rule["WIDTH"]
            if rule.get("SPACING", 0) > self.rules["spacing"]:
                spacing = rule["SPACING"]
        index = 2
        while words[index] == "(":
            index = words.index(")", index) + 1
        while words[index] != ";":
            if words[index] != "+":
                raise Unparsed(f"{self.path}:{number}: net {words[1]}: {' '.join(words[index:index + 4])}")
            key = words[index + 1]
            index += 2
            if key in ("ROUTED", "FIXED", "COVER", "NOSHIELD") or special and key == "SHIELD":
                if key == "SHIELD":
                    index += 1
                index = self.wiring(words, index, number, special, width, spacing)
            elif special and key == "RECT":
                layer = words[index]
                index += 1
                if words[index:index + 2] == ["+", "MASK"]:
                    index += 3
                x1, y1, x2, y2 = self.points(words, index, 2, number)
                if layer == LAYER:
                    self.add("special patches", (min(x1, x2), min(y1, y2), max(x1, x2), max(y1, y2)))
                index += 8
            elif special and key in ("POLYGON", "VIA"):
                raise Unparsed(f"{self.path}:{number}: net {words[1]}: + {key}, which this script does not take")
            elif key in NET_ATTRIBUTES:
                while words[index] not in ("+", ";"):
                    index += 1
            else:
                raise Unparsed(f"{self.path}:{number}: net {words[1]}: + {key}")

    def wiring(self, words, index, number, special, rule_width, spacing):
        layer = None
        width = 0
        previous = None
        source = "special wires" if special else "wires"
        while True:
            word = words[index]
            if layer is None or word == "NEW":
                if word == "NEW":
                    index += 1
                layer = words[index]
                index += 1
                previous = None
                if special:
                    width = int(words[index])
                    index += 1
                else:
                    width = rule_width if layer == LAYER else 0
                continue
            if word == "+":
                option = words[index + 1]
                if special and option in ("SHAPE", "MASK"):
                    index += 3
                    continue
                if special and option == "STYLE":
                    raise Unparsed(f"{self.path}:{number}: net {words[1]}: STYLE, which this script does not take")
                return index
            if word == ";":
                return index
            if word == "TAPER":
                width = self.rules["width"]
                index += 1
            elif word == "TAPERRULE":
                rule = self.ndr.get(words[index + 1])
                if layer == LAYER and rule is None:
                    raise Unparsed(f"{self.path}:{number}: TAPERRULE {words[index + 1]} unknown")
                width = rule["WIDTH"] if rule else width
                index += 2
            elif word == "STYLE":
                raise Unparsed(f"{self.path}:{number}: net {words[1]}: STYLE, which this script does not take")
            elif word == "MASK":
                index += 2
            elif word == "(":
                end = words.index(")", index)
                group = words[index + 1:end]
                if len(group) not in (2, 3):
                    raise Unparsed(f"{self.path}:{number}: point ( {' '.join(group)} )")
                x = previous[0] if group[0] == "*" else int(group[0])
                y = previous[1] if group[1] == "*" else int(group[1])
                extension = int(group[2]) if len(group) == 3 else (0 if special else width // 2)
                point = (x, y, extension)
                if previous is not None and layer == LAYER:
                    self.add(source, self.segment(previous, point, width, number), spacing)
                previous = point
                index = end + 1
            elif word == "RECT":
                dx1, dy1, dx2, dy2 = (int(value) for value in words[index + 2:index + 6])
                if words[index + 1] != "(" or words[index + 6] != ")" or previous is None:
                    raise Unparsed(f"{self.path}:{number}: RECT {' '.join(words[index + 1:index + 7])}")
                if layer == LAYER:
                    x, y = previous[:2]
                    self.add("patches", (x + min(dx1, dx2), y + min(dy1, dy2), x + max(dx1, dx2), y + max(dy1, dy2)),
                             spacing)
                index += 7
            elif word == "VIRTUAL":
                x, y = self.points(words, index + 1, 1, number)
                previous = (x, y, 0)
                index += 5
            else:
                index = self.via(words, index, number, special, previous, layer)
                shapes = self.vias[word]
                others = [name for name in shapes if name in self.routing and name != layer]
                if not special and index < len(words) and words[index] == "(":
                    if len(others) != 1:
                        raise Unparsed(f"{self.path}:{number}: path goes on after via {word} on an unknown layer")
                    layer = others[0]
                    width = rule_width if layer == LAYER else 0

    def via(self, words, index, number, special, previous, layer):
        name = words[index]
        shapes = self.via_layers(name, number)
        if previous is None:
            raise Unparsed(f"{self.path}:{number}: via {name} without a point")
        index += 1
        orient = "N"
        if words[index] in ORIENTATIONS:
            orient = words[index]
            index += 1
        places = [previous[:2]]
        if special and words[index] == "DO":
            if words[index + 2] != "BY" or words[index + 4] != "STEP":
                raise Unparsed(f"{self.path}:{number}: via {name} array {' '.join(words[index:index + 7])}")
            count_x, count_y, step_x, step_y = (int(words[index + at]) for at in (1, 3, 5, 6))
            x0, y0 = previous[:2]
            places = [(x0 + i * step_x, y0 + j * step_y) for i in range(count_x) for j in range(count_y)]
            index += 7
        for x, y in places:
            for rect in shapes.get(LAYER, []):
                self.add("special vias" if special else "vias", transform(rect, orient, x, y))
        return index

    def segment(self, start, end, width, number):
        half = width // 2
        (x1, y1, e1), (x2, y2, e2) = sorted([start, end])
        if x1 == x2:
            return (x1 - half, y1 - e1, x1 + half, y2 + e2)
        if y1 == y2:
            return (x1 - e1, y1 - half, x2 + e2, y1 + half)
        raise Unparsed(f"{self.path}:{number}: diagonal wire on {LAYER}")


def spacing_for(rules, width):
    spacing = rules["spacing"]
    for threshold, value in rules["table"]:
        if width >= threshold:
            spacing = max(spacing, value)
    return spacing


# Obstruction: strips between the reserved tracks, and the block's own metal near them
def obstruction(design):
    rules = design.rules
    half = rules["width"] // 2
    clear = half + rules["spacing"]
    start, count, step = design.tracks[0]
    x_low, y_low, x_high, y_high = design.die
    reserved = [start + index * step for index in range(0, count, RESERVED_EVERY)]
    reserved_step = step * RESERVED_EVERY

    # Cut the die into strips between the corridors of the reserved tracks
    strips = []
    edge = x_low
    for x in reserved:
        if x - clear > edge:
            strips.append((edge, y_low, x - clear, y_high))
        edge = max(edge, x + clear)
    if edge < x_high:
        strips.append((edge, y_low, x_high, y_high))

    # Keep each of the block's shapes that a wire on a reserved track must keep its spacing from
    kept = {}
    blocked = {}
    for rect, ndr_spacing in design.shapes:
        x1, y1, x2, y2 = rect
        if x1 < x_low or y1 < y_low or x2 > x_high or y2 > y_high:
            raise Unparsed(f"shape {rect} on {LAYER} lies outside the die")
        need = max(spacing_for(rules, min(x2 - x1, y2 - y1)), ndr_spacing or 0)
        first = max(0, (x1 - need - half - start) // reserved_step)
        last = min(len(reserved) - 1, (x2 + need + half - start) // reserved_step)
        near = [at for at in range(first, last + 1) if x1 < reserved[at] + half + need and
                x2 > reserved[at] - half - need]
        if not near:
            continue
        kept[rect] = max(kept.get(rect, 0), ndr_spacing or 0)
        for at in near:
            blocked.setdefault(at, []).append((y1 - need, y2 + need))

    # Drop the shapes that lie inside another of the same columns, such as via enclosures in a stack
    columns = {}
    for rect, spacing in kept.items():
        columns.setdefault((rect[0], rect[2], spacing), []).append(rect)
    for (_, _, spacing), rects in columns.items():
        top = None
        for rect in sorted(rects, key=lambda box: (box[1], -box[3])):
            if top is not None and rect[3] <= top:
                del kept[rect]
            top = rect[3] if top is None else max(top, rect[3])
    return reserved, strips, kept, blocked


def open_shares(reserved, blocked, height, y_low):
    shares = []
    for at in range(len(reserved)):
        covered = 0
        top = y_low
        for low, high in sorted(blocked.get(at, [])):
            low = max(low, top, y_low)
            high = min(high, y_low + height)
            if high > low:
                covered += high - low
                top = high
        shares.append(1 - covered / height)
    return shares


# LEF: replace the layer's obstruction of the block's macro
def rewrite_lef(path, design_name, design, strips, kept, output):
    with open(path) as handle:
        lines = handle.readlines()
    units = design.units
    x_low, y_low, x_high, y_high = design.die

    def um(value):
        return f"{value / units:.6f}".rstrip("0").rstrip(".")

    def rect(box):
        return f"     RECT  {um(box[0] - x_low)} {um(box[1] - y_low)} {um(box[2] - x_low)} {um(box[3] - y_low)} ;\n"

    # Find the macro, its size and its obstruction
    macro = obs = end = None
    size = None
    for number, line in enumerate(lines):
        words = line.split("#", 1)[0].split()
        if words[:2] == ["MACRO", design_name]:
            macro = number
        elif macro is not None and obs is None and words[:1] == ["SIZE"]:
            size = (float(words[1]), float(words[3]))
        elif macro is not None and obs is None and words == ["OBS"]:
            obs = number
        elif obs is not None and words == ["END"]:
            end = number
            break
    if macro is None or obs is None or end is None or size is None:
        raise Unparsed(f"{path}: no MACRO {design_name} with a SIZE and an OBS section")
    width = (x_high - x_low) / units
    height = (y_high - y_low) / units
    if abs(size[0] - width) > 0.5 / units or abs(size[1] - height) > 0.5 / units:
        raise Unparsed(f"{path}: SIZE {size[0]:g} BY {size[1]:g} is not the DEF die {width:g} x {height:g}")

    # Drop the layer's statements from the obstruction
    body = []
    removed = 0
    layer = None
    insert = None
    for line in lines[obs + 1:end]:
        words = line.split("#", 1)[0].replace(";", " ; ").split()
        if not words:
            continue
        if words[0] == "LAYER" and words[-1] == ";":
            layer = words[1]
            if layer == LAYER and insert is None:
                insert = len(body)
        elif words[0] == "RECT" and words[-1] == ";" and layer is not None:
            if layer == LAYER:
                removed += 1
        else:
            raise Unparsed(f"{path}: OBS statement '{line.strip()}'")
        if layer != LAYER:
            body.append(line)
    if insert is None:
        raise Unparsed(f"{path}: the OBS section has no {LAYER}")

    # Write the strips at the layer's width for spacing, and the block's metal as it is
    # The technology LEF sets USEMINSPACING OBS OFF, so a strip wider than the layer's width would take the wide
    # spacing and close the reserved track next to it. DESIGNRULEWIDTH makes the strips count as plain wires.
    new = [f"    LAYER {LAYER} DESIGNRULEWIDTH {um(design.rules['width'])} ;\n"] + [rect(box) for box in strips]
    plain = sorted(box for box, spacing in kept.items() if not spacing)
    if plain:
        new += [f"    LAYER {LAYER} ;\n"] + [rect(box) for box in plain]
    for spacing in sorted({spacing for spacing in kept.values() if spacing}):
        new += [f"    LAYER {LAYER} SPACING {um(spacing)} ;\n"]
        new += [rect(box) for box, value in sorted(kept.items()) if value == spacing]
    body[insert:insert] = new
    header = f"# {LAYER} obstruction opened over the reserved tracks by scripts/lef_open_tracks.py\n"
    text = lines[:1] + [header] + lines[1:obs + 1] + body + lines[end:]
    with open(output, "w") as handle:
        handle.writelines(text)
    return removed


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("lef", help="block LEF from the abstract")
    parser.add_argument("--def", dest="def_file", required=True, help="final DEF of the same layout")
    parser.add_argument("--tech-lef", required=True, help="technology LEF of the kit")
    parser.add_argument("--lef-library", nargs="+", default=[], help="cell and macro LEFs of the DEF's masters")
    parser.add_argument("--design", default="virtio_rx")
    parser.add_argument("--min-open", type=float, default=0.8,
                        help="least share of the height each reserved track must be left open")
    parser.add_argument("-o", "--output", required=True)
    args = parser.parse_args()
    try:
        # Read the rules and the library
        with open(args.def_file) as handle:
            head = handle.read(1 << 16)
        units = re.search(r"^UNITS DISTANCE MICRONS (\d+) ;", head, re.M)
        if not units:
            raise Unparsed(f"{args.def_file}: no UNITS in its first 64 kB")
        rules, routing, vias = read_tech(args.tech_lef, int(units.group(1)))
        say(f"tech: {LAYER} width {rules['width']}, spacing {rules['spacing']}, spacing table "
            f"{rules['table']} (DEF units), {len(vias)} fixed vias")
        masters, touching = read_library(args.lef_library)
        say(f"library: {len(masters)} masters, {len(touching)} with shapes on {LAYER}")

        # Read the block's shapes
        start = time.time()
        say(f"def: reading {args.def_file}")
        design = Design(args.def_file, rules, routing, vias, masters, touching)
        design.read()
        say(f"def: read in {time.time() - start:.0f} s, {len(design.shapes)} shapes on {LAYER}: "
            + ", ".join(f"{count} {source}" for source, count in sorted(design.counts.items())))
        say(f"def: {design.blockages} routing blockages on {LAYER}, left out as they are not metal")

        # Cut the obstruction and measure each reserved track
        reserved, strips, kept, blocked = obstruction(design)
        x_low, y_low, x_high, y_high = design.die
        shares = open_shares(reserved, blocked, y_high - y_low, y_low)
        clear = sum(share >= 1.0 for share in shares)
        short = sum(share < args.min_open for share in shares)
        least = min(shares)
        say(f"obs: {len(reserved)} reserved tracks of {design.tracks[0][1]}, {len(strips)} strips, "
            f"{len(kept)} of the block's shapes kept near them")
        say(f"obs: {clear} reserved tracks clear over the whole height, least clear share {100 * least:.1f}%, "
            f"{short} under {100 * args.min_open:.0f}%")
        removed = rewrite_lef(args.lef, args.design, design, strips, kept, args.output)
        say(f"lef: {removed} {LAYER} rectangles replaced, written {args.output}")
        if short:
            say(f"FAIL: {short} reserved tracks are clear over less than {100 * args.min_open:.0f}% of the height")
            return 1
    except (Unparsed, OSError, ValueError, IndexError) as error:
        say(f"FAIL: {type(error).__name__ if not isinstance(error, Unparsed) else 'unparsed'}: {error}")
        return 1
    return 0


if __name__ == "__main__":
    sys.exit(main())
