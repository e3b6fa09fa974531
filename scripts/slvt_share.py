#!/usr/bin/env python3
# SLVT share of a netlist

import argparse
import re
import sys
from collections import Counter

CELL = re.compile(r"_ASAP7_75t_(SL|SRAM|L|R)$")
PHYSICAL = ("TAPCELL", "FILLER", "DECAP")
KEYWORDS = {"module", "endmodule", "input", "output", "inout", "wire", "reg", "assign", "supply0", "supply1"}
INSTANCE = re.compile(r"^\s*([A-Za-z_][\w$]*)\s+(?:#\s*\(.*?\)\s*)?(\\\S+|[A-Za-z_][\w$]*(?:\[\d+\])?)\s*\(", re.M)


def main():
    parser = argparse.ArgumentParser(description="Share of SLVT cells among the standard cells of a netlist")
    parser.add_argument("netlist")
    parser.add_argument("--limit", type=float, default=35.0, help="largest share in percent")
    args = parser.parse_args()

    # Read the instances
    print(f"slvt_share: reading {args.netlist}")
    try:
        with open(args.netlist) as handle:
            text = handle.read()
    except OSError as error:
        print(f"slvt_share: FAIL, cannot read the netlist ({error})")
        return 2
    masters = [match.group(1) for match in INSTANCE.finditer(text) if match.group(1) not in KEYWORDS]

    # Sort them by threshold voltage
    flavours = Counter()
    physical = 0
    others = 0
    for master in masters:
        found = CELL.search(master)
        if not found:
            others += 1
        elif master.startswith(PHYSICAL):
            physical += 1
        else:
            flavours[found.group(1)] += 1
    cells = sum(flavours.values())
    print(f"slvt_share: {cells} standard cells (LVT {flavours['L']}, RVT {flavours['R']}, SLVT {flavours['SL']}, "
          f"SRAM {flavours['SRAM']}), {physical} tap and fill cells left out, {others} other instances")
    if cells == 0:
        print("slvt_share: FAIL, no standard cell found")
        return 2

    # Hold the share to the limit
    share = 100.0 * flavours["SL"] / cells
    verdict = "PASS" if share <= args.limit else "FAIL"
    print(f"slvt_share: {verdict}, SLVT {share:.2f}% of standard cells, limit {args.limit:g}%")
    return 0 if verdict == "PASS" else 1


if __name__ == "__main__":
    sys.exit(main())
