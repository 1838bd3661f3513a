#!/usr/bin/env python3
"""Hold a placed design and its flow settings to the floorplan and scan targets.

usage:
  check_floorplan.py tile|top PLACED.def [--lef FILE]... [--config FILE]... [--pending FILE]
                    [--west PATTERN]... [--pin-layer PATTERN LAYER]... [--reference DEF]
  check_floorplan.py abstract FINAL.def --abstract BLOCK.lef --gds BLOCK.gds [--pending FILE]
  check_floorplan.py --self-test

The LEF files default to the kit's technology, cell and SRAM views, plus
build/tile/ddn_tile.lef for the top. Each check prints PASS or FAIL, and the
exit code is 1 when one fails. A check whose key (floorplan.LEVEL.CHECK, such
as floorplan.tile.utilization) stands in the pending file (signoff/pending)
prints OPEN instead, and a listed key under which nothing fails is a failure.
The utilization of the tile must lie within 2 points of 58%. At the top,
each mirrored SRAM faces an upright one above it across a channel, and an
upright SRAM without a partner stands only at the foot of its column, where
its pins face the port band. Spare flops stand on no chain, except those that
a change uses, named by --used (its list of used spares), which must.

--west adds top ports that belong on the west edge, and each --pin-layer
names the layer of the pins that match its pattern, which must match one pin
at least. --reference holds the design to an earlier layout of the same
level: every block macro at the same place in the same orientation, none
added, and every signal pin of the earlier layout at the same place on the same
edge and layer. Pins that the earlier layout lacks are listed and not judged
there.

The abstract level compares a block's LEF with its final DEF and GDS: SIZE
against the die, the OVERLAP obstruction against the DEF's outline and the
GDS boundary (layer 189), and no pin or obstruction outside that outline.
The DEF's outline is its DIEAREA polygon, or, for a rectangle, the die less
the corner that its layer blockages hold on every layer.

--self-test writes a small tile (LEF, a good DEF and a bad one) and a small
L-shaped block (DEF, GDS, a good LEF and a rectangular one) into a temporary
folder, then a small L-shaped top with two SRAM columns (a good DEF, and a
bad one in which an unpaired upright SRAM stands over another), and passes
when the good ones pass and the bad ones fail on exactly the checks that
were broken in them.
"""

import argparse
import fnmatch
import os
import re
import sys
import tempfile

KIT = os.path.join(os.environ.get("FLOW_HOME", "/opt/orfs/flow"), "platforms", "ihp-sg13g2", "lef")
SRAM = "RM_IHPSG13_1P_64x64_c2_bm_bist"

TILE_UTILIZATION = 58.0
UTILIZATION_TOLERANCE = 2.0
CHAIN_LIMIT = 800
TILES = 4
TILE_CHANNEL_LIMIT = 25.0
PIN_LAYER = "Metal3"
TOP_LAYER = {"tile": "Metal4", "top": "Metal5"}
SUPPLY_LAYER = {"tile": "Metal5", "top": "TopMetal2"}
EXCHANGE = ["west_in*", "west_out*", "east_in*", "east_out*"]
TOP_WEST = ["s_axis_*", "m_axis_*", "clk", "rst_n", "scan_en", "test_mode", "scan_in*", "scan_out*"]
TOP_NORTH = ["h*", "irq"]

PASS_THROUGH = re.compile(r"sg13g2_(buf|inv|dlygate|dlyb|clkbuf|clkinv)")
SCAN_FLOP = re.compile(r"sg13g2_sdf")
FLOP = re.compile(r"sg13g2_s?df")
CLOCK_GATE = re.compile(r"sg13g2_s?lgcp")


# lef

def read_lef(paths):
    cells, layers, sites = {}, [], {}
    grid = None
    for path in paths:
        with open(path) as handle:
            text = "\n".join(line.split("#")[0] for line in handle)
        tokens = text.replace(";", " ; ").split()
        index = 0
        while index < len(tokens):
            word = tokens[index]
            if word == "PROPERTYDEFINITIONS":
                while not (tokens[index] == "END" and tokens[index + 1] == "PROPERTYDEFINITIONS"):
                    index += 1
                index += 1
            elif word == "MANUFACTURINGGRID" and grid is None:
                grid = float(tokens[index + 1])
            elif word == "LAYER" and index + 3 < len(tokens) and tokens[index + 2] == "TYPE":
                if tokens[index + 3] == "ROUTING":
                    layers.append(tokens[index + 1])
            elif word == "SITE" and tokens[index + 1] not in sites and "SIZE" in tokens[index:index + 12]:
                at = tokens.index("SIZE", index)
                sites[tokens[index + 1]] = (float(tokens[at + 1]), float(tokens[at + 3]))
            elif word == "MACRO":
                name = tokens[index + 1]
                cell = {"class": "", "size": (0.0, 0.0), "pins": {}}
                index += 2
                pin = None
                while not (tokens[index] == "END" and tokens[index + 1] == name):
                    word = tokens[index]
                    if word == "CLASS" and pin is None:
                        cell["class"] = " ".join(tokens[index + 1:tokens.index(";", index)])
                    elif word == "SIZE" and pin is None:
                        cell["size"] = (float(tokens[index + 1]), float(tokens[index + 3]))
                    elif word == "PIN":
                        pin = tokens[index + 1]
                        cell["pins"][pin] = {"direction": "INPUT", "use": "SIGNAL"}
                    elif word == "DIRECTION" and pin:
                        cell["pins"][pin]["direction"] = tokens[index + 1]
                    elif word == "USE" and pin:
                        cell["pins"][pin]["use"] = tokens[index + 1]
                    elif word == "END" and tokens[index + 1] == pin:
                        pin = None
                    elif word == "OBS":
                        pin = None
                    index += 1
                cells[name] = cell
            index += 1
    return {"cells": cells, "layers": layers, "sites": sites, "grid": grid or 0.005}


# def

def statements(tokens, start, end):
    body, current = [], None
    for word in tokens[start:end]:
        if current is None:
            if word == "-":
                current = []
            continue
        if word == ";":
            body.append(current)
            current = None
        else:
            current.append(word)
    return body


def section(tokens, name):
    try:
        start = tokens.index(name)
        end = tokens.index("END", start)
        while tokens[end + 1] != name:
            end = tokens.index("END", end + 1)
    except (ValueError, IndexError):
        return []
    return statements(tokens, start + 1, end)


