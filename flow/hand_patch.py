#!/usr/bin/env python3
# Metal-only patch from a written connection list

import argparse
import json
import math
import sys
from collections import defaultdict

from function_patch import Model, PatchError, evaluate, find_register, point_name
from spare_patch import compare_cases, distance, expand_settings_cases, load


def say(text):
    print(f"hand_patch: {text}", flush=True)


KINDS = ('spare', 'redundant input', 'freed buffer', 'bypass', 'left dead')


# Check each cell's part against the start netlist
# A spare must be free: every input on a tie net and no output joined. A
# redundant input must share its net with another input of the same cell, so
# that the cell's function does not depend on it. A freed buffer is a buffer
# whose load the patch moves to its input net, and a bypass is that load. A
# cell left dead has every input on a tie net, and its output must end with
# no load once the patch is in.
def check_cells(patch, start, start_model, cells):
    problems = []
    for name, entry in patch['cells'].items():
        kind = entry.get('kind')
        if kind not in KINDS:
            problems.append(f"{name}: kind {kind!r} is none of {', '.join(KINDS)}")
            continue
        if name not in start.instances:
            problems.append(f"{name} is not in the start netlist")
            continue
        master, pins = start.instances[name]
        if kind == 'spare':
            if not name.startswith('spare_'):
                problems.append(f"{name} is no spare")
            joined = [pin for pin in pins if start_model.direction(master, pin) != 'input']
            if joined:
                problems.append(f"spare {name} drives a net already ({', '.join(joined)})")
            inputs = [pin for pin, info in cells[master].pins.items() if info['direction'] == 'input']
            for pin in inputs:
                if pin not in entry['pins']:
                    problems.append(f"spare {name} leaves input {pin} on its tie")
        elif kind == 'redundant input':
            for pin in entry['pins']:
                if pins.get(pin) is None or not redundant(cells[master], pins, pin):
                    problems.append(f"{name}/{pin} is not a redundant input (net {pins.get(pin)})")
        elif kind == 'left dead':
            inputs = [pin for pin, info in cells[master].pins.items() if info['direction'] == 'input']
            for pin in inputs:
                net = entry['pins'].get(pin)
                driver = start_model.driver.get(net)
                if net is None or driver is None or driver[0] == '<port>' \
                        or not start.instances[driver[0]][0].startswith('TIELO'):
                    problems.append(f"dead cell {name}/{pin} is not tied low ({net})")
        elif kind == 'freed buffer':
            if cells[master].kind != 'logic' or not master.startswith('BUF'):
                problems.append(f"{name} ({master}) is no buffer")
        for pin in entry['pins']:
            if pin not in cells[master].pins:
                problems.append(f"{name} ({master}) has no pin {pin}")
    return problems


# Tell whether a cell's output keeps its function with one input held
# The input is redundant when another input shares its net and the output,
# over every value of the cell's nets, does not change with that input held
# at 0 or at 1. A new literal on it then joins the OR or AND group that it
# sits in and leaves the rest of the function as it was.
def redundant(cell, pins, pin):
    inputs = [name for name, info in cell.pins.items() if info['direction'] == 'input']
    outputs = [name for name, info in cell.pins.items() if info['direction'] == 'output' and info.get('function')]
    nets = sorted({pins[name] for name in inputs if name in pins})
    if not outputs or sum(1 for name in inputs if pins.get(name) == pins[pin]) < 2:
        return False
    for held in (0, 1):
        for word in range(1 << len(nets)):
            value = {net: (word >> index) & 1 for index, net in enumerate(nets)}
            values = {name: value[pins[name]] for name in inputs if name in pins}
            free = dict(values, **{pin: held})
            if any(evaluate(cell.pins[out]['function'], values) != evaluate(cell.pins[out]['function'], free)
                   for out in outputs):
                break
        else:
            return True
    return False


