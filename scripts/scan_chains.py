#!/usr/bin/env python3
import argparse
import json
import re
import sys

import netlist

BUFFER = re.compile(r"^(BUF|HB)\w*_ASAP7_75t_\w+$")
INVERTER = re.compile(r"^(INV|CKINVDC)\w*_ASAP7_75t_\w+$")
SCAN_FLOP = re.compile(r"^SDF\w*_ASAP7_75t_\w+$")
SCAN_IN = re.compile(r"^scan_in\[(\d+)\]$")
SCAN_OUT = re.compile(r"^scan_out\[(\d+)\]$")


class Design:
    """Connectivity of one module, with its block instances resolved to their chains."""

    def __init__(self, modules, name, block_chains):
        self.module = modules[name]
        self.block_chains = block_chains
        parent = {}

        def find(net):
            while parent.get(net, net) != net:
                parent[net] = parent.get(parent[net], parent[net])
                net = parent[net]
            return net

        for left, right in self.module.aliases:
            parent[find(left)] = find(right)
        self.canon = find
        self.pins = {}
        self.nets = {}
        for index, (cell, instance, pins) in enumerate(self.module.instances):
            for pin, bits in pins.items():
                for pin_bit, net in zip(netlist.pin_bits(modules, cell, pin, bits), bits):
                    net = find(net)
                    self.pins[(index, pin_bit)] = net
                    self.nets.setdefault(net, []).append((index, pin_bit))
        self.outputs = {find(bit): bit for bit in self.module.port_bits("output")}
        self.inputs = {find(bit): bit for bit in self.module.port_bits("input")}

    def cell(self, index):
        return self.module.instances[index][0]

    def name(self, index):
        return self.module.instances[index][1]

    # ASAP7 scan flops have only QN, so every flop of a chain inverts the bit it passes on.
    def flop_output(self, index):
        for pin, inverts in (("QN", 1), ("Q", 0)):
            if (index, pin) in self.pins:
                return self.pins[(index, pin)], inverts
        return None, 0

    def forward(self, net):
        """Chain elements that the net reaches through buffers and inverters."""
        found = []
        seen = set()
        stack = [(net, 0)]
        while stack:
            net, parity = stack.pop()
            if net in seen:
                continue
            seen.add(net)
            if net in self.outputs and SCAN_OUT.match(self.outputs[net]):
                found.append(("port", self.outputs[net], parity))
            for index, pin in self.nets.get(net, []):
                cell = self.cell(index)
                if pin == "A" and BUFFER.match(cell) and (index, "Y") in self.pins:
                    stack.append((self.pins[(index, "Y")], parity))
                elif pin == "A" and INVERTER.match(cell) and (index, "Y") in self.pins:
                    stack.append((self.pins[(index, "Y")], parity ^ 1))
                elif pin == "SI" and SCAN_FLOP.match(cell):
                    found.append(("flop", index, parity))
                elif cell in self.block_chains and SCAN_IN.match(pin):
                    found.append(("block", (index, int(SCAN_IN.match(pin).group(1))), parity))
        return found

    def driver(self, net):
        """The chain element that drives the net, through buffers and inverters."""
        parity = 0
        for _ in range(10000):
            if net in self.inputs and SCAN_IN.match(self.inputs[net]):
                return ("port", self.inputs[net], parity)
            step = None
            for index, pin in self.nets.get(net, []):
                cell = self.cell(index)
                if pin == "Y" and (BUFFER.match(cell) or INVERTER.match(cell)):
                    step = (self.pins.get((index, "A")), 1 if INVERTER.match(cell) else 0)
                elif pin in ("QN", "Q") and SCAN_FLOP.match(cell):
                    return ("flop", index, parity ^ (1 if pin == "QN" else 0))
                elif cell in self.block_chains and SCAN_OUT.match(pin):
                    return ("block", (index, int(SCAN_OUT.match(pin).group(1))), parity)
            if step is None or step[0] is None:
                return None
            net, parity = step[0], parity ^ step[1]
        return None

    def element(self, kind, what):
        if kind == "flop":
            return 1, self.name(what)
        index, chain = what
        block = self.block_chains[self.cell(index)][chain]
        return block["flops"], f"{self.name(index)} chain {chain}"

    def trace(self, port):
        """Follows one chain from its scan_in bit; returns the chain and what broke it."""
        net = self.canon(port)
        parity = 0
        flops = 0
        visited = set()
        while True:
            found = self.forward(net)
            if len(found) != 1:
                where = f"after {flops} flops" if flops else "at the input"
                problem = "reaches nothing" if not found else f"reaches {len(found)} chain inputs"
                return {"flops": flops, "inverted": parity}, f"{port} {where}: the scan path {problem}"
            kind, what, step = found[0]
            parity ^= step
            if kind == "port":
                return {"flops": flops, "inverted": parity, "scan_out": what}, None
            if what in visited:
                return {"flops": flops, "inverted": parity}, f"{port} loops back to {self.element(kind, what)[1]}"
            visited.add(what)
            if kind == "flop":
                net, inverts = self.flop_output(what)
                parity ^= inverts
                flops += 1
                if net is None:
                    return {"flops": flops, "inverted": parity}, f"{port}: {self.name(what)} has no output"
            else:
                index, chain = what
                block = self.block_chains[self.cell(index)][chain]
                flops += block["flops"]
                parity ^= block["inverted"]
                net = self.pins.get((index, f"scan_out[{chain}]"))
                if net is None:
                    return {"flops": flops, "inverted": parity}, f"{port}: scan_out[{chain}] of {self.name(index)} is open"

    def trace_back(self, port):
        """Counts the flops that feed a scan_out bit, back to the first open scan input."""
        net = self.canon(port)
        flops = 0
        parity = 0
        visited = set()
        while True:
            found = self.driver(net)
            if found is None:
                return flops, parity
            kind, what, step = found
            parity ^= step
            if kind == "port" or what in visited:
                return flops, parity
            visited.add(what)
            if kind == "flop":
                flops += 1
                net = self.pins.get((what, "SI"))
            else:
                index, chain = what
                block = self.block_chains[self.cell(index)][chain]
                flops += block["flops"]
                parity ^= block["inverted"]
                net = self.pins.get((index, f"scan_in[{chain}]"))
            if net is None:
                return flops, parity


