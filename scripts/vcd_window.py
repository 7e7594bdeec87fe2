#!/usr/bin/env python3
import argparse
import re
import sys

UNITS = {"fs": 1e-6, "ps": 1e-3, "ns": 1.0, "us": 1e3, "ms": 1e6, "s": 1e9}


def figures(log):
    found = {}
    with open(log) as handle:
        for line in handle:
            words = line.split()
            if len(words) == 3 and words[0] == "FIGURE":
                found[words[1]] = float(words[2])
    return found


def main():
    parser = argparse.ArgumentParser(description="Cuts one scope and one time window out of a VCD file.")
    parser.add_argument("vcd")
    parser.add_argument("output")
    parser.add_argument("--scope", required=True, help="dotted path of the scope to keep")
    parser.add_argument("--log", required=True, help="simulation log with the FIGURE lines of the window")
    parser.add_argument("--start", required=True, help="FIGURE that gives the start in ns")
    parser.add_argument("--end", required=True, help="FIGURE that gives the end in ns")
    args = parser.parse_args()

    found = figures(args.log)
    missing = [name for name in (args.start, args.end) if name not in found]
    if missing:
        print(f"vcd_window: {args.log} gives no FIGURE {' or '.join(missing)}")
        return 1
    start_ns, end_ns = found[args.start], found[args.end]
    if end_ns <= start_ns:
        print(f"vcd_window: the window {start_ns} to {end_ns} ns is empty")
        return 1

    source = open(args.vcd)
    header = []
    stack = []
    wanted = set()
    scale = None
    inside = False
    prefix = args.scope.split(".")

    # HEADER
    # Only the scope itself and what lies below it are kept, re-rooted at the scope.
    for line in source:
        words = line.split()
        if not words:
            continue
        if words[0] == "$timescale":
            text = " ".join(words[1:]) if len(words) > 1 else next(source).strip()
            match = re.match(r"(\d+)\s*(fs|ps|ns|us|ms|s)", text)
            scale = int(match.group(1)) * UNITS[match.group(2)]
        elif words[0] == "$scope":
            stack.append(words[2])
            inside = stack[:len(prefix)] == prefix
            if inside and len(stack) >= len(prefix):
                header.append(f"$scope module {words[2]} $end")
        elif words[0] == "$upscope":
            if inside and len(stack) >= len(prefix):
                header.append("$upscope $end")
            stack.pop()
            inside = stack[:len(prefix)] == prefix
        elif words[0] == "$var" and inside and len(stack) >= len(prefix):
            wanted.add(words[3])
            header.append(line.strip())
        elif words[0] == "$enddefinitions":
            break
    if scale is None or not wanted:
        print(f"vcd_window: no timescale or no signal under {args.scope} in {args.vcd}")
        return 1

    start = round(start_ns / scale)
    end = round(end_ns / scale)
    values = {}
    time = 0
    output = open(args.output, "w")
    output.write("$timescale 1ps $end\n" if scale == 1e-3 else f"$timescale {int(scale * 1e3)}ps $end\n")
    output.write("\n".join(header) + "\n$enddefinitions $end\n")
    started = False
    last = start

    # CHANGES
    # Values before the window set the state at its start; times restart at 0 there.
    for line in source:
        if line[0] == "#":
            time = int(line[1:])
            if time > end:
                break
            if time > start and not started:
                started = True
                output.write("#0\n$dumpvars\n")
                output.writelines(f"{value}\n" for value in values.values())
                output.write("$end\n")
            if started:
                output.write(f"#{time - start}\n")
                last = time
            continue
        first = line[0]
        if first in "01xzXZ":
            code = line[1:].strip()
        elif first in "bBrR":
            code = line.split()[-1]
        else:
            continue
        if code not in wanted:
            continue
        if started:
            output.write(line)
        else:
            values[code] = line.rstrip("\n")
    if not started or time < end:
        print(f"vcd_window: {args.vcd} ends before {end_ns} ns")
        return 1
    if last != end:
        output.write(f"#{end - start}\n")
    output.close()
    print(f"vcd_window: {args.scope} from {start_ns} to {end_ns} ns, {len(wanted)} signals")
    return 0


if __name__ == "__main__":
    sys.exit(main())
