#!/usr/bin/env python3
import argparse
import collections
import csv
import os
import re
import statistics
import sys

VOLTAGE_COLUMNS = ['Instance', 'Terminal', 'Layer', 'X location', 'Y location', 'Voltage']
CURRENT_COLUMNS = ['Node0 Layer', 'Node0 X location', 'Node0 Y location',
                   'Node1 Layer', 'Node1 X location', 'Node1 Y location', 'Current']
LOG_FIGURES = {
    'net': re.compile(r'^Net\s*:\s*(\S+)\s*$'),
    'total_w': re.compile(r'^Total power\s*:\s*(\S+)\s*W\s*$'),
    'supply_v': re.compile(r'^Supply voltage\s*:\s*(\S+)\s*V\s*$'),
    'worst_v': re.compile(r'^Worstcase IR drop\s*:\s*(\S+)\s*V\s*$'),
    'resistors': re.compile(r'^Number of resistors\s*:\s*(\d+)\s*$'),
}
QUOTED = re.compile(r'"((?:[^"\\]|\\.)*)"')
SWAPPED = ('W', 'E', 'FW', 'FE')
BUCKET = 20.0
EPSILON = 0.005

Macro = collections.namedtuple('Macro', 'cls width height pins')
Component = collections.namedtuple('Component', 'master x y orient')
Node = collections.namedtuple('Node', 'instance terminal layer x y voltage drop')


class InputError(Exception):
    pass


def plain(name):
    return re.sub(r'\\(.)', r'\1', name)


def number(text, where):
    try:
        return float(text)
    except ValueError:
        raise InputError(f'{where}: "{text}" is not a number')


def read_lines(path):
    if not os.path.isfile(path):
        raise InputError(f'{path}: missing')
    with open(path, newline='') as handle:
        text = handle.read()
    if not text:
        raise InputError(f'{path}: empty')
    # a file cut short mid-row can still parse, so the last row must be complete
    if not text.endswith('\n'):
        raise InputError(f'{path}: does not end with a newline (truncated?)')
    return text.splitlines()


def read_table(path, columns):
    rows = csv.reader(read_lines(path))
    header = next(rows)
    missing = [column for column in columns if column not in header]
    if missing:
        raise InputError(f'{path}: no column {", ".join(missing)} (header {header})')
    index = [header.index(column) for column in columns]
    table = []
    for line, row in enumerate(rows, 2):
        if len(row) != len(header):
            raise InputError(f'{path}:{line}: {len(row)} fields, header has {len(header)}')
        table.append([row[i] for i in index])
    if not table:
        raise InputError(f'{path}: no rows')
    return table


def read_log(path):
    found = {}
    finished = False
    for line in read_lines(path):
        line = line.strip()
        finished = finished or line == 'SCRIPT FINISHED'
        for key, pattern in LOG_FIGURES.items():
            match = pattern.match(line)
            if match:
                found[key] = match.group(1)
    missing = [key for key in LOG_FIGURES if key not in found]
    if missing or not finished:
        raise InputError(f'{path}: no {", ".join(missing) or "SCRIPT FINISHED"} line')
    for key in ('total_w', 'supply_v', 'worst_v'):
        found[key] = number(found[key], path)
    found['resistors'] = int(found['resistors'])
    return found


def tcl_setting(lines, name, path):
    prefix = f'set ::so::{name} '
    for line in lines:
        if line.startswith(prefix):
            return [plain(token) for token in QUOTED.findall(line[len(prefix):])]
    raise InputError(f'{path}: no setting ::so::{name}')


def read_script(path):
    lines = read_lines(path)
    volts = tcl_setting(lines, 'volts', path)
    watts = tcl_setting(lines, 'watts', path)
    sources = tcl_setting(lines, 'sources', path)
    if len(volts) != 1 or len(watts) % 2 or not sources or len(sources) % 5:
        raise InputError(f'{path}: volts, watts or sources cannot be read')
    power = {watts[i]: number(watts[i + 1], path) for i in range(0, len(watts), 2)}
    boxes = [(sources[i], [number(value, path) for value in sources[i + 1:i + 5]])
             for i in range(0, len(sources), 5)]
    return number(volts[0], path), power, boxes


