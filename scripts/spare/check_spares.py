#!/usr/bin/env python3
import argparse
import collections
import os
import re
import sys

# the distances need no threads of the linear algebra library
os.environ.setdefault('OPENBLAS_NUM_THREADS', '1')
import numpy as np

TIE_MASTERS = {'sg13g2_tiehi': ('high', 'L_HI'), 'sg13g2_tielo': ('low', 'L_LO')}
TIE_KINDS = {'tiehigh': 'sg13g2_tiehi', 'tielow': 'sg13g2_tielo'}
TIE_FANOUT = 8
FILL_PREFIXES = ('sg13g2_fill_', 'sg13g2_decap_')
ORIENTATIONS = ('N', 'S', 'E', 'W', 'FN', 'FS', 'FE', 'FW')
CELL_NAME = re.compile(r'(spare_-?\d+_-?\d+)_(.+)_(\d+)$')
TIE_NET = re.compile(r'(spare_-?\d+_-?\d+)_(high|low)_\d+$')
SHOWN = 20


def cluster_key(cluster):
    x, y = cluster.split('_')[1:]
    return int(y), int(x)


Macro = collections.namedtuple('Macro', 'cls width height pins')
Component = collections.namedtuple('Component', 'master x y orient')


def read_lefs(paths):
    macros = {}
    for path in paths:
        macro = pin = None
        for line in open(path):
            fields = line.split()
            if not fields:
                continue
            word = fields[0]
            if word == 'MACRO':
                macro = {'name': fields[1], 'cls': '', 'width': None, 'height': None, 'pins': {}}
                macros[fields[1]] = macro
            elif macro is None:
                continue
            elif pin is not None:
                if word == 'DIRECTION':
                    macro['pins'][pin][0] = fields[1]
                elif word == 'USE':
                    macro['pins'][pin][1] = fields[1]
                elif word == 'END' and fields[1:] == [pin]:
                    pin = None
            elif word == 'CLASS':
                macro['cls'] = ' '.join(fields[1:]).rstrip(' ;')
            elif word == 'SIZE':
                macro['width'] = float(fields[1])
                macro['height'] = float(fields[3])
            elif word == 'PIN':
                pin = fields[1]
                macro['pins'][pin] = [None, 'SIGNAL']
            elif word == 'END' and fields[1:] == [macro['name']]:
                macro = None
    return {name: Macro(macro['cls'], macro['width'], macro['height'], macro['pins'])
            for name, macro in macros.items()}


def read_mix(path):
    mix = []
    for line in open(path):
        fields = line.split('#')[0].split()
        if not fields:
            continue
        if len(fields) < 2 or not fields[1].isdigit() or not fields[0].startswith('sg13g2_'):
            sys.exit(f'spare check: cannot read {path}: {line.strip()}')
        mix.append((fields[0], int(fields[1]), set(fields[2:])))
    if not mix:
        sys.exit(f'spare check: no masters in {path}')
    return mix


def read_used(path):
    # instance, master and function of each spare that a change has put to use
    used = {}
    with open(path) as handle:
        lines = handle.read().splitlines()
    if not lines or lines[0].split() != ['name', 'master', 'function']:
        sys.exit(f'spare check: {path} does not begin with the line "name master function"')
    for line in lines[1:]:
        fields = line.split(None, 2)
        if not fields:
            continue
        if len(fields) < 3 or fields[0] in used:
            sys.exit(f'spare check: cannot read {path}: {line.strip()}')
        used[fields[0]] = (fields[1], fields[2].strip())
    return used


def parse_pins(fields, start):
    # ( inst pin ) groups up to the first attribute or the end of the entry
    pins = []
    index = start
    while index < len(fields):
        word = fields[index]
        if word == '(':
            if index + 3 >= len(fields) or fields[index + 3] != ')':
                return None, False
            pins.append((fields[index + 1], fields[index + 2]))
            index += 4
        elif word == '+':
            return pins, True
        elif word == ';' and index == len(fields) - 1:
            return pins, False
        else:
            return None, False
    return pins, False


