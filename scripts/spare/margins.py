#!/usr/bin/env python3
"""usage: margins.py [--signoff LEVEL BEFORE AFTER CLOCK...]... [--run-on SIGNOFF FILE]...
                  [--clock-log LEVEL CORNER BEFORE AFTER]... [--hold-log LABEL BEFORE AFTER]...
                  [--path-log LEVEL CORNER BEFORE AFTER]... [--at-least FIGURE NS]... [--at-most FIGURE NS]...
                  [--steady PATTERN...]

Puts the figures of a level before and after a change side by side: worst setup and hold of each clock's
path group in sign-off's functional timing reports at the slow and fast corners, sign-off's clock skew,
IR drop and power, the clock check's insertion, skew and exchange register spread, and the worst hold
slack into the SRAMs' data inputs. It fails when a figure is missing from either side, or when a figure
named by --at-least or --at-most is worse after the change, by a picosecond or more, than its margin or
than its own figure before the change. The change is shown in picoseconds, unrounded. --run-on fails unless the sign-off report in
SIGNOFF lists FILE among its inputs with the file's present SHA-256, so that a report left from an
earlier layout is not read as this one's.

--path-log reads scripts/metal/margins.tcl, which sets the paths through a change's nets apart: its
figures join the table, and each changed net's worst setup and hold are listed below it, where they
fail only when a slack after the change is not positive. A figure matched by a --steady pattern fails
when it moves by a picosecond or more either way.
"""

import argparse
import fnmatch
import glob
import hashlib
import json
import os
import re
import sys
from decimal import ROUND_HALF_UP, Decimal

CORNERS = ("slow", "fast")
SLACK = re.compile(r"^\s*(-?\d+\.\d+)\s+slack \((MET|VIOLATED)\)")
CLOCK = re.compile(r"^clock (\S+): (\S+) insertion (\S+) to (\S+) ns, skew (\S+) ns$", re.M)
CLOCK_PINS = re.compile(r"^clock (\S+): (\S+) earliest (\S+), latest (\S+)$", re.M)
EXCHANGE = re.compile(r"^clock (\S+): \d+ exchange registers within (\S+) ns$", re.M)
HOLD = re.compile(r"^hold \S+: .*worst slack (\S+) ns$", re.M)
HOLD_PATH = re.compile(r"^hold \S+: from (\S+) to (\S+)$", re.M)
PATH_FIGURE = re.compile(r"^margins (\S+): (.+) (setup|hold) (\S+) ns from (\S+) to (\S+)$", re.M)
PATH_SUMMARY = re.compile(r"^margins (\S+): \d+ changed nets, ", re.M)
CHANGED = re.compile(r"^changed (\S+): (\S+) (setup|hold) (?:(\S+) ns from (\S+) to (\S+)|no path)$", re.M)
REPORT_FIGURES = (("skew sign-off", "clock_skew_ns", "ns"), ("IR drop", "ir_drop_pct", "%"),
                  ("IR drop", "ir_drop_mv", "mV"), ("power", "power_mw", "mW"))


class Table:
    def __init__(self):
        self.rows = {}
        self.missing = {}

    def miss(self, name, reason):
        self.missing.setdefault(name, reason)

    def add(self, name, unit, side, value, detail="", shown=None):
        row = self.rows.setdefault(name, {"unit": unit})
        row[side] = value
        row[side + "_detail"] = detail
        if shown is not None:
            row[side + "_shown"] = shown


def read(path):
    try:
        with open(path) as handle:
            return handle.read()
    except OSError:
        return None


def worst_by_group(path):
    """Worst slack and its path for each path group of a timing report, or a reason for none."""
    text = read(path)
    if text is None:
        return None, f"no report {path}"
    groups = {}
    paths = slacks = 0
    start = end = group = None
    for line in text.splitlines():
        if line.startswith("Startpoint:"):
            paths += 1
            start, end, group = line.split()[1], None, None
        elif line.startswith("Endpoint:"):
            end = line.split()[1]
        elif line.startswith("Path Group:"):
            group = line.split(":", 1)[1].strip()
        else:
            match = SLACK.match(line)
            if match:
                slacks += 1
                if group is None:
                    return None, f"a slack without its path group in {path}"
                value = float(match.group(1))
                if group not in groups or value < groups[group][0]:
                    groups[group] = (value, f"{start} to {end}")
    if paths == 0 or paths != slacks:
        return None, f"{paths} paths and {slacks} slacks in {path}"
    return groups, None


