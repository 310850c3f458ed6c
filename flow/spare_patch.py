#!/usr/bin/env python3
# Metal-only patch from spare cells

import argparse
import json
import math
import re
import sys
import time
from collections import Counter, defaultdict

from function_patch import (Model, Netlist, PatchError, compare, expand_cases, find_register, point_name,
                            read_liberty)


def say(text):
    print(f"spare_patch: {text}", flush=True)


# Placement of the start database

COMPONENT = re.compile(r'-\s+(\S+)\s+(\S+)\s.*?\+\s+(?:PLACED|FIXED|FIRM)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\S+)', re.S)


class Placement:
    def __init__(self, path, sizes):
        with open(path) as handle:
            text = handle.read()
        self.dbu = int(re.search(r'UNITS\s+DISTANCE\s+MICRONS\s+(\d+)', text).group(1))
        start = text.index('COMPONENTS')
        end = text.index('END COMPONENTS')
        self.centre = {}
        self.master = {}
        for record in text[start:end].split(';')[1:]:
            match = COMPONENT.search(record)
            if not match:
                continue
            name, master, x, y, _ = match.groups()
            width, height = sizes.get(master, (0.0, 0.0))
            self.centre[name] = (int(x) / self.dbu + width / 2, int(y) / self.dbu + height / 2)
            self.master[name] = master


def read_sizes(lef_paths):
    sizes = {}
    for path in lef_paths:
        with open(path) as handle:
            text = handle.read()
        for match in re.finditer(r'MACRO\s+(\S+)(.*?)END\s+\1', text, re.S):
            size = re.search(r'SIZE\s+([\d.]+)\s+BY\s+([\d.]+)', match.group(2))
            if size:
                sizes[match.group(1)] = (float(size.group(1)), float(size.group(2)))
    return sizes


def split_bit(port):
    match = re.fullmatch(r'(\w+)\[(\d+)\]', port)
    return (match.group(1), int(match.group(2))) if match else (port, None)


def distance(a, b):
    return math.hypot(a[0] - b[0], a[1] - b[1])


def manhattan(a, b):
    return abs(a[0] - b[0]) + abs(a[1] - b[1])


# Spare types that can stand in for a gate, with their pins
# A gate of another type takes its place with inputs joined: a two-input
# gate with both inputs on one net inverts, and a 22 gate with both inputs
# of one pair joined is the matching 21 gate. An XOR whose other input keeps
# its tie low is a buffer of twice the spare buffer's drive.
# The x2 gates of the grade's clusters stand in for the x1 ones.
SUBSTITUTES = {
    'INVx1': [('INVx2', {'A': 'A'}), ('NAND2x1', {'A': 'A', 'B': 'A'}), ('NOR2x1', {'A': 'A', 'B': 'A'})],
    'NAND2x1': [('NAND2x2', {'A': 'A', 'B': 'B'}), ('OAI22x1', {'A1': 'A', 'A2': 'A', 'B1': 'B', 'B2': 'B'})],
    'NOR2x1': [('NOR2x2', {'A': 'A', 'B': 'B'}), ('AOI22x1', {'A1': 'A', 'A2': 'A', 'B1': 'B', 'B2': 'B'})],
    'AOI21x1': [('AOI22x1', {'A1': 'A1', 'A2': 'A2', 'B1': 'B', 'B2': 'B'})],
    'OAI21x1': [('OAI22x1', {'A1': 'A1', 'A2': 'A2', 'B1': 'B', 'B2': 'B'})],
    'BUFx2': [('BUFx4', {'A': 'A'}), ('XOR2x2', {'A': 'A'}),
              ('AO22x1', {'A1': 'A', 'A2': 'A', 'B1': 'A', 'B2': 'A'})],
    'BUFx4': [('BUFx2', {'A': 'A'}), ('XOR2x2', {'A': 'A'}),
              ('AO22x1', {'A1': 'A', 'A2': 'A', 'B1': 'A', 'B2': 'A'})],
}


# Share of the spare buffer's stage length that a stand-in can drive
# An XOR2x2 or BUFx2 reaches about two fifths as far within the transition
# limit as a BUFx4, and an AO22x1 with its four inputs joined only a fifth.
STAGE_SHARE = {'BUFx4': 1.0, 'BUFx2': 0.4, 'XOR2x2': 0.4, 'AO22x1': 0.2}


def stage_share(master):
    match = re.fullmatch(r'(\w+?x\d+)(_\w+)', master)
    return STAGE_SHARE.get(match.group(1) if match else master, 1.0)


# Longest Manhattan wire that a driver of any type takes on
# A buffer of x4 or more drives the full stage, the kinds above their share
# of it, and any other gate the gate stage.
def driver_stage(master, stage_length, gate_stage):
    match = re.match(r'(\w+?)x(\d+)', master)
    if not match:
        return gate_stage
    kind, drive = match.group(1), int(match.group(2))
    if f"{kind}x{drive}" in STAGE_SHARE:
        return stage_length * STAGE_SHARE[f"{kind}x{drive}"]
    if kind == 'BUF':
        return stage_length * (1.0 if drive >= 4 else STAGE_SHARE['BUFx2'])
    return gate_stage


def stand_ins(master, penalty):
    match = re.fullmatch(r'(\w+?x\d+)(_\w+)', master)
    if not match:
        return [(master, None, 0.0)]
    kind, suffix = match.groups()
    return [(master, None, 0.0)] + [(other + suffix, pins, penalty) for other, pins in SUBSTITUTES.get(kind, [])]


