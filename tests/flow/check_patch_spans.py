#!/usr/bin/env python3
# Wire spans of a spare patch

import argparse
import re
import sys
from collections import defaultdict

sys.path.insert(0, __file__.rsplit('/tests/', 1)[0] + '/flow')
from spare_patch import Placement, driver_stage, read_sizes  # noqa: E402


def read_outputs(lef_paths):
    outputs = defaultdict(set)
    for path in lef_paths:
        with open(path) as handle:
            text = handle.read()
        for macro in re.finditer(r'MACRO\s+(\S+)(.*?)END\s+\1', text, re.S):
            for pin in re.finditer(r'PIN\s+(\S+)(.*?)END\s+\1', macro.group(2), re.S):
                if re.search(r'DIRECTION\s+OUTPUT', pin.group(2)):
                    outputs[macro.group(1)].add(pin.group(1))
    return outputs


def read_net_pins(path, names):
    with open(path) as handle:
        text = handle.read()
    start = text.index('\nNETS ')
    end = text.index('END NETS', start)
    pins = {}
    for record in text[start:end].split(';')[1:]:
        match = re.match(r'\s*-\s+(\S+)', record)
        if match and match.group(1) in names:
            head = record.split('+', 1)[0]
            pins[match.group(1)] = re.findall(r'\(\s*(\S+)\s+(\S+)\s*\)', head)
    return pins


def main():
    parser = argparse.ArgumentParser(description="Check that no driver of a spare patch net reaches past its stage")
    parser.add_argument('--patch', required=True, help="connections written by spare_patch.py map")
    parser.add_argument('--def', dest='def_file', required=True, help="DEF of the routed start")
    parser.add_argument('--lef', nargs='+', required=True)
    parser.add_argument('--buffer-stage', type=float, default=70.0,
                        help="longest Manhattan span that a spare BUFx4 drives, um")
    parser.add_argument('--gate-stage', type=float, default=22.0,
                        help="longest Manhattan span that a spare logic gate drives, um")
    arguments = parser.parse_args()

    # Read the connections
    text = open(arguments.patch).read()
    nets = set(re.search(r'set patch_nets \{([^}]*)\}', text).group(1).split())
    pins = defaultdict(list)
    for instance, pin, net in re.findall(r'\{\{([^}]+)\} (\S+) \{([^}]+)\}\}', text):
        if net in nets:
            pins[net].append((instance, pin))
    placement = Placement(arguments.def_file, read_sizes(arguments.lef))

    # Limit each driver by its type
    # A stand-in buffer drives two fifths of the BUFx4's span, and an AO22x1
    # with its inputs joined a fifth.
    def limit_of(master):
        return driver_stage(master, arguments.buffer_stage, arguments.gate_stage)

    over = 0
    for net in sorted(nets):
        drivers = [instance for instance, pin in pins[net] if pin == 'Y']
        loads = [instance for instance, pin in pins[net] if pin != 'Y']
        if len(drivers) != 1 or not loads:
            print(f"FAIL {net}: {len(drivers)} drivers and {len(loads)} loads")
            over += 1
            continue
        driver = drivers[0]
        kind = re.match(r'(\w+?x\d+)', placement.master[driver]).group(1)
        limit = limit_of(placement.master[driver])
        x, y = placement.centre[driver]
        span = max(abs(placement.centre[load][0] - x) + abs(placement.centre[load][1] - y) for load in loads)
        flag = "over" if span > limit else "ok"
        print(f"{net}: {driver} ({kind}) spans {span:.1f} um against {limit:.1f} um, {flag}")
        over += span > limit

    # Judge the taps on the start's nets from the start's own drivers
    taps = defaultdict(list)
    for instance, pin, net in re.findall(r'\{\{([^}]+)\} (\S+) \{([^}]+)\}\}', text):
        if net not in nets:
            taps[net].append((instance, pin))
    outputs = read_outputs(arguments.lef)
    start_pins = read_net_pins(arguments.def_file, set(taps))
    wrong = 0
    for net in sorted(taps):
        if any(pin == 'Y' for _, pin in taps[net]):
            print(f"FAIL tap {net}: the patch drives a net of the start")
            wrong += 1
            continue
        drivers = [instance for instance, pin in start_pins.get(net, ())
                   if instance in placement.master and pin in outputs.get(placement.master[instance], ())]
        if len(drivers) != 1:
            print(f"FAIL tap {net}: {len(drivers)} cell drivers in the start, so its taps cannot be judged")
            wrong += 1
            continue
        driver = drivers[0]
        limit = limit_of(placement.master[driver])
        x, y = placement.centre[driver]
        span = max(abs(placement.centre[load][0] - x) + abs(placement.centre[load][1] - y)
                   for load, _ in taps[net])
        flag = "over" if span > limit else "ok"
        print(f"tap {net}: {driver} ({placement.master[driver]}) reaches {len(taps[net])} patch loads "
              f"over {span:.1f} um against {limit:.1f} um, {flag}")
        wrong += span > limit
    if over or wrong:
        print(f"FAIL {over} of {len(nets)} patch nets and {wrong} of {len(taps)} tapped nets of the start "
              f"reach past their drivers' stages")
        return 1
    print(f"PASS every one of {len(nets)} patch nets and {len(taps)} tapped nets of the start lies within "
          f"its driver's stage")
    return 0


if __name__ == '__main__':
    sys.exit(main())
