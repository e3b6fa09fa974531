# Gate netlist reader and cell models

import os
import re
import subprocess
from pathlib import Path

TOKEN = re.compile(r"\\\S+|[A-Za-z_][\w$]*|\d*'[sS]?[bBoOdDhH][0-9a-fA-FxXzZ_?]+|\d+|\S")
PHYSICAL = re.compile(r"^(TAPCELL|FILLER|DECAP)\w*_ASAP7_75t_\w+$")
ICG = re.compile(r"^ICG\w*_ASAP7_75t_(L|R|SL)$")
FLAVOURS = {"L": "LVT", "R": "RVT", "SL": "SLVT"}
LIBRARY_DATES = {"SEQ": "220123", "INVBUF": "220122", "SIMPLE": "211120", "AO": "211120", "OA": "211120"}
DECLARATIONS = {"input", "output", "inout", "wire", "reg", "tri", "supply0", "supply1"}


class NetlistError(Exception):
    pass


class Netlist:
    def __init__(self, name):
        self.name = name
        self.ports = []
        self.directions = {}
        self.widths = {}
        self.instances = {}
        self.masters = {}
        self.aliases = []


def plain_name(token):
    if token.startswith("\\"):
        return token[1:]
    return token


def port_bits(netlist, port):
    width = netlist.widths.get(port)
    if width is None:
        return [port]
    high, low = width
    step = -1 if high >= low else 1
    return [f"{port}[{bit}]" for bit in range(high, low + step, step)]


def read_expression(tokens, position, netlist):
    # Read one connection: a net, a bit, a part of a bus, a constant or a concatenation
    token = tokens[position]
    if token == "{":
        bits = []
        position += 1
        while tokens[position] != "}":
            part, position = read_expression(tokens, position, netlist)
            bits.extend(part)
            if tokens[position] == ",":
                position += 1
        return bits, position + 1
    if token == ")":
        return [], position
    if "'" in token:
        return [f"const:{token}"], position + 1
    name = plain_name(token)
    position += 1
    if position < len(tokens) and tokens[position] == "[":
        high = int(tokens[position + 1])
        if tokens[position + 2] == ":":
            low = int(tokens[position + 3])
            position += 5
            step = -1 if high >= low else 1
            return [f"{name}[{bit}]" for bit in range(high, low + step, step)], position
        return [f"{name}[{high}]"], position + 3
    if name in netlist.widths:
        return port_bits(netlist, name), position
    return [name], position


