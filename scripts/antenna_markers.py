#!/usr/bin/env python3
"""Judge the markers of the strict antenna deck.

usage:
  antenna_markers.py REPORT.lyrdb [--limit RATIO]
  antenna_markers.py --bad-layout OUT.gds

A cumulative metal ratio (Ant.b) up to the limit may stand, and is listed. Every other marker fails,
as does a report without the deck's categories or a marker whose ratios cannot be read.
--bad-layout writes one gate under a large Metal1 plate, which the deck must flag.
"""

import argparse
import re
import sys
import xml.etree.ElementTree as ElementTree

METALS = ["m1", "m2", "m3", "m4", "m5", "tm1", "tm2"]
METAL_NAMES = ["Metal1", "Metal2", "Metal3", "Metal4", "Metal5", "TopMetal1", "TopMetal2"]
REQUIRED = ["Ant.a", "Ant.c"] + [f"Ant.b_{name}" for name in METAL_NAMES]


def bad_layout(path):
    import klayout.db as db

    layout = db.Layout()
    layout.dbu = 0.001
    cell = layout.create_cell("bad")
    shapes = [
        (1, (0.0, 0.0, 2.0, 1.0)),
        (5, (0.9, -0.5, 1.05, 2.0)),
        (6, (0.88, 1.5, 1.04, 1.66)),
        (8, (0.8, 1.4, 30.0, 30.0)),
    ]
    for layer, box in shapes:
        cell.shapes(layout.layer(layer, 0)).insert(db.DBox(*box))
    layout.write(path)


def judge(path, limit):
    root = ElementTree.parse(path).getroot()
    categories = {element.text for element in root.iter("name")}
    missing = [name for name in REQUIRED if name not in categories]
    if missing:
        print(f"FAIL report: categories missing ({', '.join(missing)}), not a report of the antenna deck")
        return 1

    counts = {}
    standing = []
    failing = []
    for item in root.iter("item"):
        category = item.findtext("category", "").strip("'")
        counts[category] = counts.get(category, 0) + 1
        ratios = {}
        where = "?"
        for value in item.iter("value"):
            text = value.text or ""
            match = re.match(r"\[#(\w+)_ratio\] float: (\S+)", text)
            if match:
                ratios[match.group(1)] = float(match.group(2))
            elif text.startswith("polygon:"):
                where = text.split(":", 1)[1].strip().split(";")[0].lstrip("(")
        name = category.split("_", 1)[-1]
        if category.startswith("Ant.b_") and name in METAL_NAMES:
            layers = METALS[: METAL_NAMES.index(name) + 1]
            if not all(layer in ratios for layer in layers):
                failing.append(f"{category} at {where}: ratios unreadable")
                continue
            ratio = sum(ratios[layer] for layer in layers)
            line = f"{category} at {where}: cumulative ratio {ratio:.1f}"
            (standing if ratio <= limit else failing).append(line)
        else:
            failing.append(f"{category} at {where}")

    for line in standing:
        print(f"stands {line}")
    for line in failing:
        print(f"FAIL {line}")
    total = sum(counts.values())
    summary = ", ".join(f"{name} {count}" for name, count in sorted(counts.items())) or "none"
    print(f"antenna: {total} markers ({summary}); {len(standing)} within ratio {limit:g}, {len(failing)} failing")
    return 1 if failing else 0


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("report", nargs="?")
    parser.add_argument("--limit", type=float, default=220.0)
    parser.add_argument("--bad-layout")
    args = parser.parse_args()
    if args.bad_layout:
        bad_layout(args.bad_layout)
        return 0
    if not args.report:
        parser.error("a report is needed")
    return judge(args.report, args.limit)


if __name__ == "__main__":
    sys.exit(main())
