#!/usr/bin/env python3
# Area and power by cell group

import argparse
import csv
import re
import sys
from collections import Counter, defaultdict
from pathlib import Path

TOOL = "cell_budget"
COLUMNS = ["instance", "cell", "internal_w", "switching_w", "leakage_w", "total_w"]
REGISTER = re.compile(r"^(SDF|DFF|ASYNC_DFF|DHL|DLL)")
BUFFER = re.compile(r"^(BUF|HB\d|INV|CKINV)")
PHYSICAL = {"FILLER": "fill", "DECAP": "decap", "TAPCELL": "taps"}

# Instance names of the clock tree builder and the clock balance steps
CLOCK_PREFIXES = ("clkbuf", "clock_balance", "clock_final_balance", "sram_clock", "late_gate", "late_port")

# Instance names of the repair steps
TIMING_PREFIXES = ("rebuffer", "load_slew", "split", "wire", "max_cap", "max_length")
HOLD_PREFIXES = ("hold",)

CSV_FIELDS = ["group", "instances", "area_um2", "power_mw"]


class InputError(Exception):
    pass


def say(message):
    print(f"{TOOL}: {message}", flush=True)


def open_text(path):
    try:
        return open(path)
    except OSError as error:
        raise InputError(f"cannot read {path} ({error.strerror})")


def clean(name):
    return name.replace("\\", "")


def leading_name(name, prefixes):
    leaf = name.split("/")[-1]
    for prefix in prefixes:
        if re.match(rf"{re.escape(prefix)}(_|\d|$)", leaf):
            return prefix
    return None


def lef_files(paths):
    files = []
    for path in map(Path, paths):
        if path.is_dir():
            found = sorted(path.glob("*.lef"))
            if not found:
                raise InputError(f"no LEF file in {path}")
            files.extend(found)
        elif path.is_file():
            files.append(path)
        else:
            raise InputError(f"cannot read {path} (no such file or folder)")
    return files


def read_lefs(paths):
    sizes = {}
    blocks = set()
    directions = defaultdict(dict)
    for path in lef_files(paths):
        macro = None
        pin = None
        with open_text(path) as lef:
            for line in lef:
                words = line.split()
                if not words:
                    continue
                if words[0] == "MACRO" and len(words) > 1:
                    macro = words[1]
                elif macro and words[0] == "CLASS" and len(words) > 1 and words[1] == "BLOCK":
                    blocks.add(macro)
                elif macro and words[0] == "SIZE" and len(words) >= 4:
                    sizes[macro] = float(words[1]) * float(words[3])
                elif macro and words[0] == "PIN" and len(words) > 1:
                    pin = words[1]
                elif pin and words[0] == "DIRECTION" and len(words) > 1:
                    directions[macro][pin] = words[1]
                elif words[0] == "END" and len(words) > 1:
                    if words[1] == pin:
                        pin = None
                    elif words[1] == macro:
                        macro = None
    say(f"{len(sizes)} cell sizes read from LEF")
    return sizes, blocks, directions


def read_def(path):
    components = {}
    nets = {}
    clock_nets = set()
    declared = {}
    ended = set()
    section = None
    net = None
    connecting = False
    with open_text(path) as def_file:
        for line in def_file:
            if section is None:
                words = line.split()
                if words and words[0] in ("COMPONENTS", "NETS") and len(words) > 1:
                    section = words[0]
                    if not words[1].isdigit():
                        raise InputError(f"{path} gives no count for its {section} section")
                    declared[section] = int(words[1])
                continue
            if line.startswith(f"END {section}"):
                ended.add(section)
                section = None
                continue

            # Components, one to a line
            if section == "COMPONENTS":
                match = re.match(r"\s*-\s+(\S+)\s+(\S+)", line)
                if match:
                    components[clean(match.group(1))] = match.group(2)
                continue

            # Net connections, which can wrap over several lines before the first option
            stripped = line.strip()
            if stripped.startswith("- "):
                words = stripped.split(None, 2)
                net = clean(words[1])
                nets[net] = []
                connecting = True
                stripped = words[2] if len(words) > 2 else ""
            elif net is None:
                continue
            if "+ USE CLOCK" in stripped:
                clock_nets.add(net)
            if connecting:
                head = re.split(r"[+;]", stripped, maxsplit=1)
                pins = re.findall(r"\(\s*(\S+)\s+(\S+)\s*\)", head[0])
                nets[net].extend((clean(instance), pin) for instance, pin in pins)
                connecting = len(head) == 1
    for section in ("COMPONENTS", "NETS"):
        if section not in declared:
            raise InputError(f"{path} has no {section} section")
        if section not in ended:
            raise InputError(f"{path} ends inside its {section} section")
    if declared["COMPONENTS"] != len(components):
        raise InputError(f"{path} declares {declared['COMPONENTS']} components, {len(components)} read")
    if declared["NETS"] != len(nets):
        raise InputError(f"{path} declares {declared['NETS']} nets, {len(nets)} read")
    say(f"{len(components):,} components and {len(nets):,} nets read, {len(clock_nets):,} of them clock nets")
    return components, nets, clock_nets