# Free spare cells with their types and places
class SpareIndex:
    def __init__(self, spares, placement):
        self.master = {}
        self.centre = {}
        for name, master in spares:
            self.master[name] = master
            self.centre[name] = placement.centre[name]
        self.taken = set()


FAR = 1.0e9


# Least-cost assignment of rows to distinct columns (Hungarian method)
def least_cost_assignment(costs):
    rows = len(costs)
    columns = len(costs[0]) if rows else 0
    if rows > columns:
        raise PatchError(f"{rows} gates for {columns} spares")
    u = [0.0] * (rows + 1)
    v = [0.0] * (columns + 1)
    match = [0] * (columns + 1)
    way = [0] * (columns + 1)
    for row in range(1, rows + 1):
        match[0] = row
        column0 = 0
        least = [math.inf] * (columns + 1)
        used = [False] * (columns + 1)
        while True:
            used[column0] = True
            row0 = match[column0]
            delta = math.inf
            column1 = 0
            for column in range(1, columns + 1):
                if not used[column]:
                    current = costs[row0 - 1][column - 1] - u[row0] - v[column]
                    if current < least[column]:
                        least[column] = current
                        way[column] = column0
                    if least[column] < delta:
                        delta = least[column]
                        column1 = column
            for column in range(columns + 1):
                if used[column]:
                    u[match[column]] += delta
                    v[column] -= delta
                else:
                    least[column] -= delta
            column0 = column1
            if match[column0] == 0:
                break
        while True:
            column1 = way[column0]
            match[column0] = match[column1]
            column0 = column1
            if column0 == 0:
                break
    result = [0] * rows
    for column in range(1, columns + 1):
        if match[column]:
            result[match[column] - 1] = column - 1
    return result


def load(arguments):
    begin = time.time()
    # Read each library alone, since bus types of one name differ between
    # the partitions' views
    cells = {}
    for path in arguments.liberty:
        cells.update(read_liberty([path]))
    start = Netlist(arguments.start)
    new = Netlist(arguments.new)
    for netlist in (start, new):
        netlist.bind(cells)

    # Leave out spare flops, whose outputs are open
    for name in [name for name, (master, pins) in start.instances.items()
                 if name.startswith('spare_') and master in cells and cells[master].kind == 'flop'
                 and not any(cells[master].pins[pin]['direction'] != 'input' for pin in pins)]:
        del start.instances[name]
    start_model = Model(start, cells, 'SE')
    new_model = Model(new, cells, 'SE')
    placement = Placement(arguments.def_file, read_sizes(arguments.lef))
    say(f"read {len(start.instances)} and {len(new.instances)} cells, "
        f"{len(placement.centre)} placed components in {time.time() - begin:.1f} s")
    with open(arguments.settings) as handle:
        settings = json.load(handle)
    return cells, start, new, start_model, new_model, placement, settings


# Compare two netlists on random patterns and on directed slices
def compare_cases(start, new, start_model, new_model, patterns, seed, cases):
    return compare(start, new, start_model, new_model, patterns, seed, ['scan_out*'], cases)


def expand_settings_cases(settings):
    return expand_cases(settings.get('cases', []))


# Signature of a sum of products over registers
def terms_signature(terms, values, mask, netlist, model):
    total = 0
    for term in expand_cases(terms):
        product = mask
        for register, value in term.items():
            bits = values[('register', find_register(netlist, register, model))]
            product &= bits if value else mask ^ bits
        total |= product
    return total


def terms_text(terms):
    return " | ".join("(" + " & ".join(f"{name}={value}" for name, value in term.items()) + ")" for term in terms)


def changed_registers(arguments, start, new, start_model, new_model, settings):
    result = compare_cases(start, new, start_model, new_model, arguments.patterns, arguments.seed,
                           expand_settings_cases(settings))
    for side in ('start', 'new'):
        for key in result['unmatched'][side]:
            if key[0] != 'register':
                say(f"only in the {side} netlist: {point_name(key)}")
    return result