def wires(words, scale):
    """(layer, width, points) for each wire of a NETS or SPECIALNETS statement."""
    found = []
    index = 0
    while index < len(words):
        if words[index] in ("ROUTED", "FIXED", "COVER", "NEW"):
            layer = words[index + 1]
            index += 2
            width = 0.0
            if index < len(words) and re.fullmatch(r"-?\d+", words[index]):
                width = int(words[index]) / scale
                index += 1
            points, last = [], (0.0, 0.0)
            while index < len(words) and words[index] not in ("NEW", ";"):
                if words[index] == "+":
                    if words[index + 1] != "SHAPE":
                        break
                    index += 2
                elif words[index] == "(":
                    x = last[0] if words[index + 1] == "*" else int(words[index + 1]) / scale
                    y = last[1] if words[index + 2] == "*" else int(words[index + 2]) / scale
                    last = (x, y)
                    points.append(last)
                    index = words.index(")", index)
                index += 1
            found.append((layer, width, points))
            continue
        index += 1
    return found


def read_def(path):
    with open(path) as handle:
        text = handle.read()
    tokens = text.replace(";", " ; ").replace("(", " ( ").replace(")", " ) ").split()
    scale = 1000.0
    die = []
    rows = []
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
        elif word == "ROW":
            rows.append(tokens[index + 1:index + 14])
    if len(die) == 2:
        (x0, y0), (x1, y1) = die
        die = [(x0, y0), (x1, y0), (x1, y1), (x0, y1)]

    components = {}
    for words in section(tokens, "COMPONENTS"):
        place = {"cell": words[1], "status": "UNPLACED", "at": None, "orient": "N"}
        for key in ("PLACED", "FIXED", "COVER"):
            if key in words:
                at = words.index(key)
                place.update(status=key, at=(int(words[at + 2]) / scale, int(words[at + 3]) / scale),
                             orient=words[at + 5])
        components[words[0]] = place

    pins = {}
    for words in section(tokens, "PINS"):
        pin = {"net": words[words.index("NET") + 1] if "NET" in words else words[0],
               "use": words[words.index("USE") + 1] if "USE" in words else "SIGNAL",
               "direction": words[words.index("DIRECTION") + 1] if "DIRECTION" in words else "INPUT",
               "layer": words[words.index("LAYER") + 1] if "LAYER" in words else None,
               "at": None}
        for key in ("PLACED", "FIXED", "COVER"):
            if key in words:
                at = words.index(key)
                pin["at"] = (int(words[at + 2]) / scale, int(words[at + 3]) / scale)
        pins[words[0]] = pin

    def nets_of(name):
        nets = {}
        for words in section(tokens, name):
            connections = []
            index = 1
            while index < len(words) and words[index] == "(":
                connections.append((words[index + 1], words[index + 2]))
                index = words.index(")", index) + 1
            use = words[words.index("USE") + 1] if "USE" in words else "SIGNAL"
            nets[words[0]] = {"pins": connections, "use": use, "wires": wires(words, scale)}
        return nets

    return {"scale": scale, "die": die, "rows": rows, "components": components, "pins": pins,
            "nets": nets_of("NETS"), "special": nets_of("SPECIALNETS")}


# geometry

def bounds(points):
    xs = [x for x, _ in points]
    ys = [y for _, y in points]
    return min(xs), min(ys), max(xs), max(ys)


def footprint(place, cell):
    width, height = cell["size"]
    if place["orient"] in ("E", "W", "FE", "FW"):
        width, height = height, width
    x, y = place["at"]
    return x, y, x + width, y + height


def overlaps(a, b):
    return min(a[2], b[2]) - max(a[0], b[0]) > 1e-6 and min(a[3], b[3]) - max(a[1], b[1]) > 1e-6


def matches(name, patterns):
    base = name.split("[")[0]
    return any(fnmatch.fnmatchcase(name, p) or fnmatch.fnmatchcase(base, p) for p in patterns)


def settings(paths):
    found = {}
    for path in paths:
        with open(path) as handle:
            for line in handle:
                hit = re.match(r"\s*(?:export\s+)?([A-Z_][A-Z0-9_]*)\s*[:?+]?=\s*(.*?)\s*(?:#.*)?$", line)
                if hit:
                    found[hit.group(1)] = hit.group(2)
    return found


# checks

class Report:
    def __init__(self, level, pending):
        self.level = level
        self.pending = pending
        self.failed = []
        self.open = []

    def item(self, name, good, detail):
        key = f"floorplan.{self.level}.{name}"
        verdict = "PASS" if good else "OPEN" if key in self.pending else "FAIL"
        print(f"{verdict} {name}: {detail}")
        if verdict == "FAIL":
            self.failed.append(name)
        elif verdict == "OPEN":
            self.open.append(key)

    def close(self):
        for key in sorted(self.pending):
            if key.startswith(f"floorplan.{self.level}.") and key not in self.open:
                print(f"FAIL pending: nothing fails under {key}, so its row must go")
                self.failed.append(key)


def read_pending(path):
    """Keys of signoff/pending rows that belong to this script."""
    if not path or not os.path.exists(path):
        return set()
    with open(path) as handle:
        return {line.split()[0] for line in handle if line.startswith("floorplan.")}


def check_outline(report, level, design):
    die = design["die"]
    x0, y0, x1, y1 = bounds(die)
    if level == "tile":
        report.item("outline", len(die) == 4, f"{x1 - x0:.2f} x {y1 - y0:.2f} um, {len(die)} corners")
        return None
    notch = (x0 + 2 * (x1 - x0) / 3, y0 + 3 * (y1 - y0) / 5, x1, y1)
    if len(die) > 4:
        inside = [p for p in die if p[0] > notch[0] + 1e-3 and p[1] > notch[1] + 1e-3]
        corner = (x1, y1) not in die
        report.item("outline", corner and not inside and len(die) == 6,
                    f"L shape of {len(die)} corners, notch from ({notch[0]:.1f}, {notch[1]:.1f})")
    else:
        report.item("outline", True, f"rectangle {x1 - x0:.1f} x {y1 - y0:.1f} um, notch held by the checks below")
    return notch


def check_utilization(report, design, lef, config, final=False):
    rows = 0.0
    for row in design["rows"]:
        site = lef["sites"].get(row[1])
        if not site:
            continue
        count = int(row[6]) * int(row[8])
        rows += count * site[0] * site[1]
    cells = 0.0
    for place in design["components"].values():
        cell = lef["cells"].get(place["cell"])
        if cell and "SPACER" not in cell["class"]:
            cells += cell["size"][0] * cell["size"][1]
    if rows == 0:
        report.item("utilization", False, "no rows")
        return
    measured = 100.0 * cells / rows
    if final:
        # the target sizes the floorplan, so a routed DEF, with its tree, repair and spare cells, is not held to it
        report.item("utilization", True, f"{measured:.1f}% of {rows:.0f} um2 in the final DEF, not judged; "
                    f"the target of {TILE_UTILIZATION:.0f} +- {UTILIZATION_TOLERANCE:.0f} holds at placement")
    else:
        report.item("utilization", abs(measured - TILE_UTILIZATION) <= UTILIZATION_TOLERANCE,
                    f"{measured:.1f}% of {rows:.0f} um2 (target {TILE_UTILIZATION:.0f} +- {UTILIZATION_TOLERANCE:.0f})")
    for key, scale in (("CORE_UTILIZATION", 1.0), ("TILE_UTILIZATION", 100.0)):
        if key in config:
            value = float(config[key]) * scale
            report.item(f"setting_{key}", abs(value - TILE_UTILIZATION) < 1e-6, config[key])


