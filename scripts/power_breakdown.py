#!/usr/bin/env python3
import argparse
import math
import re
import sys
import tomllib

import netlist

COLUMNS = ["instance", "cell", "internal_w", "switching_w", "leakage_w", "total_w"]

# Units in the order that breaks a tie, each with the name prefixes of its own cells
UNITS = [
    ("frequency derotator", ("u_freq_derotator.",)),
    ("test-phase array", ("u_test_phase_array.",)),
    ("window accumulators and minimum", ("u_window_min.",)),
    ("unwrap", ("u_unwrap.",)),
    ("output derotator", ("u_output_derotator.",)),
    ("delay line and SRAMs", ("u_delay_line.",)),
    ("input register", ("data_p0[",)),
    ("activity and gating", ("u_activity.", "u_input_gate.", "fw_q[", "gain_q[")),
    ("clock tree", ()),
    ("the rest", ()),
]
CLOCK_TREE = "clock tree"
REST = "the rest"
KINDS = ["clock tree", "register internal", "data switching", "leakage"]

REGISTER = re.compile(r"^(DFF|SDF|DHL|DLL|ASYNC)")
CLOCK_GATE = re.compile(r"^ICG")
PHYSICAL = re.compile(r"^(TAPCELL|FILLER|DECAP)")
SCAN_ENABLE_PINS = {"SE"}
CLOCK_GATE_CLOCK_PIN = "CLK"

# Relative rounding of the timer's figures: each row's total is summed in single precision.
ROW_TOLERANCE = 1e-5
SUM_TOLERANCE = 1e-6


class Failure(Exception):
    pass


def read_table(path):
    rows = {}
    with open(path) as handle:
        header = handle.readline().rstrip("\n").split("\t")
        if header != COLUMNS:
            raise Failure(f"{path}: the first line is not the heading {' '.join(COLUMNS)}")
        for number, line in enumerate(handle, start=2):
            fields = line.rstrip("\n").split("\t")
            if len(fields) != len(COLUMNS):
                raise Failure(f"{path} line {number}: {len(fields)} fields instead of {len(COLUMNS)}")
            name, cell = fields[:2]
            try:
                internal, switching, leakage, total = (float(field) for field in fields[2:])
            except ValueError:
                raise Failure(f"{path} line {number}: a power figure is not a number") from None
            if not all(math.isfinite(value) for value in (internal, switching, leakage, total)):
                raise Failure(f"{path} line {number}: a power figure is not finite")
            if abs(internal + switching + leakage - total) > ROW_TOLERANCE * abs(total) + 1e-15:
                raise Failure(f"{path} line {number}: {name} has a total of {total} W, "
                              f"not the sum of its parts {internal + switching + leakage} W")
            if name in rows:
                raise Failure(f"{path} line {number}: {name} is listed twice")
            rows[name] = (cell, internal, switching, leakage, total)
    if not rows:
        raise Failure(f"{path}: no instance")
    return rows


def read_lefs(paths):
    pins = {}
    blocks = set()
    for path in paths:
        macro = pin = None
        with open(path) as handle:
            for line in handle:
                words = line.split()
                if not words:
                    continue
                if words[0] == "MACRO":
                    macro, pin = words[1], None
                    pins.setdefault(macro, {})
                elif macro and words[0] == "CLASS" and words[1] == "BLOCK":
                    blocks.add(macro)
                elif macro and words[0] == "PIN":
                    pin = words[1]
                elif macro and pin and words[0] == "DIRECTION":
                    pins[macro][pin.split("[")[0]] = words[1].lower()
                elif macro and words[0] == "END" and len(words) > 1 and words[1] == macro:
                    macro = None
    if not pins:
        raise Failure("no cell in the abstracts")
    return pins, blocks


def unit_by_name(name):
    for unit, prefixes in UNITS:
        if name.startswith(prefixes):
            return unit
    return None


