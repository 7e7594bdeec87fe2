"""Functional ECO patch: the fan-in cones of the registers and ports whose logic changed.

An endpoint (a register or gate input, a block input or an output port) is changed where
it is new or where scripts/cone_compare.py found its function changed. Nets are matched
between the synthesized netlists of the changed and the released RTL by a structural
signature that stops at registers, ports, clock gates, synchronizer modules and hardened
blocks. The cells of the
changed cones are copied from the new netlist, except where a net of the cone has the
signature of a net of the released netlist whose driver still stands in the routed
database under its name: such a net is reused there as it is.
"""
import argparse
import hashlib
import json
import os
import random
import re
import subprocess

import cone_compare
import netlist

PATTERNS = 4096

SEQUENTIAL = re.compile(r"^(DFF|SDF|ICG|DHL|DLL|ASYNC)")
CLOCK_PINS = {"CLK"}
FAMILY = re.compile(r"^([A-Za-z0-9]+?)(x\d+[a-z0-9]*|xp\d+)_ASAP7_75t_[A-Z]+$")


def family(cell):
    match = FAMILY.match(cell)
    return match.group(1) if match else cell


def read_directions(lefs):
    directions = {}
    for path in lefs:
        macro = pin = None
        with open(path) as handle:
            for line in handle:
                words = line.split()
                if not words:
                    continue
                if words[0] == "MACRO":
                    macro = words[1]
                    directions.setdefault(macro, {})
                elif words[0] == "PIN" and macro:
                    pin = words[1]
                elif words[0] == "DIRECTION" and macro and pin:
                    directions[macro][pin] = words[1].lower()
                elif words[0] == "END" and len(words) > 1 and words[1] == macro:
                    macro = None
    return directions