def pin_side(point, die):
    x0, y0, x1, y1 = bounds(die)
    gaps = {"west": abs(point[0] - x0), "east": abs(point[0] - x1),
            "south": abs(point[1] - y0), "north": abs(point[1] - y1)}
    side = min(gaps, key=gaps.get)
    return side if gaps[side] < 1.0 else "inside"


def signal_pins(layout):
    return {name: pin for name, pin in layout["pins"].items() if pin["use"] not in ("POWER", "GROUND")}


def block_macros(layout, lef):
    return {name: place for name, place in layout["components"].items()
            if lef["cells"].get(place["cell"], {}).get("class", "").startswith("BLOCK")}


def check_pins(report, level, design, west=()):
    wrong = []
    signal = signal_pins(design)
    for name, pin in sorted(signal.items()):
        if pin["at"] is None:
            wrong.append(f"{name} unplaced")
            continue
        side = pin_side(pin["at"], design["die"])
        if level == "tile":
            want = "west" if matches(name, EXCHANGE[:2]) else "east" if matches(name, EXCHANGE[2:]) else "north"
            if want != "north" and pin["layer"] != PIN_LAYER:
                wrong.append(f"{name} on {pin['layer']}")
        else:
            want = "west" if matches(name, TOP_WEST + list(west)) else "north" if matches(name, TOP_NORTH) else "none"
        if side != want:
            wrong.append(f"{name} {side}, not {want}")
    report.item("pin_sides", not wrong, f"{len(signal)} pins" + ("; " + ", ".join(wrong[:6]) if wrong else ""))

    if level != "tile":
        return
    unmatched = []
    for west, east in (("west_in", "east_out"), ("west_out", "east_in")):
        for name, pin in signal.items():
            if not name.startswith(west):
                continue
            twin = signal.get(east + name[len(west):])
            if twin is None or pin["at"] is None or twin["at"] is None or abs(pin["at"][1] - twin["at"][1]) > 1e-3:
                unmatched.append(name)
    count = sum(1 for name in signal if name.startswith(("west_in", "west_out")))
    report.item("exchange_offsets", not unmatched and count > 0,
                f"{count} west pins with east twins" + ("; unmatched " + ", ".join(unmatched[:6]) if unmatched else ""))


def check_pin_layers(report, design, pin_layers):
    wrong = []
    counts = []
    for pattern, layer in pin_layers:
        found = {name: pin for name, pin in design["pins"].items() if matches(name, [pattern])}
        counts.append(f"{sum(pin['layer'] == layer for pin in found.values())} of {len(found)} {pattern} on {layer}")
        if not found:
            wrong.append(f"no pin matches {pattern}")
        wrong += [f"{name} on {pin['layer']}" for name, pin in sorted(found.items()) if pin["layer"] != layer]
    report.item("pin_layers", not wrong, ", ".join(counts) + ("; " + ", ".join(wrong[:6]) if wrong else ""))


def check_reference(report, design, lef, reference_path):
    reference = read_def(reference_path)

    def same_point(a, b):
        return a is not None and b is not None and abs(a[0] - b[0]) < 1e-3 and abs(a[1] - b[1]) < 1e-3

    old, new = block_macros(reference, lef), block_macros(design, lef)
    wrong = [f"{name} missing" for name in sorted(set(old) - set(new))]
    wrong += [f"{name} added" for name in sorted(set(new) - set(old))]
    for name in sorted(set(old) & set(new)):
        was, now = old[name], new[name]
        if now["cell"] != was["cell"]:
            wrong.append(f"{name} is {now['cell']}, was {was['cell']}")
        elif not same_point(now["at"], was["at"]) or now["orient"] != was["orient"]:
            wrong.append(f"{name} at {now['at']} {now['orient']}, was {was['at']} {was['orient']}")
    report.item("reference_macros", bool(old) and not wrong,
                f"{len(old)} macros of {os.path.basename(reference_path)}"
                + ("; " + ", ".join(wrong[:6]) if wrong else " at their places and orientations"))

    old, new = signal_pins(reference), signal_pins(design)
    wrong = [f"{name} missing" for name in sorted(set(old) - set(new))]
    for name in sorted(set(old) & set(new)):
        was, now = old[name], new[name]
        was_side = pin_side(was["at"], reference["die"]) if was["at"] else None
        now_side = pin_side(now["at"], design["die"]) if now["at"] else None
        if now["layer"] != was["layer"] or now_side != was_side:
            wrong.append(f"{name} {now_side} on {now['layer']}, was {was_side} on {was['layer']}")
        elif not same_point(now["at"], was["at"]):
            distance = abs(now["at"][0] - was["at"][0]) + abs(now["at"][1] - was["at"][1])
            wrong.append(f"{name} moved {distance:.2f} um along its edge")
    added = sorted(set(new) - set(old))
    detail = f"{len(old)} signal pins of {os.path.basename(reference_path)}"
    detail += "; " + ", ".join(wrong[:6]) if wrong else " at their places on their edges and layers"
    if added:
        detail += f", {len(added)} new: " + ", ".join(added[:6])
    report.item("reference_pins", bool(old) and not wrong, detail)


def check_notch(report, notch, design, lef):
    found = []
    for name, place in design["components"].items():
        cell = lef["cells"].get(place["cell"])
        if cell and place["at"] and overlaps(footprint(place, cell), notch):
            found.append(f"cell {name}")
    for name, pin in design["pins"].items():
        if pin["at"] and notch[0] < pin["at"][0] < notch[2] and notch[1] < pin["at"][1] < notch[3]:
            found.append(f"pin {name}")
    for kind in ("nets", "special"):
        for name, net in design[kind].items():
            for layer, width, points in net["wires"]:
                for a, b in zip(points, points[1:] or points):
                    box = (min(a[0], b[0]) - width / 2, min(a[1], b[1]) - width / 2,
                           max(a[0], b[0]) + width / 2, max(a[1], b[1]) + width / 2)
                    if overlaps(box, notch) or (a == b and notch[0] < a[0] < notch[2] and notch[1] < a[1] < notch[3]):
                        found.append(f"wire {name} on {layer}")
                        break
    report.item("notch", not found, f"({notch[0]:.1f}, {notch[1]:.1f}) to ({notch[2]:.1f}, {notch[3]:.1f})"
                + ("; " + ", ".join(sorted(set(found))[:6]) if found else " is empty"))


