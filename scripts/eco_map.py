#!/usr/bin/env python3
# Functional ECO mapping onto spare cells

import argparse
import hashlib
import math
import re
import sys
from collections import defaultdict

INSTANCE = re.compile(r'^\s*(sky130_\w+)\s+(\\\S+|\S+)\s*\((.*?)\)\s*;', re.S | re.M)
CONNECTION = re.compile(r'\.(\w+)\(\s*(\\\S+\s|[^\s()]+)?\s*\)')
HELD_LAYERS = {'via3', 'met4', 'via4', 'met5'}
VIA_LAYERS = {'L1M1': ('li1', 'mcon', 'met1'), 'M1M2': ('met1', 'via', 'met2'), 'M2M3': ('met2', 'via2', 'met3'),
              'M3M4': ('met3', 'via3', 'met4'), 'M4M5': ('met4', 'via4', 'met5')}


def log(message):
    print(f'eco_map: {message}', flush=True)


def clean(name):
    return name.strip().lstrip('\\').strip()


def read_netlist(path):
    cells = {}
    text = open(path).read()
    module = text[text.index('module '):]
    for match in INSTANCE.finditer(module):
        cell, name, body = match.groups()
        pins = {}
        for pin, net in CONNECTION.findall(body):
            pins[pin] = clean(net) if net else None
        cells[clean(name)] = (cell, pins)
    if not cells:
        sys.exit(f'eco_map: no cells read from {path}')
    if re.search(r'^\s*assign\s', module, re.M):
        sys.exit(f'eco_map: {path} has assign statements, which this script does not read')
    return cells


def is_register(cell):
    return re.search(r'__(s?df|s?edf|dl)', cell) is not None


def reset_kind(cell):
    if re.search(r'__s?df[rs]?[rs]tp|__s?dfbbp', cell) is None:
        return 'none'
    if 'stp' in cell or 'sbp' in cell:
        return 'set'
    return 'reset'


def base_name(name):
    return name.split('$')[0]


def output_pins(cell):
    if is_register(cell):
        return {'Q', 'Q_N'}
    if cell.endswith(('conb_1',)):
        return {'HI', 'LO'}
    return {'X', 'Y', 'Q', 'Z', 'GCLK', 'SUM', 'COUT', 'HI', 'LO'}


def drivers_of(cells):
    driver = {}
    for name, (cell, pins) in cells.items():
        outs = output_pins(cell)
        for pin, net in pins.items():
            if net is not None and pin in outs:
                driver[net] = (name, pin)
    return driver


def read_functions(liberty):
    # Take each cell's output functions from the Liberty file
    functions = {}
    cell = None
    pin = None
    for line in open(liberty):
        match = re.match(r'\s*cell\s*\(\s*"?(\w+)"?\s*\)', line)
        if match:
            cell = match.group(1)
            continue
        match = re.match(r'\s*pin\s*\(\s*"?(\w+)"?\s*\)', line)
        if match:
            pin = match.group(1)
            continue
        match = re.match(r'\s*function\s*:\s*"([^"]*)"', line)
        if match and cell and pin:
            functions.setdefault(cell, {})[pin] = match.group(1)
    return functions


def evaluate(expression, values, ones):
    tokens = re.findall(r'[A-Za-z_]\w*|[!&|+^()]', expression)
    position = 0

    def primary():
        nonlocal position
        token = tokens[position]
        position += 1
        if token == '!':
            return ones ^ primary()
        if token == '(':
            value = either()
            position += 1
            return value
        return values[token]

    def both():
        nonlocal position
        value = primary()
        while position < len(tokens) and tokens[position] == '&':
            position += 1
            value &= primary()
        return value

    def exclusive():
        nonlocal position
        value = both()
        while position < len(tokens) and tokens[position] == '^':
            position += 1
            value ^= both()
        return value

    def either():
        nonlocal position
        value = exclusive()
        while position < len(tokens) and tokens[position] in '|+':
            position += 1
            value |= exclusive()
        return value

    return either()