class Design:
    """One flattened top module with its cells, the nets' drivers and loads."""

    def __init__(self, path, top, directions, hierarchies):
        modules = netlist.read([path])
        if top not in modules:
            raise SystemExit(f"FAIL {path} has no module {top}")
        self.module = modules[top]
        self.modules = modules
        self.directions = directions
        self.hierarchies = hierarchies
        alias = {}

        def find(bit):
            while alias.get(bit, bit) != bit:
                bit = alias[bit]
            return bit

        for left, right in self.module.aliases:
            a, b = find(left), find(right)
            if a != b:
                # constants and ports keep their own name
                if netlist.is_constant(a) or a in self.module.port_bits():
                    alias[b] = a
                else:
                    alias[a] = b
        self.find = find
        self.cells = {}
        self.driver = {}
        self.loads = {}
        for cell, name, pins in self.module.instances:
            connections = {}
            for pin, bits in pins.items():
                if cell in modules and cell not in directions:
                    sub = modules[cell]
                    direction = sub.directions.get(pin)
                    if direction is None:
                        raise SystemExit(f"FAIL {name}: module {cell} has no port {pin}")
                    pin_bits = sub.bits(pin)
                else:
                    if cell not in directions:
                        raise SystemExit(f"FAIL no view of cell {cell} ({name})")
                    pin_bits = [pin] if len(bits) == 1 and pin in directions[cell] else \
                        [f"{pin}[{index}]" for index in range(len(bits) - 1, -1, -1)]
                    direction = directions[cell].get(pin_bits[0])
                    if direction is None:
                        raise SystemExit(f"FAIL cell {cell} has no pin {pin_bits[0]}")
                for pin_bit, bit in zip(pin_bits, bits):
                    net = find(bit)
                    connections[pin_bit] = (direction, net)
                    if direction == "output":
                        if net in self.driver:
                            raise SystemExit(f"FAIL net {net} has two drivers")
                        self.driver[net] = (name, pin_bit)
                    else:
                        self.loads.setdefault(net, []).append((name, pin_bit))
            self.cells[name] = (cell, connections)
        self.inputs = set(find(bit) for bit in self.module.port_bits("input"))
        self.outputs = {bit: find(bit) for bit in self.module.port_bits("output")}
        self.signature_of = {}
        self.values = {}
        self.mask = (1 << PATTERNS) - 1

    def kind(self, name):
        cell = self.cells[name][0]
        if cell in self.hierarchies:
            return "hierarchy"
        if cell in self.modules and cell not in self.directions:
            return "hierarchy"
        if cell not in self.directions or SEQUENTIAL.match(cell):
            return "boundary"
        if not FAMILY.match(cell):
            return "boundary"
        return "logic"

    def signature(self, net):
        """Structural signature of a net, computed without recursion."""
        if net in self.signature_of:
            return self.signature_of[net]
        stack = [net]
        while stack:
            current = stack[-1]
            if current in self.signature_of:
                stack.pop()
                continue
            text = None
            if netlist.is_constant(current):
                text = f"const {current}"
            elif current in self.inputs and current not in self.driver:
                text = f"port {current}"
            elif current not in self.driver:
                text = f"undriven {current}"
            else:
                name, pin = self.driver[current]
                if self.kind(name) != "logic":
                    text = f"leaf {name} {pin}"
                else:
                    cell, connections = self.cells[name]
                    inputs = sorted((p, n) for p, (d, n) in connections.items() if d != "output")
                    missing = [n for _, n in inputs if n not in self.signature_of]
                    if missing:
                        stack.extend(missing)
                        continue
                    text = f"{family(cell)} {pin} " + " ".join(f"{p}={self.signature_of[n]}" for p, n in inputs)
            self.signature_of[current] = hashlib.sha1(text.encode()).hexdigest()
            stack.pop()
        return self.signature_of[net]

    def value(self, net, leaf_value, functions):
        """Values of a net on the random patterns, bit-parallel."""
        memo = self.values
        stack = [net]
        while stack:
            current = stack[-1]
            if current in memo:
                stack.pop()
                continue
            if netlist.is_constant(current):
                memo[current] = self.mask if current.endswith("1") else 0
                stack.pop()
                continue
            key = self.leaf_key(current)
            if key is not None:
                memo[current] = leaf_value(key)
                stack.pop()
                continue
            name, pin = self.driver[current]
            cell, connections = self.cells[name]
            inputs = {p: n for p, (d, n) in connections.items() if d != "output"}
            missing = [n for n in inputs.values() if n not in memo]
            if missing:
                stack.extend(missing)
                continue
            expression = functions[cell][pin]
            python = expression.replace("*", "&").replace("+", "|")
            python = re.sub(r"!\s*([A-Za-z_]\w*)", r"(MASK ^ \1)", python)
            python = re.sub(r"!\s*\(", "MASK ^ (", python)
            if python.strip() in ("0", "1"):
                memo[current] = self.mask if python.strip() == "1" else 0
            else:
                names = dict((p, memo[n]) for p, n in inputs.items())
                names["MASK"] = self.mask
                memo[current] = eval(python, {}, names)
            stack.pop()
        return memo[net]

    def smt(self, net, prefix, lines, done, functions, leaf_names):
        """SMT definitions of the cone behind a net; returns its term."""
        def term(bit):
            if netlist.is_constant(bit):
                return "true" if bit.endswith("1") else "false"
            key = self.leaf_key(bit)
            if key is not None:
                return leaf_names.setdefault(key, f"leaf{len(leaf_names)}")
            return f"{prefix}{hashlib.sha1(bit.encode()).hexdigest()[:16]}"
        order = []
        stack = [(net, False)]
        visited = set()
        while stack:
            bit, after = stack.pop()
            if netlist.is_constant(bit) or self.leaf_key(bit) is not None:
                continue
            if after:
                order.append(bit)
                continue
            if bit in visited or (prefix, bit) in done:
                continue
            visited.add(bit)
            stack.append((bit, True))
            for d, n in self.cells[self.driver[bit][0]][1].values():
                if d != "output":
                    stack.append((n, False))
        for bit in order:
            if (prefix, bit) in done:
                continue
            done.add((prefix, bit))
            name, pin = self.driver[bit]
            cell, connections = self.cells[name]
            expression = functions[cell][pin].strip()
            if expression in ("0", "1"):
                lines.append(f"(define-fun {term(bit)} () Bool {'true' if expression == '1' else 'false'})")
                continue
            sums = []
            for product in expression.split("+"):
                literals = []
                for literal in product.replace("(", " ").replace(")", " ").split("*"):
                    literal = literal.strip()
                    if literal.startswith("!"):
                        literals.append(f"(not {term(connections[literal[1:].strip()][1])})")
                    else:
                        literals.append(term(connections[literal][1]))
                sums.append(literals[0] if len(literals) == 1 else "(and " + " ".join(literals) + ")")
            body = sums[0] if len(sums) == 1 else "(or " + " ".join(sums) + ")"
            lines.append(f"(define-fun {term(bit)} () Bool {body})")
        return term(net)

    def leaf_key(self, net):
        """Name of a net that ends a cone, the same in both netlists, or None."""
        if net in self.inputs and net not in self.driver:
            return f"port {net}"
        if net not in self.driver:
            return f"undriven {net}"
        name, pin = self.driver[net]
        if self.kind(name) != "logic":
            return f"leaf {name} {pin}"
        return None

    def endpoints(self):
        """Inputs of registers, gates, synchronizers and blocks, and the output ports."""
        found = {}
        for name, (cell, connections) in self.cells.items():
            if self.kind(name) == "logic":
                continue
            for pin, (direction, net) in connections.items():
                if direction == "output" or pin in CLOCK_PINS or pin == "clk":
                    continue
                found[(name, pin)] = net
        for port, net in self.outputs.items():
            found[("port", port)] = net
        return found