def add_signoff(table, level, side, folder, clocks):
    for corner in CORNERS:
        for kind in ("setup", "hold"):
            reports = glob.glob(os.path.join(folder, "timing", "func", f"{corner}_*", f"{kind}.rpt"))
            groups, reason = (worst_by_group(reports[0]) if len(reports) == 1
                              else (None, f"{len(reports)} {kind} reports of {corner} under {folder}"))
            for clock in clocks:
                name = f"{level} {clock} {kind} {corner}"
                if groups is None:
                    table.miss(name, reason)
                elif clock not in groups:
                    table.miss(name, f"no path group {clock} in {reports[0]}")
                else:
                    table.add(name, "ns", side, *groups[clock])
    text = read(os.path.join(folder, "report.json"))
    figures = json.loads(text).get("figures", {}) if text else {}
    for label, key, unit in REPORT_FIGURES:
        name = f"{level} {label}" + ("" if unit == "ns" else f" ({unit})")
        if key in figures:
            table.add(name, unit, side, float(figures[key]))
        else:
            table.miss(name, f"no {key} in {os.path.join(folder, 'report.json')}")


def add_clock_log(table, level, corner, side, path):
    text = read(path) or ""
    pins = {(log_corner, clock): f"{first} to {last}" for log_corner, clock, first, last in CLOCK_PINS.findall(text)}
    found = [match for match in CLOCK.findall(text) if match[0] == corner]
    if not found:
        table.miss(f"{level} clock {corner}", f"no clock figure in {path}")
    for _, clock, first, last, skew in found:
        table.add(f"{level} {clock} insertion {corner}", "ns", side, float(last), shown=f"{first} to {last}")
        table.add(f"{level} {clock} skew {corner}", "ns", side, float(skew), pins.get((corner, clock), "?"))
    for log_corner, spread in EXCHANGE.findall(text):
        if log_corner == corner:
            table.add(f"{level} exchange spread {corner}", "ns", side, float(spread))


def add_hold_log(table, label, side, path):
    text = read(path) or ""
    slack = HOLD.findall(text)
    route = HOLD_PATH.findall(text)
    if not slack:
        table.miss(label, f"no hold figure in {path}")
        return
    table.add(label, "ns", side, float(slack[-1]), f"{route[-1][0]} to {route[-1][1]}" if route else "?")


def add_path_log(table, changed, level, corner, side, path):
    text = read(path) or ""
    if corner not in PATH_SUMMARY.findall(text):
        table.miss(f"{level} paths {corner}", f"{path} did not run to its end")
    for log_corner, name, kind, slack, start, end in PATH_FIGURE.findall(text):
        if log_corner == corner:
            table.add(f"{level} {name} {kind} {corner}", "ns", side, float(slack), f"{start} to {end}")
    for log_corner, net, kind, slack, start, end in CHANGED.findall(text):
        if log_corner == corner:
            row = changed.setdefault(f"{level} {net} {kind} {corner}", {})
            if slack:
                row[side] = (float(slack), f"{start} to {end}")


def check_run(table, folder, path):
    text = read(os.path.join(folder, "report.json"))
    inputs = json.loads(text).get("inputs", {}) if text else {}
    digests = [digest for name, digest in inputs.items() if os.path.normpath(name) == os.path.normpath(path)]
    try:
        with open(path, "rb") as handle:
            present = hashlib.sha256(handle.read()).hexdigest()
    except OSError:
        table.miss(f"sign-off {folder} of {path}", "no such file")
        return
    if not digests:
        table.miss(f"sign-off {folder} of {path}", "no report, or the file is not among its inputs")
    elif digests[0] != present:
        table.miss(f"sign-off {folder} of {path}", "its report is of another version of the file")


TOLERANCE = 0.001