def read_netlist(path, top=None):
    text = Path(path).read_text()
    text = re.sub(r"/\*.*?\*/", " ", text, flags=re.S)
    text = re.sub(r"//[^\n]*", " ", text)
    tokens = TOKEN.findall(text)

    # Find the top module
    starts = [index for index, token in enumerate(tokens) if token == "module"]
    if not starts:
        raise NetlistError(f"{path}: no module")
    chosen = None
    for start in starts:
        if top is None or plain_name(tokens[start + 1]) == top:
            chosen = start
    if chosen is None:
        raise NetlistError(f"{path}: no module {top}")
    netlist = Netlist(plain_name(tokens[chosen + 1]))
    position = chosen + 2

    # Read the port list
    if tokens[position] == "(":
        position += 1
        while tokens[position] != ")":
            if tokens[position] != ",":
                netlist.ports.append(plain_name(tokens[position]))
            position += 1
        position += 1
    if tokens[position] != ";":
        raise NetlistError(f"{path}: unexpected '{tokens[position]}' after the port list")
    position += 1

    # Read the statements up to endmodule
    while tokens[position] != "endmodule":
        keyword = tokens[position]
        end = tokens.index(";", position)
        statement = tokens[position:end]
        if keyword in DECLARATIONS:
            width = None
            rest = statement[1:]
            if rest and rest[0] in ("logic", "wire", "reg"):
                rest = rest[1:]
            if rest and rest[0] == "[":
                width = (int(rest[1]), int(rest[3]))
                rest = rest[5:]
            for name in rest:
                if name == ",":
                    continue
                name = plain_name(name)
                if keyword in ("input", "output", "inout"):
                    netlist.directions[name] = keyword
                if width is not None:
                    netlist.widths[name] = width
        elif keyword == "assign":
            equal = statement.index("=")
            left, _ = read_expression(statement + [";"], 1, netlist)
            right, _ = read_expression(statement + [";"], equal + 1, netlist)
            if len(left) != len(right):
                raise NetlistError(f"{path}: assign of {len(right)} bits to {len(left)}")
            netlist.aliases.extend(zip(left, right))
        else:
            master = keyword
            index = 1
            if statement[index] == "#":
                depth = 0
                while True:
                    index += 1
                    if statement[index] == "(":
                        depth += 1
                    elif statement[index] == ")":
                        depth -= 1
                        if depth == 0:
                            break
                index += 1
            name = plain_name(statement[index])
            if statement[index + 1] != "(":
                raise NetlistError(f"{path}: cannot read the statement at '{' '.join(statement[:6])}'")
            pins = {}
            cursor = index + 2
            body = statement + [";"]
            while body[cursor] != ")":
                if body[cursor] == ",":
                    cursor += 1
                    continue
                if body[cursor] != ".":
                    raise NetlistError(f"{path}: {name} connects by order, which is not read")
                pin = plain_name(body[cursor + 1])
                if body[cursor + 2] != "(":
                    raise NetlistError(f"{path}: {name}.{pin} has no connection list")
                nets, cursor = read_expression(body, cursor + 3, netlist)
                if body[cursor] != ")":
                    raise NetlistError(f"{path}: {name}.{pin} is not closed")
                cursor += 1
                pins[pin] = nets
            netlist.instances[name] = pins
            netlist.masters[name] = master
        position = end + 1
    return netlist


def model_pins(path):
    # Read the pin directions of every module in a model file
    text = Path(path).read_text()
    text = re.sub(r"/\*.*?\*/", " ", text, flags=re.S)
    text = re.sub(r"//[^\n]*", " ", text)
    pins = {}
    for match in re.finditer(r"\bmodule\s+([\w$]+)(.*?)\bendmodule\b", text, flags=re.S):
        directions = {}
        for declaration in re.finditer(r"\b(input|output|inout)\b([^;()]*?)(?=[;)]|\b(?:input|output|inout)\b)",
                                       match.group(2)):
            body = re.sub(r"\b(logic|wire|reg|signed)\b", " ", declaration.group(2))
            body = re.sub(r"\[[^\]]*\]", " ", body)
            for name in re.findall(r"[A-Za-z_][\w$]*", body):
                directions[name] = declaration.group(1)
        pins[match.group(1)] = directions
    return pins


class Connectivity:
    # Drivers and loads of each net of a flat netlist
    def __init__(self, netlist, directions):
        self.netlist = netlist
        parent = {}

        def find(net):
            root = net
            while parent.get(root, root) != root:
                root = parent[root]
            while parent.get(net, net) != root:
                parent[net], net = root, parent.get(net, net)
            return root

        for left, right in netlist.aliases:
            parent[find(left)] = find(right)
        self.find = find
        self.drivers = {}
        self.loads = {}
        for port in netlist.ports:
            for bit in port_bits(netlist, port):
                net = find(bit)
                if netlist.directions.get(port) == "input":
                    self.drivers.setdefault(net, []).append(("port", bit))
                else:
                    self.loads.setdefault(net, []).append(("port", bit))
        for name, pins in netlist.instances.items():
            master = netlist.masters[name]
            known = directions.get(master)
            if known is None:
                raise NetlistError(f"no model of {master} ({name})")
            for pin, nets in pins.items():
                direction = known.get(pin)
                if direction is None:
                    raise NetlistError(f"{master} has no pin {pin} ({name})")
                for bit, net in enumerate(nets):
                    pin_name = pin if len(nets) == 1 else f"{pin}[{len(nets) - 1 - bit}]"
                    target = self.drivers if direction == "output" else self.loads
                    target.setdefault(find(net), []).append((name, pin_name))

    def net_of(self, inst, pin):
        nets = self.netlist.instances[inst].get(pin)
        if not nets:
            return None
        return self.find(nets[0])

    def driver(self, net):
        found = self.drivers.get(self.find(net), [])
        if len(found) != 1:
            return None
        return found[0]