# Resolve a written net: @name is new, anything else must exist
def resolve(net, start_model, prefix, new_nets):
    if net.startswith('@'):
        return new_nets.setdefault(net, prefix + net[1:])
    if net not in start_model.driver and net not in start_model.loads:
        raise PatchError(f"net {net} is not in the start netlist")
    return net


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument('--start', required=True, help="netlist of the routed start")
    parser.add_argument('--new', required=True, help="synthesized netlist of the new RTL")
    parser.add_argument('--def', dest='def_file', required=True, help="DEF of the routed start")
    parser.add_argument('--lef', nargs='+', required=True)
    parser.add_argument('--liberty', nargs='+', required=True)
    parser.add_argument('--settings', required=True, help="the change's cases (JSON)")
    parser.add_argument('--patch', required=True, help="the written connections (JSON)")
    parser.add_argument('--tcl', required=True, help="connections for the router")
    parser.add_argument('--report', required=True)
    parser.add_argument('--patterns', type=int, default=16384)
    parser.add_argument('--seed', type=int, default=1)
    parser.add_argument('--prefix', default='eco_d_')
    arguments = parser.parse_args()

    cells, start, new, start_model, new_model, placement, settings = load(arguments)
    with open(arguments.patch) as handle:
        patch = json.load(handle)

    # Check the cells before touching the netlist
    problems = check_cells(patch, start, start_model, cells)
    for problem in problems:
        say(f"refused: {problem}")
    if problems:
        say(f"FAIL {len(problems)} problems in {arguments.patch}")
        return 1

    # Splice the connections into the start netlist
    new_nets = {}
    connections = []
    for name, entry in patch['cells'].items():
        master, pins = start.instances[name]
        pins = dict(pins)
        for pin, net in entry['pins'].items():
            pins[pin] = resolve(net, start_model, arguments.prefix, new_nets)
            connections.append((name, pin, pins[pin]))
        start.instances[name] = (master, pins)
    registers = {}
    for register, net in patch['registers'].items():
        instance = find_register(start, register, start_model)
        master, pins = start.instances[instance]
        pins = dict(pins)
        pins['D'] = resolve(net, start_model, arguments.prefix, new_nets)
        start.instances[instance] = (master, pins)
        registers[instance] = pins['D']
        connections.append((instance, 'D', pins['D']))

    # Every new net has one driver and a load
    patched = Model(start, cells, 'SE')
    for name, entry in patch['cells'].items():
        if entry['kind'] != 'left dead':
            continue
        master, pins = start.instances[name]
        for pin, net in pins.items():
            if patched.direction(master, pin) != 'input' and patched.loads.get(net):
                problems.append(f"dead cell {name} still drives {net}")
    for written, net in new_nets.items():
        if net not in patched.driver:
            problems.append(f"{written} has no driver")
        if not patched.loads.get(net):
            problems.append(f"{written} drives nothing")
    for problem in problems:
        say(f"refused: {problem}")
    if problems:
        say(f"FAIL {len(problems)} problems in {arguments.patch}")
        return 1

    # Compare the patched netlist with the new one
    result = compare_cases(start, new, patched, new_model, arguments.patterns, arguments.seed + 1,
                           expand_settings_cases(settings))
    for key in result['changed']:
        say(f"still differs: {point_name(key)}")
    if result['changed']:
        say(f"FAIL {len(result['changed'])} points differ after the patch")
        return 1
    say(f"the patched netlist matches the new netlist on {arguments.patterns} random patterns "
        f"and the directed cases")

    # Find each input net's copies of the same function in the start
    signature = result['start_signature']
    by_signature = defaultdict(list)
    for net, value in signature.items():
        if not net.startswith('<') and not net.startswith('spare_'):
            by_signature[value].append(net)

    def place_of(instance):
        return placement.centre.get(instance)

    def driver_place(net):
        driver = patched.driver.get(net)
        return place_of(driver[0]) if driver and driver[0] != '<port>' else None

    # Report each cell with the pins it joins
    lines = [f"# Generated by flow/hand_patch.py from {arguments.patch}",
             f"# {patch.get('title', '')}",
             "cell kind master x y joins_um farthest_um"]
    counts = defaultdict(int)
    for name, entry in patch['cells'].items():
        master = start.instances[name][0]
        counts[(entry['kind'], master)] += 1
        here = place_of(name)
        points = []
        for pin, net in start.instances[name][1].items():
            for other, _ in list(patched.loads.get(net, ())) + [patched.driver.get(net, ('<port>', ''))]:
                if other not in ('<port>', name) and place_of(other):
                    points.append(place_of(other))
        if not points:
            lines.append(f"{name} {entry['kind'].replace(' ', '_')} {master} {here[0]:.1f} {here[1]:.1f} - -")
            continue
        centre = (sum(p[0] for p in points) / len(points), sum(p[1] for p in points) / len(points))
        lines.append(f"{name} {entry['kind'].replace(' ', '_')} {master} {here[0]:.1f} {here[1]:.1f} "
                     f"{distance(here, centre):.1f} {max(distance(here, p) for p in points):.1f}")
    lines.append("")
    lines.append("new net, its driver and loads, and the half perimeter of its pins' box")
    lines.append("net driver driver_master loads box_um")
    for written, net in sorted(new_nets.items(), key=lambda item: item[1]):
        driver = patched.driver[net]
        places = [place_of(driver[0])] + [place_of(load) for load, _ in patched.loads[net]]
        places = [place for place in places if place]
        box = max(p[0] for p in places) - min(p[0] for p in places) + max(p[1] for p in places) - min(p[1] for p in places)
        lines.append(f"{net} {driver[0]}/{driver[1]} {start.instances[driver[0]][0]} {len(patched.loads[net])} {box:.1f}")
    lines.append("")
    lines.append("input net, its driver's distance from the cells it feeds, and the nearest other copy")
    lines.append("net driver_um copies nearest_copy nearest_copy_um")
    logic_cells = {name for name, entry in patch['cells'].items() if entry['kind'] in ('spare', 'redundant input')}
    inputs = sorted({net for instance, _, net in connections if net in signature and net not in new_nets.values()
                     and net in patched.driver and instance in logic_cells})
    nearer = []
    for net in inputs:
        users = [place_of(instance) for instance, _, joined in connections
                 if joined == net and instance in logic_cells and place_of(instance)]
        if not users:
            continue
        source = driver_place(net)
        if source is None:
            continue
        gap = max(distance(source, user) for user in users)
        copies = [other for other in by_signature[signature[net]] if other != net and driver_place(other)]
        best = min(copies, key=lambda other: max(distance(driver_place(other), user) for user in users),
                   default=None)
        best_gap = max(distance(driver_place(best), user) for user in users) if best else math.inf
        lines.append(f"{net} {gap:.1f} {len(copies)} {best or '-'} {best_gap:.1f}")
        if best_gap + 5.0 < gap:
            nearer.append(net)
    lines.append("")
    lines.append("cells by kind and master")
    for (kind, master), count in sorted(counts.items()):
        lines.append(f"  {kind}: {count} {master}")
    with open(arguments.report, 'w') as handle:
        handle.write("\n".join(lines) + "\n")
    for net in nearer:
        say(f"note: a copy of {net} lies more than 5 um nearer the cells it feeds")

    # Write the connections for the router
    with open(arguments.tcl, 'w') as handle:
        handle.write(f"# Generated by flow/hand_patch.py from {arguments.patch}\n")
        handle.write("set patch_nets {" + " ".join(sorted(new_nets.values())) + "}\n")
        handle.write("set patch_connections {\n")
        for instance, pin, net in connections:
            handle.write(f"    {{{{{instance}}} {pin} {{{net}}}}}\n")
        handle.write("}\n")
    say(f"{len(patch['cells'])} cells, {len(registers)} register inputs, {len(new_nets)} new nets; "
        f"wrote {arguments.tcl} and {arguments.report}")
    return 0


if __name__ == '__main__':
    try:
        sys.exit(main())
    except PatchError as error:
        say(f"FAIL {error}")
        sys.exit(1)