def compared_points(path, new_endpoints):
    """Endpoints whose function the cone comparison found changed, by its point names."""
    with open(path) as handle:
        report = json.load(handle)
    if report.get("unknown"):
        raise SystemExit(f"FAIL undecided cones in {path}")
    if report.get("clock_changed"):
        raise SystemExit(f"FAIL registers whose clock changed: {report['clock_changed'][:10]}")
    by_point = {}
    for name, pin in new_endpoints:
        if name == "port":
            by_point[f"out:{pin}"] = (name, pin)
        elif pin == "D":
            by_point[f"reg:{name.split('$')[0]}"] = (name, pin)
        elif pin == "ENA":
            by_point[f"icg:{name}"] = (name, pin)
        elif pin in ("async_in", "async_rst_n"):
            by_point[f"sync:{name}.{pin}"] = (name, pin)
        else:
            bit = pin if "[" in pin else f"{pin}[0]"
            by_point[f"part:{name}.{bit}"] = (name, pin)
    changed = []
    for point in report["function_changed"]:
        if point not in by_point:
            raise SystemExit(f"FAIL changed point {point} is no endpoint of the new netlist")
        changed.append(by_point[point])
    return changed


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--new", required=True, help="synthesized netlist of the changed RTL")
    parser.add_argument("--old", required=True, help="synthesized netlist of the released RTL")
    parser.add_argument("--routed", required=True, help="netlist of the released routed database")
    parser.add_argument("--top", required=True)
    parser.add_argument("--lef", nargs="+", required=True)
    parser.add_argument("--hierarchy", nargs="*", default=[], help="modules kept as modules")
    parser.add_argument("--tcl", required=True, help="patch for the layout, as Tcl lists")
    parser.add_argument("--json", required=True, help="summary")
    parser.add_argument("--compare", required=True, help="report of scripts/cone_compare.py on both netlists")
    args = parser.parse_args()

    directions = read_directions(args.lef)
    hierarchies = set(args.hierarchy)
    new = Design(args.new, args.top, directions, hierarchies)
    old = Design(args.old, args.top, directions, hierarchies)

    # CHANGED ENDPOINTS
    new_endpoints = new.endpoints()
    old_endpoints = old.endpoints()
    new.endpoints_of = new_endpoints
    old.endpoints_of = old_endpoints
    added = [e for e in sorted(new_endpoints) if e not in old_endpoints]
    differing = [e for e in sorted(new_endpoints) if e in old_endpoints
                 and new.signature(new_endpoints[e]) != old.signature(old_endpoints[e])]
    # Synthesis rebuilds a changed module as a whole, so that many cones differ in
    # structure and not in function. Those keep their released cells.
    changed = sorted(set(added + compared_points(args.compare, new_endpoints)))
    unexplained = [e for e in compared_points(args.compare, new_endpoints) if e not in differing]
    if unexplained:
        raise SystemExit(f"FAIL cones of the same structure reported changed: {unexplained[:10]}")
    removed = sorted(set(old_endpoints) - set(new_endpoints))
    if removed:
        raise SystemExit(f"FAIL endpoints of the released netlist that the new one lacks: {removed[:10]}")
    new_registers = sorted(name for name in new.cells if new.kind(name) != "logic" and name not in old.cells)
    changed_registers = sorted({name for name, _ in changed if name != "port" and name not in new_registers})

    # NETS THAT STAND IN THE ROUTED DATABASE
    # A net of the released synthesis whose driver the routed database still has, under
    # its name and of the same kind of cell.
    # Repair restructures the trees of buffers and inverters, so that a released cell can keep
    # its name and not its function. Nets are therefore reused by what the routed netlist
    # itself computes.
    routed_design = Design(args.routed, args.top, directions, hierarchies)
    standing = {}
    for net, (name, pin) in routed_design.driver.items():
        if routed_design.kind(name) == "logic":
            standing.setdefault(routed_design.signature(net), (name, pin))

    # NETS OF EQUAL FUNCTION
    # Synthesis rebuilds a changed module, so a net of the new cones often has the function
    # of a standing net in another structure (the F1 sum under the duplicate register, say).
    # Nets with equal values on random patterns are proved equal by the solver before one
    # stands for the other. Nearly constant values are left out, since patterns tell those
    # apart badly.
    functions = cone_compare.liberty_functions()
    generator = random.Random(7)
    leaf_values = {}

    def leaf_value(key):
        if key not in leaf_values:
            leaf_values[key] = generator.getrandbits(PATTERNS)
        return leaf_values[key]

    standing_by_value = {}
    for net, (name, pin) in routed_design.driver.items():
        if routed_design.kind(name) != "logic":
            continue
        value = routed_design.value(net, leaf_value, functions)
        ones = bin(value).count("1")
        if PATTERNS // 16 < ones < PATTERNS - PATTERNS // 16:
            standing_by_value.setdefault(value, (net, name, pin, False))
    # A standing net can also serve through a new inverter where only its complement stands.
    for value, (net, name, pin, inverted) in list(standing_by_value.items()):
        standing_by_value.setdefault(value ^ ((1 << PATTERNS) - 1), (net, name, pin, True))

    def candidates(root):
        """Nets of the copied cones, outputs first, whose values match a standing net."""
        found = {}
        stack = [root]
        seen = set()
        while stack:
            net = stack.pop()
            if net in seen or netlist.is_constant(net) or new.leaf_key(net) is not None:
                continue
            seen.add(net)
            if new.signature(net) in standing:
                continue
            value = new.value(net, leaf_value, functions)
            if value in standing_by_value:
                found[net] = standing_by_value[value]
                continue
            stack.extend(n for d, n in new.cells[new.driver[net][0]][1].values() if d != "output")
        return found

    matches = {}
    for endpoint in changed:
        matches.update(candidates(new_endpoints[endpoint]))
    proved = {}
    if matches:
        lines, done, leaf_names = [], set(), {}
        checks = []
        pairs = sorted(matches.items())
        for net, (old_net, name, pin, inverted) in pairs:
            a = new.smt(net, "n", lines, done, functions, leaf_names)
            b = routed_design.smt(old_net, "o", lines, done, functions, leaf_names)
            b = f"(not {b})" if inverted else b
            checks.append(f"(push)(assert (not (= {a} {b})))(check-sat)(pop)")
        declarations = [f"(declare-const {leaf} Bool)" for leaf in sorted(leaf_names.values())]
        os.makedirs(os.path.dirname(os.path.abspath(args.tcl)), exist_ok=True)
        proof = os.path.splitext(args.tcl)[0] + "_match.smt2"
        with open(proof, "w") as handle:
            handle.write("\n".join(declarations + lines + checks) + "\n")
        answers = subprocess.run(["z3", "-smt2", proof], capture_output=True, text=True).stdout.split()
        if len(answers) != len(pairs):
            raise SystemExit(f"FAIL the solver gave {len(answers)} answers for {len(pairs)} matched nets")
        for (net, (old_net, name, pin, inverted)), answer in zip(pairs, answers):
            if answer == "unsat":
                proved[net] = (name, pin, inverted)
            elif answer != "sat":
                raise SystemExit(f"FAIL the solver left the match of {net} undecided")

    # COPY OF THE CHANGED CONES
    references = {}
    copied = {}
    nets = {}

    def reference(net):
        if net in references:
            return references[net]
        stack = [net]
        while stack:
            current = stack[-1]
            if current in references:
                stack.pop()
                continue
            if netlist.is_constant(current):
                found = ["const", current[-1]]
            elif current in new.inputs and current not in new.driver:
                found = ["port", current]
            elif current not in new.driver:
                raise SystemExit(f"FAIL undriven net {current} in a changed cone")
            else:
                name, pin = new.driver[current]
                kind = new.kind(name)
                if kind == "hierarchy":
                    module = new.modules[new.cells[name][0]]
                    inner = dict((bit, inner_name) for inner_name, inner_pin, bit in driver_bits(module, pin))
                    if pin not in inner:
                        raise SystemExit(f"FAIL no driver of {name}.{pin} inside its module")
                    found = ["pin", f"{name}/{inner[pin][0]}", inner[pin][1]]
                elif kind == "boundary":
                    found = ["pin", name, pin]
                elif new.signature(current) in standing:
                    found = ["pin", *standing[new.signature(current)]]
                elif current in proved and not proved[current][2]:
                    found = ["pin", *proved[current][:2]]
                elif current in proved:
                    unit = proved[current][0].split(".")[0] + "." if "." in proved[current][0] else ""
                    inverter = f"{unit}inverter_{len(copied)}"
                    net_name = nets.setdefault(current, f"eco_net_{len(nets)}")
                    copied[inverter] = {"cell": "INVx1_ASAP7_75t_R", "outputs": {"Y": net_name},
                                        "inputs": {"A": ["pin", *proved[current][:2]]}}
                    found = ["net", net_name]
                else:
                    cell, connections = new.cells[name]
                    inputs = [(p, n) for p, (d, n) in connections.items() if d != "output"]
                    missing = [n for _, n in inputs if n not in references]
                    if missing:
                        stack.extend(missing)
                        continue
                    if name not in copied:
                        copied[name] = {"cell": cell, "inputs": {p: references[n] for p, n in inputs},
                                        "outputs": {}}
                    net_name = nets.setdefault(current, f"eco_net_{len(nets)}")
                    copied[name]["outputs"][pin] = net_name
                    found = ["net", net_name]
            references[current] = found
            stack.pop()
        return references[net]

    def driver_bits(module, port):
        inner = {}
        for cell, name, pins in module.instances:
            for pin, bits in pins.items():
                if directions.get(cell, {}).get(pin) == "output":
                    for bit in bits:
                        inner[bit] = (name, pin)
        aliases = dict(module.aliases)
        bit = aliases.get(port, port)
        if bit in inner:
            yield inner[bit][0], inner[bit][1], port

    connections = []
    for name, pin in changed:
        net = new_endpoints[(name, pin)]
        connections.append([name, pin, reference(net)])
    registers = []
    for name in new_registers:
        cell, pins = new.cells[name]
        clock = pins.get("CLK", (None, None))[1]
        twin = sorted(other for other, (other_cell, other_pins) in new.cells.items()
                      if other in old.cells and other_pins.get("CLK", (None, None))[1] == clock
                      and SEQUENTIAL.match(other_cell) and not other_cell.startswith("ICG"))
        if not twin:
            raise SystemExit(f"FAIL new register {name} has no released register on its clock")
        # A register that duplicates a released one (the same logic in front of it) takes
        # that register's clock leaf and place, so that its clock arrives as the original's.
        sibling = ""
        reused_cells = set()
        stack = [pins["D"][1]] if "D" in pins else []
        seen = set()
        while stack:
            net = stack.pop()
            if net in seen or net not in references:
                continue
            seen.add(net)
            reference_found = references[net]
            if reference_found[0] == "pin" and reference_found[1] in routed_design.cells \
                    and routed_design.kind(reference_found[1]) == "logic":
                reused_cells.add(reference_found[1])
            elif net in new.driver and new.kind(new.driver[net][0]) == "logic":
                stack.extend(n for d, n in new.cells[new.driver[net][0]][1].values() if d != "output")
        # Each reused cell votes for the registers that it reaches first, shared among them.
        votes = {}
        for cell_name in reused_cells:
            front = {cell_name}
            for depth in range(3):
                reached = set()
                following = set()
                for current in front:
                    for direction, out_net in routed_design.cells[current][1].values():
                        if direction != "output":
                            continue
                        for load, load_pin in routed_design.loads.get(out_net, []):
                            if load in twin and load_pin == "D":
                                reached.add(load)
                            elif load in routed_design.cells and routed_design.kind(load) == "logic":
                                following.add(load)
                if reached:
                    for load in reached:
                        votes[load] = votes.get(load, 0.0) + 1.0 / len(reached)
                    break
                front = following
        if votes:
            sibling = max(sorted(votes), key=lambda other: votes[other])
        outputs = {}
        for pin, (direction, net) in pins.items():
            if direction == "output" and net in new.loads:
                outputs[pin] = nets.setdefault(net, f"eco_net_{len(nets)}")
        registers.append({"name": name, "cell": cell, "clock_like": twin[0], "sibling": sibling, "outputs": outputs})
    # Register outputs reached as leaves of the copied cones are nets of the new registers
    for item in list(copied.values()) + [{"inputs": {c[1]: c[2] for c in connections}}]:
        for pin, ref in item["inputs"].items():
            if ref[0] == "pin" and ref[1] in new_registers:
                register = next(r for r in registers if r["name"] == ref[1])
                net = register["outputs"].setdefault(ref[2], f"eco_net_{len(nets)}")
                nets.setdefault(("register", ref[1], ref[2]), net)
                ref[:] = ["net", net]

    # WRITE
    with open(args.tcl, "w") as handle:
        def tcl(value):
            if isinstance(value, (list, tuple)):
                return "{" + " ".join(tcl(v) for v in value) + "}"
            text = str(value)
            return "{" + text + "}" if re.search(r"[\s\[\]${}\\\"]", text) or not text else text
        handle.write("# Written by scripts/eco_cones.py\n")
        handle.write("set eco_endpoints " + tcl([[n, p, r] for n, p, r in connections]) + "\n")
        handle.write("set eco_registers " + tcl([[r["name"], r["cell"], r["clock_like"], r["sibling"],
                                                   [[p, n] for p, n in sorted(r["outputs"].items())]]
                                                  for r in registers]) + "\n")
        cells = []
        for index, (name, item) in enumerate(sorted(copied.items())):
            cells.append([name, item["cell"], [[p, r] for p, r in sorted(item["inputs"].items())],
                          [[p, n] for p, n in sorted(item["outputs"].items())]])
        handle.write("set eco_cells " + tcl(cells) + "\n")
    summary = {
        "differing_in_structure": len(differing),
        "changed_endpoints": len(changed),
        "changed_registers": changed_registers,
        "changed_ports": sorted(p for n, p in changed if n == "port"),
        "new_registers": new_registers,
        "copied_cells": len(copied),
        "reused_nets": sum(1 for r in references.values() if r[0] == "pin"),
        "reused_by_proof": len(proved),
        "reused_through_inverter": sum(1 for item in proved.values() if item[2]),
        "new_cells_by_type": {},
    }
    for item in copied.values():
        kind = family(item["cell"])
        summary["new_cells_by_type"][kind] = summary["new_cells_by_type"].get(kind, 0) + 1
    with open(args.json, "w") as handle:
        json.dump(summary, handle, indent=1)
    print(f"changed endpoints {len(changed)}, changed registers {len(changed_registers)}, "
          f"new registers {len(new_registers)}, copied cells {len(copied)}")


if __name__ == "__main__":
    main()