def check_macros(report, design, lef, notch):
    macros = block_macros(design, lef)
    x0, y0, x1, y1 = bounds(design["die"])
    grid = lef["grid"]
    wrong = []
    boxes = {}
    for name, place in sorted(macros.items()):
        if place["status"] not in ("FIXED", "PLACED") or place["at"] is None:
            wrong.append(f"{name} unplaced")
            continue
        box = footprint(place, lef["cells"][place["cell"]])
        boxes[name] = box
        if box[0] < x0 or box[1] < y0 or box[2] > x1 or box[3] > y1 or (notch and overlaps(box, notch)):
            wrong.append(f"{name} outside the die")
        if any(abs(value / grid - round(value / grid)) > 1e-6 for value in place["at"]):
            wrong.append(f"{name} off the grid")
    names = sorted(boxes)
    for i, first in enumerate(names):
        for second in names[i + 1:]:
            if overlaps(boxes[first], boxes[second]):
                wrong.append(f"{first} over {second}")
    report.item("macros", not wrong, f"{len(macros)} placed" + ("; " + ", ".join(wrong[:6]) if wrong else ""))
    return macros


def check_sram_pairs(report, design, macros):
    srams = {name: place for name, place in macros.items() if place["cell"] == SRAM and place["at"]}
    wrong = [f"{name} {place['orient']}" for name, place in srams.items() if place["orient"] not in ("N", "FS")]
    upright = {name: place for name, place in srams.items() if place["orient"] == "N"}
    mirrored = {name: place for name, place in srams.items() if place["orient"] == "FS"}
    taken = set()
    for name, place in sorted(mirrored.items(), key=lambda item: item[1]["at"]):
        above = [(other["at"][1], other_name) for other_name, other in upright.items()
                 if other_name not in taken and abs(other["at"][0] - place["at"][0]) < 1e-3
                 and other["at"][1] > place["at"][1]]
        if not above:
            wrong.append(f"{name} has no R0 partner above")
            continue
        taken.add(min(above)[1])
    # an unpaired R0 is allowed only at the foot of its column, where its pins face the band below
    single = []
    for name, place in sorted(upright.items()):
        if name in taken:
            continue
        below = [other_name for other_name, other in srams.items()
                 if abs(other["at"][0] - place["at"][0]) < 1e-3 and other["at"][1] < place["at"][1]]
        if below:
            wrong.append(f"{name} has no MX partner below")
        else:
            single.append(name)
    report.item("sram_pairs", bool(srams) and not wrong,
                f"{len(taken)} pairs, {len(single)} single at a column foot"
                + ("; " + ", ".join(wrong[:6]) if wrong else ""))


def check_tile_channels(report, macros, lef):
    tiles = sorted((footprint(place, lef["cells"][place["cell"]]), name) for name, place in macros.items()
                   if place["cell"] == "ddn_tile" and place["at"])
    wrong = []
    gaps = []
    for (left, left_name), (right, right_name) in zip(tiles, tiles[1:]):
        gap = right[0] - left[2]
        gaps.append(gap)
        if abs(right[1] - left[1]) > 1e-3:
            wrong.append(f"{right_name} not in line with {left_name}")
        if gap < 0 or gap > TILE_CHANNEL_LIMIT + 1e-6:
            wrong.append(f"{left_name} to {right_name} {gap:.2f} um")
    detail = f"{len(tiles)} tiles in a row, channels " + ", ".join(f"{gap:.2f}" for gap in gaps) + " um"
    report.item("tile_channels", len(tiles) == TILES and not wrong, detail + ("; " + ", ".join(wrong) if wrong else ""))


def check_supplies(report, design, lef):
    explicit, wildcard = set(), {}
    for name, net in design["special"].items():
        for instance, pin in net["pins"]:
            if instance == "*":
                wildcard[pin] = net["use"]
            else:
                explicit.add((instance, pin))
    loose = []
    for name, place in design["components"].items():
        cell = lef["cells"].get(place["cell"])
        if not cell:
            continue
        for pin, info in cell["pins"].items():
            if info["use"] in ("POWER", "GROUND") and (name, pin) not in explicit and wildcard.get(pin) != info["use"]:
                loose.append(f"{name}/{pin}")
    unrouted = [name for name, net in design["special"].items()
                if net["use"] in ("POWER", "GROUND") and not net["wires"]]
    report.item("supplies", not loose and not unrouted and bool(design["special"]),
                f"{len(design['special'])} supply nets" + ("; unconnected " + ", ".join(loose[:6]) if loose else "")
                + ("; no grid on " + ", ".join(unrouted) if unrouted else ""))


def check_layers(report, level, design, lef, config):
    order = lef["layers"]
    limit = {"signal": order.index(TOP_LAYER[level]), "supply": order.index(SUPPLY_LAYER[level])}
    above = set()
    for kind, nets in (("signal", design["nets"]), ("supply", design["special"])):
        for name, net in nets.items():
            for layer, _, _ in net["wires"]:
                if layer in order and order.index(layer) > limit[kind]:
                    above.add(f"{name} on {layer}")
    for name, pin in design["pins"].items():
        kind = "supply" if pin["use"] in ("POWER", "GROUND") else "signal"
        if pin["layer"] in order and order.index(pin["layer"]) > limit[kind]:
            above.add(f"pin {name} on {pin['layer']}")
    report.item("routing_layers", not above, f"signals to {TOP_LAYER[level]}, supplies to {SUPPLY_LAYER[level]}"
                + ("; " + ", ".join(sorted(above)[:6]) if above else ""))
    if "MAX_ROUTING_LAYER" in config:
        report.item("setting_MAX_ROUTING_LAYER", config["MAX_ROUTING_LAYER"] == TOP_LAYER[level],
                    config["MAX_ROUTING_LAYER"])