def parse_component(fields):
    if len(fields) < 4 or fields[-1] != ';' or fields.index(';') != len(fields) - 1:
        return None
    name, master = fields[1], fields[2]
    for index in range(3, len(fields) - 1):
        if fields[index - 1] == '+' and fields[index] in ('PLACED', 'FIXED', 'COVER'):
            place = fields[index + 1:index + 6]
            if len(place) < 5 or place[0] != '(' or place[3] != ')' or place[4] not in ORIENTATIONS:
                return None
            try:
                return name, Component(master, int(place[1]), int(place[2]), place[4])
            except ValueError:
                return None
    return name, Component(master, None, None, None)


def read_def(path):
    units = None
    components = {}
    nets = collections.defaultdict(list)
    declared = {}
    counted = collections.Counter()
    errors = []
    section = None
    entry = None
    net = None
    wiring = False
    for number, line in enumerate(open(path), 1):
        fields = line.split()
        if not fields:
            continue
        word = fields[0]
        if section is None:
            if fields[:3] == ['UNITS', 'DISTANCE', 'MICRONS']:
                units = float(fields[3])
            elif word in ('COMPONENTS', 'NETS', 'SPECIALNETS') and len(fields) == 3:
                section = word
                declared[section] = int(fields[1])
            continue

        if word == 'END' and fields[1:] == [section]:
            if entry is not None or net is not None:
                errors.append(f'line {number}: {section} ends inside an entry')
            section = entry = net = None
            continue

        if section == 'COMPONENTS':
            if word == '-' and entry is None:
                entry = fields
            elif word == '+' and entry is not None:
                entry += fields
            else:
                errors.append(f'line {number}: {line.strip()[:100]}')
                continue
            if entry[-1] == ';':
                parsed = parse_component(entry)
                if parsed is None:
                    errors.append(f'line {number}: component {" ".join(entry)[:100]}')
                else:
                    components[parsed[0]] = parsed[1]
                counted[section] += 1
                entry = None
            continue

        # nets and special nets: only the connections are read, wiring lines are skipped
        pins = []
        if word == '-' and net is None and len(fields) >= 2:
            net = fields[1]
            wiring = False
            counted[section] += 1
            pins, wiring = parse_pins(fields, 2)
        elif net is None:
            pins = None
        elif wiring:
            if section == 'NETS' and word not in ('NEW', '+'):
                pins = None
        elif word in ('(', '+', ';'):
            pins, wiring = parse_pins(fields, 0)
        else:
            pins = None
        if pins is None:
            errors.append(f'line {number}: {line.strip()[:100]}')
            continue
        for inst, pin in pins:
            if inst != '*':
                nets[net].append((inst, pin))
        if fields[-1] == ';':
            net = None

    for section in ('COMPONENTS', 'NETS'):
        if section not in declared:
            errors.append(f'no {section} section')
        elif declared[section] != counted[section]:
            errors.append(f'{section} declares {declared[section]} entries, holds {counted[section]}')
    if units is None:
        errors.append('no UNITS DISTANCE MICRONS line')
    return units, components, nets, errors


def size_of(macro, orient):
    if orient in ('E', 'W', 'FE', 'FW'):
        return macro.height, macro.width
    return macro.width, macro.height


def centre(component, macro, units):
    width, height = size_of(macro, component.orient)
    return component.x / units + width / 2, component.y / units + height / 2


