#!/usr/bin/env python3
"""usage: lef_outline.py ABSTRACT.lef FINAL.def OUT.lef"""

import os
import sys

sys.path.insert(0, os.path.join(os.path.dirname(os.path.abspath(__file__)), ".."))
from check_floorplan import read_outline  # noqa: E402


def number(value):
    return f"{value:.3f}".rstrip("0").rstrip(".")


def trim(rect, notch):
    """The parts of rect outside the notch, which holds the north-east corner."""
    x0, y0, x1, y1 = rect
    if min(x1, notch[2]) - max(x0, notch[0]) <= 1e-6 or min(y1, notch[3]) - max(y0, notch[1]) <= 1e-6:
        return [rect]
    parts = []
    if y0 < notch[1]:
        parts.append((x0, y0, x1, notch[1]))
    if x0 < notch[0]:
        parts.append((x0, max(y0, notch[1]), notch[0], y1))
    return parts


def main():
    abstract, final_def, target = sys.argv[1:4]
    outline, notch, _ = read_outline(final_def)
    with open(abstract) as handle:
        lines = handle.read().splitlines()

    result = []
    section = None
    trimmed = 0
    faults = []
    macro = None
    for line in lines:
        words = line.split()
        if words[:1] == ["MACRO"]:
            macro = words[1]
        elif words[:1] == ["PIN"]:
            section = words[1]
        elif words[:1] == ["OBS"]:
            section = "OBS"
        elif words[:1] == ["END"] and len(words) == 1 and section == "OBS":
            section = None
        if notch and words[:1] == ["RECT"]:
            rect = tuple(float(word) for word in words[1:5])
            parts = trim(rect, notch)
            if parts != [rect]:
                if section != "OBS":
                    faults.append(f"pin {section} has a shape in the notch: {line.strip()}")
                trimmed += 1
                indent = line[:len(line) - len(line.lstrip())]
                result += [indent + "RECT  " + " ".join(number(value) for value in part) + " ;" for part in parts]
                continue
        elif notch and words[:1] == ["POLYGON"]:
            points = [float(word) for word in words[1:] if word != ";"]
            if any(x > notch[0] and y > notch[1] for x, y in zip(points[0::2], points[1::2])):
                faults.append(f"polygon in the notch on {section}: {line.strip()}")
        result.append(line)
        if words[:1] == ["OBS"]:
            result.append("    LAYER OVERLAP ;")
            result.append("      POLYGON  " + "  ".join(f"{number(x)} {number(y)}" for x, y in outline) + " ;")
    if not any(line.split()[:1] == ["OBS"] for line in lines):
        end = result.index(f"END {macro}")
        result[end:end] = ["  OBS", "    LAYER OVERLAP ;",
                           "      POLYGON  " + "  ".join(f"{number(x)} {number(y)}" for x, y in outline) + " ;",
                           "  END"]
    # obstructions are trimmed to the outline, but a pin in the notch is a fault of the layout
    if faults:
        for fault in faults:
            print(f"outline: {fault}")
        return 1

    with open(target, "w") as handle:
        handle.write("\n".join(result) + "\n")
    corner = f"notch from ({number(notch[0])}, {number(notch[1])})" if notch else "no notch"
    print(f"outline: {macro} with {len(outline)} corners, {corner}, {trimmed} obstructions trimmed")
    return 0


if __name__ == "__main__":
    sys.exit(main())
