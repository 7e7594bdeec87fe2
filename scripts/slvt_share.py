#!/usr/bin/env python3
import argparse
import collections
import re
import sys

import netlist

FLAVOUR = re.compile(r"_ASAP7_75t_(R|L|SL)$")
PHYSICAL = re.compile(r"^(TAPCELL|FILLER|DECAP)")


def count_cells(modules, name, counts):
    for cell, _, _ in modules[name].instances:
        if cell in modules:
            count_cells(modules, cell, counts)
            continue
        found = FLAVOUR.search(cell)
        if found and not PHYSICAL.match(cell):
            counts[found.group(1)] += 1


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("netlist")
    parser.add_argument("--top", required=True)
    parser.add_argument("--level", required=True)
    parser.add_argument("--limit-pct", type=float, required=True)
    args = parser.parse_args()

    # Taps and fill carry no logic and are left out. Hardened blocks and SRAMs are not
    # defined in the netlist and count at their own level.
    try:
        modules = netlist.read([args.netlist])
        counts = collections.Counter()
        count_cells(modules, args.top, counts)
    except (OSError, KeyError, netlist.NetlistError) as error:
        print(f"FAIL slvt {args.level}: cannot count the cells of {args.netlist} ({error})")
        return 1
    cells = sum(counts.values())
    if cells == 0:
        print(f"FAIL slvt {args.level}: no standard cell in {args.netlist}")
        return 1

    share = 100.0 * counts["SL"] / cells
    verdict = "PASS" if share <= args.limit_pct else "FAIL"
    print(f"{verdict} slvt {args.level}: {share:.1f}% of {cells} cells are SLVT ({counts['SL']}), "
          f"limit {args.limit_pct:g}% (RVT {counts['R']}, LVT {counts['L']})")
    return 0 if verdict == "PASS" else 1


if __name__ == "__main__":
    sys.exit(main())
