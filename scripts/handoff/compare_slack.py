#!/usr/bin/env python3
"""usage: compare_slack.py READBACK SIGNOFF [--limit NS] [--levels ...] [--modes ...] [--corners ...]
                        [--unclocked PATTERN...]

READBACK holds readback_LEVEL_MODE_CORNER.log and .check from scripts/handoff/read_sdc.tcl,
SIGNOFF the sign-off reports (LEVEL/report.json). --unclocked names register pins that may stand in the
timer's list of unclocked register pins, such as spare flops' clock pins tied low; any other line of the
check output fails.
"""

import argparse
import fnmatch
import json
import os
import re
import sys


def figure(figures, kind, mode, corner):
    names = [name for name in figures if re.fullmatch(rf"{kind}_slack_{mode}_{corner}(_\w+)?_ns", name)]
    return (figures[names[0]], names[0]) if len(names) == 1 else (None, None)


def allowed_unclocked(check, patterns):
    """The check output without the unclocked-pin warning, where every pin that it lists is allowed."""
    if not patterns:
        return check
    kept, index = [], 0
    while index < len(check):
        found = re.match(r"^Warning: There (?:are|is) (\d+) unclocked register/latch pins?\.$", check[index])
        if found:
            count = int(found.group(1))
            pins = [line.strip() for line in check[index + 1:index + 1 + count]]
            if len(pins) == count and all(any(fnmatch.fnmatchcase(pin, p) for p in patterns) for pin in pins):
                index += 1 + count
                continue
        kept.append(check[index])
        index += 1
    return kept


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("folder")
    parser.add_argument("signoff")
    parser.add_argument("--limit", type=float, default=0.005)
    parser.add_argument("--levels", nargs="+", default=["ddn_tile", "ddn_top"])
    parser.add_argument("--modes", nargs="+", default=["func", "shift"])
    parser.add_argument("--corners", nargs="+", default=["slow", "typ", "fast"])
    parser.add_argument("--unclocked", nargs="+", default=[])
    args = parser.parse_args()

    failures = []
    print(f"{'level':9} {'mode':6} {'corner':6} {'setup':>10} {'sign-off':>10} {'diff ps':>8} "
          f"{'hold':>10} {'sign-off':>10} {'diff ps':>8}  check_setup")
    for level in args.levels:
        report = os.path.join(args.signoff, level, "report.json")
        figures = {}
        if os.path.exists(report):
            with open(report) as handle:
                figures = json.load(handle).get("figures", {})
        else:
            failures.append(f"{level}: no sign-off report {report}")
        for mode in args.modes:
            for corner in args.corners:
                stem = os.path.join(args.folder, f"readback_{level}_{mode}_{corner}")
                measured = None
                if os.path.exists(stem + ".log"):
                    with open(stem + ".log") as handle:
                        hits = re.findall(r"^readback: setup (\S+) ns, hold (\S+) ns", handle.read(), re.M)
                    measured = tuple(float(value) for value in hits[-1]) if hits else None
                check = None
                if os.path.exists(stem + ".check"):
                    with open(stem + ".check") as handle:
                        check = [line.rstrip() for line in handle if line.strip()]
                    check = allowed_unclocked(check, args.unclocked)
                row = f"{level:9} {mode:6} {corner:6}"
                for index, kind in enumerate(("setup", "hold")):
                    reference, _ = figure(figures, kind, mode, corner)
                    value = measured[index] if measured else None
                    if value is None or reference is None:
                        row += f" {'-':>10} {'-':>10} {'-':>8}"
                        failures.append(f"{level} {mode} {corner} {kind}: "
                                        + ("no read-back slack" if value is None else "no sign-off figure"))
                        continue
                    difference = value - reference
                    row += f" {value:10.4f} {reference:10.4f} {difference * 1000:+8.1f}"
                    if abs(difference) > args.limit:
                        failures.append(f"{level} {mode} {corner} {kind}: {difference * 1000:+.1f} ps")
                if check is None:
                    row += "  missing"
                    failures.append(f"{level} {mode} {corner}: no check_setup output")
                else:
                    row += "  clean" if not check else f"  {len(check)} lines"
                    if check:
                        failures.append(f"{level} {mode} {corner}: check_setup: " + "; ".join(check[:6]))
                print(row)
    for failure in failures:
        print(f"FAIL {failure}")
    print(f"{'FAIL' if failures else 'PASS'} sdc read-back: {len(failures)} failures, limit {args.limit * 1000:.0f} ps")
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