def check_chains(report, design, lef, used=None):
    nets = design["nets"]
    components = design["components"]
    driver, net_of = {}, {}
    for name, net in nets.items():
        for instance, pin in net["pins"]:
            net_of[(instance, pin)] = name
            if instance == "PIN":
                if design["pins"].get(pin, {}).get("direction") == "INPUT":
                    driver[name] = ("PIN", pin)
                continue
            cell = lef["cells"].get(components.get(instance, {}).get("cell"), {"pins": {}})
            if cell["pins"].get(pin, {}).get("direction") == "OUTPUT":
                driver[name] = (instance, pin)

    def single_input(instance):
        cell = lef["cells"][components[instance]["cell"]]
        inputs = [p for p, info in cell["pins"].items() if info["direction"] == "INPUT" and info["use"] == "SIGNAL"]
        return inputs[0] if len(inputs) == 1 else None

    def source(net):
        """The flop or port behind a net, through buffers and inverters."""
        for _ in range(64):
            origin = driver.get(net)
            if origin is None or origin[0] == "PIN":
                return origin
            instance = origin[0]
            cell = components[instance]["cell"]
            if FLOP.match(cell):
                return origin
            pin = single_input(instance) if PASS_THROUGH.match(cell) else None
            if pin is None:
                return origin
            net = net_of.get((instance, pin))
        return None

    def clock_root(instance):
        net = net_of.get((instance, "CLK"))
        for _ in range(64):
            origin = driver.get(net)
            if origin is None:
                return None
            if origin[0] == "PIN":
                return origin[1]
            cell = components[origin[0]]["cell"]
            pin = "CLK" if CLOCK_GATE.match(cell) else single_input(origin[0])
            if pin is None:
                return f"{origin[0]} ({cell})"
            net = net_of.get((origin[0], pin))
        return None

    flops = [name for name, place in components.items() if SCAN_FLOP.match(place["cell"])]
    plain = [name for name, place in components.items() if FLOP.match(place["cell"]) and not SCAN_FLOP.match(place["cell"])]
    after, head = {}, {}
    for flop in flops:
        origin = source(net_of.get((flop, "SCD")))
        if origin is None:
            continue
        if origin[0] == "PIN" and origin[1].startswith("scan_in"):
            head[flop] = origin[1]
        elif origin[0] != "PIN" and SCAN_FLOP.match(components[origin[0]]["cell"]):
            after[origin[0]] = flop
    if not head:
        report.item("scan_chains", True, f"not stitched yet ({len(flops)} scan flops, {len(plain)} others)")
        return
    wrong = []
    lengths = []
    seen = set()
    roots = set()
    for flop, port in sorted(head.items(), key=lambda item: item[1]):
        chain = [flop]
        while chain[-1] in after and len(chain) <= len(flops):
            chain.append(after[chain[-1]])
        seen.update(chain)
        clocks = {clock_root(member) for member in chain}
        roots |= clocks
        lengths.append(len(chain))
        if len(chain) > CHAIN_LIMIT:
            wrong.append(f"{port} has {len(chain)} flops")
        if len(clocks) != 1:
            wrong.append(f"{port} mixes clocks {', '.join(sorted(str(c) for c in clocks))}")
    # spare flops stay off the chains until a change links them
    spares = {flop for flop in flops if flop.startswith("spare_")}
    linked = spares & set(used or ())
    if (spares - linked) & seen:
        wrong.append(f"{len((spares - linked) & seen)} spare flops on a chain")
    if linked - seen:
        wrong.append(f"{len(linked - seen)} used spare flops on no chain ({', '.join(sorted(linked - seen)[:3])})")
    missing = len(flops) - len(seen | spares)
    if missing:
        wrong.append(f"{missing} scan flops on no chain")
    if plain:
        wrong.append(f"{len(plain)} flops without scan")
    report.item("scan_chains", not wrong, f"{len(lengths)} chains of {min(lengths)} to {max(lengths)} flops"
                f" on {', '.join(sorted(str(root) for root in roots))}"
                + (f", {len(linked)} used spare flops on chains" if used is not None else "")
                + (f", {len(spares - linked)} spare flops on none" if spares else "")
                + ("; " + ", ".join(wrong[:6]) if wrong else ""))


# abstract

def read_outline(path):
    """The outline that a DEF's DIEAREA and layer blockages give, in microns, with the notch (the
    north-east corner blocked on every blocked layer, or None) and how the outline was found."""
    scale, die, blocked = 1000.0, [], {}
    inside = False
    with open(path) as handle:
        for line in handle:
            words = line.replace("(", " ( ").replace(")", " ) ").split()
            if words[:2] == ["UNITS", "DISTANCE"]:
                scale = float(words[3])
            elif words[:1] == ["DIEAREA"]:
                numbers = [int(word) / scale for word in words if re.fullmatch(r"-?\d+", word)]
                die = list(zip(numbers[0::2], numbers[1::2]))
            elif words[:1] == ["BLOCKAGES"]:
                inside = True
            elif words[:2] == ["END", "BLOCKAGES"] or words[:1] in (["SPECIALNETS"], ["NETS"]):
                break
            elif inside and words[:2] == ["-", "LAYER"] and "RECT" in words:
                numbers = [int(word) / scale for word in words if re.fullmatch(r"-?\d+", word)]
                blocked.setdefault(tuple(numbers[:4]), set()).add(words[2])
    if len(die) > 2:
        return die, None, "DIEAREA polygon"
    (x0, y0), (x1, y1) = die
    layers = set().union(*blocked.values()) if blocked else set()
    for notch, on in blocked.items():
        bx0, by0, bx1, by1 = notch
        if on == layers and bx1 == x1 and by1 == y1:
            return ([(x0, y0), (x1, y0), (x1, by0), (bx0, by0), (bx0, y1), (x0, y1)], notch,
                    f"DIEAREA rectangle less the corner blocked on {len(layers)} layers")
    return [(x0, y0), (x1, y0), (x1, y1), (x0, y1)], None, "DIEAREA rectangle"


def read_abstract(path):
    """SIZE and the shapes of the first macro of a LEF: (owner, layer, points), owner a pin name or OBS."""
    with open(path) as handle:
        tokens = "\n".join(line.split("#")[0] for line in handle).replace(";", " ; ").split()
    start = tokens.index("MACRO")
    name = tokens[start + 1]
    size, shapes = None, []
    owner, layer = None, None
    index = start + 2
    while not (tokens[index] == "END" and tokens[index + 1] == name):
        word = tokens[index]
        if word == "SIZE" and owner is None:
            size = (float(tokens[index + 1]), float(tokens[index + 3]))
        elif word == "PIN":
            owner = tokens[index + 1]
        elif word == "OBS":
            owner = "OBS"
        elif word == "LAYER" and tokens[index + 2] == ";":
            layer = tokens[index + 1]
        elif word in ("RECT", "POLYGON"):
            end = tokens.index(";", index)
            numbers = [float(value) for value in tokens[index + 1:end] if value != "MASK"]
            points = list(zip(numbers[0::2], numbers[1::2]))
            if word == "RECT":
                (x0, y0), (x1, y1) = points
                points = [(x0, y0), (x1, y0), (x1, y1), (x0, y1)]
            shapes.append((owner, layer, points))
            index = end
        index += 1
    return name, size, shapes


def region(polygons, dbu):
    import klayout.db as db
    result = db.Region()
    for points in polygons:
        result.insert(db.Polygon([db.Point(round(x / dbu), round(y / dbu)) for x, y in points]))
    return result.merged()


