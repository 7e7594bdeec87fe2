"""Copies the wiring of the changed nets from the router's scratch DEF into the edited DEF,
leaving every other line of the edited DEF as it was."""
import argparse
import sys


def section(lines, name):
    start = next((i for i, line in enumerate(lines) if line.startswith(f"{name} ")), None)
    end = next((i for i, line in enumerate(lines) if line.startswith(f"END {name}")), None)
    if start is None or end is None:
        raise ValueError(f"no {name} section")
    return start, end


def net_entries(lines, start, end):
    entries = {}
    position = start + 1
    while position < end:
        line = lines[position]
        if not line.lstrip().startswith("- "):
            raise ValueError(f"unexpected line {position + 1} in NETS: {line.strip()[:60]}")
        name = line.split()[1]
        first = position
        while not lines[position].rstrip().endswith(";"):
            position += 1
        entries[name] = (first, position + 1)
        position += 1
    return entries


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("edited")
    parser.add_argument("routed")
    parser.add_argument("changed", help="file with the names of the changed nets")
    parser.add_argument("output")
    args = parser.parse_args()
    try:
        edited = open(args.edited).read().splitlines(keepends=True)
        routed = open(args.routed).read().splitlines(keepends=True)
        changed = [name for name in open(args.changed).read().split() if name]
        vias = [lines[slice(*section(lines, "VIAS"))] for lines in (edited, routed)]
        if vias[0] != vias[1]:
            raise ValueError("the router defined vias of its own; they are not carried over")
        edited_nets = net_entries(edited, *section(edited, "NETS"))
        routed_nets = net_entries(routed, *section(routed, "NETS"))
        replaced = {}
        for name in changed:
            if name not in edited_nets or name not in routed_nets:
                raise ValueError(f"net {name} is missing from one of the DEFs")
            first, last = routed_nets[name]
            entry = routed[first:last]
            if not any("ROUTED" in line for line in entry):
                raise ValueError(f"net {name} has no wiring in {args.routed}")
            replaced[edited_nets[name][0]] = (edited_nets[name][1], entry)
    except (OSError, ValueError, StopIteration) as error:
        sys.exit(f"FAIL splice: {error}")
    output = []
    position = 0
    while position < len(edited):
        if position in replaced:
            last, entry = replaced[position]
            output.extend(entry)
            position = last
        else:
            output.append(edited[position])
            position += 1
    with open(args.output, "w") as handle:
        handle.writelines(output)
    print(f"spliced the wiring of {len(changed)} nets into {args.output}")


if __name__ == "__main__":
    main()
