"""Compare two flat top netlists register by register: next-state cone, clock source and other points.

Cones of the same structure are equal. The others are simulated on random patterns, and
those that no pattern tells apart are proved equal by an SMT solver; an undecided proof
stops the comparison.
"""
import glob, gzip, json, os, random, re, subprocess, sys

LIBDIR = "/opt/orfs/flow/platforms/asap7/lib/NLDM"
LIBS = sorted(glob.glob(f"{LIBDIR}/asap7sc7p5t_*_RVT_SS_*.lib*") + glob.glob(f"{LIBDIR}/asap7sc7p5t_*_LVT_SS_*.lib*")
              + glob.glob(f"{LIBDIR}/asap7sc7p5t_*_SLVT_SS_*.lib*"))
PARTITION_OUTPUTS = {"phasor_valid", "phasor_re", "phasor_im", "status_estimate", "scan_out", "sym_out_valid", "sym_out_data"}
WIDTH = 4096


def liberty_functions():
    funcs = {}
    for path in LIBS:
        text = gzip.open(path, "rt").read() if path.endswith(".gz") else open(path).read()
        for cell in re.finditer(r"\n\s*cell\s*\(\s*\"?(\w+)\"?\s*\)\s*\{", text):
            name = cell.group(1)
            start = cell.end()
            nxt = text.find("\n  cell (", start)
            body = text[start:nxt if nxt > 0 else len(text)]
            pins = {}
            for pin in re.finditer(r"\n\s*pin\s*\(\s*\"?(\w+)\"?\s*\)\s*\{", body):
                pstart = pin.end()
                pend = body.find("\n    pin (", pstart)
                pbody = body[pstart:pend if pend > 0 else len(body)]
                m = re.search(r"\n\s*function\s*:\s*\"([^\"]*)\"", pbody)
                if m:
                    pins[pin.group(1)] = m.group(1)
            funcs[name] = pins
    return funcs


def to_json(netlist, out):
    script = "".join(f"read_liberty -lib {lib}; " for lib in LIBS)
    script += f"read_verilog {netlist}; write_json {out}"
    subprocess.run(["yosys", "-q", "-p", script], check=True)
    return json.load(open(out))


def reg_name(inst):
    return inst.split("$")[0].lstrip("\\")