def read_boundary(path, top_name):
    """The merged boundary shapes (189/0 and 189/4) of the GDS's top cell itself, and the GDS's unit."""
    import klayout.db as db
    options = db.LoadLayoutOptions()
    options.create_other_layers = False
    for datatype in (0, 4):
        options.layer_map.map(db.LayerInfo(189, datatype), datatype)
    layout = db.Layout()
    layout.read(path, options)
    cell = layout.cell(top_name) or layout.top_cell()
    result = db.Region()
    for index in layout.layer_indexes():
        result += db.Region(cell.shapes(index))
    return result.merged(), layout.dbu


def describe(difference, dbu):
    boxes = [polygon.bbox() for polygon in difference.each()][:3]
    return ", ".join(f"({box.left * dbu:.2f}, {box.bottom * dbu:.2f}) to ({box.right * dbu:.2f}, {box.top * dbu:.2f})"
                     for box in boxes)


def check_abstract(def_path, lef_path, gds_path, pending=()):
    report = Report("abstract", set(pending))
    outline, _, source = read_outline(def_path)
    name, size, shapes = read_abstract(lef_path)
    x0, y0, x1, y1 = bounds(outline)
    report.item("size", size is not None and abs(size[0] - (x1 - x0)) < 1e-3 and abs(size[1] - (y1 - y0)) < 1e-3,
                f"{name} SIZE {size[0]:.2f} x {size[1]:.2f} um, die {x1 - x0:.2f} x {y1 - y0:.2f} um"
                if size else f"{name} has no SIZE")

    boundary, dbu = read_boundary(gds_path, name)
    expected = region([outline], dbu)
    overlap = region([points for owner, layer, points in shapes if owner == "OBS" and layer == "OVERLAP"], dbu)
    corners = sum(polygon.num_points() for polygon in overlap.each())
    if overlap.is_empty():
        report.item("outline_def", False, "no OVERLAP obstruction in the abstract")
        report.item("outline_gds", False, "no OVERLAP obstruction in the abstract")
    else:
        difference = overlap ^ expected
        report.item("outline_def", difference.is_empty(),
                    f"OVERLAP outline of {corners} corners, DEF outline of {len(outline)} from the {source}"
                    + (f"; differ at {describe(difference, dbu)}" if not difference.is_empty() else ""))
        difference = overlap ^ boundary
        report.item("outline_gds", not boundary.is_empty() and difference.is_empty(),
                    "no boundary on layer 189 in the GDS" if boundary.is_empty() else
                    f"OVERLAP outline, GDS boundary of {boundary.count()} polygon(s)"
                    + (f"; differ at {describe(difference, dbu)}" if not difference.is_empty() else ""))

    outside = {}
    for owner, layer, points in shapes:
        if layer == "OVERLAP":
            continue
        spill = region([points], dbu) - expected
        if not spill.is_empty():
            kind = "obstruction" if owner == "OBS" else "pin"
            outside.setdefault(f"{kind} {owner if owner != 'OBS' else ''} on {layer}".replace("  ", " "), spill)
    report.item("notch", not outside,
                f"{len(shapes)} pin and obstruction shapes within the outline" if not outside else
                f"{len(outside)} shape groups outside the outline: "
                + ", ".join(f"{key} at {describe(spill, dbu)}" for key, spill in list(outside.items())[:4]))
    report.close()
    return report


def check(level, def_path, lef_paths, config_paths, pending=(), final=False, used=None, west=(), pin_layers=(),
          reference=None):
    lef = read_lef(lef_paths)
    design = read_def(def_path)
    config = settings(config_paths)
    report = Report(level, set(pending))
    notch = check_outline(report, level, design)
    if level == "tile":
        check_utilization(report, design, lef, config, final)
    else:
        check_notch(report, notch, design, lef)
    check_pins(report, level, design, west)
    if pin_layers:
        check_pin_layers(report, design, pin_layers)
    macros = check_macros(report, design, lef, notch)
    if reference:
        check_reference(report, design, lef, reference)
    if level == "top":
        check_sram_pairs(report, design, macros)
        check_tile_channels(report, macros, lef)
    check_supplies(report, design, lef)
    check_layers(report, level, design, lef, config)
    check_chains(report, design, lef, used)
    report.close()
    return report


# self-test

TEST_LEF = """\
VERSION 5.8 ;
UNITS DATABASE MICRONS 1000 ; END UNITS
MANUFACTURINGGRID 0.005 ;
LAYER Metal1 TYPE ROUTING ; END Metal1
LAYER Metal2 TYPE ROUTING ; END Metal2
LAYER Metal3 TYPE ROUTING ; END Metal3
LAYER Metal4 TYPE ROUTING ; END Metal4
LAYER Metal5 TYPE ROUTING ; END Metal5
SITE CoreSite SIZE 0.48 BY 3.78 ; END CoreSite
MACRO sg13g2_sdfrbpq_1 CLASS CORE ; SIZE 16.8 BY 3.78 ;
  PIN Q DIRECTION OUTPUT ; USE SIGNAL ; END Q
  PIN CLK DIRECTION INPUT ; USE SIGNAL ; END CLK
  PIN SCD DIRECTION INPUT ; USE SIGNAL ; END SCD
  PIN VDD DIRECTION INOUT ; USE POWER ; END VDD
  PIN VSS DIRECTION INOUT ; USE GROUND ; END VSS
END sg13g2_sdfrbpq_1
"""

