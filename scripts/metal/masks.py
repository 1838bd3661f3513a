#!/usr/bin/env python3
"""usage: masks.py BEFORE.gds AFTER.gds --layers KIT.lyp [--top CELL] [--out FILE]

Compares two layouts of one top layer by layer (GDS layer and datatype, named as the kit's layer
properties name them): the shapes of each layer are flattened and XORed, and its texts compared. The
metal and via layers that differ (Metal1 to TopMetal2 in the kit's order) are the masks that the change
needs. It fails when any other layer differs: a front-end layer (the kit's layers before Metal1, Activ
to Cont), a layer after TopMetal2 (passivation, markers, boundaries) or one that the kit does not name.
"""

import argparse
import re
import sys

import klayout.db as db

FIRST_METAL = "Metal1"
LAST_METAL = "TopMetal2"


def kit_layers(path):
    """{(layer, datatype): name} and each name's class, in the kit's order, which is the process order."""
    with open(path) as handle:
        text = handle.read()
    names = {}
    order = []
    for block in re.findall(r"<properties>(.*?)</properties>", text, re.S):
        name = re.search(r"<name>([^<]+)</name>", block)
        source = re.search(r"<source>(\d+)/(\d+)", block)
        if not name or not source:
            continue
        key = (int(source.group(1)), int(source.group(2)))
        names.setdefault(key, name.group(1))
        base = name.group(1).split(".")[0]
        if base not in order:
            order.append(base)
    if FIRST_METAL not in order or LAST_METAL not in order:
        sys.exit(f"masks: {path} names no {FIRST_METAL} or {LAST_METAL}")
    first, last = order.index(FIRST_METAL), order.index(LAST_METAL)
    classes = {base: "front-end" if index < first else "metal" if index <= last else "other"
               for index, base in enumerate(order)}
    return names, classes


def read(path, top):
    layout = db.Layout()
    layout.read(path)
    cell = layout.cell(top) if top else layout.top_cell()
    if cell is None:
        sys.exit(f"masks: {path} has no cell {top}")
    return layout, cell


def texts(layout, cell, index):
    found = set()
    shapes = cell.begin_shapes_rec(index)
    shapes.shape_flags = db.Shapes.STexts
    while not shapes.at_end():
        text = shapes.shape().text.transformed(shapes.trans())
        found.add((text.string, text.x, text.y))
        shapes.next()
    return found


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("before")
    parser.add_argument("after")
    parser.add_argument("--layers", required=True, metavar="KIT.lyp")
    parser.add_argument("--top")
    parser.add_argument("--out")
    args = parser.parse_args()

    names, classes = kit_layers(args.layers)
    before, before_top = read(args.before, args.top)
    after, after_top = read(args.after, args.top or before_top.name)
    if before.dbu != after.dbu:
        sys.exit(f"masks: database units differ, {before.dbu} and {after.dbu}")

    keys = sorted({(info.layer, info.datatype) for layout in (before, after) for info in layout.layer_infos()})
    store = db.DeepShapeStore()
    rows = []
    for layer, datatype in keys:
        name = names.get((layer, datatype), f"{layer}/{datatype}")
        kind = classes.get(name.split(".")[0], "unknown")
        sides = []
        for layout, cell in ((before, before_top), (after, after_top)):
            index = layout.find_layer(layer, datatype)
            if index is None:
                sides.append((db.Region(), set()))
            else:
                sides.append((db.Region(cell.begin_shapes_rec(index), store), texts(layout, cell, index)))
        xor = sides[0][0] ^ sides[1][0]
        shapes = xor.count()
        labels = len(sides[0][1] ^ sides[1][1])
        if shapes or labels:
            area = xor.area() * before.dbu * before.dbu
            detail = f"{shapes} shapes of {area:.3f} um2 in the XOR, {labels} texts"
        else:
            detail = f"{sides[1][0].count()} shapes, {len(sides[1][1])} texts"
        rows.append((name, layer, datatype, kind, bool(shapes or labels), detail))

    lines = []
    for differs in (True, False):
        for name, layer, datatype, kind, changed, detail in rows:
            if changed == differs:
                lines.append(f"{'differs' if differs else 'same':8} {name:22} {f'{layer}/{datatype}':8} {kind:10} {detail}")
    masks = sorted({name.split(".")[0] for name, _, _, _, changed, _ in rows if changed},
                   key=lambda base: list(classes).index(base) if base in classes else len(classes))
    wrong = [f"{name} ({kind})" for name, _, _, kind, changed, _ in rows if changed and kind != "metal"]
    lines.append(f"masks: {sum(row[4] for row in rows)} of {len(rows)} layers differ, "
                 f"masks {' '.join(masks) if masks else 'none'}")
    if wrong:
        lines.append(f"masks: FAIL, layers other than metal and via differ: {', '.join(wrong)}")
    else:
        lines.append("masks: PASS, only metal and via layers differ")
    text = "\n".join(lines) + "\n"
    if args.out:
        with open(args.out, "w") as handle:
            handle.write(text)
    print(text, end="")
    return 1 if wrong else 0


if __name__ == "__main__":
    sys.exit(main())