# Bind the change's inputs to nets of the start
def bind(arguments):
    cells, start, new, start_model, new_model, placement, settings = load(arguments)
    result = changed_registers(arguments, start, new, start_model, new_model, settings)
    changed = sorted(key[1] for key in result['changed'] if key[0] == 'register')
    others = [key for key in result['changed'] if key[0] != 'register']
    say(f"{len(changed)} registers change between the start and the new netlist")
    for key in others:
        say(f"changed: {point_name(key)}")
    if others:
        raise PatchError(f"{len(others)} points besides registers change, which the patch does not cover")

    # Check that the patch drives exactly the changed registers
    # A trial maps the change onto a start that already holds it, such as
    # a grade's top built from the new RTL, so nothing may differ there.
    outputs = {}
    for port, register in settings['outputs'].items():
        outputs[port] = find_register(start, register, start_model)
    if arguments.trial:
        if changed:
            raise PatchError(f"a trial needs a start that holds the change, but {len(changed)} registers differ")
        say(f"trial: the start holds the change, so the patch drives the {len(outputs)} registers that the settings name")
        changed = sorted(outputs.values())
    elif sorted(outputs.values()) != changed:
        missing = sorted(set(changed) - set(outputs.values()))
        extra = sorted(set(outputs.values()) - set(changed))
        raise PatchError(f"the patch's outputs differ from the changed registers: missing {missing}, extra {extra}")
    say(f"the patch's {len(outputs)} outputs are the changed registers")

    # Anchor the search at the changed registers
    anchor = [sum(placement.centre[name][axis] for name in changed) / len(changed) for axis in (0, 1)]
    signature = result['start_signature']
    mask = result['mask']
    by_signature = defaultdict(list)
    for net, value in signature.items():
        if net.startswith('<') or net.startswith('clknet') or net.startswith('spare_'):
            continue
        by_signature[value].append(net)

    def driver_point(net):
        driver = start_model.driver.get(net)
        if driver is None or driver[0] == '<port>':
            return None
        return placement.centre.get(driver[0])

    # Find the net of a signature nearest a point
    def nearest_net(value, point):
        best = None
        for net in by_signature.get(value, ()):
            place = driver_point(net)
            if place is not None and (best is None or distance(place, point) < best[0]):
                best = (distance(place, point), net)
        return best

    # Find the net nearest the anchor that carries a sum of products or its inverse
    def carrier(terms):
        wanted = terms_signature(terms, result['values'], mask, start, start_model)
        best = None
        for invert, target in ((False, wanted), (True, mask ^ wanted)):
            for net in by_signature.get(target, ()):
                point = driver_point(net)
                if point is None:
                    continue
                cost = distance(point, anchor) + (arguments.inversion_cost if invert else 0.0)
                if best is None or cost < best[0]:
                    best = (cost, net, invert, distance(point, anchor))
        return best

    # Pick the nearest net of either polarity for each input
    bindings = []
    for port, source in settings['inputs'].items():
        if 'next_state' in source:
            register = find_register(start, source['next_state'], start_model)
            net = start.instances[register][1]['D']
            inverse = nearest_net(mask ^ signature[net], placement.centre[register])
            bindings.append({'port': port, 'net': net, 'invert': False, 'distance': 0.0,
                             'source': f"next state of {register}",
                             'inverse': inverse[1] if inverse and inverse[0] <= arguments.reach else None})
            continue
        label = terms_text(source['terms'])
        best = carrier(source['terms'])
        terms = expand_cases(source['terms'])
        product = len(terms) == 1 and len(terms[0]) > 1

        # With --local-products, build a product of registers beside them
        # when every net that carries it is driven far from all of them
        # The placer can put such a decode by its far loads, and a tap of it
        # then needs a chain of buffers that the decode's own result could
        # have taken.
        if best is not None and product and arguments.local_products:
            registers = [placement.centre[find_register(start, name, start_model)] for name in terms[0]]
            points = [driver_point(net) for net in by_signature[signature[best[1]]]]
            gaps = [min(distance(point, register) for register in registers) for point in points if point]
            if gaps and min(gaps) > arguments.reach:
                say(f"input {port}: every net that carries {label} is driven {min(gaps):.1f} um or more from "
                    f"its registers, so the patch builds it beside them")
                best = None
        if best is not None:
            parts = [(source['terms'], best)]
        else:
            # Build a product from its literals, where each literal has a
            # net; the patch then takes more gates
            parts = [([{name: str(value)}], carrier([{name: str(value)}])) for name, value in terms[0].items()] \
                if product else []
            if not parts or any(found is None for _, found in parts):
                raise PatchError(f"no net carries {label} or its inverse")
            say(f"input {port}: the patch builds {label} from {len(parts)} literals")
        for part, (_, net, invert, gap) in enumerate(found for _, found in parts):
            point = driver_point(net)
            inverse = nearest_net(signature[net] ^ mask, point)
            copies = sorted(other for other in by_signature[signature[net]]
                            if other != net and driver_point(other) is not None)
            entry = {'port': port, 'net': net, 'invert': invert, 'distance': round(gap, 1),
                     'source': terms_text(parts[part][0]), 'copies': copies,
                     'inverse': inverse[1] if inverse and inverse[0] <= arguments.reach else None}
            if len(parts) > 1:
                entry['part'] = part
            bindings.append(entry)
            say(f"input {port}: {'inverse of ' if invert else ''}{net}, {gap:.1f} um from the changed registers")

    # Write the wrapper that the synthesis of the patch reads
    lines = ["// Generated by flow/spare_patch.py bind: the change's inputs in the polarity",
             "// of the nets that carry them", "module d_patch_bound ("]
    ports = [f"  input  logic in_{index}" for index in range(len(bindings))]
    ports += [f"  output logic out_{index}" for index in range(len(outputs))]
    lines.append(",\n".join(ports))
    lines.append(");")
    # Join the bits of each vector port, highest first
    groups = defaultdict(dict)
    for index, binding in enumerate(bindings):
        base, bit = split_bit(binding['port'])
        literal = f"{'~' if binding['invert'] else ''}in_{index}"
        if 'part' in binding and binding['part'] > 0:
            groups[base][bit] = groups[base][bit][:-1] + f" & {literal})"
        elif 'part' in binding:
            groups[base][bit] = f"({literal})"
        else:
            groups[base][bit] = literal
    for index, port in enumerate(outputs):
        base, bit = split_bit(port)
        groups[base][bit] = f"out_{index}"
    connections = []
    for base, bits in groups.items():
        if list(bits) == [None]:
            connections.append(f"    .{base}({bits[None]})")
        else:
            connections.append(f"    .{base}({{" + ", ".join(bits[bit] for bit in sorted(bits, reverse=True)) + "})")
    lines.append(f"  {settings['module']} u_patch (\n" + ",\n".join(connections) + "\n  );")
    lines.append("endmodule")
    with open(arguments.wrapper, 'w') as handle:
        handle.write("\n".join(lines) + "\n")
    with open(arguments.binding, 'w') as handle:
        json.dump({'inputs': bindings, 'outputs': [{'port': port, 'register': register}
                                                   for port, register in outputs.items()],
                   'anchor': anchor}, handle, indent=1)
    say(f"wrote {arguments.wrapper} and {arguments.binding}")
    return 0