TEST_DEF = """\
VERSION 5.8 ;
DESIGN ddn_tile ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 40320 37800 ) ;
ROW row_0 CoreSite 5760 0 N DO 60 BY 1 STEP 480 0 ;
ROW row_1 CoreSite 5760 3780 FS DO 60 BY 1 STEP 480 0 ;
COMPONENTS 2 ;
- flop_a sg13g2_sdfrbpq_1 + PLACED ( 5760 0 ) N ;
- flop_b sg13g2_sdfrbpq_1 + PLACED ( 5760 3780 ) FS ;
END COMPONENTS
PINS 7 ;
- clk + NET clk + DIRECTION INPUT + USE SIGNAL + LAYER Metal2 ( -70 -300 ) ( 70 0 ) + PLACED ( 2000 37800 ) N ;
- west_in[0] + NET west_in[0] + DIRECTION INPUT + USE SIGNAL + LAYER Metal3 ( 0 -70 ) ( 300 70 ) + PLACED ( 0 10000 ) N ;
- east_out[0] + NET east_out[0] + DIRECTION OUTPUT + USE SIGNAL + LAYER Metal3 ( -300 -70 ) ( 0 70 ) + PLACED ( 40320 10000 ) N ;
- west_out[0] + NET west_out[0] + DIRECTION OUTPUT + USE SIGNAL + LAYER Metal3 ( 0 -70 ) ( 300 70 ) + PLACED ( 0 20000 ) N ;
- east_in[0] + NET east_in[0] + DIRECTION INPUT + USE SIGNAL + LAYER Metal3 ( -300 -70 ) ( 0 70 ) + PLACED ( 40320 20000 ) N ;
- scan_in[0] + NET scan_in[0] + DIRECTION INPUT + USE SIGNAL + LAYER Metal2 ( -70 -300 ) ( 70 0 ) + PLACED ( 4000 37800 ) N ;
- scan_out[0] + NET chain_1 + DIRECTION OUTPUT + USE SIGNAL + LAYER Metal2 ( -70 -300 ) ( 70 0 ) + PLACED ( 6000 37800 ) N ;
END PINS
SPECIALNETS 2 ;
- VDD ( * VDD ) + USE POWER + ROUTED Metal1 440 + SHAPE FOLLOWPIN ( 0 3780 ) ( 40320 3780 ) ;
- VSS ( * VSS ) + USE GROUND + ROUTED Metal1 440 + SHAPE FOLLOWPIN ( 0 0 ) ( 40320 0 ) ;
END SPECIALNETS
NETS 4 ;
- clk ( PIN clk ) ( flop_a CLK ) ( flop_b CLK ) + USE CLOCK ;
- scan_in[0] ( PIN scan_in[0] ) ( flop_a SCD ) + USE SIGNAL ;
- chain_0 ( flop_a Q ) ( flop_b SCD ) + USE SIGNAL ;
- chain_1 ( flop_b Q ) ( PIN scan_out[0] ) + USE SIGNAL ;
END NETS
END DESIGN
"""


TOP_LEF = f"""\
VERSION 5.8 ;
UNITS DATABASE MICRONS 1000 ; END UNITS
LAYER TopMetal1 TYPE ROUTING ; END TopMetal1
LAYER TopMetal2 TYPE ROUTING ; END TopMetal2
MACRO ddn_tile CLASS BLOCK ; SIZE 40 BY 40 ; END ddn_tile
MACRO {SRAM} CLASS BLOCK ; SIZE 40 BY 30 ; END {SRAM}
"""

TOP_DEF = f"""\
VERSION 5.8 ;
DESIGN ddn_top ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 300000 0 ) ( 300000 150000 ) ( 200000 150000 ) ( 200000 250000 ) ( 0 250000 ) ;
COMPONENTS 9 ;
- tile_0 ddn_tile + FIXED ( 20000 10000 ) N ;
- tile_1 ddn_tile + FIXED ( 80000 10000 ) N ;
- tile_2 ddn_tile + FIXED ( 140000 10000 ) N ;
- tile_3 ddn_tile + FIXED ( 200000 10000 ) N ;
- sram_west_0 {SRAM} + FIXED ( 20000 60000 ) N ;
- sram_west_1 {SRAM} + FIXED ( 20000 100000 ) FS ;
- sram_west_2 {SRAM} + FIXED ( 20000 170000 ) N ;
- sram_notch_0 {SRAM} + FIXED ( 240000 60000 ) FS ;
- sram_notch_1 {SRAM} + FIXED ( 240000 100000 ) N ;
END COMPONENTS
PINS 1 ;
- clk + NET clk + DIRECTION INPUT + USE SIGNAL + LAYER Metal2 ( -70 0 ) ( 70 300 ) + PLACED ( 0 200000 ) E ;
END PINS
SPECIALNETS 2 ;
- VDD ( * VDD ) + USE POWER + ROUTED Metal5 2000 + SHAPE STRIPE ( 0 55000 ) ( 200000 55000 ) ;
- VSS ( * VSS ) + USE GROUND + ROUTED Metal5 2000 + SHAPE STRIPE ( 0 140000 ) ( 200000 140000 ) ;
END SPECIALNETS
END DESIGN
"""


ABSTRACT_DEF = """\
VERSION 5.8 ;
DESIGN block ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 60000 0 ) ( 60000 30000 ) ( 40000 30000 ) ( 40000 50000 ) ( 0 50000 ) ;
END DESIGN
"""

ABSTRACT_LEF = """\
VERSION 5.8 ;
MACRO block
  CLASS BLOCK ;
  FOREIGN block 0 0 ;
  SIZE 60 BY 50 ;
  PIN a
    DIRECTION INPUT ;
    PORT
      LAYER Metal3 ;
        RECT 0 10 0.72 10.2 ;
    END
  END a
  PIN VDD
    USE POWER ;
    PORT
      LAYER Metal5 ;
        RECT 1 40 39 42 ;
        RECT 1 20 59 22 ;
    END
  END VDD
  OBS
    LAYER OVERLAP ;
      POLYGON 0 0 60 0 60 30 40 30 40 50 0 50 ;
    LAYER Metal1 ;
      RECT 1 1 59 29 ;
      RECT 1 29 39 49 ;
  END
END block
"""


def write_boundary(path, outline):
    import klayout.db as db
    layout = db.Layout()
    layout.dbu = 0.001
    cell = layout.create_cell("block")
    cell.shapes(layout.layer(189, 4)).insert(
        db.Polygon([db.Point(round(x * 1000), round(y * 1000)) for x, y in outline]))
    layout.write(path)


def self_test_abstract(folder):
    outline = [(0, 0), (60, 0), (60, 30), (40, 30), (40, 50), (0, 50)]
    blocked = "".join(f"    - LAYER {layer} RECT ( 40000 30000 ) ( 60000 50000 ) ;\n" for layer in ("Metal1", "Metal2"))
    rectangle_def = ABSTRACT_DEF.replace(
        "DIEAREA ( 0 0 ) ( 60000 0 ) ( 60000 30000 ) ( 40000 30000 ) ( 40000 50000 ) ( 0 50000 ) ;",
        "DIEAREA ( 0 0 ) ( 60000 50000 ) ;\nBLOCKAGES 2 ;\n" + blocked + "END BLOCKAGES")
    # the rectangular abstract: no outline, the notch obstructed, a supply strap across it
    rectangle_lef = (ABSTRACT_LEF
                     .replace("    LAYER OVERLAP ;\n      POLYGON 0 0 60 0 60 30 40 30 40 50 0 50 ;\n", "")
                     .replace("RECT 1 40 39 42 ;", "RECT 1 40 59 42 ;")
                     .replace("RECT 1 29 39 49 ;", "RECT 1 29 39 49 ;\n      RECT 40 30 60 50 ;"))
    paths = {}
    for name, text in (("block.def", ABSTRACT_DEF), ("rectangle.def", rectangle_def), ("good.lef", ABSTRACT_LEF),
                       ("rectangle.lef", rectangle_lef)):
        paths[name] = os.path.join(folder, name)
        with open(paths[name], "w") as handle:
            handle.write(text)
    paths["block.gds"] = os.path.join(folder, "block.gds")
    write_boundary(paths["block.gds"], outline)
    failed = {}
    for case, def_name, lef_name in (("good block", "block.def", "good.lef"),
                                     ("good block, rectangular DIEAREA", "rectangle.def", "good.lef"),
                                     ("rectangular abstract", "block.def", "rectangle.lef")):
        print(f"-- {case}")
        failed[case] = set(check_abstract(paths[def_name], paths[lef_name], paths["block.gds"]).failed)
    expected = {"outline_def", "outline_gds", "notch"}
    ok = not failed["good block"] and not failed["good block, rectangular DIEAREA"] \
        and failed["rectangular abstract"] == expected
    print(f"abstract self-test {'passed' if ok else 'failed'}: good block failed "
          f"{sorted(failed['good block'] | failed['good block, rectangular DIEAREA']) or 'nothing'}, "
          f"rectangular abstract failed {sorted(failed['rectangular abstract'])}, expected {sorted(expected)}")
    return ok