def picoseconds(value):
    return Decimal(str(value)).quantize(Decimal("0.001"), rounding=ROUND_HALF_UP)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--signoff", nargs="+", action="append", default=[],
                        metavar="LEVEL BEFORE AFTER CLOCK")
    parser.add_argument("--run-on", nargs=2, action="append", default=[], metavar=("SIGNOFF", "FILE"))
    parser.add_argument("--clock-log", nargs=4, action="append", default=[],
                        metavar=("LEVEL", "CORNER", "BEFORE", "AFTER"))
    parser.add_argument("--hold-log", nargs=3, action="append", default=[], metavar=("LABEL", "BEFORE", "AFTER"))
    parser.add_argument("--path-log", nargs=4, action="append", default=[],
                        metavar=("LEVEL", "CORNER", "BEFORE", "AFTER"))
    parser.add_argument("--at-least", nargs=2, action="append", default=[], metavar=("FIGURE", "NS"))
    parser.add_argument("--at-most", nargs=2, action="append", default=[], metavar=("FIGURE", "NS"))
    parser.add_argument("--steady", nargs="+", action="extend", default=[], metavar="PATTERN")
    args = parser.parse_args()

    table = Table()
    for entry in args.signoff:
        if len(entry) < 4:
            parser.error("--signoff takes a level, the folders before and after, and one clock or more")
        level, before, after, *clocks = entry
        add_signoff(table, level, "before", before, clocks)
        add_signoff(table, level, "after", after, clocks)
    for folder, path in args.run_on:
        check_run(table, folder, path)
    for level, corner, before, after in args.clock_log:
        add_clock_log(table, level, corner, "before", before)
        add_clock_log(table, level, corner, "after", after)
    for label, before, after in args.hold_log:
        add_hold_log(table, label, "before", before)
        add_hold_log(table, label, "after", after)
    changed = {}
    for level, corner, before, after in args.path_log:
        add_path_log(table, changed, level, corner, "before", before)
        add_path_log(table, changed, level, corner, "after", after)

    margins = {name: (">=", float(value)) for name, value in args.at_least}
    margins.update({name: ("<=", float(value)) for name, value in args.at_most})
    for name in margins:
        if name not in table.rows and name not in table.missing:
            table.miss(name, "no such figure")
    steady = {name for pattern in args.steady for name in fnmatch.filter(table.rows, pattern)}
    for pattern in args.steady:
        if not fnmatch.filter(table.rows, pattern):
            table.miss(pattern, "no figure matches")

    levels = list(dict.fromkeys(name.split()[0] for name in table.rows))
    rows = sorted(table.rows.items(), key=lambda item: levels.index(item[0].split()[0]))
    worse = []
    print(f"{'figure':32} {'before':>16} {'after':>16} {'change':>10} {'margin':>9}")
    for name, row in rows:
        shown = {}
        for side in ("before", "after"):
            if side in row:
                shown[side] = row.get(side + "_shown", str(picoseconds(row[side])))
            else:
                shown[side] = "-"
                table.miss(name, f"no figure {side}")
        change = "-"
        if "before" in row and "after" in row:
            difference = row["after"] - row["before"]
            change = f"{1000 * difference:+.1f} ps" if row["unit"] == "ns" else f"{difference:+.3f}"
        margin = ""
        if name in margins:
            sense, limit = margins[name]
            margin = f"{sense} {limit:.3f}"
            if "after" in row:
                measured = row["after"]
                sign = 1 if sense == ">=" else -1
                spent = [bound for bound in (limit, row.get("before")) if bound is not None
                         and sign * (bound - measured) >= TOLERANCE]
                if spent:
                    worse.append(f"{name} {measured:.4f} {row['unit']} after, margin {margin}, "
                                 f"before {row.get('before', float('nan')):.4f}, from {row['after_detail'] or '?'}")
        if name in steady and "before" in row and "after" in row:
            moved = Decimal(str(row["after"])) - Decimal(str(row["before"]))
            if abs(moved) >= Decimal(str(TOLERANCE)):
                worse.append(f"{name} moved {float(1000 * moved):+.1f} ps, {row['before']:.4f} before and "
                             f"{row['after']:.4f} {row['unit']} after, from {row['after_detail'] or '?'}")
            if not margin:
                margin = "steady"
        print(f"{name:32} {shown['before']:>16} {shown['after']:>16} {change:>10} {margin:>9}")
        if (name in margins or name in steady) and row.get("after_detail"):
            print(f"  after: {row['after_detail']}")

    # paths through the changed nets, which may move but must keep a positive slack
    failing = []
    if args.path_log:
        print(f"\n{'through a changed net':32} {'before':>16} {'after':>16}")
    for name, row in changed.items():
        shown = {side: f"{row[side][0]:.4f}" if side in row else "-" for side in ("before", "after")}
        print(f"{name:32} {shown['before']:>16} {shown['after']:>16}")
        for side in ("before", "after"):
            if side in row:
                print(f"  {side}: {row[side][1]}")
        if "after" in row and row["after"][0] <= 0:
            failing.append(f"{name} {row['after'][0]:.4f} ns after, from {row['after'][1]}")

    missing = [f"{name}: {reason}" for name, reason in table.missing.items()]
    for failure in missing:
        print(f"FAIL {failure}")
    for failure in worse:
        print(f"FAIL {failure}")
    for failure in failing:
        print(f"FAIL {failure}")
    verdict = "FAIL" if missing or worse or failing else "PASS"
    summary = f"{verdict} margins: {len(margins)} judged, {len(worse)} worse, {len(missing)} missing"
    if args.path_log or args.steady:
        summary += f", {len(steady)} steady, {len(changed)} through changed nets, {len(failing)} not positive"
    print(summary)
    return 1 if missing or worse or failing else 0


if __name__ == "__main__":
    sys.exit(main())