class Design:
    def __init__(self, data, funcs):
        self.funcs = funcs
        mod = data["modules"]["marfa_cpr"]
        self.modules = data["modules"]
        self.driver = {}       # bit -> (kind, payload)
        self.points = {}       # point name -> bit
        self.clock_of = {}     # register -> clock bit
        self.leaf_kind = {}
        self.cells = mod["cells"]
        for pname, port in mod["ports"].items():
            for i, bit in enumerate(port["bits"]):
                nm = f"{pname}[{i}]" if len(port["bits"]) > 1 else pname
                if port["direction"] == "input":
                    self.driver[bit] = ("leaf", f"port:{nm}")
                else:
                    self.points[f"out:{nm}"] = bit
        self.registers = set()
        for inst, cell in mod["cells"].items():
            ctype = cell["type"]
            conns = cell["connections"]
            name = inst.lstrip("\\")
            if ctype.startswith("DFF"):
                reg = reg_name(inst)
                self.registers.add(reg)
                for pin, bits in conns.items():
                    if pin == "QN":
                        self.driver[bits[0]] = ("not_leaf", f"reg:{reg}")
                    elif pin == "Q":
                        self.driver[bits[0]] = ("leaf", f"reg:{reg}")
                self.points[f"reg:{reg}"] = conns["D"][0]
                self.clock_of[reg] = conns["CLK"][0]
            elif ctype.startswith("ICG"):
                self.driver[conns["GCLK"][0]] = ("leaf", f"gclk:{name}")
                self.points[f"icg:{name}"] = conns["ENA"][0]
            elif ctype == "cpr_subcarrier":
                for pin, bits in conns.items():
                    for i, bit in enumerate(bits):
                        nm = f"{name}.{pin}[{i}]"
                        if pin in PARTITION_OUTPUTS:
                            self.driver[bit] = ("leaf", f"part:{nm}")
                        elif pin != "core_clk":
                            self.points[f"part:{nm}"] = bit
            elif ctype in ("cpr_sync", "cpr_reset_sync"):
                for pin, bits in conns.items():
                    if pin in ("sync_out", "sync_rst_n"):
                        self.driver[bits[0]] = ("leaf", f"sync:{name}")
                    elif pin in ("async_in", "async_rst_n"):
                        self.points[f"sync:{name}.{pin}"] = bits[0]
            elif ctype in funcs:
                pins = funcs[ctype]
                for pin, bits in conns.items():
                    if pin in pins:
                        self.driver[bits[0]] = ("cell", (ctype, pin, conns))
            else:
                raise SystemExit(f"unknown cell type {ctype} at {inst}")
        self.memo = {}
        self.smemo = {}

    def value(self, bit, env, mask):
        if bit in ("0", "1"):
            return mask if bit == "1" else 0
        if bit in ("x", "z"):
            return 0
        stack = [bit]
        while stack:
            b = stack[-1]
            if b in self.memo:
                stack.pop()
                continue
            d = self.driver.get(b)
            if d is None:
                raise SystemExit(f"undriven bit {b}")
            if d[0] == "leaf":
                self.memo[b] = env(d[1])
                stack.pop()
                continue
            if d[0] == "not_leaf":
                self.memo[b] = env(d[1]) ^ mask
                stack.pop()
                continue
            ctype, pin, conns = d[1]
            expr = self.funcs[ctype][pin]
            names = set(re.findall(r"[A-Za-z_]\w*", expr))
            pending = [conns[n][0] for n in names if conns[n][0] not in ("0", "1", "x", "z") and conns[n][0] not in self.memo]
            if pending:
                stack.extend(pending)
                continue
            vals = {}
            for n in names:
                c = conns[n][0]
                vals[n] = (mask if c == "1" else 0) if c in ("0", "1", "x", "z") else self.memo[c]
            py = expr.replace("*", "&").replace("+", "|")
            py = re.sub(r"!\s*([A-Za-z_]\w*)", r"(MASK ^ \1)", py)
            py = re.sub(r"!\s*\(", "MASK ^ (", py)
            if py.strip() in ("0", "1"):
                self.memo[b] = mask if py.strip() == "1" else 0
            else:
                vals["MASK"] = mask
                self.memo[b] = eval(py, {}, vals)
            stack.pop()
        return self.memo[bit]

    def shash(self, bit):
        """Structural hash of the cone behind a bit."""
        if bit in ("0", "1", "x", "z"):
            return bit
        stack = [bit]
        while stack:
            b = stack[-1]
            if b in self.smemo:
                stack.pop()
                continue
            d = self.driver[b]
            if d[0] in ("leaf", "not_leaf"):
                self.smemo[b] = f"{d[0]}:{d[1]}"
                stack.pop()
                continue
            ctype, pin, conns = d[1]
            ins = [p for p in sorted(conns) if p not in self.funcs[ctype]]
            pending = [conns[p][0] for p in ins if conns[p][0] not in self.smemo and conns[p][0] not in ("0", "1", "x", "z")]
            if pending:
                stack.extend(pending)
                continue
            kind = re.sub(r"x\d+(p\d+)?_ASAP7_75t_\w+$", "", ctype)
            if kind in ("BUF", "HB1", "HB2", "HB3", "HB4"):
                self.smemo[b] = self.smemo.get(conns[ins[0]][0], conns[ins[0]][0])
            else:
                parts = [kind, pin] + [p + "=" + (self.smemo.get(conns[p][0], conns[p][0])) for p in ins]
                self.smemo[b] = str(hash("|".join(parts)))
            stack.pop()
        return self.smemo[bit]

    def support(self, bit, acc=None):
        seen = set()
        leaves = set()
        stack = [bit]
        while stack:
            b = stack.pop()
            if b in seen or b in ("0", "1", "x", "z"):
                continue
            seen.add(b)
            d = self.driver[b]
            if d[0] in ("leaf", "not_leaf"):
                leaves.add(d[1])
            else:
                ctype, pin, conns = d[1]
                for p in conns:
                    if p not in self.funcs[ctype]:
                        stack.append(conns[p][0])
        return leaves, seen

    def clock_source(self, reg):
        b = self.clock_of[reg]
        d = self.driver.get(b)
        while d and d[0] == "cell":
            ctype, pin, conns = d[1]
            ins = [p for p in conns if p not in self.funcs[ctype]]
            b = conns[ins[0]][0]
            d = self.driver.get(b)
        return d[1] if d else str(b)


