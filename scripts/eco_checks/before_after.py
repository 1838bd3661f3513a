#!/usr/bin/env python3
"""usage: before_after.py [--judge] [--clocks NAME...] [--clock LABEL BEFORE.log AFTER.log]...
                       [--hold LABEL BEFORE.log AFTER.log]...

Puts the figures of two runs of one script side by side: clock insertion and skew from
scripts/clock_report.tcl (--clock), and the worst hold slack into the SRAMs' data inputs from
scripts/eco_checks/sram_hold.tcl (--hold). --clocks keeps only the clocks named. With --judge it
fails when a skew grows or a hold slack shrinks after the change, or when a log lacks its figure, and
names the path of that figure. Figures are compared as the scripts print them, to 1 ps.
"""

import argparse
import re
import sys

CLOCK = re.compile(r"^clock \S+: (\S+) insertion (\S+) to (\S+) ns, skew (\S+) ns$", re.M)
CLOCK_PINS = re.compile(r"^clock \S+: (\S+) earliest (\S+), latest (\S+)$", re.M)
HOLD = re.compile(r"^hold \S+: .*worst slack (\S+) ns$", re.M)
HOLD_PATH = re.compile(r"^hold \S+: from (\S+) to (\S+)$", re.M)


def read(path):
    try:
        with open(path) as handle:
            return handle.read()
    except OSError:
        return ""


def clock_figures(path):
    text = read(path)
    pins = {name: f"{first} to {last}" for name, first, last in CLOCK_PINS.findall(text)}
    return {name: (float(first), float(last), float(skew), pins.get(name, "?"))
            for name, first, last, skew in CLOCK.findall(text)}


def hold_figure(path):
    text = read(path)
    slack = HOLD.findall(text)
    route = HOLD_PATH.findall(text)
    if not slack:
        return None
    return float(slack[-1]), (f"{route[-1][0]} to {route[-1][1]}" if route else "?")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--judge", action="store_true")
    parser.add_argument("--clocks", nargs="+")
    parser.add_argument("--clock", nargs=3, action="append", default=[], metavar=("LABEL", "BEFORE", "AFTER"))
    parser.add_argument("--hold", nargs=3, action="append", default=[], metavar=("LABEL", "BEFORE", "AFTER"))
    args = parser.parse_args()

    missing = []
    worse = []
    print(f"{'figure':28} {'before':>16} {'after':>16} {'change':>8}")
    for label, before_log, after_log in args.clock:
        before = clock_figures(before_log)
        after = clock_figures(after_log)
        names = set(args.clocks) if args.clocks else set(before) | set(after)
        for name in sorted(names):
            if name not in before or name not in after:
                missing.append(f"{label} {name}: no figure in {before_log if name not in before else after_log}")
                continue
            first, last, skew, _ = before[name]
            new_first, new_last, new_skew, pins = after[name]
            print(f"{label + ' ' + name + ' insertion':28} {first:7.3f} to {last:5.3f} "
                  f"{new_first:7.3f} to {new_last:5.3f} {new_last - last:+8.3f}")
            print(f"{label + ' ' + name + ' skew':28} {skew:16.3f} {new_skew:16.3f} {new_skew - skew:+8.3f}")
            if new_skew > skew:
                worse.append(f"{label} {name} skew {new_skew:.3f} ns after against {skew:.3f} ns before, "
                             f"from {pins}")
        if not names:
            missing.append(f"{label}: no clock figure in {before_log} or {after_log}")
    for label, before_log, after_log in args.hold:
        before = hold_figure(before_log)
        after = hold_figure(after_log)
        if before is None or after is None:
            missing.append(f"{label}: no hold figure in {before_log if before is None else after_log}")
            continue
        print(f"{label:28} {before[0]:16.3f} {after[0]:16.3f} {after[0] - before[0]:+8.3f}")
        print(f"  before: {before[1]}")
        print(f"  after:  {after[1]}")
        if after[0] < before[0]:
            worse.append(f"{label} {after[0]:.3f} ns after against {before[0]:.3f} ns before, from {after[1]}")

    failures = missing + (worse if args.judge else [])
    for failure in failures:
        print(f"FAIL {failure}")
    if args.judge:
        print(f"{'FAIL' if failures else 'PASS'} margins: {len(worse)} worse, {len(missing)} missing")
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
