#!/usr/bin/env python3
"""usage: model_accuracy.py DATA OUT.rst [--limit NS] [--corners slow typ fast]
         [--model NAME] [--tile-spef NAME] [--top-spef NAME] [--sdc NAME] [--scale CORNER=FACTOR...]

DATA holds paths_CORNER.tsv from the flat view of scripts/flat_timing.tcl (FLAT_PATHS).
"""

import argparse
import csv
import os
import sys

SIDES = {"max": "setup", "min": "hold"}


def read_paths(path):
    rows = []
    with open(path) as handle:
        for fields in csv.reader(handle, delimiter="\t"):
            tile, port, direction, side, model, flat, difference = fields[:7]
            model_start, model_end, flat_start, flat_end = (fields[7:11] + [""] * 4)[:4]
            rows.append({"tile": tile, "port": port, "direction": direction, "side": side,
                         "model": float(model) if model else None, "flat": float(flat) if flat else None,
                         "difference": float(difference) if difference else None,
                         "start": flat_start or model_start, "end": flat_end or model_end})
    return rows


def ps(value):
    return f"{value * 1000:+.1f}"


def table(header, rows, widths):
    lines = [".. list-table::", "   :header-rows: 1", f"   :widths: {' '.join(str(width) for width in widths)}", ""]
    for row in [header] + rows:
        lines.append(f"   * - {row[0]}")
        lines += [f"     - {cell}" for cell in row[1:]]
    return lines + [""]


