#!/usr/bin/env python3
"""Patch points from an equivalence report of the routed netlist against the patched synthesis.

usage: points.py REPORT.json unmatched|failing [PREVIOUS]

unmatched: the registers of the synthesis that the routed netlist lacks (the report must stop on
exactly that). failing: the points that differ once those registers are in, registers and outputs
alike, added to the points of PREVIOUS. Any other verdict, an undecided or open point, or an empty
list fails.
"""

import json
import sys


def main():
    path, kind = sys.argv[1:3]
    report = json.load(open(path))
    diagnosis = report.get("diagnosis", {})
    verdict = report.get("verdict")
    points = []
    if kind == "unmatched":
        codes = [reason.get("code") for reason in report.get("reasons", [])]
        if verdict != "INCONCLUSIVE" or codes != ["unmatched-registers"]:
            sys.exit(f"points: {path}: expected registers without partner, got {verdict} {codes}")
        for entry in diagnosis.get("unmatched", []):
            if entry.get("design") != "golden":
                sys.exit(f"points: {path}: the routed netlist has a register that the synthesis lacks: {entry}")
            points.append(f"register {entry['register']}")
    elif kind == "failing":
        if len(sys.argv) > 3:
            points.extend(line.strip() for line in open(sys.argv[3]) if line.strip())
        if verdict not in ("NOT-EQUIVALENT", "EQUIVALENT"):
            sys.exit(f"points: {path}: expected a full comparison, got {verdict} ({report.get('why')})")
        if diagnosis.get("undecided") or diagnosis.get("open"):
            sys.exit(f"points: {path}: {diagnosis.get('undecided')} undecided, {diagnosis.get('open')} open")
        for entry in diagnosis.get("failing", []):
            name = entry["golden"]
            if ":" in name:
                points.append(f"register {name.split(':')[0]}")
            else:
                points.append(f"output {name}")
    else:
        sys.exit(f"points: unknown kind {kind}")
    if not points:
        sys.exit(f"points: {path}: no patch point")
    for point in dict.fromkeys(points):
        print(point)


if __name__ == "__main__":
    main()
