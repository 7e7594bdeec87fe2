#!/usr/bin/env python3
import argparse
import re
import sys

import netlist

DECLARATION = re.compile(r"^\s*logic\s+((?:\[\d+:\d+\]\s*)*)(\w+)\s*;")
ASSIGN = re.compile(r"^(\s*assign\s+(\w+)(\[\d+\])?\s*=\s*)([\w.]+)\s*;\s*$")
RANGE = re.compile(r"\[(\d+):(\d+)\]")


class ProbeError(Exception):
    pass


def flop_bits(module, register, width):
    # Synthesis names a flop after its register bit and the kind of cell it mapped from,
    # as in \fw_q[3]$_DFF_P_, and keeps the RTL polarity behind QN.
    pattern = re.compile(re.escape(register) + r"(?:\[(\d+)\])?\$_[A-Z0-9_]*_")
    bits = {}
    for cell, name, pins in module.instances:
        match = pattern.fullmatch(name)
        if not match:
            continue
        index = int(match.group(1)) if match.group(1) is not None else 0
        if index in bits:
            raise ProbeError(f"two flops for bit {index} of {register} in {module.name}")
        if "QN" in pins and pins["QN"]:
            bits[index] = ("~", name, "QN")
        elif "Q" in pins and pins["Q"]:
            bits[index] = ("", name, "Q")
        else:
            raise ProbeError(f"flop {name} ({cell}) of {module.name} drives nothing")
    missing = [index for index in range(width) if index not in bits]
    if missing:
        raise ProbeError(f"no flop for bit{'s' if len(missing) > 1 else ''} "
                         f"{', '.join(map(str, missing))} of {register} in {module.name}")
    extra = sorted(index for index in bits if index >= width)
    if extra:
        raise ProbeError(f"{register} in {module.name} has more than {width} bits")
    return [bits[index] for index in reversed(range(width))]


def translate(modules, top, root, path, width):
    if not path.startswith(root + "."):
        raise ProbeError(f"{path} does not start at {root}")
    words = path[len(root) + 1:].split(".")
    module = modules[top]
    scope = [root]
    while len(words) > 1:
        children = {name: cell for cell, name, _ in module.instances if cell in modules}
        if words[0] not in children:
            break
        scope.append(words.pop(0))
        module = modules[children[scope[-1]]]
    name = ".".join(words)
    if name in module.directions:
        port_width = len(module.bits(name))
        if port_width != width:
            raise ProbeError(f"port {name} of {module.name} has {port_width} bits, the probe {width}")
        return path, 0
    prefix = ".".join(scope)
    terms = [f"{invert}{prefix}.\\{flop} .{pin}" for invert, flop, pin in flop_bits(module, name, width)]
    return "{" + ", ".join(terms) + "}", width


def main():
    parser = argparse.ArgumentParser(
        description="Writes a probe module with RTL register names as references to the flops of a netlist.")
    parser.add_argument("probes", help="probe module with RTL names")
    parser.add_argument("netlists", nargs="+")
    parser.add_argument("--top", required=True, help="module of the design under test")
    parser.add_argument("--root", required=True, help="hierarchical path of the design under test")
    parser.add_argument("--output", required=True)
    args = parser.parse_args()

    try:
        modules = netlist.read(args.netlists)
    except (OSError, netlist.NetlistError) as error:
        print(f"FAIL netlist probes: {error}")
        return 1
    if args.top not in modules:
        print(f"FAIL netlist probes: no module {args.top} in {' '.join(args.netlists)}")
        return 1

    widths = {}
    lines = []
    flops = 0
    probes = 0
    try:
        for line in open(args.probes):
            if line.startswith("//") and not lines:
                continue
            declaration = DECLARATION.match(line)
            if declaration:
                ranges = [(int(msb), int(lsb)) for msb, lsb in RANGE.findall(declaration.group(1))]
                widths[declaration.group(2)] = [abs(msb - lsb) + 1 for msb, lsb in ranges]
            assign = ASSIGN.match(line)
            if assign:
                target, index, path = assign.group(2), assign.group(3), assign.group(4)
                if target not in widths:
                    raise ProbeError(f"{target} is not declared before its assign")
                width = 1
                for size in widths[target][1 if index else 0:]:
                    width *= size
                expression, count = translate(modules, args.top, args.root, path, width)
                line = f"{assign.group(1)}{expression};\n"
                flops += count
                probes += 1
            lines.append(line)
    except (OSError, ProbeError) as error:
        print(f"FAIL netlist probes: {error}")
        return 1

    with open(args.output, "w") as output:
        output.writelines(lines)
    print(f"netlist probes: {probes} probes on {flops} flops of {' '.join(args.netlists)}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