class Design:
    def __init__(self, path, top, pins, blocks):
        modules = netlist.read([path])
        if top is None:
            if len(modules) != 1:
                raise Failure(f"{path}: {len(modules)} modules, name the top")
            top = next(iter(modules))
        if top not in modules:
            raise Failure(f"{path}: no module {top}")
        module = modules[top]
        self.cells = {}
        self.drivers = {}
        self.loads = {}
        self.outputs = {}
        for port in module.ports:
            for bit in module.bits(port):
                if module.directions.get(port) == "input":
                    self.drivers[bit] = ("port", port)
                else:
                    self.loads.setdefault(bit, []).append(("port", port))
        for cell, name, connections in module.instances:
            if cell in modules:
                raise Failure(f"{path}: {name} is a module of the netlist, which must be flat")
            if cell not in pins:
                raise Failure(f"{path}: the abstracts have no cell {cell} ({name})")
            if name in self.cells:
                raise Failure(f"{path}: two instances named {name}")
            self.cells[name] = cell
            self.outputs[name] = []
            for pin, bits in connections.items():
                direction = pins[cell].get(pin)
                if direction is None:
                    raise Failure(f"{path}: {cell} has no pin {pin} ({name})")
                for bit in bits:
                    if netlist.is_constant(bit):
                        continue
                    if direction == "output":
                        self.drivers[bit] = (name, pin)
                        self.outputs[name].append(bit)
                    else:
                        self.loads.setdefault(bit, []).append((name, pin))
        self.blocks = {name for name, cell in self.cells.items() if cell in blocks}

    def is_register(self, name):
        return bool(REGISTER.match(self.cells[name])) or name in self.blocks

    def is_gate(self, name):
        return bool(CLOCK_GATE.match(self.cells[name]))

    # CLOCK NETWORK
    # The buffers, inverters and any other logic that a clock port reaches, and the clock
    # gates on the way. Registers and SRAMs end the walk.
    def clock_network(self, ports):
        found = set()
        nets = []
        for port in ports:
            if self.drivers.get(port) != ("port", port):
                raise Failure(f"the netlist has no clock input {port}")
            nets.append(port)
        seen = set(nets)
        while nets:
            net = nets.pop()
            for name, pin in self.loads.get(net, []):
                if name == "port" or self.is_register(name):
                    continue
                if self.is_gate(name) and pin != CLOCK_GATE_CLOCK_PIN:
                    continue
                found.add(name)
                for output in self.outputs[name]:
                    if output not in seen:
                        seen.add(output)
                        nets.append(output)
        if not found:
            raise Failure(f"no clock buffer or gate on {' '.join(ports)}")
        return found


def attribute(design, clock_cells):
    """Unit of every cell: clock network, own name, or the majority of its forward cone."""
    units = {}
    for name in design.cells:
        if name in clock_cells:
            units[name] = CLOCK_TREE
        else:
            units[name] = unit_by_name(name)

    # Endpoints are register, SRAM and clock gate inputs and output ports. Scan enable pins
    # count to the rest, as the scan enable tree does.
    order = [unit for unit, _ in UNITS]
    endpoint_bits = {}
    masks = {unit: 0 for unit in order}
    reasons = {"output ports": 0, "scan enable": 0}

    def endpoint(name, pin):
        key = (name, pin)
        if key not in endpoint_bits:
            bit = 1 << len(endpoint_bits)
            endpoint_bits[key] = bit
            if name == "port" or pin in SCAN_ENABLE_PINS:
                unit = REST
                reasons["output ports" if name == "port" else "scan enable"] |= bit
            elif name in clock_cells:
                unit = unit_by_name(name) or REST
            else:
                unit = units[name] or REST
            masks[unit] |= bit
        return endpoint_bits[key]

    def stops(name):
        return name == "port" or design.is_register(name) or name in clock_cells

    reach = {}
    for start in design.cells:
        if stops(start) or units[start] is not None:
            continue
        stack = [(start, False)]
        while stack:
            name, expanded = stack.pop()
            if not expanded and name in reach:
                continue
            loads = [(load, pin) for net in design.outputs[name] for load, pin in design.loads.get(net, [])]
            if not expanded:
                reach[name] = None
                stack.append((name, True))
                for load, _ in loads:
                    if not stops(load) and load not in reach:
                        stack.append((load, False))
                continue
            # A loop through logic is cut where the walk meets a cell already on its path.
            bits = 0
            for load, pin in loads:
                if stops(load):
                    bits |= endpoint(load, pin)
                elif reach.get(load):
                    bits |= reach[load]
            reach[name] = bits

    rest = {}
    for name, bits in reach.items():
        if units[name] is not None:
            continue
        if not bits:
            units[name] = REST
            rest[name] = "no endpoint"
            continue
        counts = [(bits & masks[unit]).bit_count() for unit in order]
        units[name] = order[counts.index(max(counts))]
        if units[name] == REST:
            rest[name] = max(reasons, key=lambda reason: (bits & reasons[reason]).bit_count())
    for name in design.cells:
        if units[name] is None:
            units[name] = REST
            rest[name] = "no unit in the name"
    return units, rest


