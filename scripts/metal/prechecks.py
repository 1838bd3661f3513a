#!/usr/bin/env python3
"""Judges a metal-only change before routing, from flow/metal/loads.tcl's reports of the start and
the bound database at each corner (FOLDER/before_CORNER.txt, FOLDER/after_CORNER.txt).

usage: prechecks.py FOLDER USED_SPARES

Fails if a changed net breaks its fanout, capacitance or slew limit, if either end of clk's
insertion range moves by 1 ps or more at any corner, or if a new clk sink lies outside clk's range
as it stood before. hclk's range and new sinks are reported with the same measures, not judged. A
report that is missing or holds a line it cannot read fails too.
"""

import collections
import sys

CORNERS = ("slow", "typ", "fast")
TOLERANCE = 0.001
JUDGED = ("clk",)


def read(path):
    nets, limits, sinks, ranges = {}, [], {}, {}
    for line in open(path):
        words = line.split()
        if not words:
            continue
        if words[0] == "net" and len(words) == 8:
            nets[words[1]] = (int(words[3]), float(words[5]), float(words[7]))
        elif words[0] == "limit" and len(words) == 8:
            limits.append(words[1:])
        elif words[0] == "sink" and len(words) == 4:
            sinks[words[1]] = (words[2], float(words[3]))
        elif words[0] == "range" and len(words) == 5:
            ranges[words[1]] = (float(words[2]), float(words[3]), int(words[4]))
        else:
            sys.exit(f"prechecks: {path}: cannot read '{line.strip()}'")
    if set(ranges) != {"clk", "hclk"}:
        sys.exit(f"prechecks: {path}: clock ranges missing")
    return nets, limits, sinks, ranges


def main():
    folder, used_path = sys.argv[1:3]
    failures = []
    notes = []
    reports = {(stage, corner): read(f"{folder}/{stage}_{corner}.txt") for stage in ("before", "after") for corner in CORNERS}

    kinds = collections.Counter(line.split()[1] for line in list(open(used_path))[1:] if line.strip())
    print("spares used: " + ", ".join(f"{count} {kind}" for kind, count in sorted(kinds.items())))

    before, after = reports[("before", "slow")][0], reports[("after", "slow")][0]
    print("\nchanged nets at slow (fanout, capacitance pF, driver slew ns), before -> after")
    for name in sorted(after):
        fanout, cap, slew = after[name]
        if name in before:
            old = before[name]
            print(f"  {name:44s} {old[0]:2d} -> {fanout:2d}   {old[1]:.4f} -> {cap:.4f}   {old[2]:.4f} -> {slew:.4f}")
        else:
            print(f"  {name:44s}  new {fanout:2d}   new {cap:.4f}   new {slew:.4f}")
    for corner in CORNERS:
        nets, limits = reports[("after", corner)][:2]
        for name, check, pin, limit, value, slack, verdict in limits:
            if verdict != "MET":
                failures.append(f"{corner}: {name} breaks its {check} limit at {pin} ({value} against {limit})")
        for name in sorted(set(nets) - {row[0] for row in limits}):
            failures.append(f"{corner}: no limit was read for {name}")

    print("\nclock insertion, ns (min - max over every register clock pin), before -> after")
    for corner in CORNERS:
        old_ranges, new_ranges = reports[("before", corner)][3], reports[("after", corner)][3]
        for clock in ("clk", "hclk"):
            old, new = old_ranges[clock], new_ranges[clock]
            print(f"  {corner:4s} {clock:4s} {old[0]:.4f} - {old[1]:.4f} ({old[2]} pins) -> {new[0]:.4f} - {new[1]:.4f} ({new[2]} pins)")
            for end, label in ((0, "earliest"), (1, "latest")):
                if abs(new[end] - old[end]) >= TOLERANCE:
                    message = f"{corner}: the {label} {clock} arrival moves from {old[end]:.4f} to {new[end]:.4f}"
                    (failures if clock in JUDGED else notes).append(message)

    print("\nsinks below changed clock nets, arrival ns before -> after")
    for corner in CORNERS:
        old_sinks, new_sinks = reports[("before", corner)][2], reports[("after", corner)][2]
        ranges = reports[("before", corner)][3]
        moved = [abs(arrival - old_sinks[pin][1]) for pin, (clock, arrival) in new_sinks.items() if pin in old_sinks]
        added = {pin: value for pin, value in new_sinks.items() if pin not in old_sinks}
        print(f"  {corner}: {len(moved)} sinks kept, largest move {max(moved, default=0) * 1000:.1f} ps")
        for pin, (clock, arrival) in sorted(added.items()):
            low, high, count = ranges[clock]
            print(f"  {corner}: new sink {pin} ({clock}) at {arrival:.4f}, range before {low:.4f} - {high:.4f}")
            if not low <= arrival <= high:
                message = f"{corner}: new sink {pin} at {arrival:.4f} lies outside {low:.4f} - {high:.4f}"
                (failures if clock in JUDGED else notes).append(message)

    for note in notes:
        print("note (not judged) " + note)
    for failure in failures:
        print("FAIL " + failure)
    print("prechecks: " + ("FAIL" if failures else "PASS"))
    sys.exit(1 if failures else 0)


if __name__ == "__main__":
    main()
