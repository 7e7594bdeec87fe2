#!/usr/bin/env python3
import argparse
import re
import sys


def instance_span(text, name):
    escaped = "\\" + name if not re.fullmatch(r"[A-Za-z_][A-Za-z0-9_$]*", name) else name
    found = [match for match in re.finditer(r"\s" + re.escape(escaped) + r"\s*\(", text)]
    if len(found) != 1:
        sys.exit(f"instance {name} found {len(found)} times")
    start = found[0].start()
    return start, text.index(");", start) + 2


def main():
    parser = argparse.ArgumentParser(description="Copies a netlist with the nets on one pin of two instances swapped.")
    parser.add_argument("netlist")
    parser.add_argument("output")
    parser.add_argument("--pin", required=True)
    parser.add_argument("first")
    parser.add_argument("second")
    args = parser.parse_args()

    with open(args.netlist) as handle:
        text = handle.read()

    # NETS ON THE PIN
    pin = re.compile(r"\." + re.escape(args.pin) + r"\s*\(\s*([^()]*?)\s*\)")
    spans = [instance_span(text, args.first), instance_span(text, args.second)]
    nets = []
    for start, end in spans:
        connections = pin.findall(text, start, end)
        if len(connections) != 1 or not connections[0]:
            sys.exit(f"pin {args.pin} is not connected once in the instance at offset {start}")
        nets.append(connections[0])
    if nets[0] == nets[1]:
        sys.exit(f"both instances have {nets[0]} on pin {args.pin}, so a swap changes nothing")

    # SWAP, LATER INSTANCE FIRST
    for (start, end), net in sorted(zip(spans, reversed(nets)), reverse=True):
        block = pin.sub(lambda match: f".{args.pin}({net})", text[start:end])
        text = text[:start] + block + text[end:]

    with open(args.output, "w") as handle:
        handle.write(text)
    print(f"{args.first}.{args.pin} takes {nets[1]}, {args.second}.{args.pin} takes {nets[0]}")


if __name__ == "__main__":
    main()