def trace_module(modules, name, cache):
    """Chains of a module, keyed by scan_in index, after those of the blocks inside it."""
    if name in cache:
        return cache[name]
    module = modules[name]
    blocks = {}
    for cell, _, _ in module.instances:
        if cell in modules and cell not in blocks and "scan_in" in modules[cell].ports:
            chains, faults = trace_module(modules, cell, cache)
            if faults:
                raise netlist.NetlistError(f"{cell}: " + "; ".join(faults))
            blocks[cell] = chains
    design = Design(modules, name, blocks)
    chains = {}
    faults = []
    for port in module.bits("scan_in"):
        index = int(SCAN_IN.match(port).group(1))
        chain, fault = design.trace(port)
        if fault is None and chain["scan_out"] != f"scan_out[{index}]":
            fault = f"{port} ends at {chain['scan_out']}"
        # A broken chain is traced back from its scan_out bit as well, and the bench runs on
        # the sum of both parts, so that the simulation shows the break too.
        if fault is not None:
            faults.append(fault)
            tail, tail_parity = design.trace_back(f"scan_out[{index}]")
            chain["flops"] += tail
            chain["inverted"] ^= tail_parity
        chains[index] = chain
    cache[name] = (chains, faults)
    return chains, faults


BENCH = """\
`timescale 1ns/1ps
module scan_shift_tb;

  localparam real PERIOD_NS = {period};
  localparam int CHAINS = {count};
  localparam int SHIFTS = {shifts};
  localparam int CHECKED = {checked};
  localparam int LENGTH [CHAINS] = '{{{lengths}}};
  localparam bit INVERTED [CHAINS] = '{{{inverted}}};
  localparam int PORT [CHAINS] = '{{{ports}}};

  logic clock = 1'b0;
  logic [{msb}:0] scan_in = '0;
  wire  [{msb}:0] scan_out;
  bit pattern [CHAINS][SHIFTS];
  int errors [CHAINS];
  int first_error [CHAINS];

  {top} dut (
{connections}
  );

  // SHIFT
  // Each chain gets its own random bits. The bit driven before edge n must show at
  // scan_out after edge n + LENGTH, inverted where the chain inverts.
  initial begin
    int failed;
    int flops;
    int seen;
    for (int c = 0; c < CHAINS; c++) begin
      errors[c] = 0;
      first_error[c] = -1;
      for (int s = 0; s < SHIFTS; s++) pattern[c][s] = $urandom_range(1, 0);
    end
    for (int s = 0; s < SHIFTS; s++) begin
      for (int c = 0; c < CHAINS; c++) scan_in[PORT[c]] = pattern[c][s];
      #(PERIOD_NS / 2.0) clock = 1'b1;
      #(PERIOD_NS / 2.0) clock = 1'b0;
      for (int c = 0; c < CHAINS; c++) begin
        if (s + 1 >= LENGTH[c]) begin
          if (scan_out[PORT[c]] !== (pattern[c][s + 1 - LENGTH[c]] ^ INVERTED[c])) begin
            if (errors[c] == 0) first_error[c] = s + 1;
            errors[c]++;
          end
        end
      end
    end

    // RESULT
    failed = 0;
    flops = 0;
    for (int c = 0; c < CHAINS; c++) begin
      flops += LENGTH[c];
      seen = SHIFTS - LENGTH[c] + 1;
      if (errors[c] > 0) begin
        failed++;
        $display("FAIL scan chain %0d: %0d flops, %0d of %0d bits wrong at scan_out[%0d], the first after %0d shifts",
                 c, LENGTH[c], errors[c], seen, PORT[c], first_error[c]);
      end
    end
    if (failed > 0) begin
      $display("FAIL scan shift {level}: %0d of %0d chains wrong", failed, CHAINS);
      $error("scan shift failed");
    end else begin
      $display("PASS scan shift {level}: %0d chains, %0d flops, longest {longest}, at least %0d bits checked on each",
               CHAINS, flops, CHECKED);
    end
    $finish;
  end

endmodule
"""


