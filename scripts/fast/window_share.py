#!/usr/bin/env python3
"""usage: window_share.py --limit NS [--clock NAME] --corner CORNER REFERENCE.log TILE.log...

Holds a tile's clock window at each corner, from its earliest to its latest register as
scripts/clock_report.tcl prints it, to the window of a reference tile at the same corner: the window
may be wider than the reference's by the limit at most. The top's clock tree balances each tile's clock
pin to the top's registers on the tile's own views, so a window that moves as a whole is absorbed there,
and the top's own clock check judges where the tiles' registers land. How far the window reaches beyond
the reference's at either end is printed beside the width. A log without a figure for the clock, or a
corner given twice, fails.
"""

import argparse
import re
import sys

FIGURE = re.compile(r"^clock (\S+): (\S+) insertion (\S+) to (\S+) ns, skew (\S+) ns$", re.M)


def window(path, corner, clock):
    try:
        with open(path) as handle:
            text = handle.read()
    except OSError as error:
        return None, f"cannot read {path}: {error.strerror}"
    found = [(float(first), float(last)) for at, name, first, last, _ in FIGURE.findall(text)
             if at == corner and name == clock]
    if len(found) != 1:
        return None, f"{path} gives {len(found)} figures for {clock} at {corner}, not one"
    return found[0], None


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--limit", type=float, required=True)
    parser.add_argument("--clock", default="clk")
    parser.add_argument("--corner", nargs=3, action="append", required=True,
                        metavar=("CORNER", "REFERENCE", "TILE"))
    args = parser.parse_args()

    wrong = []
    seen = set()
    print(f"{'corner':6} {'reference':>16} {'tile':>16} {'earlier':>8} {'later':>8} {'overhang':>9} {'width':>8}")
    for corner, reference_log, tile_log in args.corner:
        if corner in seen:
            wrong.append(f"corner {corner} given twice")
            continue
        seen.add(corner)
        reference, fault = window(reference_log, corner, args.clock)
        if fault:
            wrong.append(fault)
            continue
        tile, fault = window(tile_log, corner, args.clock)
        if fault:
            wrong.append(fault)
            continue
        earlier = max(0.0, reference[0] - tile[0])
        later = max(0.0, tile[1] - reference[1])
        overhang = earlier + later
        width = (tile[1] - tile[0]) - (reference[1] - reference[0])
        print(f"{corner:6} {reference[0]:7.3f} to {reference[1]:5.3f} {tile[0]:7.3f} to {tile[1]:5.3f} "
              f"{earlier:8.3f} {later:8.3f} {overhang:9.3f} {width:+8.3f}")
        if width > args.limit + 1e-9:
            wrong.append(f"{corner}: {args.clock} at {tile[0]:.3f} to {tile[1]:.3f} ns is {width:.3f} ns wider than the "
                         f"reference's {reference[0]:.3f} to {reference[1]:.3f} ns, over {args.limit:.3f} ns")
    for failure in wrong:
        print(f"window share: FAIL, {failure}")
    if not wrong:
        print(f"window share: PASS, {args.clock} at most {args.limit:.3f} ns wider than the reference window at "
              + ", ".join(corner for corner, _, _ in args.corner))
    return 1 if wrong else 0


if __name__ == "__main__":
    sys.exit(main())