def read_lefs(paths, detailed):
    macros = {}
    for path in paths:
        macro = pin = layer = None
        for line in read_lines(path):
            fields = line.replace(';', ' ; ').split()
            if not fields:
                continue
            word = fields[0]
            if word == 'MACRO':
                macro = fields[1]
                macros[macro] = Macro('', 0.0, 0.0, collections.defaultdict(list))
            elif macro is None:
                continue
            elif word == 'CLASS' and pin is None:
                macros[macro] = macros[macro]._replace(cls=fields[1])
            elif word == 'SIZE':
                macros[macro] = macros[macro]._replace(width=number(fields[1], path),
                                                       height=number(fields[3], path))
            elif word == 'PIN':
                pin = fields[1]
            elif word == 'LAYER' and pin is not None:
                layer = fields[1]
            elif word == 'RECT' and pin is not None and macro in detailed:
                values = [number(value, path) for value in fields[1:5]]
                macros[macro].pins[pin].append((layer, values))
            elif word == 'POLYGON' and pin is not None and macro in detailed:
                raise InputError(f'{path}: pin {pin} of {macro} has a polygon, which is not read')
            elif word == 'END' and len(fields) > 1:
                if fields[1] == pin:
                    pin = None
                elif fields[1] == macro:
                    macro = None
    return macros


def read_def(path):
    if not os.path.isfile(path):
        raise InputError(f'{path}: missing')
    units = None
    components = {}
    inside = False
    statement = []
    with open(path) as handle:
        for line in handle:
            fields = line.split()
            if not fields:
                continue
            if not inside:
                if fields[0] == 'UNITS' and fields[1:3] == ['DISTANCE', 'MICRONS']:
                    units = number(fields[3], path)
                elif fields[0] == 'COMPONENTS':
                    inside = True
                continue
            if fields[:2] == ['END', 'COMPONENTS']:
                break
            statement += fields
            if statement[-1] != ';':
                continue
            if statement[0] == '-':
                for i, word in enumerate(statement[:-5]):
                    if word in ('PLACED', 'FIXED', 'COVER') and statement[i + 1] == '(':
                        components[plain(statement[1])] = Component(
                            statement[2], number(statement[i + 2], path),
                            number(statement[i + 3], path), statement[i + 5])
                        break
            statement = []
        else:
            raise InputError(f'{path}: no complete COMPONENTS section')
    if units is None or not components:
        raise InputError(f'{path}: no UNITS or no placed components')
    return units, {name: c._replace(x=c.x / units, y=c.y / units) for name, c in components.items()}


def oriented(orient, width, height, x, y):
    return {
        'N': (x, y), 'S': (width - x, height - y), 'FN': (width - x, y), 'FS': (x, height - y),
        'W': (height - y, x), 'E': (y, width - x), 'FW': (y, x), 'FE': (height - y, width - x),
    }[orient]


def footprint(component, macro):
    width, height = macro.width, macro.height
    if component.orient in SWAPPED:
        width, height = height, width
    return component.x, component.y, component.x + width, component.y + height


def placed_rect(component, macro, rect):
    x0, y0 = oriented(component.orient, macro.width, macro.height, rect[0], rect[1])
    x1, y1 = oriented(component.orient, macro.width, macro.height, rect[2], rect[3])
    return (component.x + min(x0, x1), component.y + min(y0, y1),
            component.x + max(x0, x1), component.y + max(y0, y1))