def check(args):
    macros = read_lefs(args.lef)
    mix = read_mix(args.cluster)
    expected = {master: (count, high) for master, count, high in mix}
    for master, count, high in mix:
        if master not in macros:
            sys.exit(f'spare check: {master} of {args.cluster} is in no LEF')
        inputs = {pin for pin, (direction, use) in macros[master].pins.items() if direction == 'INPUT'}
        if not high <= inputs:
            sys.exit(f'spare check: {args.cluster} ties {" ".join(sorted(high - inputs))} of {master}, '
                     f'which are not inputs')

    used = read_used(args.used) if args.used else {}

    units, components, nets, errors = read_def(args.def_file)
    if errors:
        for error in errors[:SHOWN]:
            print(f'def: {error}')
        if len(errors) > SHOWN:
            print(f'def: {len(errors) - SHOWN} more lines cannot be parsed')
        print(f'spare check: FAIL, {args.def_file} cannot be parsed')
        return 1

    def sized(master):
        return master in macros and macros[master].width is not None

    findings = []
    unsized = collections.Counter(component.master for component in components.values()
                                  if not sized(component.master))
    for master, count in sorted(unsized.items()):
        findings.append(f'lef: no size for {master} ({count} components)')

    # members of each cluster
    clusters = collections.defaultdict(list)
    for name in components:
        if name.startswith('spare_'):
            found = CELL_NAME.match(name)
            if found:
                clusters[found.group(1)].append(name)
            else:
                findings.append(f'cluster: {name} does not follow the spare cell naming')
    if not any(name.startswith('spare_') for name in components):
        findings.append('def: no component named spare_*')

    spare_pins = collections.defaultdict(lambda: collections.defaultdict(list))
    for net, pins in nets.items():
        for inst, pin in pins:
            if inst.startswith('spare_'):
                spare_pins[inst][pin].append(net)

    incomplete = set()

    def report(cluster, text):
        findings.append(text)
        incomplete.add(cluster)

    # mix, placement and names
    spares = []
    ties = []
    for cluster, names in sorted(clusters.items(), key=lambda item: cluster_key(item[0])):
        masters = collections.Counter()
        for name in names:
            component = components[name]
            kind = CELL_NAME.match(name).group(2)
            if component.x is None:
                report(cluster, f'cluster: {name} is not placed')
            if kind in TIE_KINDS:
                ties.append(name)
                if component.master != TIE_KINDS[kind]:
                    report(cluster, f'cluster: {name} is {component.master}, not {TIE_KINDS[kind]}')
            elif component.master not in expected:
                report(cluster, f'cluster: {cluster} holds {name} of {component.master}, which is not in the mix')
            else:
                spares.append(name)
                masters[component.master] += 1
                if kind != component.master.removeprefix('sg13g2_'):
                    report(cluster, f'cluster: {name} is {component.master}, not {kind}')
        for master, (count, high) in expected.items():
            kind = master.removeprefix('sg13g2_')
            if masters[master] == 0:
                report(cluster, f'cluster: {cluster} has no {kind}, the mix has {count}')
            elif masters[master] != count:
                report(cluster, f'cluster: {cluster} has {masters[master]} {kind}, the mix has {count}')

    # used spares keep every input connected, and at least one leaves its tie net
    for name, (master, function) in sorted(used.items()):
        if name not in spares:
            findings.append(f'used: {name} ({function}) is no spare cell of the DEF')
            continue
        cluster = CELL_NAME.match(name).group(1)
        incomplete.add(cluster)
        if components[name].master != master:
            findings.append(f'used: {name} is {components[name].master}, the list says {master}')
        inputs = [pin for pin, (direction, use) in macros[components[name].master].pins.items()
                  if direction == 'INPUT' and use not in ('POWER', 'GROUND')]
        connected = spare_pins.get(name, {})
        if not any(TIE_NET.match(net) is None for pin in inputs for net in connected.get(pin, [])):
            findings.append(f'used: {name} ({function}) is listed, yet every input is on a tie net or open')

    # spare pins
    for name in spares:
        cluster = CELL_NAME.match(name).group(1)
        master = components[name].master
        lef_pins = macros[master].pins
        connected = spare_pins.get(name, {})
        for pin in sorted(set(connected) - set(lef_pins)):
            report(cluster, f'net: {name} has no pin {pin} in the LEF, yet {pin} is on {connected[pin][0]}')
        for pin, (direction, use) in sorted(lef_pins.items()):
            if use in ('POWER', 'GROUND'):
                continue
            on = connected.get(pin, [])
            if direction != 'INPUT':
                if name not in used:
                    for net in on:
                        findings.append(f'output: {name} {pin} is on net {net}')
                continue
            level = 'high' if pin in expected[master][1] else 'low'
            if not on:
                report(cluster, f'input: {name} {pin} is not connected')
            elif len(on) > 1:
                report(cluster, f'input: {name} {pin} is on {len(on)} nets ({" ".join(on)})')
            if name in used:
                continue
            for net in on:
                tie = TIE_NET.match(net)
                if tie and tie.group(1) == cluster:
                    if tie.group(2) != level:
                        report(cluster, f'input: {name} {pin} is tied {tie.group(2)} on {net}, '
                                        f'the mix ties it {level}')
                elif tie:
                    report(cluster, f'input: {name} {pin} is on {net} of another cluster')
                else:
                    report(cluster, f'functional: {name} {pin} is on net {net}, not a tie net of {cluster}')

    # tie cells; a change may leave one with no load, and it stays in place
    idle = []
    for name in ties:
        cluster = CELL_NAME.match(name).group(1)
        master = components[name].master
        if master not in TIE_MASTERS:
            continue
        level, output = TIE_MASTERS[master]
        connected = spare_pins.get(name, {})
        for pin, on in sorted(connected.items()):
            if pin != output:
                report(cluster, f'tie: {name} {pin} is on net {on[0]}')
        on = connected.get(output, [])
        if not on and args.used:
            idle.append(name)
        elif not on:
            report(cluster, f'tie: {name} {output} is not connected')
        for net in on:
            tie = TIE_NET.match(net)
            if not tie or tie.group(1) != cluster or tie.group(2) != level:
                report(cluster, f'tie: {name} drives {net}, not a {level} tie net of {cluster}')
            loads = len(nets[net]) - 1
            if loads > TIE_FANOUT:
                report(cluster, f'tie: {name} drives {loads} loads on {net}, at most {TIE_FANOUT}')
            if loads == 0 and args.used:
                idle.append(name)

    # tie nets
    spare_set = set(spares)
    for net, pins in sorted(nets.items()):
        tie = TIE_NET.match(net)
        if not tie:
            continue
        cluster, level = tie.groups()
        if cluster not in clusters:
            findings.append(f'tie: net {net} belongs to no cluster')
        drivers = 0
        for inst, pin in pins:
            component = components.get(inst)
            master = component.master if component else None
            member = inst.startswith(cluster + '_')
            if master in TIE_MASTERS and pin == TIE_MASTERS[master][1] and member:
                drivers += 1
            elif not (member and inst in spare_set and macros[master].pins.get(pin, [None])[0] == 'INPUT'):
                report(cluster, f'tie: net {net} holds {inst} {pin}, which is neither its tie cell '
                                f'nor a spare input of {cluster}')
        if drivers != 1:
            report(cluster, f'tie: net {net} has {drivers} tie cells')

    # reach of the complete clusters
    def area(names):
        return sum(macros[components[name].master].width * macros[components[name].master].height
                   for name in names if sized(components[name].master))

    complete = sorted(set(clusters) - incomplete, key=cluster_key)
    notes = []
    functional = []
    for name, component in components.items():
        if (not sized(component.master) or not macros[component.master].cls.startswith('CORE')
                or component.x is None or name.startswith('spare_') or component.master.startswith(FILL_PREFIXES)):
            continue
        functional.append(name)
    print(f'spare check: {len(clusters)} clusters ({len(complete)} complete), {len(spares)} spare cells, '
          f'{len(ties)} tie cells, {area(spares) + area(ties):.1f} um2 '
          f'(spares {area(spares):.1f}, ties {area(ties):.1f})')
    if args.used:
        touched = {CELL_NAME.match(name).group(1) for name in used if name in spares}
        print(f'spare check: {len(used)} spares used in {len(touched)} clusters, {len(complete)} of {len(clusters)} '
              f'clusters complete, {len(idle)} tie cells left without a load')

    if functional and complete and not unsized:
        cell_centres = np.array([centre(components[name], macros[components[name].master], units)
                                 for name in functional])
        cluster_centres = np.array([np.mean([centre(components[name], macros[components[name].master], units)
                                             for name in clusters[cluster]], axis=0) for cluster in complete])
        nearest = np.full(len(functional), np.inf)
        which = np.zeros(len(functional), dtype=int)
        for index, (x, y) in enumerate(cluster_centres):
            distance = np.hypot(cell_centres[:, 0] - x, cell_centres[:, 1] - y)
            closer = distance < nearest
            nearest[closer] = distance[closer]
            which[closer] = index
        order = np.argsort(-nearest)
        far = [index for index in order if nearest[index] > args.distance]
        beyond = notes if args.used else findings
        for index in far[:SHOWN]:
            x, y = cell_centres[index]
            beyond.append(f'distance: {functional[index]} ({components[functional[index]].master}) at '
                          f'({x:.2f}, {y:.2f}) is {nearest[index]:.2f} um from {complete[which[index]]}, '
                          f'the nearest complete cluster')
        if len(far) > SHOWN:
            beyond.append(f'distance: {len(far) - SHOWN} more cells are farther than {args.distance:g} um')
        farthest = order[0]
        print(f'spare check: {len(functional)} functional cells, the farthest is {functional[farthest]} at '
              f'{nearest[farthest]:.2f} um from {complete[which[farthest]]} (limit {args.distance:g} um)')
    elif not functional:
        findings.append('distance: no placed functional standard cell')
    elif not complete:
        findings.append('distance: no complete cluster')

    if args.list:
        with open(args.list, 'w') as out:
            out.write('name master cluster x y orient' + (' function' if args.used else '') + '\n')
            for name in sorted(spares + ties, key=lambda name: (cluster_key(CELL_NAME.match(name).group(1)), name)):
                component = components[name]
                x = f'{component.x / units:.3f}' if component.x is not None else '-'
                y = f'{component.y / units:.3f}' if component.y is not None else '-'
                function = f' {used[name][1] if name in used else "-"}' if args.used else ''
                out.write(f'{name} {component.master} {CELL_NAME.match(name).group(1)} {x} {y} '
                          f'{component.orient or "-"}{function}\n')

    for note in notes:
        print(f'{note} (not judged)')
    for finding in findings:
        print(finding)
    if findings:
        print(f'spare check: FAIL, {len(findings)} finding{"s" if len(findings) > 1 else ""}')
        return 1
    print('spare check: PASS')
    return 0


