#!/usr/bin/env python3
"""The nets that share a coupling capacitance with a changed net in any of the given SPEF files.

usage: neighbours.py CHANGED_NETS OUT SPEF...

A coupling node is a net's own node (NET:N) or a cell pin (INSTANCE:PIN), which is taken to the net that
lists the pin. Changed nets are left out of the list. A SPEF without a name map or a coupling section fails.
"""

import sys


def read_spef(path):
    names = {}
    pin_net = {}
    couplings = []
    section = None
    net = None
    seen_caps = False
    with open(path) as spef:
        for line in spef:
            words = line.split()
            if not words:
                continue
            head = words[0]
            if head == "*NAME_MAP":
                section = "map"
                continue
            if head == "*D_NET":
                section = "conn"
                net = words[1]
                continue
            if head in ("*CONN", "*RES", "*END", "*PORTS"):
                section = {"*CONN": "conn", "*RES": None, "*END": None, "*PORTS": None}[head]
                continue
            if head == "*CAP":
                section = "cap"
                seen_caps = True
                continue
            if section == "map" and head.startswith("*") and len(words) == 2:
                names[head] = words[1]
            elif section == "conn" and head == "*I":
                pin_net[words[1]] = net
            elif section == "cap" and len(words) == 4 and float(words[3]) > 0:
                couplings.append((net, words[1], words[2]))
    if not names or not seen_caps:
        sys.exit(f"neighbours: {path} has no name map or no capacitance section")
    return names, pin_net, couplings


def main():
    changed_path, out_path, *spefs = sys.argv[1:]
    changed = {line.strip().replace("\\", "") for line in open(changed_path) if line.strip()}
    found = set()
    for path in spefs:
        names, pin_net, couplings = read_spef(path)

        def net_name(key):
            return names.get(key, key).replace("\\", "")

        def node_net(node):
            if node in pin_net:
                return net_name(pin_net[node])
            base, _, suffix = node.rpartition(":")
            if base and suffix.isdigit():
                return net_name(base)
            return None

        for owner, first, second in couplings:
            nets = {net_name(owner), node_net(first), node_net(second)} - {None}
            if nets & changed:
                found.update(nets - changed)
    with open(out_path, "w") as out:
        out.write("\n".join(sorted(found)) + ("\n" if found else ""))
    print(f"neighbours: {len(found)} nets coupled to {len(changed)} changed nets")


if __name__ == "__main__":
    main()