class ShapeIndex:
    def __init__(self):
        self.buckets = collections.defaultdict(list)

    def add(self, layer, rect, owner):
        for i in range(int(rect[0] // BUCKET), int(rect[2] // BUCKET) + 1):
            for j in range(int(rect[1] // BUCKET), int(rect[3] // BUCKET) + 1):
                self.buckets[layer, i, j].append((rect, owner))

    def owner(self, layer, x, y):
        for rect, owner in self.buckets.get((layer, int(x // BUCKET), int(y // BUCKET)), ()):
            if rect[0] - EPSILON <= x <= rect[2] + EPSILON and rect[1] - EPSILON <= y <= rect[3] + EPSILON:
                return owner
        return None


# The file gives each resistor's current as a magnitude, so a pin strap that also carries grid current
# from one via to another counts it twice, and the sum is an upper bound.
def entering_current(rows, index, path):
    seen = collections.Counter()
    for line, row in enumerate(rows, 2):
        where = f'{path}:{line}'
        first = index.owner(row[0], number(row[1], where), number(row[2], where))
        second = index.owner(row[3], number(row[4], where), number(row[5], where))
        if first != second:
            current = number(row[6], where)
            for owner in (first, second):
                if owner is not None:
                    seen[owner] += current
    return seen


def describe(node, nominal):
    return (f'{node.instance} {node.terminal} {node.layer} ({node.x:.3f}, {node.y:.3f}) um '
            f'{node.voltage:.6f} V, {node.drop * 1e3:.3f} mV ({100 * node.drop / nominal:.4f} %)')


def spread(label, nodes, nominal):
    if not nodes:
        return f'  {label:<14} none'
    worst = max(nodes, key=lambda node: node.drop)
    median = statistics.median(node.drop for node in nodes)
    return (f'  {label:<14} worst {worst.drop * 1e3:.3f} mV ({100 * worst.drop / nominal:.4f} %), '
            f'median {median * 1e3:.3f} mV ({100 * median / nominal:.4f} %), over {len(nodes)}\n'
            f'  {"":<14} at {describe(worst, nominal)}')


def report_net(folder, net, units, components, macros, kinds, out):
    stem = os.path.join(folder, net)
    log = read_log(stem + '.log')
    if log['net'] != net:
        raise InputError(f'{stem}.log: analysis of net {log["net"]}, not {net}')
    nominal, power, sources = read_script(stem + '.tcl')
    supply = log['supply_v']
    sign = 1.0 if supply > 0 else -1.0

    # nodes by kind of instance
    nodes = collections.defaultdict(list)
    outside = []
    for line, row in enumerate(read_table(stem + '.voltage.csv', VOLTAGE_COLUMNS), 2):
        where = f'{stem}.voltage.csv:{line}'
        name = plain(row[0])
        component = components.get(name)
        if component is None or component.master not in macros:
            raise InputError(f'{where}: instance {name} is not placed in the DEF or has no LEF macro')
        x, y, voltage = (number(value, where) for value in row[3:6])
        box = footprint(component, macros[component.master])
        if not (box[0] - EPSILON <= x <= box[2] + EPSILON and box[1] - EPSILON <= y <= box[3] + EPSILON):
            outside.append(name)
        nodes[kinds.get(component.master, 'top cells')].append(
            Node(name, row[1], row[2], x, y, voltage, sign * (supply - voltage)))
    if outside:
        raise InputError(f'{stem}.voltage.csv: {len(outside)} nodes lie outside their instance in the DEF '
                         f'(first {outside[0]}), so the DEF is not the analysed layout')
    listed = {node.instance for kind in nodes.values() for node in kind}
    unlisted = sorted(name for name in power if name not in listed)
    if unlisted:
        raise InputError(f'{stem}.voltage.csv: {len(unlisted)} powered instances have no node '
                         f'(first {unlisted[0]}), so the file is incomplete')
    for kind in ('srams', 'tiles'):
        if not nodes[kind]:
            raise InputError(f'{stem}.voltage.csv: no node of any {kind} instance')

    everything = [node for kind in nodes.values() for node in kind]
    worst = max(everything, key=lambda node: node.drop)
    direction = 'drop below' if sign > 0 else 'rise above'
    print(f'net {net}: supply {supply:g} V, {direction} supply in % of {nominal:g} V', file=out)
    print(f'  power given    {sum(power.values()) * 1e3:.2f} mW to {len(power)} instances '
          f'(solver log {log["total_w"] * 1e3:.3g} mW, worst {log["worst_v"] * 1e3:.3g} mV, '
          f'{log["resistors"]} resistors)', file=out)
    print(f'  worst node     {describe(worst, nominal)}', file=out)

    # srams by pin and by instance
    by_instance = collections.defaultdict(list)
    by_terminal = collections.defaultdict(list)
    for node in nodes['srams']:
        by_instance[node.instance].append(node)
        by_terminal[node.terminal].append(node)
    print(spread('srams', [max(group, key=lambda node: node.drop) for group in by_instance.values()],
                 nominal), file=out)
    for terminal in sorted(by_terminal):
        print(spread(f'  {terminal}', by_terminal[terminal], nominal), file=out)
    print(spread('top cells', nodes['top cells'], nominal), file=out)
    print(spread('  powered', [node for node in nodes['top cells'] if power.get(node.instance, 0) > 0],
                 nominal), file=out)
    print(spread('tiles', nodes['tiles'], nominal), file=out)

    # current given to the solver and current seen entering the pins
    index = ShapeIndex()
    for kind in ('srams', 'tiles'):
        for node in nodes[kind]:
            component = components[node.instance]
            macro = macros[component.master]
            if not macro.pins.get(node.terminal):
                raise InputError(f'LEF: macro {component.master} has no shapes for pin {node.terminal}')
            for layer, rect in macro.pins[node.terminal]:
                index.add(layer, placed_rect(component, macro, rect), node.instance)
    for layer, box in sources:
        index.add(layer, [value / units for value in box], 'sources')
    currents = read_table(stem + '.current.csv', CURRENT_COLUMNS)
    if len(currents) != log['resistors']:
        raise InputError(f'{stem}.current.csv: {len(currents)} rows for {log["resistors"]} resistors in the log')
    seen = entering_current(currents, index, stem + '.current.csv')

    given = collections.Counter()
    for name, watts in power.items():
        if name not in components:
            raise InputError(f'{stem}.tcl: powered instance {name} is not placed in the DEF')
        given[kinds.get(components[name].master, 'top cells')] += watts / nominal
    entering = collections.Counter()
    for owner, current in seen.items():
        if owner != 'sources':
            entering[kinds[components[owner].master]] += current
    total = sum(given.values())
    print(f'  {"current mA":<14} {"given":>10} {"seen":>10}', file=out)
    for kind in ('srams', 'tiles', 'top cells'):
        shown = f'{entering[kind] * 1e3:10.2f}' if kind in entering else f'{"":>10}'
        print(f'  {kind:<14} {given[kind] * 1e3:10.2f} {shown}', file=out)
    print(f'  {"total":<14} {total * 1e3:10.2f} {seen["sources"] * 1e3:10.2f}', file=out)
    share = entering['srams'] / given['srams'] if given['srams'] else 0.0
    verdict = 'yes' if given['srams'] > 0 and share > 0.5 else 'no'
    print(f'  sram current in the analysis: {verdict} (seen entering their pins {100 * share:.1f} % of given, '
          f'{100 * entering["srams"] / seen["sources"] if seen["sources"] else 0:.1f} % of the source current)',
          file=out)
    return worst


def main():
    parser = argparse.ArgumentParser(description='worst IR drop points of a sign-off IR analysis')
    parser.add_argument('folder', help='sign-off IR folder with NET.voltage.csv, NET.current.csv, NET.log, NET.tcl')
    parser.add_argument('--def', dest='def_path', required=True, help='routed DEF of the analysed layout')
    parser.add_argument('--lef', nargs='+', required=True, help='LEFs of every placed master')
    parser.add_argument('--sram-master', default='RM_IHPSG13_1P_64x64_c2_bm_bist')
    parser.add_argument('--tile-master', default='ddn_tile')
    parser.add_argument('--nets', nargs='+', default=['VDD', 'VSS'])
    options = parser.parse_args()

    try:
        kinds = {options.sram_master: 'srams', options.tile_master: 'tiles'}
        macros = read_lefs(options.lef, kinds)
        for master in kinds:
            if master not in macros:
                raise InputError(f'no LEF macro {master}')
        units, components = read_def(options.def_path)
        print(f'ir folder {options.folder}, layout {options.def_path}')
        for net in options.nets:
            report_net(options.folder, net, units, components, macros, kinds, sys.stdout)
    except (InputError, OSError, csv.Error) as error:
        print(f'drop_points: {error}', file=sys.stderr)
        return 1
    return 0


if __name__ == '__main__':
    sys.exit(main())
