#!/usr/bin/env python3
"""usage: enable_timing.py --netlist FILE --cell NAME --pin NAME --count N --report CORNER FILE...

Judges the reports of scripts/mbist/enable_timing.tcl, one a corner. The instances of the SRAM cell are
read from the netlist, and there must be exactly --count of them. Every one must stand in every
corner's report with a constrained path into its pin and a slack of zero or more. A line that cannot be
read fails, as does a report that names an instance twice or one that the netlist does not hold.
"""

import argparse
import re
import sys


def plain(name):
    return name.lstrip("\\").replace("\\[", "[").replace("\\]", "]")


def instances(path, cell):
    found = []
    pattern = re.compile(rf"^\s*{re.escape(cell)}\s+(\S+)\s*\(")
    with open(path) as handle:
        for line in handle:
            hit = pattern.match(line)
            if hit:
                found.append(plain(hit.group(1)))
    return found


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--cell", required=True)
    parser.add_argument("--pin", required=True)
    parser.add_argument("--count", type=int, required=True)
    parser.add_argument("--report", nargs=2, action="append", required=True, metavar=("CORNER", "FILE"))
    args = parser.parse_args()

    wrong = []
    memories = instances(args.netlist, args.cell)
    if len(memories) != args.count:
        wrong.append(f"{args.netlist} holds {len(memories)} instances of {args.cell}, not {args.count}")
    expected = set(memories)

    print(f"{'corner':6} {'pins':>5} {'worst slack':>12} {'arrival':>8} {'required':>9}  worst pin, from")
    for corner, path in args.report:
        rows = {}
        counted = None
        try:
            handle = open(path)
        except OSError as error:
            wrong.append(f"{corner}: cannot read {path}: {error.strerror}")
            continue
        with handle:
            for number, line in enumerate(handle, 1):
                fields = line.rstrip("\n").split("\t")
                where = f"{path}:{number}"
                if len(fields) == 1 and re.fullmatch(rf"memories {re.escape(corner)} \d+", fields[0]):
                    counted = int(fields[0].split()[2])
                    continue
                if fields[:2] != ["enable", corner] or len(fields) not in (5, 8) or fields[3] != args.pin:
                    wrong.append(f"{where}: cannot read '{line.strip()[:80]}'")
                    continue
                memory = plain(fields[2])
                if memory in rows:
                    wrong.append(f"{where}: {memory} given twice")
                if memory not in expected:
                    wrong.append(f"{where}: {memory} is no {args.cell} of the netlist")
                if len(fields) == 5:
                    if fields[4] != "unconstrained":
                        wrong.append(f"{where}: cannot read '{line.strip()[:80]}'")
                    rows[memory] = None
                    continue
                try:
                    arrival, required, slack = (float(value) for value in fields[5:8])
                except ValueError:
                    wrong.append(f"{where}: cannot read '{line.strip()[:80]}'")
                    continue
                rows[memory] = (fields[4], arrival, required, slack)
        if counted is None:
            wrong.append(f"{corner}: {path} gives no count of memories")
        elif counted != len(memories):
            wrong.append(f"{corner}: the timer found {counted} memories, the netlist holds {len(memories)}")

        missing = sorted(expected - set(rows))
        unconstrained = sorted(memory for memory, row in rows.items() if row is None)
        negative = sorted((row[3], memory) for memory, row in rows.items() if row is not None and row[3] < 0)
        timed = [(row[3], memory, row) for memory, row in rows.items() if row is not None]
        if timed:
            slack, memory, (start, arrival, required, _) = min(timed)
            print(f"{corner:6} {len(timed):5} {slack:12.4f} {arrival:8.4f} {required:9.4f}  {memory}/{args.pin}, "
                  f"from {start}")
        else:
            print(f"{corner:6} {0:5} {'-':>12} {'-':>8} {'-':>9}")
        if missing:
            wrong.append(f"{corner}: {len(missing)} {args.pin} pins missing from the report: " + ", ".join(missing[:4]))
        if unconstrained:
            wrong.append(f"{corner}: {len(unconstrained)} {args.pin} pins unconstrained: " + ", ".join(unconstrained[:4]))
        for slack, memory in negative[:10]:
            wrong.append(f"{corner}: {memory}/{args.pin} slack {slack:.4f} ns")
        if len(negative) > 10:
            wrong.append(f"{corner}: {len(negative) - 10} more pins with negative slack")

    for failure in wrong:
        print(f"enable timing: FAIL, {failure}")
    if not wrong:
        print(f"enable timing: PASS, {len(memories)} {args.pin} pins constrained with positive slack at "
              + ", ".join(corner for corner, _ in args.report))
    return 1 if wrong else 0


if __name__ == "__main__":
    sys.exit(main())
