#!/usr/bin/env python3
import argparse
import re
import sys

TABLE = re.compile(r'^\s*(rise_constraint|fall_constraint|cell_rise|cell_fall)\s*\(')
NUMBER = re.compile(r'-?\d+(?:\.\d+)?(?:[eE][-+]?\d+)?')


def read_ports(path):
    ports = {}
    with open(path) as stream:
        for line in stream:
            if line.startswith('#') or not line.strip():
                continue
            fields = line.split()
            if len(fields) != 6:
                sys.exit(f'FAIL budget view: unparsed line in {path}: {line.strip()}')
            _group, port, setup, _max_delay, hold, _min_delay = fields
            ports[port] = (float(setup), float(hold))
    if not ports:
        sys.exit(f'FAIL budget view: no ports in {path}')
    return ports


def shift_values(line, offset):
    head, quote, rest = line.partition('"')
    if not quote:
        return line
    body, tail = rest.rsplit('"', 1)
    shifted = NUMBER.sub(lambda match: f'{float(match.group()) + offset:.3f}', body)
    return f'{head}"{shifted}"{tail}'


# A pin's own slack in the partition's constraints is added to its setup arcs and to its
# clock-to-output delays in the late view, and to its hold arcs, or taken from its
# clock-to-output delays, in the early view. A level timed by such a view then shows zero
# slack at a partition pin exactly where the pin meets its budget.
def main():
    parser = argparse.ArgumentParser()
    parser.add_argument('liberty')
    parser.add_argument('ports', help='slack of each port in the partition alone')
    parser.add_argument('output')
    parser.add_argument('--side', choices=['late', 'early'], required=True)
    parser.add_argument('--exempt', nargs='*', default=[], help='pins timed without a budget')
    args = parser.parse_args()
    ports = read_ports(args.ports)

    pin = None
    timing_type = None
    offset = 0.0
    in_table = False
    shifted = set()
    unbudgeted = set()
    lines = []
    with open(args.liberty) as stream:
        text = stream.read().splitlines()
    for line in text:
        match = re.match(r'^(\s*)library\s*\(\s*"?([^")]+)"?\s*\)', line)
        if match:
            line = f'{match.group(1)}library ("{match.group(2)}_budget") {{'
        match = re.match(r'^\s*pin\s*\(\s*"?([^")]+)"?\s*\)', line)
        if match:
            pin = match.group(1)
            timing_type = None
        match = re.match(r'^\s*timing_type\s*:\s*(\w+)', line)
        if match:
            timing_type = match.group(1)
        match = TABLE.match(line)
        if match and pin is not None:
            kind = match.group(1)
            offset = 0.0
            applies = False
            if kind.endswith('constraint'):
                applies = timing_type.startswith('setup') if args.side == 'late' else timing_type.startswith('hold')
            elif timing_type in ('rising_edge', 'falling_edge'):
                applies = True
            if applies:
                if pin in ports:
                    setup, hold = ports[pin]
                    if args.side == 'late':
                        offset = setup
                    elif kind.endswith('constraint'):
                        offset = hold
                    else:
                        offset = -hold
                    shifted.add(pin)
                elif pin not in args.exempt:
                    unbudgeted.add(pin)
            in_table = True
        if in_table:
            if offset:
                line = shift_values(line, offset)
            if line.strip().startswith('}'):
                in_table = False
        lines.append(line)

    if unbudgeted:
        sys.exit(f'FAIL budget view: pins with arcs and no budget: {" ".join(sorted(unbudgeted))}')
    missing = set(ports) - shifted
    if missing:
        sys.exit(f'FAIL budget view: budgeted ports without an arc in the view: {" ".join(sorted(missing))}')
    with open(args.output, 'w') as stream:
        stream.write('\n'.join(lines) + '\n')
    print(f'budget view ({args.side}): {len(shifted)} pins moved onto their budgets, written to {args.output}')


if __name__ == '__main__':
    main()