def read_power(path):
    power = {}
    with open_text(path) as table:
        reader = csv.reader(table, delimiter="\t")
        header = next(reader, None)
        if header is None:
            raise InputError(f"{path} is empty")
        missing = [column for column in COLUMNS if column not in header]
        if missing:
            raise InputError(f"{path} lacks the column {', '.join(missing)}")
        index = {column: header.index(column) for column in COLUMNS}
        for number, row in enumerate(reader, start=2):
            if not row:
                continue
            try:
                name = clean(row[index["instance"]])
                power[name] = (row[index["cell"]], float(row[index["total_w"]]))
            except (IndexError, ValueError):
                raise InputError(f"{path} line {number} has no number in a power column")
    say(f"{len(power):,} instances read from the power table")
    return power


def clock_drivers(components, nets, clock_nets, directions):
    # Take a net as a clock net when the DEF marks it so or it reaches a clock pin of a register or gate
    drivers = set()
    for net, pins in nets.items():
        is_clock = net in clock_nets
        outputs = []
        for instance, pin in pins:
            if instance == "PIN":
                continue
            master = components.get(instance, "")
            direction = directions.get(master, {}).get(pin)
            if direction == "OUTPUT":
                outputs.append(instance)
            elif pin == "CLK" and (REGISTER.match(master) or master.startswith("ICG")):
                is_clock = True
        if is_clock:
            drivers.update(outputs)
    return drivers


def measure(args):
    say(f"reading LEF from {', '.join(args.lef)}")
    sizes, blocks, directions = read_lefs(args.lef)
    say(f"reading {args.def_file}")
    components, nets, clock_nets = read_def(args.def_file)
    say(f"reading {args.power}")
    power = read_power(args.power)

    # Check that every input covers the others
    absent = [name for name in power if name not in components]
    if absent:
        raise InputError(f"{len(absent)} power table instances missing from the DEF, the first {absent[0]}")
    unpowered = [name for name, master in components.items() if name not in power and not master.startswith(tuple(PHYSICAL))]
    if unpowered:
        raise InputError(f"{len(unpowered)} DEF cells missing from the power table, the first {unpowered[0]}")
    unsized = sorted({master for master in components.values() if master not in sizes})
    if unsized:
        raise InputError(f"no LEF size for {len(unsized)} cell masters, the first {unsized[0]}")

    # Sort the instances into groups
    say("sorting instances")
    drivers = clock_drivers(components, nets, clock_nets, directions)
    limit = args.loaded_power * 1e-6
    groups = defaultdict(list)
    timing_prefixes = Counter()
    clock_by_name = 0
    clock_by_net = 0
    for name, master in components.items():
        if master.startswith(tuple(PHYSICAL)):
            groups[PHYSICAL[next(prefix for prefix in PHYSICAL if master.startswith(prefix))]].append(name)
            continue
        if master in blocks:
            groups["macros"].append(name)
            continue
        groups["standard cells"].append(name)
        if REGISTER.match(master):
            loaded = power[name][1] > limit
            groups["registers, loaded every cycle" if loaded else "registers, behind a clock gate"].append(name)
            continue
        if master.startswith("ICG"):
            groups["clock gates"].append(name)
            continue
        named = leading_name(name, CLOCK_PREFIXES)
        if BUFFER.match(master) and (named or name in drivers):
            groups["clock tree buffers"].append(name)
            clock_by_name += bool(named)
            clock_by_net += name in drivers
            continue
        timing = leading_name(name, TIMING_PREFIXES)
        if timing and BUFFER.match(master):
            groups["timing and slew buffers"].append(name)
            groups[f"timing and slew buffers, {timing}"].append(name)
            timing_prefixes[timing] += 1
            continue
        if leading_name(name, HOLD_PREFIXES) and BUFFER.match(master):
            groups["hold buffers"].append(name)
            continue
        groups["other standard cells"].append(name)
    say(f"{len(groups['clock tree buffers'])} clock tree buffers, {clock_by_name} by name and {clock_by_net} "
        f"by the clock net they drive")

    # Add up each group
    order = ["macros", "registers, loaded every cycle", "registers, behind a clock gate", "clock gates",
             "clock tree buffers", "timing and slew buffers"]
    order += [f"timing and slew buffers, {prefix}" for prefix in TIMING_PREFIXES if timing_prefixes[prefix]]
    order += ["hold buffers", "other standard cells", "standard cells", "fill", "decap", "taps"]
    rows = []
    for group in order:
        members = groups[group]
        rows.append({
            "group": group,
            "instances": len(members),
            "area_um2": sum(sizes[components[name]] for name in members),
            "power_mw": sum(power[name][1] for name in members if name in power) * 1e3,
        })
    return rows


