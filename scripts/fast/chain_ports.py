#!/usr/bin/env python3
"""usage: chain_ports.py TOP_CHAINS --tile TILE_CHAINS --port-flops PORT_FLOPS --tiles N --ports N
                      --in-flops N --out-flops N --limit FLOPS --bench-top FILE --bench-tile FILE

Lengths of the top's scan ports where a chain that passes through a tile takes flops of the top beside
its ports. Tile chain n of instance t passes through top port TILE_CHAINS * t + n, and the top's own
chains are numbered after the tiles'. The chain reports are read as scripts/mbist/chain_lengths.py
reads them. The port flop report has a line for each flop,

  port flop in|out chain N scan_in|scan_out[N] INSTANCE/scan_in|scan_out[n]

and every tile port must have exactly --in-flops flops ahead of the tile and --out-flops behind it,
which count into the port's length. The check fails on a port with no chain, a chain over the limit,
a flop line whose port is not its tile chain's, or a line of any report that it cannot read.

The scan shift bench takes one length for each tile chain, for all instances alike. --bench-tile is
written with those port lengths and --bench-top with the top's own chains.
"""

import argparse
import collections
import os
import re
import sys

sys.path.insert(0, os.path.join(os.path.dirname(os.path.abspath(__file__)), "..", "mbist"))
import chain_lengths  # noqa: E402

PORT_FLOP = re.compile(r"^port flop (in|out) chain (\d+) scan_(in|out)\[(\d+)\] (\S+)/scan_(in|out)\[(\d+)\]$")
INDEX = re.compile(r"\d+")


def read_port_flops(path, wrong):
    flops = []
    try:
        handle = open(path)
    except OSError as error:
        wrong.append(f"cannot read {path}: {error.strerror}")
        return flops
    with handle:
        for number, line in enumerate(handle, 1):
            text = line.strip()
            found = PORT_FLOP.match(text)
            if not found:
                if text:
                    wrong.append(f"{path}:{number}: cannot read '{text[:60]}'")
                continue
            side, chain, port_side, port, instance, pin_side, pin = found.groups()
            if not side == port_side == pin_side or chain != port:
                wrong.append(f"{path}:{number}: flop {side} of chain {chain} stands at scan_{port_side}[{port}] "
                             f"and {instance}/scan_{pin_side}[{pin}]")
                continue
            flops.append((side, int(chain), instance, int(pin)))
    if not flops:
        wrong.append(f"no port flop line in {path}")
    return flops


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("top")
    parser.add_argument("--tile", required=True)
    parser.add_argument("--port-flops", required=True)
    parser.add_argument("--tiles", type=int, required=True)
    parser.add_argument("--ports", type=int, required=True)
    parser.add_argument("--in-flops", type=int, required=True)
    parser.add_argument("--out-flops", type=int, required=True)
    parser.add_argument("--limit", type=int, required=True)
    parser.add_argument("--bench-top", required=True)
    parser.add_argument("--bench-tile", required=True)
    args = parser.parse_args()

    wrong = []
    top = chain_lengths.read(args.top, wrong)
    tile = chain_lengths.read(args.tile, wrong)
    flops = read_port_flops(args.port_flops, wrong) if args.in_flops or args.out_flops else []
    tile_chains = max(tile) + 1 if tile else 0
    tile_ports = args.tiles * tile_chains
    if tile and sorted(tile) != list(range(tile_chains)):
        wrong.append(f"tile chains {sorted(tile)} are not numbered from 0 without a gap")

    # instances in the order of their numbers, strip[0] first
    instances = sorted({instance for _, _, instance, _ in flops},
                       key=lambda name: [int(number) for number in INDEX.findall(name)])
    if flops and len(instances) != args.tiles:
        wrong.append(f"port flops beside {len(instances)} tile instances, not {args.tiles}")
    counts = collections.Counter()
    for side, chain, instance, pin in flops:
        if instance in instances and chain != tile_chains * instances.index(instance) + pin:
            wrong.append(f"port flop {side} of chain {chain} stands at {instance} chain {pin}, "
                         f"which leaves through port {tile_chains * instances.index(instance) + pin}")
        counts[side, chain] += 1

    rows = []
    lengths = {}
    for port in range(args.ports):
        if port < tile_ports:
            instance, chain = divmod(port, tile_chains)
            ahead, behind = counts["in", port], counts["out", port]
            if (ahead, behind) != (args.in_flops, args.out_flops):
                wrong.append(f"scan port {port} has {ahead} top flops ahead of tile {instance} chain {chain} and "
                             f"{behind} behind it, not {args.in_flops} and {args.out_flops}")
            if port in top:
                wrong.append(f"the top's report gives chain {port}, which is tile {instance} chain {chain}")
            length = ahead + tile[chain][1] + behind
            rows.append((port, f"{ahead} + tile {instance} chain {chain} + {behind}", "clk", length))
        elif port in top:
            clock, length = top[port]
            rows.append((port, f"top chain {port}", clock, length))
        else:
            wrong.append(f"scan port {port} has no chain")
            continue
        lengths[port] = length
        if length > args.limit:
            wrong.append(f"scan port {port} ({rows[-1][1]}) holds {length} flops, more than {args.limit}")
    for port in sorted(set(top) - set(range(args.ports))):
        wrong.append(f"chain on port {port}, beyond the {args.ports} scan ports")
    for side, chain in sorted(set(counts)):
        if chain >= tile_ports:
            wrong.append(f"port flop {side} of chain {chain}, which passes through no tile")

    print(f"{'port':>4} {'source':28} {'clock':6} {'flops':>6}")
    for port, source, clock, length in rows:
        print(f"{port:4} {source:28} {clock:6} {length:6}")
    if lengths:
        print(f"chain ports: {len(lengths)} ports, {min(lengths.values())} to {max(lengths.values())} flops "
              f"(limit {args.limit}), {sum(lengths.values())} in all, {len(flops)} port flops beside "
              f"the {tile_ports} tile chains")

    # one length for each tile chain, as the bench applies it to every instance
    bench_tile = {}
    uneven = set()
    for port in range(min(tile_ports, args.ports)):
        chain = port % tile_chains
        if port in lengths and bench_tile.setdefault(chain, lengths[port]) != lengths[port] and chain not in uneven:
            uneven.add(chain)
            wrong.append(f"tile chain {chain} passes with {bench_tile[chain]} and {lengths[port]} flops in "
                         "different instances, which the shift bench cannot take")
    if not wrong:
        with open(args.bench_tile, "w") as handle:
            for chain in sorted(bench_tile):
                handle.write(f"chain {chain} length {bench_tile[chain]}\n")
        with open(args.bench_top, "w") as handle:
            for port in sorted(top):
                clock, length = top[port]
                handle.write(f"chain {port} clock {clock} length {length}\n")

    for failure in wrong:
        print(f"chain ports: FAIL, {failure}")
    if not wrong:
        print("chain ports: PASS")
    return 1 if wrong else 0


if __name__ == "__main__":
    sys.exit(main())