def literal(name):
    return f"``{name.replace('{corner}', '<corner>')}``" if name else "none"


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("data")
    parser.add_argument("out")
    parser.add_argument("--limit", type=float, default=0.100)
    parser.add_argument("--corners", nargs="+", default=["slow", "typ", "fast"])
    parser.add_argument("--model", default="ddn_tile_{corner}.lib")
    parser.add_argument("--tile-spef", default="ddn_tile_{corner}.spef")
    parser.add_argument("--top-spef", default="ddn_top_{corner}.spef")
    parser.add_argument("--sdc", default="ddn_top_func_{corner}.sdc")
    parser.add_argument("--scale", nargs="+", default=["slow=1.12", "typ=1", "fast=0.88"], metavar="CORNER=FACTOR")
    args = parser.parse_args()

    results = {}
    missing = []
    for corner in args.corners:
        path = os.path.join(args.data, f"paths_{corner}.tsv")
        rows = read_paths(path) if os.path.exists(path) else []
        if not any(row["difference"] is not None for row in rows):
            missing.append(corner)
            continue
        results[corner] = rows

    tiles = sorted({row["tile"] for rows in results.values() for row in rows})
    limit_ps = args.limit * 1000
    lines = ["Tile model accuracy", "===================", ""]
    lines += [
        f"The top holds {len(tiles)} instances of ddn_tile. Each path that crosses a tile's boundary is timed twice "
        "at every corner: once with the tile's Liberty model in place of each instance, and once flat, with the "
        "tile's own netlist and extracted parasitics in every instance. The model's slack must lie within "
        f"{limit_ps:.0f} ps of the flat slack on every boundary path at every corner.", ""]

    lines += ["Results", "-------", ""]
    summary = []
    over = {}
    for corner in args.corners:
        if corner in missing:
            summary.append([corner, "no data", "", "", "", "", ""])
            continue
        rows = results[corner]
        compared = [row for row in rows if row["difference"] is not None]
        largest = max(compared, key=lambda row: abs(row["difference"]))
        mean_abs = sum(abs(row["difference"]) for row in compared) / len(compared)
        mean = sum(row["difference"] for row in compared) / len(compared)
        over[corner] = [row for row in compared if abs(row["difference"]) > args.limit]
        one_sided = len(rows) - len(compared)
        summary.append([corner, str(len(compared)), ps(largest["difference"]), f"{mean_abs * 1000:.1f}",
                        ps(mean), str(len(over[corner])), str(one_sided)])
    lines += ["Differences are flat slack less model slack, in ps; a negative one means that the model is "
              "optimistic.", ""]
    lines += table(["Corner", "Paths compared", "Largest difference", "Mean of magnitudes", "Mean",
                    f"Over {limit_ps:.0f} ps", "Timed in one view only"], summary, [10, 14, 14, 14, 10, 10, 14])

    for corner in args.corners:
        if corner in missing:
            lines += [f"The {corner} corner has no data in {literal(os.path.join(args.data, f'paths_{corner}.tsv'))}.",
                      ""]
            continue
        rows = results[corner]
        compared = sorted((row for row in rows if row["difference"] is not None),
                          key=lambda row: -abs(row["difference"]))
        title = f"Largest differences at the {corner} corner"
        lines += [title, "-" * len(title), ""]
        lines += table(["Port", "Check", "Model", "Flat", "Difference", "Start point", "End point"],
                       [[literal(f"{row['tile']}/{row['port']}"), SIDES[row["side"]], f"{row['model']:.3f}",
                         f"{row['flat']:.3f}", ps(row["difference"]), literal(row["start"]), literal(row["end"])]
                        for row in compared[:10]], [18, 6, 7, 7, 9, 27, 27])
        lines += ["Slacks are in ns, differences in ps; start and end points are those of the flat path.", ""]
        one_sided = [row for row in rows if row["difference"] is None]
        model_only = [row for row in one_sided if row["model"] is not None]
        flat_only = [row for row in one_sided if row["flat"] is not None]
        for group, view in ((model_only, "the model"), (flat_only, "the flat netlist")):
            if not group:
                continue
            ports = sorted({row["port"].split("[")[0] for row in group})
            lines += [f"{len(group)} paths are timed by {view} only, on the port{'s' if len(ports) > 1 else ''} "
                      + ", ".join(literal(port) for port in ports) + "."]
            if group is model_only:
                lines += ["A model has no view of the case analysis inside an instance, so it keeps arcs "
                          "that the flat netlist holds constant."]
            lines += [""]

    lines += ["Method", "------", ""]
    lines += [
        "Both views time the routed top in functional mode at one corner a session, with that corner's cell and "
        f"SRAM libraries, that corner's hand-off constraints {literal(args.sdc)} and propagated clocks. Those "
        "constraints tie each port budget to a fixed register of the top, so that both views measure the top's "
        "ports from the same clock arrival.", "",
        "A boundary path is the worst path through a port of a tile instance, for setup (late) and for hold "
        "(early). Every signal port counts; the clock port does not. The model's slack is read at the model's pin, "
        "the flat slack at the hierarchical pin of the linked tile.", ""]
    method = [["Flat", "ddn_top netlist, with each tile instance linked to the ddn_tile netlist",
               f"{literal(args.top_spef)} for the top's nets; {literal(args.tile_spef)} for each of "
               + ", ".join(literal(tile) for tile in tiles) + ", read under the instance's own path"],
              ["Model", f"ddn_top netlist, with each tile instance bound to {literal(args.model)}",
               f"{literal(args.top_spef)} for the top's nets; inside the instances, the model's own arcs, "
               f"written from {literal(args.tile_spef)}"]]
    lines += table(["View", "Netlist", "Parasitics"], method, [8, 40, 52])
    factors = dict(item.split("=") for item in args.scale)
    scales = ", ".join(f"{corner} {factors[corner]}" for corner in args.corners if corner in factors)
    lines += [f"Here ``<corner>`` is one of {', '.join(args.corners)}. Each corner's parasitics come from one nominal "
              f"extraction, with capacitance scaled as sign-off scales it for that corner ({scales}). Each tile "
              "model is written at its corner from the tile's parasitics at that corner, in a session of its own.",
              ""]

    with open(args.out, "w") as handle:
        handle.write("\n".join(lines))

    failed = False
    for corner in args.corners:
        if corner in missing:
            print(f"model accuracy {corner}: FAIL, no boundary paths in {args.data}")
            failed = True
            continue
        line = summary[args.corners.index(corner)]
        print(f"model accuracy {corner}: {line[1]} paths, largest {line[2]} ps, mean of magnitudes {line[3]} ps, "
              f"{line[5]} over {limit_ps:.0f} ps")
        for row in over[corner][:5]:
            print(f"model accuracy {corner}: FAIL {row['tile']}/{row['port']} {SIDES[row['side']]} "
                  f"{ps(row['difference'])} ps")
        failed |= bool(over[corner])
    print(f"model accuracy: {'FAIL' if failed else 'pass'}, report in {args.out}")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
