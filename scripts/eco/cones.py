#!/usr/bin/env python3
"""Fan-in cones of an ECO's patch points, from the patched synthesis, for flow/eco/patch.tcl.

usage: cones.py SYNTH.v LIBERTY[,LIBERTY...] BASE.v POINTS OUT.tcl

POINTS holds one point a line: 'register NAME' (an instance of the synthesis) or 'output PORT'.
A cone stops at registers, clock gates, macros, ports, nets that the base netlist holds under the
same name, and nets whose words in a random simulation of both netlists, from the same words on
ports and register outputs, equal those of a net of the base. The equivalence run that follows
proves the result. Registers that the base does not hold are added whole.
"""

import hashlib
import re
import sys

INSTANCE = re.compile(r"^\s*(\S+)\s+(\\\S+|\S+)\s*\($")
GENERATED = re.compile(r"_\d+_")
CONNECTION = re.compile(r"\.(\w+)\(\s*(\\\S+\s|[^()\s]+)?\s*\)")


def unescape(name):
    name = name.strip()
    return name[1:] if name.startswith("\\") else name


def read_liberty(path):
    cells = {}
    cell = None
    pin = None
    output = False
    for line in open(path):
        match = re.match(r"\s*cell\s*\(\s*\"?([\w]+)\"?\s*\)", line)
        if match:
            cell = match.group(1)
            cells[cell] = {"outputs": set(), "sequential": False, "gate": False, "functions": {}}
            continue
        if cell is None:
            continue
        match = re.match(r"\s*pin\s*\(\s*\"?([\w]+)\"?\s*\)", line)
        if match:
            pin = match.group(1)
            continue
        if re.match(r"\s*direction\s*:\s*\"?output", line) and pin:
            cells[cell]["outputs"].add(pin)
        match = re.match(r'\s*function\s*:\s*"([^"]*)"', line)
        if match and pin:
            cells[cell]["functions"][pin] = match.group(1)
        if re.match(r"\s*(ff|latch)\s*\(", line):
            cells[cell]["sequential"] = True
        if "clock_gating_integrated_cell" in line:
            cells[cell]["gate"] = True
    return cells


def read_netlist(path):
    """Instances with their connections, and the ports with their directions."""
    text = open(path).read()
    ports = {}
    for direction, width, names in re.findall(r"^\s*(input|output)\s+(\[\d+:\d+\])?\s*([^;]+);", text, re.M):
        for name in names.split(","):
            name = name.strip()
            if width:
                high, low = map(int, width[1:-1].split(":"))
                for bit in range(min(high, low), max(high, low) + 1):
                    ports[f"{name}[{bit}]"] = direction
            else:
                ports[name] = direction
    instances = {}
    for statement in text.split(";"):
        statement = statement.strip()
        match = re.match(r"(sg13g2_\w+|RM_\w+|ddn_tile)\s+(\\\S+|\S+)\s*\((.*)\)$", statement, re.S)
        if not match:
            continue
        master, name, body = match.groups()
        pins = {}
        for pin, net in CONNECTION.findall(body):
            if net:
                pins[pin] = unescape(net)
        instances[unescape(name)] = (master, pins)
    return ports, instances


PATTERNS = 1024
MASK = (1 << PATTERNS) - 1


def compile_function(text):
    """A Liberty function as Python over PATTERNS-bit words."""
    code = text.replace("!", "~").replace("*", "&").replace("+", "|")
    code = re.sub(r"\b([A-Za-z_]\w*)\b", lambda m: f'v["{m.group(1)}"]', code)
    code = re.sub(r"\b0\b", "0", code)
    code = re.sub(r"(?<![\w\"])1(?![\w\"])", "MASK", code)
    return eval(f"lambda v: ({code}) & MASK", {"MASK": MASK})