def remove_cluster(path, cluster, out_path):
    # copy of a DEF without one cluster: its components, its tie nets and its pins on other nets
    prefix = cluster + '_'
    member = re.compile(r'\( ' + re.escape(prefix) + r'\S+ \S+ \) ?')
    lines = []
    counts = {}
    kept = collections.Counter()
    section = None
    dropping = False
    wiring = False
    removed = 0
    for line in open(path):
        fields = line.split()
        word = fields[0] if fields else ''
        if section is None:
            if word in ('COMPONENTS', 'NETS') and len(fields) == 3:
                section = word
                counts[section] = len(lines)
            lines.append(line)
            continue
        if word == 'END' and fields[1:] == [section]:
            section = None
            lines.append(line)
            continue
        if word == '-':
            name = fields[1]
            if section == 'COMPONENTS':
                dropping = name.startswith(prefix)
            else:
                dropping = TIE_NET.match(name) is not None and name.startswith(prefix)
            removed += dropping
            kept[section] += not dropping
            wiring = False
        if not dropping:
            if section == 'NETS' and not wiring:
                head, plus, tail = line.partition(' + ')
                head = member.sub('', head)
                if word != '-' and not head.strip() and not plus:
                    head = ''
                wiring = bool(plus)
                line = head + plus + tail
            if line:
                lines.append(line)
        if fields and fields[-1] == ';':
            dropping = False
    if not removed:
        sys.exit(f'spare check: {path} holds no component or net of {cluster}')
    for section, index in counts.items():
        lines[index] = f'{section} {kept[section]} ;\n'
    with open(out_path, 'w') as out:
        out.writelines(lines)
    print(f'spare check: wrote {out_path} without {cluster} ({removed} components and tie nets)')


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument('def_file')
    parser.add_argument('--lef', nargs='+')
    parser.add_argument('--cluster')
    parser.add_argument('--distance', type=float)
    parser.add_argument('--list')
    parser.add_argument('--used', metavar='FILE', help='spares that a change uses (name master function): '
                        'exempt from the tie rules, each with an input off its tie net, distance not judged')
    parser.add_argument('--remove', nargs=2, metavar=('CLUSTER', 'OUT'),
                        help='write a copy of the DEF without one cluster and stop')
    args = parser.parse_args()
    if args.remove:
        remove_cluster(args.def_file, *args.remove)
        return 0
    if not args.lef or not args.cluster or args.distance is None:
        parser.error('--lef, --cluster and --distance are needed for a check')
    return check(args)


if __name__ == '__main__':
    sys.exit(main())