class Signatures:
    # Simulate random words through each netlist, with the same words on registers of the same name and on ports,
    # so that nets of equal function in two syntheses get equal signatures whatever their gates
    def __init__(self, cells, functions, width=256, seed=1):
        self.cells = cells
        self.functions = functions
        self.driver = drivers_of(cells)
        self.ones = (1 << width) - 1
        self.width = width
        self.seed = seed
        self.memo = {}

    def word(self, label):
        digest = hashlib.sha256(f'{self.seed}:{label}'.encode()).digest()
        while len(digest) * 8 < self.width:
            digest += hashlib.sha256(digest).digest()
        return int.from_bytes(digest, 'big') & self.ones

    def net(self, net):
        if net is None:
            return None
        stack = [net]
        while stack:
            current = stack[-1]
            if current in self.memo:
                stack.pop()
                continue
            source = self.driver.get(current)
            if source is None:
                self.memo[current] = self.word('port:' + current)
                stack.pop()
                continue
            name, pin = source
            cell, pins = self.cells[name]
            if is_register(cell):
                value = self.word('reg:' + base_name(name))
                self.memo[current] = value if pin == 'Q' else self.ones ^ value
                stack.pop()
                continue
            if cell.endswith('conb_1'):
                self.memo[current] = self.ones if pin == 'HI' else 0
                stack.pop()
                continue
            function = self.functions.get(cell, {}).get(pin)
            if function is None:
                sys.exit(f'eco_map: no Liberty function for {cell} pin {pin}')
            inputs = {p: n for p, n in pins.items() if p not in output_pins(cell)}
            pending = [n for n in inputs.values() if n is not None and n not in self.memo]
            if pending:
                stack.extend(pending)
                continue
            values = {p: (self.memo[n] if n is not None else 0) for p, n in inputs.items()}
            self.memo[current] = evaluate(function, values, self.ones)
            stack.pop()
        return self.memo[net]


def registers(cells):
    found = {}
    for name, (cell, pins) in cells.items():
        if is_register(cell):
            found[base_name(name)] = (name, cell, pins)
    return found


def read_def(path):
    text = open(path).read()
    units = int(re.search(r'UNITS DISTANCE MICRONS (\d+)', text).group(1))
    start = text.index('\nCOMPONENTS ')
    end = text.index('END COMPONENTS', start)
    places = {}
    for match in re.finditer(r'-\s+(\S+)\s+(\S+)\s+.*?\+\s+(?:PLACED|FIXED)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\w+)',
                             text[start:end]):
        name, master, x, y, orient = match.groups()
        places[clean(name.replace('\\', ''))] = (master, int(x) / units, int(y) / units)
    start = text.index('\nNETS ')
    end = text.index('END NETS', start)
    layers = {}
    for entry in text[start:end].split(';\n'):
        entry = entry.strip()
        if not entry.startswith('-'):
            continue
        name = clean(entry.split()[1].replace('\\', ''))
        used = set(re.findall(r'(?:ROUTED|NEW)\s+(\w+)', entry))
        for via in re.findall(r'\b(L1M1|M1M2|M2M3|M3M4|M4M5)\w*', entry):
            used.update(VIA_LAYERS[via])
        layers[name] = used
    return places, layers


