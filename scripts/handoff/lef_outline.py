#!/usr/bin/env python3
"""usage: lef_outline.py ABSTRACT.lef FINAL.def OUT.lef"""

import sys


def number(value):
    return f"{value:.3f}".rstrip("0").rstrip(".")


# The outline is the DIEAREA polygon, or, for a rectangle, the die less the corner that the layer
# blockages hold on every blocked layer, as the floorplan draws the notch.
def read_outline(path):
    with open(path) as handle:
        tokens = handle.read().replace(";", " ; ").replace("(", " ( ").replace(")", " ) ").split()
    scale = 1000.0
    die = []
    blocked = {}
    for index, word in enumerate(tokens):
        if word == "UNITS" and tokens[index + 1] == "DISTANCE":
            scale = float(tokens[index + 3])
        elif word == "DIEAREA":
            at = index + 1
            while tokens[at] != ";":
                if tokens[at] == "(":
                    die.append((int(tokens[at + 1]) / scale, int(tokens[at + 2]) / scale))
                    at += 4
                else:
                    at += 1
        elif word == "-" and tokens[index + 1] == "LAYER" and "RECT" in tokens[index:index + 8]:
            at = tokens.index("RECT", index)
            rect = tuple(int(tokens[at + offset]) / scale for offset in (2, 3, 6, 7))
            blocked.setdefault(rect, set()).add(tokens[index + 2])
    if len(die) > 2:
        return die, None
    (x0, y0), (x1, y1) = die
    layers = set().union(*blocked.values()) if blocked else set()
    corner = [rect for rect, on in blocked.items() if on == layers and rect[2] == x1 and rect[3] == y1]
    if not corner:
        return [(x0, y0), (x1, y0), (x1, y1), (x0, y1)], None
    notch = corner[0]
    outline = [(x0, y0), (x1, y0), (x1, notch[1]), (notch[0], notch[1]), (notch[0], y1), (x0, y1)]
    return outline, notch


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
    outline, notch = read_outline(final_def)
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
