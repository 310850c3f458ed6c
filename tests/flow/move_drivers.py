#!/usr/bin/env python3
# Start top with an input's drivers in a gap of the spares

import argparse
import json
import math
import re
import sys

sys.path.insert(0, __file__.rsplit('/tests/', 1)[0] + '/flow')
from spare_patch import Placement, read_sizes  # noqa: E402


def main():
    parser = argparse.ArgumentParser(description="Move the drivers of one input of a spare patch, with every copy "
                                                 "of it, onto the start's cell farthest from every spare")
    parser.add_argument('--def', dest='def_file', required=True, help="DEF of the routed start")
    parser.add_argument('--netlist', required=True, help="netlist of the routed start")
    parser.add_argument('--binding', required=True, help="binding written by spare_patch.py bind")
    parser.add_argument('--port', required=True, help="input of the patch whose drivers move")
    parser.add_argument('--lef', nargs='+', required=True)
    parser.add_argument('--out', required=True, help="DEF to write")
    arguments = parser.parse_args()

    # Collect the nets that carry the input
    with open(arguments.binding) as handle:
        binding = json.load(handle)
    nets = set()
    for item in binding['inputs']:
        if item['port'] == arguments.port:
            nets.update([item['net']] + item.get('copies', []))
    if not nets:
        print(f"FAIL the binding has no input {arguments.port}")
        return 1

    # Find their drivers in the netlist
    # A driver is the cell whose Y, Q or QN pin the net leaves.
    with open(arguments.netlist) as handle:
        netlist = handle.read()
    drivers = set()
    for instance, body in re.findall(r'\n\s*\w+\s+(\S+)\s*\((.*?)\);', netlist, re.S):
        for pin, net in re.findall(r'\.(Y|Q|QN)\s*\(\s*(\S+?)\s*\)', body):
            if net.lstrip('\\') in nets:
                drivers.add(instance.lstrip('\\').replace('[', '\\[').replace(']', '\\]'))
    if not drivers:
        print(f"FAIL no driver of {sorted(nets)} in {arguments.netlist}")
        return 1

    # Take the cell of the start farthest from every spare
    placement = Placement(arguments.def_file, read_sizes(arguments.lef))
    spares = [centre for name, centre in placement.centre.items() if name.startswith('spare_')]
    cells = [centre for name, centre in placement.centre.items()
             if not name.startswith(('spare_', 'FILLER', 'TAP', 'PHY', 'u_encoder', 'u_writer'))
             and placement.master[name].endswith(('_L', '_R', '_SL'))]
    gap, point = max((min(math.hypot(x - sx, y - sy) for sx, sy in spares), (x, y)) for x, y in cells)
    print(f"moving {len(drivers)} drivers of {arguments.port} ({len(nets)} nets) to ({point[0]:.1f}, {point[1]:.1f}), "
          f"{gap:.1f} um from the nearest spare")

    # Rewrite their places
    with open(arguments.def_file) as handle:
        text = handle.read()
    x, y = (round(value * placement.dbu) for value in point)
    moved = 0
    for driver in drivers:
        pattern = re.compile(r'(\n\s*-\s+' + re.escape(driver) + r'\s+\S+[^;]*?\+\s+PLACED\s+\()\s*-?\d+\s+-?\d+\s*\)')
        text, count = pattern.subn(lambda match: f"{match.group(1)} {x} {y} )", text, count=1)
        moved += count
    if moved != len(drivers):
        print(f"FAIL moved {moved} of {len(drivers)} drivers")
        return 1
    with open(arguments.out, 'w') as handle:
        handle.write(text)
    return 0


if __name__ == '__main__':
    sys.exit(main())