def write_bench(path, module, chains, clocks, period, level):
    order = sorted(chains)
    longest = max(chains[index]["flops"] for index in order)
    checked = 64
    connections = []
    for port in module.ports:
        direction = module.directions.get(port)
        if port in ("scan_in", "scan_out"):
            value = port
        elif direction == "output":
            value = ""
        elif port in clocks:
            value = "clock"
        elif port == "scan_en":
            value = "1'b1"
        else:
            value = "'0"
        connections.append(f"    .{port}({value})")
    text = BENCH.format(
        period=period,
        count=len(order),
        shifts=longest + checked - 1,
        checked=checked,
        lengths=", ".join(str(chains[index]["flops"]) for index in order),
        inverted=", ".join(str(chains[index]["inverted"]) for index in order),
        ports=", ".join(str(index) for index in order),
        msb=max(order),
        top=module.name,
        connections=",\n".join(connections),
        level=level,
        longest=longest,
    )
    with open(path, "w") as handle:
        handle.write(text)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("netlists", nargs="+", help="netlist of the level, then those of its blocks")
    parser.add_argument("--top", required=True)
    parser.add_argument("--design", required=True, help="design description with the clock ports")
    parser.add_argument("--level", required=True)
    parser.add_argument("--period-ns", type=float, required=True)
    parser.add_argument("--limit", type=int, required=True, help="most flops a chain may hold")
    parser.add_argument("--json", required=True)
    parser.add_argument("--bench", required=True)
    args = parser.parse_args()

    try:
        with open(args.design) as handle:
            clocks = [clock["port"] for clock in json.load(handle)["clocks"]]
        modules = netlist.read(args.netlists)
        if args.top not in modules:
            raise netlist.NetlistError(f"no module {args.top} in {' '.join(args.netlists)}")
        if "scan_in" not in modules[args.top].ports:
            raise netlist.NetlistError(f"{args.top} has no scan_in port")
        chains, faults = trace_module(modules, args.top, {})
    except (OSError, ValueError, KeyError, netlist.NetlistError) as error:
        print(f"FAIL scan chains {args.level}: {error}")
        return 1

    for index in sorted(chains):
        chain = chains[index]
        if chain["flops"] > args.limit:
            faults.append(f"chain {index} holds {chain['flops']} flops, over {args.limit}")
        print(f"chain {index}: {chain['flops']} flops, {'inverting' if chain['inverted'] else 'not inverting'}")
    with open(args.json, "w") as handle:
        json.dump({str(index): chains[index] for index in sorted(chains)}, handle, indent=1)
    write_bench(args.bench, modules[args.top], chains, clocks, args.period_ns, args.level)
    for fault in faults:
        print(f"FAIL scan chains {args.level}: {fault}")
    return 1 if faults else 0


if __name__ == "__main__":
    sys.exit(main())