# Map the synthesized patch onto free spares and check the result
def map_patch(arguments):
    cells, start, new, start_model, new_model, placement, settings = load(arguments)
    with open(arguments.binding) as handle:
        binding = json.load(handle)
    patch = Netlist(arguments.patch_netlist)
    patch.bind(cells)

    # Resolve the patch's nets to start nets or new ones
    alias = {}
    for index, item in enumerate(binding['inputs']):
        alias[f"in_{index}"] = item['net']
    output_registers = {f"out_{index}": item['register'] for index, item in enumerate(binding['outputs'])}
    assigns = [(pins['A'], pins['Y']) for name, (master, pins) in patch.instances.items() if master == '<assign>']
    gates = {name: (master, pins) for name, (master, pins) in patch.instances.items() if master != '<assign>'}
    new_nets = {}

    def resolve(net):
        seen = set()
        while net not in alias and net not in seen:
            seen.add(net)
            source = next((a for a, y in assigns if y == net), None)
            if source is None:
                break
            net = source
        if net in alias:
            return alias[net]
        if net in ('<0>', '<1>') or re.fullmatch(r"1'b[01]", net):
            raise PatchError(f"the patch ties a pin to a constant ({net}), which needs a tie cell")
        if net not in new_nets:
            new_nets[net] = f"{arguments.prefix}{len(new_nets)}"
        return new_nets[net]

    # Take an inverter of an input off where the start has the inverse net
    # within reach
    inverse_of = {f"in_{index}": item['inverse'] for index, item in enumerate(binding['inputs']) if item.get('inverse')}
    absorbed = []
    for name, (master, pins) in list(gates.items()):
        if master != arguments.inverter or len(pins) != 2:
            continue
        source, output = pins.get('A'), pins.get('Y')
        if source in inverse_of and output not in alias:
            alias[output] = inverse_of[source]
            absorbed.append(name)
            del gates[name]
    if absorbed:
        say(f"{len(absorbed)} inverters taken by nets of the start that carry the inverse")

    gate_pins = {name: {pin: resolve(net) for pin, net in pins.items()} for name, (master, pins) in gates.items()}
    register_nets = {register: resolve(port) for port, register in output_registers.items()}
    counts = Counter(master for master, _ in gates.values())
    say(f"the patch has {len(gates)} gates: " + ", ".join(f"{count} {master}" for master, count in sorted(counts.items())))

    # Collect the free spares
    spares = []
    for name, (master, pins) in start.instances.items():
        if not name.startswith('spare_') or master == '<assign>' or start_model.kind(master) != 'logic':
            continue
        outputs = [pin for pin in pins if start_model.direction(master, pin) != 'input']
        if outputs:
            continue
        spares.append((name, master))
    index = SpareIndex(spares, placement)
    say(f"{len(spares)} free spare gates")

    # Place each fixed pin of the patch
    fixed = defaultdict(list)
    registers = {item['register'] for item in binding['outputs']}
    for register in registers:
        fixed[register_nets[register]].append(placement.centre[register])
    for net in set(alias.values()):
        driver = start_model.driver.get(net)
        if driver and driver[0] != '<port>':
            fixed[net].append(placement.centre[driver[0]])
        for sink, _ in start_model.loads.get(net, ()):
            if sink in registers:
                fixed[net].append(placement.centre[sink])

    # Spread the gates to the centres of what they join
    nets_of = {name: set(pins.values()) for name, pins in gate_pins.items()}
    members = defaultdict(set)
    for name, nets in nets_of.items():
        for net in nets:
            members[net].add(name)
    anchor = tuple(binding['anchor'])
    where = {name: anchor for name in gates}
    assigned = {}

    def target(name):
        points = []
        for net in nets_of[name]:
            points.extend(fixed.get(net, ()))
            for other in members[net]:
                if other != name:
                    points.append(where[other])
        if not points:
            return anchor
        return (sum(p[0] for p in points) / len(points), sum(p[1] for p in points) / len(points))

    for _ in range(30):
        for name in gates:
            if name not in assigned:
                where[name] = target(name)

    # Take each input from the copy of its net nearest the gate
    # The binding picks the net nearest the changed registers, but buffered
    # copies of a register or decode often run beside the gates that read
    # it. With --nearest-copies a pin moves to the copy whose driver lies
    # nearest its gate, and the gates spread again.
    copies_of = {}
    for item in binding['inputs'] if arguments.nearest_copies else []:
        for copy in [item['net']] + item.get('copies', []):
            driver = start_model.driver.get(copy)
            if driver and driver[0] != '<port>' and driver[0] in placement.centre:
                copies_of.setdefault(item['net'], []).append((copy, placement.centre[driver[0]]))
    for _ in range(3):
        moved = 0
        for name, pins in gate_pins.items():
            for pin, net in pins.items():
                primary = next((key for key, found in copies_of.items() if any(copy == net for copy, _ in found)), None)
                if primary is None or start_model.direction(gates[name][0], pin) != 'input':
                    continue
                copy, place = min(copies_of[primary], key=lambda found: distance(found[1], where[name]))
                if copy != net:
                    members[net].discard(name)
                    members[copy].add(name)
                    pins[pin] = copy
                    fixed[copy] = [place]
                    moved += 1
        nets_of = {name: set(pins.values()) for name, pins in gate_pins.items()}
        for _ in range(30):
            for name in gates:
                where[name] = target(name)
        if not moved:
            break
        say(f"copies: {moved} gate inputs moved to nearer copies of their nets")

    # Assign every gate at once at the least total distance
    # The gates' places follow the spares that their neighbours took, so the
    # assignment is solved again until it settles.
    names = sorted(gates)
    candidates = sorted(index.centre)
    assigned = {}
    misses = []
    # Cost a spare by the wire to every point that the gate joins, and keep
    # it within reach of their centre
    # With --net-centres a net counts once, at the centre of its other pins,
    # so that a gate whose loads lie together is drawn to them no harder than
    # to one input, and a decode stays beside the registers that it reads.
    def joined(name):
        points = []
        for net in nets_of[name]:
            pins = list(fixed.get(net, ())) + [where[other] for other in members[net] if other != name]
            if arguments.net_centres and pins:
                pins = [(sum(p[0] for p in pins) / len(pins), sum(p[1] for p in pins) / len(pins))]
            points.extend(pins)
        return points or [anchor]

    def wire_cost(stars, centre):
        return sum(distance(star, centre) for star in stars)

    # Measure a spare's reach from the centre of what a gate joins
    # With --near-ends a spare within reach of any one point that the gate
    # joins also serves, so that a gate between two far groups can sit
    # beside either of them, where the spares are, and a buffer chain
    # carries the long net.
    def reach_gap(point, stars, centre):
        gap = distance(point, centre)
        if arguments.near_ends:
            gap = min([gap] + [distance(star, centre) for star in stars])
        return gap

    for _ in range(6):
        points = {name: target(name) for name in names}
        stars = {name: joined(name) for name in names}
        costs = []
        for name in names:
            choices = stand_ins(gates[name][0], arguments.substitute_cost)
            row = []
            for spare in candidates:
                cost = FAR
                for master, pins, penalty in choices:
                    if index.master[spare] == master:
                        gap = reach_gap(points[name], stars[name], index.centre[spare])
                        if gap <= arguments.reach:
                            wire = wire_cost(stars[name], index.centre[spare])
                            cost = min(cost, wire + penalty)
                row.append(cost)
            costs.append(row)
        columns = least_cost_assignment(costs)
        misses = [name for name, column in zip(names, columns) if costs[names.index(name)][column] >= FAR]
        result = {}
        for name, column in zip(names, columns):
            spare = candidates[column]
            for master, pins, penalty in stand_ins(gates[name][0], arguments.substitute_cost):
                if index.master[spare] == master:
                    result[name] = (spare, distance(points[name], index.centre[spare]), points[name], pins)
                    break
        if result == assigned:
            break
        assigned = result
        for name, (spare, _, _, _) in assigned.items():
            where[name] = index.centre[spare]
    # Settle the gates one at a time
    # The joint assignment can swing between two layouts when a chain of
    # patch gates spans a gap in the spares, and then leaves a gate far from
    # the neighbours that it ends up beside. With --settle, each gate in turn
    # moves to the free spare within reach that costs its wires least, until
    # none moves, and a gate left out of reach of what it joins is a miss.
    if arguments.settle and not misses:
        for _ in range(arguments.settle_rounds):
            moved = 0
            for name in names:
                used = {entry[0] for other, entry in assigned.items() if other != name}
                point = target(name)
                stars = joined(name)
                best = None
                for spare in candidates:
                    if spare in used:
                        continue
                    for master, pins, penalty in stand_ins(gates[name][0], arguments.substitute_cost):
                        if index.master[spare] != master:
                            continue
                        if reach_gap(point, stars, index.centre[spare]) <= arguments.reach:
                            cost = wire_cost(stars, index.centre[spare]) + penalty
                            if best is None or cost < best[0] - 1e-6:
                                best = (cost, spare, pins)
                        break
                current = assigned[name][0]
                if best is not None and best[1] != current:
                    now = None
                    for master, pins, penalty in stand_ins(gates[name][0], arguments.substitute_cost):
                        if index.master[current] == master:
                            now = wire_cost(stars, index.centre[current]) + penalty
                            break
                    if reach_gap(point, stars, index.centre[current]) > arguments.reach or best[0] < now - 1e-6:
                        assigned[name] = (best[1], distance(point, index.centre[best[1]]), point, best[2])
                        where[name] = index.centre[best[1]]
                        moved += 1
            if not moved:
                break
        for name in names:
            gap = reach_gap(target(name), joined(name), index.centre[assigned[name][0]])
            if gap > arguments.reach:
                say(f"settle: {name} ends {gap:.1f} um from what it joins")
                misses.append(name)
        say(f"settle: {len(misses)} gates out of reach after settling")
    for name in misses:
        point = target(name)
        say(f"miss: {name} ({gates[name][0]}) has no free spare within {arguments.reach:.0f} um of "
            f"({point[0]:.1f}, {point[1]:.1f})")
        assigned.pop(name, None)
    for name, (spare, gap, point, pins) in list(assigned.items()):
        index.taken.add(spare)
        if pins is not None:
            old = gate_pins[name]
            gate_pins[name] = {spare_pin: old[gate_pin] for spare_pin, gate_pin in pins.items()}
            gate_pins[name].update({pin: net for pin, net in old.items() if pin not in pins.values()})
        assigned[name] = (spare, gap, point)

    # Buffer long nets with chains of spare buffers
    # The spares are the weakest of their kind, so a net that runs farther
    # than the buffer length from its driver gets a spare buffer within reach
    # of the driver. A buffer drives a wire no longer than its stage length
    # (Manhattan), so where the loads lie farther, it drives the next spare
    # buffer toward them, taken where it leaves the least wire beyond its own
    # stage. The last buffer of the chain drives the patch's loads of the net.
    short = []
    if not misses:
        drivers = {}
        driver_masters = {}
        for name, pins in gate_pins.items():
            master = index.master[assigned[name][0]]
            for pin, net in pins.items():
                if start_model.direction(master, pin) != 'input':
                    drivers[net] = index.centre[assigned[name][0]]
                    driver_masters[net] = master
        loads = defaultdict(list)
        for name, pins in gate_pins.items():
            master = index.master[assigned[name][0]]
            for pin, net in pins.items():
                if start_model.direction(master, pin) == 'input':
                    loads[net].append(('gate', name, pin, index.centre[assigned[name][0]]))
        for register, net in register_nets.items():
            loads[net].append(('register', register, 'D', placement.centre[register]))
        choices = [(master, pins, 0.0 if master.startswith('XOR2x2') else penalty)
                   for master, pins, penalty in stand_ins(arguments.buffer, arguments.substitute_cost)]

        def stage(spare):
            return arguments.stage_length * stage_share(index.master[spare])

        def start_driver(net):
            driver = start_model.driver.get(net)
            if driver is None or driver[0] == '<port>' or driver[0] not in placement.centre:
                return None
            return placement.centre[driver[0]], placement.master[driver[0]]

        # Chain spare buffers from a driver toward the points
        # The first buffer lies within the driver's own stage as well as
        # within the length, or failing that within reach, of the driver.
        def build_chain(source, first_stage, points, length, begun=()):
            chain = list(begun)
            used = {spare for spare, _, _ in chain}
            here, limit = source, length
            if chain:
                if max(manhattan(index.centre[chain[-1][0]], point) for point in points) <= stage(chain[-1][0]):
                    return chain
                here, limit = index.centre[chain[-1][0]], stage(chain[-1][0])
            while len(chain) <= arguments.stage_limit:
                best = None
                for spare, centre in index.centre.items():
                    if spare in index.taken or spare in used:
                        continue
                    for master, pins, penalty in choices:
                        if index.master[spare] != master:
                            continue
                        step = manhattan(here, centre) if chain else distance(here, centre)
                        if step > limit or (not chain and manhattan(here, centre) > first_stage):
                            break
                        left = max(manhattan(centre, point) for point in points)
                        if chain and left >= max(manhattan(here, point) for point in points) - 1.0:
                            break
                        # A stand-in too weak to reach the next buffer only ends a chain
                        if stage_share(master) < 0.5 and left > stage(spare):
                            break
                        # With stage lengths, keep a stand-in with joined inputs off
                        # the driver's own net, which would then take several loads
                        if arguments.stage_length < FAR and not chain and pins is not None and len(pins) > 1:
                            break
                        cost = max(0.0, left - stage(spare)) + penalty + (step if not chain else 0.0)
                        if best is None or (cost, left) < (best[0], best[1]):
                            best = (cost, left, spare, pins, step)
                        break
                if best is None and not chain and limit < arguments.reach:
                    limit = arguments.reach
                    continue
                if best is None:
                    break
                _, left, spare, pins, step = best
                used.add(spare)
                chain.append((spare, pins, step))
                if left <= stage(spare):
                    break
                here, limit = index.centre[spare], stage(spare)
            return chain

        # Measure the wire of a chain and the loads that its last buffer
        # leaves beyond its stage
        def chain_wire(source, chain, points):
            if not chain:
                return max(manhattan(source, point) for point in points), 0.0
            wire = manhattan(source, index.centre[chain[0][0]])
            for before, after in zip(chain, chain[1:]):
                wire += manhattan(index.centre[before[0]], index.centre[after[0]])
            left = max(manhattan(index.centre[chain[-1][0]], point) for point in points)
            return wire + left, max(0.0, left - stage(chain[-1][0]))

        # Group each net of the start with its copies
        # With --nearest-copies the taps of a net of the start can come from
        # any copy of it, so that a driver left in a gap of the spares does
        # not strand them.
        copies_by_net = {}
        for item in binding['inputs'] if arguments.nearest_copies else []:
            group = [item['net']] + item.get('copies', [])
            for copy in group:
                copies_by_net.setdefault(copy, group)

        # Serve the nets of the start first, whose buffers must sit beside
        # their drivers, then the patch's, the longest first in each
        sources = {}
        for net in loads:
            source = drivers.get(net)
            if source is None:
                found = start_driver(net)
                if found is None:
                    continue
                source = found[0]
            sources[net] = source
        reaches = {net: max(distance(source, point) for _, _, _, point in loads[net]) for net, source in sources.items()}
        order = sorted(sources, key=lambda net: (net in drivers, -reaches[net], net) if arguments.longest_first
                       else (False, 0.0, net))

        # List the drivers that can feed the patch loads of a net, each with
        # its own stage: the driver of a patch net, and for a net of the
        # start the driver of the net and of each copy of it
        def feeds(net):
            if net in drivers:
                return [(net, drivers[net], driver_stage(driver_masters[net], arguments.stage_length,
                                                         arguments.gate_stage))]
            options = []
            for copy in [net] + [other for other in copies_by_net.get(net, []) if other != net]:
                found = start_driver(copy)
                if found is not None:
                    options.append((copy, found[0], driver_stage(found[1], arguments.stage_length,
                                                                 arguments.gate_stage)))
            return options

        # Count the free buffers that could start a net's chain
        def first_buffers(net):
            found = set()
            for _, source, first_stage in feeds(net):
                for spare, centre in index.centre.items():
                    if spare not in index.taken and any(index.master[spare] == master for master, _, _ in choices) \
                            and distance(source, centre) <= arguments.reach \
                            and manhattan(source, centre) <= first_stage:
                        found.add(spare)
            return len(found)

        # Take the first buffer of every net before any repeater
        # Each net's first buffer must sit beside its driver, and a repeater
        # of an earlier chain could otherwise take the last one there. The
        # nets with the fewest free buffers by their drivers go first. The
        # chain is planned from the driver, or for a net of the start from
        # whichever copy gives the least wire, and a copy whose driver lies
        # within the tap length of every load takes no buffer.
        needy = [net for net in order
                 if reaches[net] > (arguments.buffer_length if net in drivers else arguments.tap_length)]
        counts = {net: first_buffers(net) for net in needy}
        plans = {}
        for net in sorted(needy, key=lambda net: (counts[net], order.index(net))):
            points = [point for _, _, _, point in loads[net]]
            far = reaches[net]
            length = arguments.buffer_length if net in drivers else arguments.tap_length
            options = feeds(net)
            best = None
            for copy, source, first_stage in options:
                if max(distance(source, point) for point in points) <= length:
                    chain = []
                else:
                    chain = build_chain(source, first_stage, points, length)
                    if not chain:
                        continue
                wire, over = chain_wire(source, chain, points)
                if best is None or (over > 0.0, wire) < (best[0] > 0.0, best[1]):
                    best = (over, wire, copy, source, chain[:1], first_stage)
            # A net whose loads all lie within its driver's own stage can go
            # without a buffer where none is free
            if best is None and options and max(manhattan(options[0][1], point) for point in points) <= options[0][2]:
                say(f"buffer: no free spare buffer by the driver of {net}, whose loads lie within its "
                    f"{options[0][2]:.0f} um stage, so it drives them itself")
                continue
            if best is None:
                source = sources[net]
                say(f"no free spare buffer within reach of the driver of {net} at ({source[0]:.1f}, {source[1]:.1f}) "
                    f"or of a copy of it ({far:.1f} um long)")
                short.append(net)
                continue
            plans[net] = best[2:]
            for spare, _, _ in best[4]:
                index.taken.add(spare)

        # Add the repeaters, the longest nets first
        for net in order:
            if net not in plans:
                continue
            copy, source, begun, first_stage = plans[net]
            points = [point for _, _, _, point in loads[net]]
            chain = build_chain(source, first_stage, points, None, begun) if begun else []
            if copy != net:
                say(f"copy: the taps of {net} come from its copy {copy}, whose driver lies "
                    f"{max(distance(source, point) for point in points):.1f} um from them")
            if chain:
                last = chain[-1][0]
                left = max(manhattan(index.centre[last], point) for point in points)
                if left > stage(last):
                    say(f"buffer: {last} drives {left:.1f} um to the loads of {net}, over its {stage(last):.0f} um "
                        f"stage, for want of a free spare buffer toward them")
                    short.append(net)

            # Join the chain
            feed = copy
            for position, (spare, pins, step) in enumerate(chain):
                index.taken.add(spare)
                buffered = f"{arguments.prefix}{len(new_nets)}"
                key = f"<buffer {net}>" if position == 0 else f"<buffer {net} {position}>"
                new_nets[key] = buffered
                gate_pins[key] = {'A': feed, 'Y': buffered} if pins is None else \
                    {**{spare_pin: feed for spare_pin in pins}, 'Y': buffered}
                gates[key] = (arguments.buffer, {})
                assigned[key] = (spare, step, source)
                feed = buffered
            for kind, name, pin, _ in loads[net]:
                if kind == 'gate':
                    gate_pins[name][pin] = feed
                else:
                    register_nets[name] = feed
            if chain:
                say(f"buffer: {copy} reaches {max(distance(source, point) for point in points):.1f} um from its "
                    f"driver, so " + " and ".join(f"{spare} ({stage(spare):.0f} um stage)" for spare, _, _ in chain)
                    + " drive its patch loads")

    # Report the needs against the spares within reach when any gate missed
    report = [f"# Generated by flow/spare_patch.py map from {arguments.patch_netlist}",
              f"gates {len(gates)}, mapped {len(assigned)}, missed {len(misses)}"]
    if misses:
        # Count each type's free spares within reach of a gate of that type
        needed = Counter(gates[name][0] for name in gates)
        report.append(f"needed against free spares of the type within {arguments.reach:.0f} um of a gate of the type:")
        for master in sorted(needed):
            points = [target(name) for name in gates if gates[name][0] == master and name in nets_of]
            free = sum(1 for spare, centre in index.centre.items() if index.master[spare] == master
                       and any(distance(point, centre) <= arguments.reach for point in points))
            report.append(f"  {master}: {needed[master]} needed, {free} free")
    report.append("gate  cell  spare  distance_um  (to the centre of what it joins)")
    for name in sorted(assigned, key=lambda n: assigned[n][0]):
        spare, gap, point = assigned[name]
        report.append(f"{name}  {gates[name][0]}  {spare} ({index.master[spare]})  "
                      f"{distance(index.centre[spare], target(name)) if name in nets_of else gap:.1f}")
    for net in short:
        report.append(f"unbuffered: {net} has patch loads beyond its driver's reach and no chain of free spare "
                      f"buffers to them")
    with open(arguments.report, 'w') as handle:
        handle.write("\n".join(report) + "\n")
    if short:
        say(f"FAIL {len(short)} nets need a spare buffer that the mapping could not find; see {arguments.report}")
        return 1
    if misses:
        say(f"FAIL {len(misses)} gates have no free spare within reach; see {arguments.report}")
        return 1

    # Splice the patch into the start netlist and compare with the new netlist
    connections = []
    for name, (spare, _, _) in assigned.items():
        master, pins = start.instances[spare]
        new_pins = dict(pins)
        for pin, net in gate_pins[name].items():
            new_pins[pin] = net
            connections.append((spare, pin, net))
        start.instances[spare] = (master, new_pins)
    for register, net in register_nets.items():
        master, pins = start.instances[register]
        pins = dict(pins)
        pins['D'] = net
        start.instances[register] = (master, pins)
        connections.append((register, 'D', net))
    patched_model = Model(start, cells, 'SE')
    result = compare_cases(start, new, patched_model, new_model, arguments.patterns, arguments.seed + 1,
                           expand_settings_cases(settings))
    left = result['changed']
    for key in left:
        say(f"still differs: {point_name(key)}")
    if left:
        say(f"FAIL {len(left)} points differ after the patch")
        return 1
    say(f"the patched netlist matches the new netlist on {arguments.patterns} random patterns")

    # Write the connections for the router
    with open(arguments.tcl, 'w') as handle:
        handle.write(f"# Generated by flow/spare_patch.py map: {len(assigned)} spare gates and "
                     f"{len(register_nets)} register inputs\n")
        handle.write("set patch_nets {" + " ".join(sorted(new_nets.values())) + "}\n")
        handle.write("set patch_connections {\n")
        for instance, pin, net in connections:
            handle.write(f"    {{{{{instance}}} {pin} {{{net}}}}}\n")
        handle.write("}\n")
    say(f"mapped {len(assigned)} gates; wrote {arguments.tcl} and {arguments.report}")
    return 0


