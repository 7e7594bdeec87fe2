#!/usr/bin/env python3
import argparse
import re
import sys

import netlist
from scan_chains import Design


def main():
    parser = argparse.ArgumentParser(description="Copies a netlist with the scan input of one chain flop left open.")
    parser.add_argument("netlist")
    parser.add_argument("output")
    parser.add_argument("--top", required=True)
    parser.add_argument("--chain", type=int, default=0)
    parser.add_argument("--position", type=int, default=100, help="flops of the chain before the cut")
    args = parser.parse_args()

    with open(args.netlist) as handle:
        text = handle.read()
    modules = netlist.Parser(netlist.tokenize(text)).modules()
    design = Design(modules, args.top, {})

    # FLOP AFTER THE CUT
    net = design.canon(f"scan_in[{args.chain}]")
    for _ in range(args.position + 1):
        found = [item for item in design.forward(net) if item[0] == "flop"]
        if len(found) != 1:
            print(f"chain {args.chain} is shorter than {args.position + 1} flops")
            return 1
        flop = found[0][1]
        net, _ = design.flop_output(flop)
    name = design.name(flop)

    # CUT
    start = re.search(r"(\\" + re.escape(name) + r"|\b" + re.escape(name) + r")\s+\(", text)
    end = text.index(";", start.end())
    statement = re.sub(r"\.SI\([^()]*\)", ".SI()", text[start.start():end], count=1)
    with open(args.output, "w") as handle:
        handle.write(text[:start.start()] + statement + text[end:])
    print(f"scan input of {name} left open, flop {args.position + 1} of chain {args.chain}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
