#!/usr/bin/env python3
"""usage: chains.py BEFORE AFTER --limit FLOPS [--used FILE]

Puts the scan chains of two chain reports side by side ("chain N [clock C] length L first F last L", as
flow/eco/chains.tcl writes them after walking each chain in the database). It fails when a chain of
either report is missing from the other, changes its clock, loses flops or holds more than the limit,
or, with --used (name master function), when the flops added to the chains are not as many as the
spare scan flops that the change uses.
"""

import argparse
import re
import sys

CHAIN = re.compile(r"^chain (\d+) (?:clock (\S+) )?length (\d+) first (\S+) last (\S+)$")


def read(path):
    chains = {}
    with open(path) as handle:
        for line in handle:
            found = CHAIN.match(line.strip())
            if found:
                number, clock, length, first, last = found.groups()
                chains[int(number)] = (clock or "-", int(length), first, last)
    if not chains:
        sys.exit(f"chains: no chain line in {path}")
    return chains


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("before")
    parser.add_argument("after")
    parser.add_argument("--limit", type=int, required=True)
    parser.add_argument("--used")
    args = parser.parse_args()

    before = read(args.before)
    after = read(args.after)
    wrong = []
    print(f"{'chain':>5} {'clock':6} {'before':>7} {'after':>7} {'added':>6}")
    for number in sorted(set(before) | set(after)):
        if number not in before or number not in after:
            wrong.append(f"chain {number} is only in {args.after if number in after else args.before}")
            continue
        clock, length, _, _ = before[number]
        new_clock, new_length, first, last = after[number]
        print(f"{number:5} {new_clock:6} {length:7} {new_length:7} {new_length - length:+6}")
        if new_clock != clock:
            wrong.append(f"chain {number} was on {clock}, is on {new_clock}")
        if new_length < length:
            wrong.append(f"chain {number} lost {length - new_length} flops")
        if new_length > args.limit:
            wrong.append(f"chain {number} holds {new_length} flops, more than {args.limit}")

    added = sum(after[number][1] - before[number][1] for number in set(before) & set(after))
    summary = f"chains: {len(after)} chains of {min(c[1] for c in after.values())} to " \
              f"{max(c[1] for c in after.values())} flops (limit {args.limit}), {added} flops added"
    if args.used:
        with open(args.used) as handle:
            lines = handle.read().splitlines()
        flops = [line.split()[0] for line in lines[1:] if len(line.split()) > 1 and
                 line.split()[1].startswith("sg13g2_sdf")]
        summary += f", {len(flops)} spare scan flops used"
        if added != len(flops):
            wrong.append(f"{added} flops joined the chains, but the change uses {len(flops)} spare scan flops")
    print(summary)
    for failure in wrong:
        print(f"chains: FAIL, {failure}")
    if not wrong:
        print("chains: PASS")
    return 1 if wrong else 0


if __name__ == "__main__":
    sys.exit(main())
