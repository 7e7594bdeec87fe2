#!/usr/bin/env python3
import collections
import glob
import os
import re
import sys

FLAVOURS = {"R": "RVT", "L": "LVT", "SL": "SLVT"}


def cell_sizes():
    sizes = {}
    lef_dir = os.path.join(os.environ.get("FLOW_HOME", "/opt/orfs/flow"), "platforms/asap7/lef")
    for path in glob.glob(os.path.join(lef_dir, "*.lef")):
        macro = None
        for line in open(path):
            words = line.split()
            if len(words) >= 2 and words[0] == "MACRO":
                macro = words[1]
            elif macro and len(words) >= 4 and words[0] == "SIZE":
                sizes.setdefault(macro, float(words[1]) * float(words[3]))
    return sizes


def main():
    netlist = open(sys.argv[1]).read()
    sizes = cell_sizes()
    instances = re.findall(r"^\s*(\w+)\s+\\?\S+\s*\(", netlist, flags=re.M)
    counts = collections.Counter(cell for cell in instances if cell in sizes)
    cells = sum(counts.values())
    area = sum(sizes[cell] * number for cell, number in counts.items())
    by_flavour = collections.Counter()
    for cell, number in counts.items():
        found = re.search(r"_ASAP7_75t_(R|L|SL)$", cell)
        by_flavour[FLAVOURS[found.group(1)] if found else "macro"] += number
    print(f"cells {cells}")
    print(f"area_um2 {area:.1f}")
    for flavour in ("RVT", "LVT", "SLVT", "macro"):
        print(f"{flavour.lower()}_cells {by_flavour[flavour]} ({100.0 * by_flavour[flavour] / max(cells, 1):.1f}%)")
    flops = sum(number for cell, number in counts.items() if cell.startswith(("DFF", "SDF", "ASYNC")))
    print(f"flops {flops}")


if __name__ == "__main__":
    main()