def self_test_top(folder):
    # the bad top: the lower SRAM under the notch turned upright, so the one above it stands unpaired
    bad = TOP_DEF.replace("( 240000 60000 ) FS", "( 240000 60000 ) N")
    paths = {}
    for name, text in (("cells.lef", TEST_LEF), ("top.lef", TOP_LEF), ("top.def", TOP_DEF), ("bad_top.def", bad)):
        paths[name] = os.path.join(folder, name)
        with open(paths[name], "w") as handle:
            handle.write(text)
    lefs = [paths["cells.lef"], paths["top.lef"]]
    print("-- good top")
    good_failed = check("top", paths["top.def"], lefs, []).failed
    print("-- bad top")
    bad_failed = set(check("top", paths["bad_top.def"], lefs, []).failed)
    expected = {"sram_pairs"}
    ok = not good_failed and bad_failed == expected
    print(f"top self-test {'passed' if ok else 'failed'}: good top failed {good_failed or 'nothing'}, "
          f"bad top failed {sorted(bad_failed)}, expected {sorted(expected)}")
    return ok


def self_test():
    # the bad tile: rows twice as long, one exchange pin moved to the north edge, the clock on Metal5
    bad = (TEST_DEF
           .replace("DO 60 BY 1", "DO 120 BY 1")
           .replace("PLACED ( 0 10000 ) N ;", "PLACED ( 1000 37800 ) N ;")
           .replace("+ USE CLOCK ;", "+ USE CLOCK + ROUTED Metal5 ( 2000 37800 ) ( 2000 3000 ) ;"))
    expected = {"utilization", "pin_sides", "exchange_offsets", "routing_layers"}
    with tempfile.TemporaryDirectory() as folder:
        paths = {}
        for name, text in (("cells.lef", TEST_LEF), ("good.def", TEST_DEF), ("bad.def", bad)):
            paths[name] = os.path.join(folder, name)
            with open(paths[name], "w") as handle:
                handle.write(text)
        print("-- good tile")
        good_failed = check("tile", paths["good.def"], [paths["cells.lef"]], []).failed
        print("-- bad tile")
        bad_failed = set(check("tile", paths["bad.def"], [paths["cells.lef"]], []).failed)
        abstract_ok = self_test_abstract(folder)
        top_ok = self_test_top(folder)
    ok = not good_failed and bad_failed == expected
    print(f"self-test {'passed' if ok else 'failed'}: good tile failed {good_failed or 'nothing'}, "
          f"bad tile failed {sorted(bad_failed)}, expected {sorted(expected)}")
    return 0 if ok and abstract_ok and top_ok else 1


def main():
    parser = argparse.ArgumentParser(description=__doc__, formatter_class=argparse.RawDescriptionHelpFormatter)
    parser.add_argument("level", nargs="?", choices=("tile", "top", "abstract"))
    parser.add_argument("def_path", nargs="?", metavar="PLACED.def")
    parser.add_argument("--lef", action="append", default=[])
    parser.add_argument("--config", action="append", default=[])
    parser.add_argument("--abstract", metavar="BLOCK.lef")
    parser.add_argument("--gds", metavar="BLOCK.gds")
    parser.add_argument("--pending", default="signoff/pending")
    parser.add_argument("--final", action="store_true", help="a routed DEF: report the tile's utilization only")
    parser.add_argument("--used", metavar="FILE", help="spares that a change uses (name master function), "
                        "whose flops must stand on a chain")
    parser.add_argument("--west", action="append", default=[], metavar="PATTERN",
                        help="a further top port that belongs on the west edge")
    parser.add_argument("--pin-layer", action="append", nargs=2, default=[], metavar=("PATTERN", "LAYER"),
                        help="pins matching PATTERN must stand on LAYER, and one pin at least must match")
    parser.add_argument("--reference", metavar="DEF", help="an earlier layout whose macros and signal pins "
                        "the design keeps")
    parser.add_argument("--self-test", action="store_true")
    args = parser.parse_args()
    if args.self_test:
        return self_test()
    if not args.level or not args.def_path:
        parser.error("give a level and a DEF, or --self-test")
    if args.level == "abstract":
        missing = [path for path in (args.def_path, args.abstract, args.gds) if not path or not os.path.exists(path)]
        if missing:
            print(f"FAIL abstract: give a DEF, --abstract and --gds that exist, not {missing}")
            return 1
        report = check_abstract(args.def_path, args.abstract, args.gds, read_pending(args.pending))
        verdict = "FAIL" if report.failed else "OPEN" if report.open else "PASS"
        print(f"{verdict} abstract {args.abstract}: {len(report.failed)} checks failed, {len(report.open)} pending")
        return 1 if report.failed else 0
    lefs = args.lef or [os.path.join(KIT, "sg13g2_tech.lef"), os.path.join(KIT, "sg13g2_stdcell.lef"),
                        os.path.join(KIT, SRAM + ".lef")] + (["build/tile/ddn_tile.lef"] if args.level == "top" else [])
    missing = [path for path in [args.def_path] + lefs + args.config + ([args.reference] if args.reference else [])
               if not os.path.exists(path)]
    if missing:
        print(f"FAIL floorplan of {args.level}: no file {', '.join(missing)}")
        return 1
    used = None
    if args.used:
        with open(args.used) as handle:
            used = {line.split()[0] for line in handle.read().splitlines()[1:] if line.strip()}
    report = check(args.level, args.def_path, lefs, args.config, read_pending(args.pending), args.final, used,
                   args.west, args.pin_layer, args.reference)
    verdict = "FAIL" if report.failed else "OPEN" if report.open else "PASS"
    print(f"{verdict} floorplan of {args.level}: {len(report.failed)} checks failed, {len(report.open)} pending")
    return 1 if report.failed else 0


if __name__ == "__main__":
    sys.exit(main())