def smt_expr(design, bit, prefix, lines, done):
    """Writes define-funs for the cone of bit; returns the SMT term."""
    def term(b):
        if b in ("0", "x", "z"):
            return "false"
        if b == "1":
            return "true"
        d = design.driver[b]
        if d[0] == "leaf":
            return "|" + d[1] + "|"
        if d[0] == "not_leaf":
            return "(not |" + d[1] + "|)"
        return f"{prefix}{b}"
    _, seen = design.support(bit)
    order = []
    stack = [(bit, False)]
    visited = set()
    while stack:
        b, post = stack.pop()
        if b in ("0", "1", "x", "z"):
            continue
        d = design.driver[b]
        if d[0] != "cell":
            continue
        if post:
            order.append(b)
            continue
        if b in visited or (prefix, b) in done:
            continue
        visited.add(b)
        stack.append((b, True))
        ctype, pin, conns = d[1]
        for p in conns:
            if p not in design.funcs[ctype]:
                stack.append((conns[p][0], False))
    for b in order:
        if (prefix, b) in done:
            continue
        done.add((prefix, b))
        ctype, pin, conns = design.driver[b][1]
        expr = design.funcs[ctype][pin].strip()
        if expr in ("0", "1"):
            lines.append(f"(define-fun {prefix}{b} () Bool {'true' if expr == '1' else 'false'})")
            continue
        sums = []
        for prod in expr.split("+"):
            lits = []
            for lit in prod.replace("(", " ").replace(")", " ").split("*"):
                lit = lit.strip()
                if lit.startswith("!"):
                    lits.append(f"(not {term(conns[lit[1:].strip()][0])})")
                else:
                    lits.append(term(conns[lit][0]))
            sums.append(lits[0] if len(lits) == 1 else "(and " + " ".join(lits) + ")")
        body = sums[0] if len(sums) == 1 else "(or " + " ".join(sums) + ")"
        lines.append(f"(define-fun {prefix}{b} () Bool {body})")
    return term(bit)


def main():
    old_v, new_v, out_dir = sys.argv[1:4]
    funcs = liberty_functions()
    old = Design(to_json(old_v, os.path.join(out_dir, "old.json")), funcs)
    new = Design(to_json(new_v, os.path.join(out_dir, "new.json")), funcs)
    rng = random.Random(7)
    mask = (1 << WIDTH) - 1
    envvals = {}

    def env(name):
        if name not in envvals:
            envvals[name] = rng.getrandbits(WIDTH)
        return envvals[name]

    common = sorted(set(old.points) & set(new.points))
    only_old = sorted(set(old.points) - set(new.points))
    only_new = sorted(set(new.points) - set(old.points))
    same_struct, differ, prove = [], [], []
    for p in common:
        if old.shash(old.points[p]) == new.shash(new.points[p]):
            same_struct.append(p)
            continue
        if old.value(old.points[p], env, mask) != new.value(new.points[p], env, mask):
            differ.append(p)
        else:
            prove.append(p)
    # Exact check of those that random patterns could not tell apart
    proved, refuted, unknown = [], [], []
    if prove:
        lines, done = [], set()
        leaves = set()
        for p in prove:
            leaves |= old.support(old.points[p])[0] | new.support(new.points[p])[0]
        lines += [f"(declare-const |{leaf}| Bool)" for leaf in sorted(leaves)]
        checks = []
        for p in prove:
            a = smt_expr(old, old.points[p], "o", lines, done)
            b = smt_expr(new, new.points[p], "n", lines, done)
            checks.append(f"(push)(assert (not (= {a} {b})))(check-sat)(pop)")
        smt = os.path.join(out_dir, "prove.smt2")
        open(smt, "w").write("\n".join(lines + checks) + "\n")
        res = subprocess.run(["z3", "-smt2", smt], capture_output=True, text=True).stdout.split()
        for p, r in zip(prove, res):
            (proved if r == "unsat" else refuted if r == "sat" else unknown).append(p)
        if len(res) != len(prove):
            raise SystemExit(f"z3 gave {len(res)} answers for {len(prove)} checks")
    if unknown:
        raise SystemExit(f"FAIL the solver left {len(unknown)} cones undecided: {' '.join(unknown[:10])}")
    clock_changed = [r for r in sorted(old.registers & new.registers) if old.clock_source(r) != new.clock_source(r)]
    report = {
        "registers_old": len(old.registers), "registers_new": len(new.registers),
        "points_common": len(common), "same_structure": len(same_struct),
        "restructured_same_function": proved, "function_changed": sorted(differ + refuted), "unknown": unknown,
        "only_old": only_old, "only_new": only_new, "clock_changed": clock_changed,
    }
    json.dump(report, open(os.path.join(out_dir, "cone_diff.json"), "w"), indent=1)
    print(f"registers: old {len(old.registers)} new {len(new.registers)}")
    print(f"common points {len(common)}: same structure {len(same_struct)}, restructured but equal {len(proved)}, "
          f"function changed {len(differ) + len(refuted)}, undecided {len(unknown)}")
    print("function changed:", " ".join(sorted(differ + refuted)))
    print("clock source changed:", " ".join(clock_changed))
    print("only in old:", " ".join(only_old))
    print(f"only in new ({len(only_new)}):", " ".join(only_new))


if __name__ == "__main__":
    main()