def main():
    parser = argparse.ArgumentParser(description="Build a netlist change from spare cells")
    parser.add_argument('step', choices=['bind', 'map'])
    parser.add_argument('--start', required=True, help="netlist of the routed start")
    parser.add_argument('--new', required=True, help="synthesized netlist of the new RTL")
    parser.add_argument('--def', dest='def_file', required=True, help="DEF of the routed start")
    parser.add_argument('--lef', nargs='+', required=True, help="LEF files with the cells' sizes")
    parser.add_argument('--liberty', nargs='+', required=True)
    parser.add_argument('--settings', required=True, help="the change's inputs and outputs (JSON)")
    parser.add_argument('--binding', required=True, help="chosen nets, written by bind and read by map")
    parser.add_argument('--wrapper', help="wrapper for the synthesis of the patch (bind)")
    parser.add_argument('--patch-netlist', help="synthesized patch (map)")
    parser.add_argument('--tcl', help="connections for the router (map)")
    parser.add_argument('--report', help="mapping report (map)")
    parser.add_argument('--reach', type=float, default=40.0, help="largest distance of a spare from what it joins, um")
    parser.add_argument('--settle', action='store_true',
                        help="move gates one at a time after the joint assignment, and fail a gate that ends "
                             "out of reach of the centre of what it joins (map)")
    parser.add_argument('--tap-length', type=float,
                        help="distance from the driver of a net of the start beyond which its patch loads get a "
                             "spare buffer, um; the buffer length by default")
    parser.add_argument('--net-centres', action='store_true',
                        help="cost a gate's wire to each net's centre rather than to each pin (map)")
    parser.add_argument('--longest-first', action='store_true',
                        help="buffer the nets of the start and then the patch's, each in order of their reach from "
                             "the driver, longest first (map)")
    parser.add_argument('--local-products', action='store_true',
                        help="build a product of registers from its literals when every net that carries it is "
                             "driven farther than the reach from all of its registers (bind)")
    parser.add_argument('--nearest-copies', action='store_true',
                        help="take each gate input from the copy of its net nearest the gate (map)")
    parser.add_argument('--near-ends', action='store_true',
                        help="let a gate also take a spare within reach of any one point that it joins (map)")
    parser.add_argument('--settle-rounds', type=int, default=50,
                        help="rounds of single moves before the reach check; 0 checks the joint assignment as it is")
    parser.add_argument('--inversion-cost', type=float, default=5.0)
    parser.add_argument('--patterns', type=int, default=16384)
    parser.add_argument('--seed', type=int, default=1)
    parser.add_argument('--prefix', default='eco_d_')
    parser.add_argument('--inverter', default='INVx1_ASAP7_75t_L')
    parser.add_argument('--buffer', default='BUFx2_ASAP7_75t_L')
    parser.add_argument('--buffer-length', type=float, default=20.0,
                        help="distance from a driver beyond which its patch loads get a spare buffer, um")
    parser.add_argument('--stage-length', type=float, default=FAR,
                        help="longest Manhattan wire from a spare buffer to what it drives, um; a stand-in "
                             "drives a share of it")
    parser.add_argument('--gate-stage', type=float, default=FAR,
                        help="longest Manhattan wire from a logic gate to the first buffer of its net, um")
    parser.add_argument('--stage-limit', type=int, default=6, help="most repeaters after a net's first buffer")
    parser.add_argument('--trial', action='store_true',
                        help="map the change onto a start that already holds it, to try its spares")
    parser.add_argument('--substitute-cost', type=float, default=5.0,
                        help="distance in um that a stand-in of another type must save")
    arguments = parser.parse_args()
    if arguments.tap_length is None:
        arguments.tap_length = arguments.buffer_length
    begin = time.time()
    try:
        status = bind(arguments) if arguments.step == 'bind' else map_patch(arguments)
    except PatchError as error:
        say(f"FAIL {error}")
        return 1
    say(f"done in {time.time() - begin:.1f} s")
    return status


if __name__ == '__main__':
    sys.exit(main())