def kinds(cell_is_clock, cell_is_register, internal, switching, leakage):
    if cell_is_clock:
        return (internal + switching + leakage, 0.0, 0.0, 0.0)
    if cell_is_register:
        return (0.0, internal, switching, leakage)
    return (0.0, 0.0, internal + switching, leakage)


def sram_rule(limits, design):
    if limits is None:
        return {}
    with open(limits, "rb") as handle:
        rules = tomllib.load(handle).get("power", {}).get("macro_mw", {})
    counts = {}
    for name in design.blocks:
        cell = design.cells[name]
        if cell in rules:
            counts[cell] = counts.get(cell, 0) + 1
    return {cell: (count, float(rules[cell])) for cell, count in counts.items()}


def main():
    parser = argparse.ArgumentParser(description="Power of a partition by unit and by kind, from a per-instance table.")
    parser.add_argument("table", help="per-instance power table in W")
    parser.add_argument("netlist", help="flat Verilog netlist of the same layout")
    parser.add_argument("--lef", nargs="+", required=True, help="abstracts of every cell, for the pin directions")
    parser.add_argument("--top")
    parser.add_argument("--clock", nargs="+", default=["core_clk"])
    parser.add_argument("--limits", help="sign-off limits with the power counted for each SRAM")
    parser.add_argument("--title", default="")
    args = parser.parse_args()

    try:
        for path in [args.table, args.netlist] + args.lef + ([args.limits] if args.limits else []):
            with open(path):
                pass
        rows = read_table(args.table)
        pins, blocks = read_lefs(args.lef)
        design = Design(args.netlist, args.top, pins, blocks)
        rules = sram_rule(args.limits, design)
    except (OSError, Failure, netlist.NetlistError, tomllib.TOMLDecodeError) as error:
        print(f"FAIL power breakdown: {error}")
        return 1

    # TABLE AGAINST NETLIST
    # Fill is not written to the netlist, so it may stand in the table alone if it draws
    # no power.
    try:
        left_out = 0
        for name, (cell, internal, switching, leakage, total) in rows.items():
            if name in design.cells:
                if design.cells[name] != cell:
                    raise Failure(f"{name} is {cell} in the table and {design.cells[name]} in the netlist")
                continue
            if PHYSICAL.match(cell) and internal == switching == leakage == 0.0:
                left_out += 1
                continue
            raise Failure(f"{name} ({cell}) of the table is not in the netlist")
        missing = [name for name in design.cells if name not in rows]
        if missing:
            raise Failure(f"{len(missing)} instances of the netlist are not in the table, first {missing[0]}")
        clock_cells = design.clock_network(args.clock)
        units, rest = attribute(design, clock_cells)
    except Failure as error:
        print(f"FAIL power breakdown: {error}")
        return 1

    # SUMS
    order = [unit for unit, _ in UNITS]
    by_unit = {unit: [0.0] * len(KINDS) for unit in order}
    flops = {unit: 0 for unit in order}
    cells = {unit: 0 for unit in order}
    tree = {"buffers and inverters": [0, 0.0], "clock gates": [0, 0.0]}
    rest_groups = {}
    physical = 0
    table_total = 0.0
    parts = [0.0, 0.0, 0.0]
    for name, (cell, internal, switching, leakage, total) in rows.items():
        table_total += total
        parts = [parts[0] + internal, parts[1] + switching, parts[2] + leakage]
        if name not in design.cells:
            physical += 1
            for index, value in enumerate(kinds(False, False, internal, switching, leakage)):
                by_unit[REST][index] += value
            continue
        unit = units[name]
        is_clock = name in clock_cells
        is_register = design.is_register(name)
        for index, value in enumerate(kinds(is_clock, is_register, internal, switching, leakage)):
            by_unit[unit][index] += value
        if PHYSICAL.match(cell):
            physical += 1
            continue
        cells[unit] += 1
        if is_register and name not in design.blocks:
            flops[unit] += 1
        if is_clock:
            group = tree["clock gates" if design.is_gate(name) else "buffers and inverters"]
            group[0] += 1
            group[1] += internal + switching + leakage
        if name in rest:
            group = rest_groups.setdefault(rest[name], [0, 0.0])
            group[0] += 1
            group[1] += internal + switching + leakage
    by_kind = [sum(by_unit[unit][index] for unit in order) for index in range(len(KINDS))]
    summed = sum(by_kind)
    for label, value in (("the units", sum(sum(row) for row in by_unit.values())), ("the kinds", summed),
                         ("internal, switching and leakage", sum(parts))):
        if abs(value - table_total) > SUM_TOLERANCE * abs(table_total) + 1e-12:
            print(f"FAIL power breakdown: {label} add up to {1e3 * value:.6f} mW, "
                  f"the table's total is {1e3 * table_total:.6f} mW")
            return 1

    # REPORT
    width = max(len(unit) for unit in order)
    print(f"Power by unit and kind{(' of ' + args.title) if args.title else ''}, mW")
    print(f"table {args.table}")
    print(f"netlist {args.netlist}")
    print("kind clock tree: internal, switching and leakage of the cells that the clock port reaches "
          "before a register (buffers, inverters, clock gates)")
    print("kind register internal: internal power of the flops and SRAMs, clock pin arcs included")
    print("kind data switching: switching power of every other cell's outputs, flop and SRAM outputs included, "
          "and the internal power of the other cells")
    print("kind leakage: leakage of every cell outside the clock network")
    print("unit of a cell: the clock tree for the clock network, else its own name, else the majority of the "
          "register, SRAM and clock gate inputs and output ports that its forward cone reaches first "
          "(ties to the unit listed first; output ports and scan enable pins count to the rest)")
    print()
    heading = "".join(f"{kind:>19}" for kind in KINDS)
    print(f"{'unit':<{width}}{heading}{'total':>10}{'share':>8}{'flops':>7}{'cells':>7}")
    for unit in order:
        row = by_unit[unit]
        total = sum(row)
        share = 100.0 * total / table_total if table_total else 0.0
        figures = "".join(f"{1e3 * value:>19.3f}" for value in row)
        print(f"{unit:<{width}}{figures}{1e3 * total:>10.3f}{share:>7.1f}%{flops[unit]:>7}{cells[unit]:>7}")
    figures = "".join(f"{1e3 * value:>19.3f}" for value in by_kind)
    print(f"{'total':<{width}}{figures}{1e3 * summed:>10.3f}{100.0:>7.1f}%{sum(flops.values()):>7}"
          f"{sum(cells.values()):>7}")
    print()
    for group, (count, power) in tree.items():
        print(f"clock tree {group}: {count} cells, {1e3 * power:.3f} mW")
    for group, (count, power) in sorted(rest_groups.items()):
        print(f"the rest, {group}: {count} cells, {1e3 * power:.3f} mW")
    print(f"fill and tap cells (in the rest, not counted as cells): {physical}, of which {left_out} not in the netlist")
    print(f"table: internal {1e3 * parts[0]:.3f} mW, switching {1e3 * parts[1]:.3f} mW, "
          f"leakage {1e3 * parts[2]:.3f} mW, total {1e3 * table_total:.3f} mW")
    if rules:
        counted = sum(count * power for count, power in rules.values())
        listed = ", ".join(f"{count} x {cell} at {power:g} mW" for cell, (count, power) in sorted(rules.items()))
        print(f"with the SRAM rule ({listed}): {1e3 * table_total + counted:.3f} mW")
    print(f"PASS power breakdown: {1e3 * table_total:.3f} mW in {len(rows)} instances, "
          f"units and kinds add up to the table's total")
    return 0


if __name__ == "__main__":
    sys.exit(main())