def source_word(key):
    digest = hashlib.shake_256(key.encode()).digest(PATTERNS // 8)
    return int.from_bytes(digest, "little")


class Simulation:
    """Random words on every port and register or macro output, shared by name between netlists, and
    the words of the combinational nets computed from them."""

    def __init__(self, cells, ports, instances, constants):
        self.cells = cells
        self.ports = ports
        self.constants = constants
        self.compiled = {}
        self.words = {}
        self.drivers = {}
        for name, (master, pins) in instances.items():
            cell = cells.get(master)
            if cell is None:
                continue
            for pin, net in pins.items():
                if pin in cell["outputs"]:
                    self.drivers[net] = (name, pin, master, pins)

    def kind(self, master):
        cell = self.cells[master]
        if cell["sequential"] or cell["gate"] or not cell["functions"]:
            return "source"
        return "logic"

    def word(self, net):
        stack = [net]
        while stack:
            current = stack[-1]
            if current in self.words:
                stack.pop()
                continue
            if current in self.constants:
                self.words[current] = MASK if self.constants[current] else 0
                stack.pop()
                continue
            if self.ports.get(current) == "input" or current not in self.drivers:
                self.words[current] = source_word("net " + current)
                stack.pop()
                continue
            name, pin, master, pins = self.drivers[current]
            if self.kind(master) == "source" or pin not in self.cells[master]["functions"]:
                self.words[current] = source_word(f"cell {name} {pin}")
                stack.pop()
                continue
            inputs = {p: n for p, n in pins.items() if p not in self.cells[master]["outputs"]}
            missing = [n for n in inputs.values() if n not in self.words]
            if missing:
                stack.extend(missing)
                continue
            key = (master, pin)
            if key not in self.compiled:
                self.compiled[key] = compile_function(self.cells[master]["functions"][pin])
            self.words[current] = self.compiled[key]({p: self.words[n] for p, n in inputs.items()})
            stack.pop()
        return self.words[net]


def main():
    synth_path, liberty_path, base_path, points_path, out_path = sys.argv[1:6]
    cells = {}
    for path in liberty_path.split(","):
        cells.update(read_liberty(path))
    ports, instances = read_netlist(synth_path)
    base_ports, base_instances = read_netlist(base_path)

    # nets of the base by their words; nearly constant words tell nothing
    constants = {"scan_en": 0, "test_mode": 0}
    synth_simulation = Simulation(cells, ports, instances, constants)
    base_simulation = Simulation(cells, base_ports, base_instances, constants)
    by_word = {}
    for net in base_simulation.drivers:
        word = base_simulation.word(net)
        if 64 <= bin(word).count("1") <= PATTERNS - 64:
            by_word.setdefault(word, []).append(net)
    # names that synthesis generates mean different nets in the two netlists
    base_nets = set()
    for master, pins in base_instances.values():
        base_nets.update(net for net in pins.values() if not GENERATED.fullmatch(net))

    drivers = {}
    loads = {}
    for name, (master, pins) in instances.items():
        outputs = cells[master]["outputs"] if master in cells else set()
        for pin, net in pins.items():
            if master in cells and pin in outputs:
                drivers[net] = (name, pin)
            else:
                loads.setdefault(net, []).append((name, pin))

    def kind(name):
        master = instances[name][0]
        if master not in cells or not cells[master]["functions"]:
            return "macro"
        if cells[master]["sequential"]:
            return "register"
        if cells[master]["gate"]:
            return "gate"
        return "logic"

    points = []
    for line in open(points_path):
        words = line.split()
        if not words or words[0].startswith("#"):
            continue
        if words[0] == "register" and words[1] not in instances:
            sys.exit(f"cones: register {words[1]} is not in {synth_path}")
        if words[0] == "output" and ports.get(words[1]) != "output":
            sys.exit(f"cones: {words[1]} is not an output of {synth_path}")
        points.append((words[0], words[1]))

    # registers of the patch that the base lacks are added whole
    added = [name for point, name in points if point == "register" and name not in base_instances]
    cone = []
    in_cone = set(added)
    boundary = {}
    queue = []
    for point, name in points:
        if point == "register":
            queue.append(instances[name][1]["D"])
        else:
            queue.append(name)
    for name in added:
        for pin in ("CLK", "RESET_B"):
            boundary[instances[name][1][pin]] = "sibling"

    point_nets = set(queue)
    equal = {}
    seen = set()
    while queue:
        net = queue.pop()
        if net in seen:
            continue
        seen.add(net)
        if net in ports and ports[net] == "input":
            boundary[net] = "port"
            continue
        driver = drivers.get(net)
        if driver is None:
            sys.exit(f"cones: net {net} has no driver")
        instance, pin = driver
        if instance in in_cone:
            continue
        if kind(instance) == "logic" and instances[instance][0].startswith("sg13g2_tie"):
            in_cone.add(instance)
            cone.append(instance)
            continue
        if net in ports and net not in point_nets:
            boundary[net] = "output"
            continue
        if kind(instance) == "logic" and net not in base_nets and net not in ports:
            word = synth_simulation.word(net)
            if word in by_word:
                boundary[net] = "equal"
                equal[net] = sorted(by_word[word])[:8]
                continue
            if word ^ MASK in by_word:
                # the base holds the complement, so an inverter stands for the cone
                inverter = f"{net}_inverse"
                instances[inverter] = ("sg13g2_inv_1", {"A": f"{net}_complement", "Y": net})
                in_cone.add(inverter)
                cone.append(inverter)
                boundary[f"{net}_complement"] = "equal"
                equal[f"{net}_complement"] = sorted(by_word[word ^ MASK])[:8]
                continue
        if kind(instance) == "logic" and (net not in base_nets or net in ports):
            in_cone.add(instance)
            cone.append(instance)
            for input_pin, input_net in instances[instance][1].items():
                if input_pin not in cells[instances[instance][0]]["outputs"]:
                    queue.append(input_net)
            continue
        if net in base_nets and kind(instance) == "logic":
            boundary[net] = "named"
        elif kind(instance) in ("register", "macro") and instance in base_instances:
            boundary[net] = "driver"
        else:
            boundary[net] = "sibling"

    # new nets are those driven inside the patch
    new_nets = set()
    for name in added + cone:
        master, pins = instances[name]
        outputs = cells[master]["outputs"]
        new_nets.update(net for pin, net in pins.items() if pin in outputs)

    def quoted(text):
        return "{" + text + "}"

    with open(out_path, "w") as out:
        out.write(f"# generated by scripts/eco/cones.py from {synth_path}\n")
        out.write("set eco_registers {\n")
        for name in added:
            out.write(f"  {quoted(name)} {instances[name][0]}\n")
        out.write("}\nset eco_cells {\n")
        for name in cone:
            out.write(f"  {quoted(name)} {instances[name][0]}\n")
        out.write("}\nset eco_pins {\n")
        for name in added + cone:
            master, pins = instances[name]
            for pin, net in sorted(pins.items()):
                out.write(f"  {quoted(name)} {pin} {quoted(net)}\n")
        out.write("}\nset eco_new_nets {\n")
        for net in sorted(new_nets):
            out.write(f"  {quoted(net)}\n")
        out.write("}\nset eco_boundary {\n")
        for net, how in sorted(boundary.items()):
            if net in new_nets:
                continue
            if how == "equal":
                candidates = " ".join(quoted(name) for name in equal[net])
                out.write(f"  {quoted(net)} {how} {{}} {{{candidates}}}\n")
                continue
            siblings = [(name, pin) for name, pin in loads.get(net, [])
                        if name in base_instances and kind(name) in ("register", "macro")]
            driver = drivers.get(net, ("", ""))
            sibling_text = " ".join(f"{{{quoted(name)} {pin}}}" for name, pin in siblings)
            out.write(f"  {quoted(net)} {how} {{{quoted(driver[0])} {driver[1]}}} {{{sibling_text}}}\n")
        out.write("}\nset eco_points {\n")
        for point, name in points:
            net = instances[name][1]["D"] if point == "register" else name
            out.write(f"  {point} {quoted(name)} {quoted(net)}\n")
        out.write("}\n")
    print(f"cones: {len(points)} points, {len(added)} registers added, {len(cone)} cells in the cones, "
          f"{len(boundary)} boundary nets, {len(equal)} of them matched by simulation")


if __name__ == "__main__":
    main()
