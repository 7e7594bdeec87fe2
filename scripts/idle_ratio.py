#!/usr/bin/env python3
import argparse
import sys

RUNS = ("idle", "workload")


def read_tables(paths):
    totals = {}
    groups = {}
    for path in paths:
        with open(path) as handle:
            for line in handle:
                fields = line.rstrip("\n").split("\t")
                if len(fields) != 5:
                    raise ValueError(f"{path}: cannot read the line {line.strip()!r}")
                run, part, group, dynamic, leakage = fields
                if group == "total":
                    totals[run, part] = float(dynamic)
                else:
                    groups.setdefault((part, group), {})[run] = (float(dynamic), float(leakage))
    return totals, groups


def main():
    parser = argparse.ArgumentParser(description="Sums the standard-cell power of every part and judges the idle ratio.")
    parser.add_argument("tables", nargs="+", help="power tables written by idle_power.tcl")
    parser.add_argument("--parts", nargs="+", required=True, help="parts that must each have both runs")
    parser.add_argument("--limit-pct", type=float, required=True)
    args = parser.parse_args()

    try:
        totals, groups = read_tables(args.tables)
    except (OSError, ValueError) as error:
        print(f"FAIL idle ratio: {error}")
        return 1
    missing = [f"{run} {part}" for part in args.parts for run in RUNS if (run, part) not in totals]
    if missing:
        print(f"FAIL idle ratio: no power for {', '.join(missing)}")
        return 1

    # BY PART
    print(f"{'part':<8} {'idle mW':>10} {'workload mW':>12} {'ratio':>7}")
    for part in args.parts:
        idle, load = totals["idle", part], totals["workload", part]
        ratio = f"{100.0 * idle / load:.1f}%" if load > 0.0 else "-"
        print(f"{part:<8} {idle:>10.3f} {load:>12.3f} {ratio:>7}")
    idle = sum(totals["idle", part] for part in args.parts)
    load = sum(totals["workload", part] for part in args.parts)
    print(f"{'total':<8} {idle:>10.3f} {load:>12.3f}")

    # BY GROUP
    # Partition groups are summed over the partitions.
    print(f"\n{'level':<10} {'group':<28} {'idle mW':>10} {'leakage':>9} {'workload mW':>12}")
    summed = {}
    for (part, group), runs in groups.items():
        if part not in args.parts:
            continue
        level = "top" if part == args.parts[0] else "partitions"
        entry = summed.setdefault((level, group), {run: [0.0, 0.0] for run in RUNS})
        for run, (dynamic, leakage) in runs.items():
            entry[run][0] += dynamic + leakage
            entry[run][1] += leakage
    for (level, group), entry in summed.items():
        print(f"{level:<10} {group:<28} {entry['idle'][0]:>10.3f} {entry['idle'][1]:>9.3f} {entry['workload'][0]:>12.3f}")

    if load <= 0.0:
        print(f"FAIL idle ratio: workload power is {load} mW")
        return 1
    ratio = 100.0 * idle / load
    verdict = "PASS" if ratio <= args.limit_pct else "FAIL"
    print(f"\n{verdict} idle ratio: {ratio:.1f}% (idle {idle:.3f} mW, workload {load:.3f} mW of standard cells, "
          f"top and {len(args.parts) - 1} partitions at typical), limit {args.limit_pct:g}%")
    return 0 if verdict == "PASS" else 1


if __name__ == "__main__":
    sys.exit(main())
