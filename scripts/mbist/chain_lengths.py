#!/usr/bin/env python3
"""usage: chain_lengths.py TOP_CHAINS --tile TILE_CHAINS --tiles N --ports N --limit FLOPS

Lists the length of every scan port of the top from the chain reports of the top and of the tile
("chain N [clock C] length L first F last L", as the stitching writes them). Tile chain n of instance t
leaves through top port TILE_CHAINS * t + n, and the top's own chains are numbered after the tiles'. It
fails when a port has no chain or two, when a chain holds more than the limit, or on a line of either
report that it cannot read.
"""

import argparse
import re
import sys

CHAIN = re.compile(r"^chain (\d+) (?:clock (\S+) )?length (\d+) first (\S+) last (\S+)$")
KNOWN = [re.compile(r"^synchronizer (first stages|flops) \d+$")]


def read(path, wrong):
    chains = {}
    try:
        handle = open(path)
    except OSError as error:
        wrong.append(f"cannot read {path}: {error.strerror}")
        return chains
    with handle:
        for number, line in enumerate(handle, 1):
            text = line.strip()
            found = CHAIN.match(text)
            if found:
                chain, clock, length, first, last = found.groups()
                if int(chain) in chains:
                    wrong.append(f"{path}:{number}: chain {chain} given twice")
                chains[int(chain)] = (clock or "-", int(length))
            elif text and not any(pattern.match(text) for pattern in KNOWN):
                wrong.append(f"{path}:{number}: cannot read '{text[:60]}'")
    if not chains:
        wrong.append(f"no chain line in {path}")
    return chains


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("top")
    parser.add_argument("--tile", required=True)
    parser.add_argument("--tiles", type=int, required=True)
    parser.add_argument("--ports", type=int, required=True)
    parser.add_argument("--limit", type=int, required=True)
    args = parser.parse_args()

    wrong = []
    top = read(args.top, wrong)
    tile = read(args.tile, wrong)
    tile_chains = max(tile) + 1 if tile else 0

    ports = {}
    for instance in range(args.tiles):
        for chain, (clock, length) in tile.items():
            ports.setdefault(tile_chains * instance + chain, []).append((f"tile {instance} chain {chain}", clock, length))
    for chain, (clock, length) in top.items():
        ports.setdefault(chain, []).append((f"top chain {chain}", clock, length))

    print(f"{'port':>4} {'source':18} {'clock':6} {'flops':>6}")
    for port in range(args.ports):
        sources = ports.get(port, [])
        if not sources:
            wrong.append(f"scan port {port} has no chain")
            continue
        if len(sources) > 1:
            wrong.append(f"scan port {port} has {len(sources)} chains: " + ", ".join(source for source, _, _ in sources))
        for source, clock, length in sources:
            print(f"{port:4} {source:18} {clock:6} {length:6}")
            if length > args.limit:
                wrong.append(f"scan port {port} ({source}) holds {length} flops, more than {args.limit}")
    for port in sorted(set(ports) - set(range(args.ports))):
        wrong.append(f"chain on port {port}, beyond the {args.ports} scan ports")

    lengths = [length for port in range(args.ports) for _, _, length in ports.get(port, [])]
    if lengths:
        print(f"chain lengths: {len(lengths)} chains on {args.ports} ports, {min(lengths)} to {max(lengths)} flops "
              f"(limit {args.limit}), {sum(lengths)} in all")
    for failure in wrong:
        print(f"chain lengths: FAIL, {failure}")
    if not wrong:
        print("chain lengths: PASS")
    return 1 if wrong else 0


if __name__ == "__main__":
    sys.exit(main())