def tree_root(net, cells, driver):
    parity = 0
    seen = set()
    while net in driver and net not in seen:
        seen.add(net)
        name, _ = driver[net]
        cell, pins = cells[name]
        kind = cell.split('__')[-1]
        if re.match(r'(clk)?buf|dlygate|dlymetal', kind):
            net = pins.get('A')
        elif re.match(r'(clk)?inv', kind):
            net = pins.get('A')
            parity ^= 1
        else:
            break
    return net, parity


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument('--base-synth', required=True)
    parser.add_argument('--new-synth', required=True)
    parser.add_argument('--layout', required=True, help='routed netlist of the base')
    parser.add_argument('--def', dest='def_path', required=True, help='routed DEF of the base')
    parser.add_argument('--liberty', required=True, help='Liberty file with the cells\' functions')
    parser.add_argument('--reach', type=float, default=150.0)
    parser.add_argument('--edits', required=True)
    parser.add_argument('--report', required=True)
    args = parser.parse_args()

    # Compare the two syntheses register by register
    log(f'reading {args.base_synth} and {args.new_synth}')
    base_cells = read_netlist(args.base_synth)
    new_cells = read_netlist(args.new_synth)
    base_regs = registers(base_cells)
    new_regs = registers(new_cells)
    if set(base_regs) != set(new_regs):
        added = sorted(set(new_regs) - set(base_regs))
        removed = sorted(set(base_regs) - set(new_regs))
        sys.exit(f'eco_map: registers differ in name: added {added[:10]}, removed {removed[:10]}')
    functions = read_functions(args.liberty)
    base_sig = Signatures(base_cells, functions)
    new_sig = Signatures(new_cells, functions)
    changed = []
    for reg in sorted(new_regs):
        _, base_cell, base_pins = base_regs[reg]
        _, new_cell, new_pins = new_regs[reg]
        pins = sorted(set(base_pins) | set(new_pins) - {'Q', 'Q_N'})
        cones = {p: (base_sig.net(base_pins.get(p)), new_sig.net(new_pins.get(p))) for p in pins
                 if p not in ('Q', 'Q_N', 'RESET_B', 'SET_B', 'CLK')}
        cone_changed = [p for p, (a, b) in cones.items() if a != b]
        kind_changed = reset_kind(base_cell) != reset_kind(new_cell)
        if cone_changed or kind_changed:
            changed.append((reg, base_cell, new_cell, cone_changed, kind_changed))
    log(f'{len(new_regs)} registers compared, {len(changed)} changed')
    for reg, base_cell, new_cell, cone_changed, kind_changed in changed:
        if len(changed) > 40:
            break
        log(f'  {reg}: {base_cell.split("__")[-1]} -> {new_cell.split("__")[-1]}'
            f'{", cone differs at " + ",".join(cone_changed) if cone_changed else ", cone unchanged"}')
    unmapped = [c for c in changed if c[3]]
    if unmapped:
        sys.exit('eco_map: these registers have a changed fan-in cone, which needs gate mapping onto spare logic: '
                 + ', '.join(c[0] for c in unmapped))
    if not changed:
        sys.exit('eco_map: no register changed, so there is nothing to patch')

    # Find each changed register and the spare flops in the routed base
    log(f'reading {args.layout} and {args.def_path}')
    layout = read_netlist(args.layout)
    places, net_layers = read_def(args.def_path)
    driver = drivers_of(layout)
    by_base = defaultdict(list)
    for name, (cell, pins) in layout.items():
        if is_register(cell) and not name.startswith('spare_'):
            by_base[base_name(name)].append(name)
    spares = {'set': [], 'reset': []}
    for name, (cell, pins) in layout.items():
        match = re.match(r'spare_(\w+?)_(\d+)_dffr([01])_\d+$', name)
        if match:
            spares['set' if match.group(3) == '1' else 'reset'].append(name)
    log(f'spare flops: {len(spares["set"])} set, {len(spares["reset"])} reset')

    # Pair registers with free spares of their kind, keeping the longest distance as short as it can be
    jobs = []
    new_names = {reg: new_regs[reg][0] for reg, _, _, _, _ in changed}
    for reg, base_cell, new_cell, _, _ in changed:
        if len(by_base[reg]) != 1:
            sys.exit(f'eco_map: register {reg} has {len(by_base[reg])} cells in the layout')
        jobs.append((reg, by_base[reg][0], reset_kind(new_cell)))
    span = {}
    for reg, old, kind in jobs:
        _, ox, oy = places[old]
        for spare in spares[kind]:
            _, sx, sy = places[spare]
            span[reg, spare] = abs(sx - ox) + abs(sy - oy)
    chosen = None
    for limit in sorted(set(span.values())):
        match = {}

        def augment(reg, seen):
            for spare in spares[kinds[reg]]:
                if span[reg, spare] <= limit and spare not in seen:
                    seen.add(spare)
                    if spare not in match or augment(match[spare], seen):
                        match[spare] = reg
                        return True
            return False

        kinds = {reg: kind for reg, _, kind in jobs}
        if all(augment(reg, set()) for reg, _, _ in jobs):
            chosen = {reg: (spare, span[reg, spare]) for spare, reg in match.items()}
            break
    if chosen is None:
        sys.exit('eco_map: too few spare flops of the needed kinds')
    for reg, old, kind in jobs:
        if chosen[reg][1] > args.reach:
            sys.exit(f'eco_map: spare {chosen[reg][0]} is {chosen[reg][1]:.1f} um from {old}, beyond {args.reach} um')

    # Pick each input's net, keeping wiring on met4 and above as it is
    roots = {}
    for net in net_layers:
        if net in driver:
            roots.setdefault(tree_root(net, layout, driver), []).append(net)

    def net_distance(net, x, y):
        best = math.inf
        for name in net_pins[net]:
            if name in places:
                _, px, py = places[name]
                best = min(best, abs(px - x) + abs(py - y))
        return best

    net_pins = defaultdict(list)
    for name, (cell, pins) in layout.items():
        for pin, net in pins.items():
            if net is not None:
                net_pins[net].append(name)

    edits = []
    report = []
    rerouted = set()
    for reg, old, kind in jobs:
        spare, distance = chosen[reg]
        old_cell, old_pins = layout[old]
        spare_cell, spare_pins = layout[spare]
        _, sx, sy = places[spare]
        reset_pin = 'SET_B' if kind == 'set' else 'RESET_B'
        old_reset = old_pins.get('RESET_B', old_pins.get('SET_B'))
        wanted = {'D': old_pins['D'], 'CLK': old_pins['CLK'], reset_pin: old_reset,
                  'SCD': old_pins['SCD'], 'SCE': old_pins['SCE']}
        for pin, net in list(wanted.items()):
            held = net_layers.get(net, set()) & HELD_LAYERS
            if pin in ('D', 'SCD'):
                if held:
                    sys.exit(f'eco_map: {old}/{pin} net {net} has wiring on {sorted(held)}')
                continue

            # Take the clock, reset and scan enable from the nearest net of the same tree
            key = tree_root(net, layout, driver)
            options = [n for n in roots.get(key, []) if not (net_layers.get(n, set()) & HELD_LAYERS)]
            if not options:
                sys.exit(f'eco_map: no net equal to {net} without wiring on {sorted(HELD_LAYERS)}')
            wanted[pin] = min(options, key=lambda n: net_distance(n, sx, sy))
            log(f'  {spare}/{pin}: {wanted[pin]} ({net_distance(wanted[pin], sx, sy):.0f} um), '
                f'{net} of the same tree at {net_distance(net, sx, sy):.0f} um'
                f'{" with wiring on " + ",".join(sorted(held)) if held else ""}')
        q_net = old_pins['Q']
        if net_layers.get(q_net, set()) & HELD_LAYERS:
            sys.exit(f'eco_map: output net {q_net} of {old} has wiring on {sorted(net_layers[q_net] & HELD_LAYERS)}')
        for pin, net in sorted(spare_pins.items()):
            if net is not None:
                edits.append(('disconnect', spare, pin, net))
                rerouted.add(net)
        edits.append(('disconnect', old, 'Q', q_net))
        for pin, net in sorted(wanted.items()):
            edits.append(('connect', spare, pin, net))
            rerouted.add(net)
        edits.append(('connect', spare, 'Q', q_net))
        rerouted.add(q_net)

        # Give the register's name to the spare that now holds it
        # The equivalence check pairs registers by name first, so the retired cell must not keep it. The
        # database keeps brackets in names escaped, as the other registers have them.
        retired = 'retired_' + re.sub(r'\W+', '_', reg).strip('_')
        edits.append(('rename', old, retired, ''))
        edits.append(('rename', spare, new_names[reg].replace('[', '\\[').replace(']', '\\]'), ''))
        report.append((reg, old, old_cell.split('__')[-1], spare, spare_cell.split('__')[-1], distance, wanted, q_net))

    # Write the edits and the report
    with open(args.edits, 'w') as out:
        for action, inst, pin, net in edits:
            out.write(f'{action}\t{inst}\t{pin}\t{net}\n' if net else f'{action}\t{inst}\t{pin}\n')
        for net in sorted(rerouted):
            out.write(f'reroute\t{net}\n')
    with open(args.report, 'w') as out:
        out.write(f'registers compared: {len(new_regs)}\nregisters changed: {len(changed)}\n\n')
        out.write('register\tcell\tspare\tspare cell\tspan_um\tQ net\tinputs\n')
        for reg, old, old_cell, spare, spare_cell, distance, wanted, q_net in report:
            inputs = ' '.join(f'{p}={n}' for p, n in sorted(wanted.items()))
            out.write(f'{reg}\t{old_cell}\t{spare}\t{spare_cell}\t{distance:.1f}\t{q_net}\t{inputs}\n')
        out.write(f'\nnets rerouted: {len(rerouted)}\n')
        for net in sorted(rerouted):
            out.write(f'  {net}\t{",".join(sorted(net_layers.get(net, set())))}\n')
    log(f'{len(edits)} edits, {len(rerouted)} nets to reroute, written to {args.edits}')


if __name__ == '__main__':
    main()