def read_rows(path):
    with open_text(path) as handle:
        reader = csv.DictReader(handle)
        missing = [field for field in CSV_FIELDS if field not in (reader.fieldnames or [])]
        if missing:
            raise InputError(f"{path} lacks the column {', '.join(missing)}")
        try:
            return [{"group": row["group"], "instances": int(row["instances"]), "area_um2": float(row["area_um2"]),
                     "power_mw": float(row["power_mw"])} for row in reader]
        except ValueError:
            raise InputError(f"{path} has a row without numbers")


def format_table(header, lines):
    widths = [max(len(line[column]) for line in [header] + lines) for column in range(len(header))]
    rule = "  ".join("=" * width for width in widths)
    text = [rule, "  ".join(header[column].ljust(widths[column]) for column in range(len(header))).rstrip(), rule]
    for line in lines:
        cells = [line[0].ljust(widths[0])] + [line[column].rjust(widths[column]) for column in range(1, len(header))]
        text.append("  ".join(cells))
    text.append(rule)
    return "\n".join(text)


def print_rows(rows):
    lines = [[row["group"], f"{row['instances']:,}", f"{row['area_um2']:,.1f}", f"{row['power_mw']:,.2f}"]
             for row in rows]
    print(format_table(["group", "instances", "area (um2)", "power (mW)"], lines))


def percent(new, old):
    if old == 0:
        return "-" if new == 0 else "new"
    change = round(100.0 * (new - old) / old, 1)
    return f"{change:+.1f}%" if change else "0.0%"


def print_comparison(base, other, base_name, other_name):
    first = {row["group"]: row for row in base}
    second = {row["group"]: row for row in other}
    groups = [row["group"] for row in base] + [row["group"] for row in other if row["group"] not in first]
    empty = {"instances": 0, "area_um2": 0.0, "power_mw": 0.0}
    lines = []
    for group in groups:
        old = second.get(group, empty)
        new = first.get(group, empty)
        lines.append([
            group,
            f"{old['instances']:,}", f"{new['instances']:,}", percent(new["instances"], old["instances"]),
            f"{old['area_um2']:,.1f}", f"{new['area_um2']:,.1f}", percent(new["area_um2"], old["area_um2"]),
            f"{old['power_mw']:,.2f}", f"{new['power_mw']:,.2f}", percent(new["power_mw"], old["power_mw"]),
        ])
    say(f"run A is {other_name}, run B is {base_name}, changes are B against A")
    print(format_table(["group", "instances A", "instances B", "change", "area A (um2)", "area B (um2)", "change",
                        "power A (mW)", "power B (mW)", "change"], lines))


def main():
    parser = argparse.ArgumentParser(description="Instances, area and power of a layout by cell group")
    parser.add_argument("def_file", metavar="DEF", nargs="?", help="final DEF")
    parser.add_argument("power", metavar="POWER", nargs="?", help="power table by instance (tab-separated, watts)")
    parser.add_argument("--lef", action="append", default=[], help="LEF file or folder of LEF files, repeatable")
    parser.add_argument("--loaded-power", type=float, default=1.2,
                        help="power in uW above which a register counts as loaded every cycle")
    parser.add_argument("--csv", help="file for the table as CSV")
    parser.add_argument("--compare", nargs="+", metavar="CSV",
                        help="earlier run to set beside this one, or two CSV files to set side by side")
    args = parser.parse_args()

    try:
        # Set two earlier runs side by side
        if args.def_file is None:
            if not args.compare or len(args.compare) != 2:
                parser.error("give a DEF and a power table, or two CSV files to --compare")
            old_path, new_path = args.compare
            print_comparison(read_rows(new_path), read_rows(old_path), new_path, old_path)
            return 0
        if args.power is None or not args.lef:
            parser.error("a DEF needs a power table and at least one --lef")
        if args.compare and len(args.compare) != 1:
            parser.error("with a DEF, --compare takes one CSV file")

        # Measure this run
        rows = measure(args)
        print_rows(rows)
        if args.csv:
            with open(args.csv, "w", newline="") as handle:
                writer = csv.DictWriter(handle, fieldnames=CSV_FIELDS)
                writer.writeheader()
                for row in rows:
                    writer.writerow({"group": row["group"], "instances": row["instances"],
                                     "area_um2": f"{row['area_um2']:.4f}", "power_mw": f"{row['power_mw']:.6f}"})
            say(f"table written to {args.csv}")

        # Set it beside an earlier run
        if args.compare:
            print_comparison(rows, read_rows(args.compare[0]), "this run", args.compare[0])
    except InputError as error:
        say(f"FAIL, {error}")
        return 2
    say("done")
    return 0


if __name__ == "__main__":
    sys.exit(main())