def run_yosys_models(library_files, output, log):
    # Write behavioural models of the standard cells from their Liberty functions
    commands = [f"read_liberty -ignore_miss_func {library}" for library in library_files]
    commands.append(f"write_verilog -noattr {output}")
    with open(log, "w") as handle:
        result = subprocess.run(["yosys", "-q", "-p", "; ".join(commands)], stdout=handle,
                                stderr=subprocess.STDOUT, env={**os.environ, "TMPDIR": "/tmp"})
    if result.returncode != 0:
        raise NetlistError(f"yosys could not read the Liberty files (see {log})")


def liberty_files(platform, corner="SS"):
    folder = Path(platform) / "lib" / "NLDM"
    files = []
    for group, date in LIBRARY_DATES.items():
        for flavour in FLAVOURS.values():
            found = sorted(folder.glob(f"asap7sc7p5t_{group}_{flavour}_{corner}_nldm_{date}.lib*"))
            if not found:
                raise NetlistError(f"no {group} {flavour} {corner} Liberty in {folder}")
            files.append(found[0])
    return files


def clock_gate_models(masters, template, output):
    # Copy the project's clock gate model for every clock gate size and flavour in use
    text = Path(template).read_text()
    match = re.search(r"\bmodule\s+(ICG\w+)", text)
    if not match:
        raise NetlistError(f"{template}: no clock gate module")
    copies = []
    for master in sorted(masters):
        if ICG.match(master):
            copies.append(re.sub(rf"\b{match.group(1)}\b", master, text))
    Path(output).write_text("\n".join(copies))
    return len(copies)


def physical_stubs(masters, output):
    stubs = [f"module {master};\nendmodule\n" for master in sorted(masters) if PHYSICAL.match(master)]
    Path(output).write_text("\n".join(stubs))
    return len(stubs)


def kit_models(platform, masters, output):
    # Copy the kit's RVT models, renamed for the LVT and SLVT cells in use
    folder = Path(platform) / "verilog" / "stdcell"
    files = sorted(folder.glob("asap7sc7p5t_*_RVT_*.v"))
    if not files:
        raise NetlistError(f"no RVT cell models in {folder}")
    primitives = {}
    modules = {}
    for path in files:
        text = path.read_text()
        for match in re.finditer(r"`ifdef\s+(_udp_def_\w+)\s.*?`endif", text, flags=re.S):
            primitives.setdefault(match.group(1), match.group(0))
        for match in re.finditer(r"\bmodule\s+(\w+)_ASAP7_75t_R\b.*?\bendmodule\b", text, flags=re.S):
            modules[match.group(1)] = match.group(0)
    chunks = ["`timescale 1ns/10ps"] + list(primitives.values())
    missing = []
    for master in sorted(masters):
        found = re.match(r"^(\w+)_ASAP7_75t_(L|R|SL)$", master)
        if not found or ICG.match(master) or PHYSICAL.match(master):
            continue
        body = modules.get(found.group(1))
        if body is None:
            missing.append(master)
            continue
        chunks.append("`celldefine\n" + re.sub(r"_ASAP7_75t_R\b", f"_ASAP7_75t_{found.group(2)}", body, count=1)
                      + "\n`endcelldefine")
    Path(output).write_text("\n\n".join(chunks) + "\n")
    return len(chunks) - 1 - len(primitives), missing
