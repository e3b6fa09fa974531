#!/usr/bin/env python3
"""Global-route overflow map"""

import argparse
import re
import struct
import sys
import zlib

BACKGROUND = (236, 236, 236)
CORE = (255, 255, 255)
MACRO = (120, 140, 190)
HORIZONTAL = (220, 40, 40)
VERTICAL = (30, 150, 60)
FRAME = (0, 0, 0)


def read_def(path):
    units = None
    die = None
    macros = []
    with open(path) as handle:
        in_components = False
        for line in handle:
            if units is None:
                match = re.match(r"UNITS DISTANCE MICRONS (\d+)", line)
                if match:
                    units = int(match.group(1))
            if die is None:
                match = re.match(r"DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", line)
                if match:
                    die = [int(value) for value in match.groups()]
            if line.startswith("COMPONENTS"):
                in_components = True
                continue
            if line.startswith("END COMPONENTS"):
                break
            if in_components:
                match = re.match(r"\s*- (\S+) (fakeram\S*|fakeregfile\S*) .*\( (-?\d+) (-?\d+) \) (\S+)", line)
                if match:
                    macros.append((match.group(2), int(match.group(3)), int(match.group(4)), match.group(5)))
    if units is None or die is None:
        sys.exit(f"congestion_map: no UNITS or DIEAREA in {path}")
    return units, [value / units for value in die], [(name, x / units, y / units, orient) for name, x, y, orient in macros]


def read_lef_sizes(paths):
    sizes = {}
    for path in paths:
        name = None
        with open(path) as handle:
            for line in handle:
                match = re.match(r"\s*MACRO (\S+)", line)
                if match:
                    name = match.group(1)
                match = re.match(r"\s*SIZE ([\d.]+) BY ([\d.]+)", line)
                if match and name:
                    sizes[name] = (float(match.group(1)), float(match.group(2)))
    return sizes


def read_report(path):
    text = open(path).read()
    pattern = (r"violation type: (\w+) congestion\s*\n\s*srcs:.*\n\s*comment: capacity:(\d+) usage:(\d+) "
               r"congestion:(\d+)\s*\n\s*bbox = \(([\d.]+), ([\d.]+)\) - \(([\d.]+), ([\d.]+)\)")
    markers = []
    for kind, capacity, usage, over, x0, y0, x1, y1 in re.findall(pattern, text):
        markers.append((kind, int(over), float(x0), float(y0), float(x1), float(y1)))
    if text.count("violation type") != len(markers):
        sys.exit(f"congestion_map: {text.count('violation type') - len(markers)} markers of {path} not parsed")
    return markers


def write_png(path, width, height, pixels):
    raw = b"".join(b"\x00" + bytes(pixels[row * width * 3:(row + 1) * width * 3]) for row in range(height))

    def chunk(kind, data):
        body = kind + data
        return struct.pack(">I", len(data)) + body + struct.pack(">I", zlib.crc32(body) & 0xFFFFFFFF)

    with open(path, "wb") as handle:
        handle.write(b"\x89PNG\r\n\x1a\n")
        handle.write(chunk(b"IHDR", struct.pack(">IIBBBBB", width, height, 8, 2, 0, 0, 0)))
        handle.write(chunk(b"IDAT", zlib.compress(raw, 9)))
        handle.write(chunk(b"IEND", b""))


def main():
    parser = argparse.ArgumentParser(description="Draw the overflowing gcell edges of a global route over the macros")
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--lef", action="append", default=[])
    parser.add_argument("--report", required=True)
    parser.add_argument("--window", nargs=4, type=float, metavar=("X0", "Y0", "X1", "Y1"))
    parser.add_argument("--scale", type=float, default=3.0, help="pixels per um")
    parser.add_argument("--dot", type=float, default=1.5, help="half size of a marker in um")
    parser.add_argument("--output", required=True)
    args = parser.parse_args()

    # Read the outline, macros and markers
    units, die, macros = read_def(args.def_file)
    sizes = read_lef_sizes(args.lef)
    markers = read_report(args.report)
    x0, y0, x1, y1 = args.window if args.window else die
    width = int((x1 - x0) * args.scale)
    height = int((y1 - y0) * args.scale)
    pixels = bytearray(BACKGROUND * (width * height))
    print(f"congestion_map: {len(markers)} markers, {sum(m[1] for m in markers)} tracks over capacity, "
          f"{len(macros)} macros, window {x0} {y0} {x1} {y1} um")

    def fill(box_x0, box_y0, box_x1, box_y1, colour):
        left = max(0, int((box_x0 - x0) * args.scale))
        right = min(width, int((box_x1 - x0) * args.scale) + 1)
        top = max(0, int((y1 - box_y1) * args.scale))
        bottom = min(height, int((y1 - box_y0) * args.scale) + 1)
        for row in range(top, bottom):
            start = (row * width + left) * 3
            pixels[start:start + (right - left) * 3] = bytes(colour) * (right - left)

    # Draw the die, macros and markers
    fill(die[0], die[1], die[2], die[3], CORE)
    for master, mx, my, orient in macros:
        if master not in sizes:
            sys.exit(f"congestion_map: no LEF size for {master}")
        mw, mh = sizes[master]
        if orient in ("E", "W", "FE", "FW"):
            mw, mh = mh, mw
        fill(mx, my, mx + mw, my + mh, MACRO)
    for kind, over, bx0, by0, bx1, by1 in markers:
        centre_x = (bx0 + bx1) / 2
        centre_y = (by0 + by1) / 2
        size = args.dot * min(over, 3)
        colour = HORIZONTAL if kind == "Horizontal" else VERTICAL
        fill(centre_x - size, centre_y - size, centre_x + size, centre_y + size, colour)
    fill(x0, y0, x1, y0 + 1 / args.scale, FRAME)
    fill(x0, y1 - 1 / args.scale, x1, y1, FRAME)
    write_png(args.output, width, height, pixels)
    print(f"congestion_map: wrote {args.output} ({width} x {height})")


if __name__ == "__main__":
    main()
