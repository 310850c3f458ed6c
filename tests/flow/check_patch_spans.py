#!/usr/bin/env python3
# Wire spans of a spare patch

import argparse
import re
import sys
from collections import defaultdict

sys.path.insert(0, __file__.rsplit('/tests/', 1)[0] + '/flow')
from spare_patch import Placement, read_sizes  # noqa: E402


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
    shares = {'BUFx4': 1.0, 'BUFx2': 0.4, 'XOR2x2': 0.4, 'AO22x1': 0.2}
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
        limit = arguments.buffer_stage * shares[kind] if kind in shares else arguments.gate_stage
        x, y = placement.centre[driver]
        span = max(abs(placement.centre[load][0] - x) + abs(placement.centre[load][1] - y) for load in loads)
        flag = "over" if span > limit else "ok"
        print(f"{net}: {driver} ({kind}) spans {span:.1f} um against {limit:.1f} um, {flag}")
        over += span > limit
    if over:
        print(f"FAIL {over} of {len(nets)} patch nets reach past their drivers' stages")
        return 1
    print(f"PASS every one of {len(nets)} patch nets lies within its driver's stage")
    return 0


if __name__ == '__main__':
    sys.exit(main())
