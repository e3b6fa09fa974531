#!/usr/bin/env python3
# Drop output ports of a netlist
import argparse
import re
import sys


def main():
    parser = argparse.ArgumentParser(description="Copy a gate netlist with output ports of the top made inner wires")
    parser.add_argument("netlist")
    parser.add_argument("output")
    parser.add_argument("--top", required=True)
    parser.add_argument("--port", action="append", required=True)
    args = parser.parse_args()

    print(f"drop_outputs: reading {args.netlist}")
    with open(args.netlist) as handle:
        text = handle.read()

    # Find the top module and its header
    start = re.search(r"^\s*module\s+\\?" + re.escape(args.top) + r"\s*\(", text, re.M)
    if not start:
        sys.exit(f"drop_outputs: module {args.top} not found")
    header_end = text.index(");", start.end())
    body_end = text.index("endmodule", header_end)
    header = text[start.end():header_end]
    body = text[header_end:body_end]

    # Take each port out of the header and declare it as a wire
    for port in args.port:
        names = [name.strip() for name in header.split(",")]
        if port not in names:
            sys.exit(f"drop_outputs: {port} is no port of {args.top}")
        header = ",".join(part for part in header.split(",") if part.strip() != port)
        declaration = re.compile(r"^(\s*)output(\s+(?:wire\s+)?(?:\[[^\]]+\]\s*)?)" + re.escape(port) + r"\s*;", re.M)
        body, count = declaration.subn(lambda m: f"{m.group(1)}wire{m.group(2)}{port};", body)
        if count != 1:
            sys.exit(f"drop_outputs: found {count} output declarations of {port}")
        print(f"drop_outputs: {port} is now an inner wire")

    with open(args.output, "w") as handle:
        handle.write(text[:start.end()] + header + body + text[body_end:])
    print(f"drop_outputs: wrote {args.output}")


if __name__ == "__main__":
    main()
