#!/usr/bin/env python3
# Close-up picture of a change, from a routed DEF

import argparse
import re
import sys

import klayout.db as db
import klayout.lay as lay

POINT = re.compile(r'\(\s*(-?\d+|\*)\s+(-?\d+|\*)(?:\s+-?\d+)?\s*\)')


def read_sizes(paths):
    sizes = {}
    for path in paths:
        text = open(path).read()
        for match in re.finditer(r'MACRO\s+(\S+)(.*?)END\s+\1', text, re.S):
            size = re.search(r'SIZE\s+([\d.]+)\s+BY\s+([\d.]+)', match.group(2))
            if size:
                sizes[match.group(1)] = (float(size.group(1)), float(size.group(2)))
    return sizes


def main():
    parser = argparse.ArgumentParser(description="Draw the cells and nets of a change over its neighbourhood")
    parser.add_argument('--def', dest='def_file', required=True)
    parser.add_argument('--lef', nargs='+', required=True)
    parser.add_argument('--marks', required=True, help="lines 'inst NAME' and 'net NAME'")
    parser.add_argument('--out', required=True)
    parser.add_argument('--margin', type=float, default=15.0)
    parser.add_argument('--title', default='')
    arguments = parser.parse_args()

    marked_cells = set()
    marked_nets = set()
    for line in open(arguments.marks):
        kind, name = line.split()
        (marked_cells if kind == 'inst' else marked_nets).add(name)
    if not marked_cells:
        print(f"closeup: FAIL no cell to mark in {arguments.marks}")
        return 1

    text = open(arguments.def_file).read()
    dbu = int(re.search(r'UNITS\s+DISTANCE\s+MICRONS\s+(\d+)', text).group(1))
    sizes = read_sizes(arguments.lef)
    layout = db.Layout()
    layout.dbu = 1.0 / dbu
    top = layout.create_cell('closeup')
    layers = {name: layout.layer(number, 0) for number, name in enumerate(['cells', 'fill', 'marked', 'wires'], 1)}

    # Draw the cells, the marked ones apart
    body = text[text.index('\nCOMPONENTS'):text.index('END COMPONENTS')]
    boxes = []
    for record in body.split(';'):
        match = re.search(r'-\s+(\S+)\s+(\S+).*?\+\s+(?:PLACED|FIXED|FIRM)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\S+)', record, re.S)
        if not match:
            continue
        name, master, x, y, orient = match.groups()
        width, height = sizes.get(master, (0.0, 0.0))
        if orient in ('E', 'W', 'FE', 'FW'):
            width, height = height, width
        box = db.Box(int(x), int(y), int(x) + round(width * dbu), int(y) + round(height * dbu))
        if name in marked_cells:
            layer = 'marked'
            boxes.append(box)
        elif re.match(r'(FILLER|DECAP|TAP)', master):
            layer = 'fill'
        else:
            layer = 'cells'
        top.shapes(layers[layer]).insert(box)
    if len(boxes) != len(marked_cells):
        print(f"closeup: FAIL {len(marked_cells) - len(boxes)} marked cells are not in {arguments.def_file}")
        return 1

    # Draw the marked nets' wires as their centre lines
    body = text[text.index('\nNETS'):text.index('END NETS')]
    wires = 0
    for record in body.split(';'):
        name = re.match(r'\s*-\s+(\S+)', record)
        if not name or name.group(1) not in marked_nets:
            continue
        for part in re.split(r'\+\s+ROUTED|\bNEW\b', record)[1:]:
            points = []
            last = None
            for x, y in POINT.findall(part):
                x = last[0] if x == '*' else int(x)
                y = last[1] if y == '*' else int(y)
                last = (x, y)
                points.append(db.Point(x, y))
            if len(points) >= 2:
                top.shapes(layers['wires']).insert(db.Path(points, round(0.12 * dbu)))
                wires += 1

    # Render the marked cells' box with a margin around it
    area = boxes[0]
    for box in boxes[1:]:
        area += box
    area = area.enlarged(round(arguments.margin * dbu), round(arguments.margin * dbu))
    view = lay.LayoutView()
    view.show_layout(layout, False)
    for name, fill, frame in (('fill', 0xf0f0f0, 0xe0e0e0), ('cells', 0xc8c8c8, 0x909090),
                              ('wires', 0xd01010, 0xd01010), ('marked', 0xffd000, 0x806000)):
        properties = lay.LayerPropertiesNode()
        properties.source = f"{layout.get_info(layers[name]).layer}/0"
        properties.fill_color = fill
        properties.frame_color = frame
        properties.dither_pattern = 0
        view.insert_layer(view.end_layers(), properties)
    view.set_config('background-color', '#ffffff')
    view.max_hier()
    view.zoom_box(db.DBox(area.left / dbu, area.bottom / dbu, area.right / dbu, area.top / dbu))
    width = 1000
    height = max(200, round(width * area.height() / area.width()))
    view.save_image(arguments.out, width, height)
    print(f"closeup: {len(boxes)} cells and {wires} wire pieces of {len(marked_nets)} nets marked in "
          f"{area.width() / dbu:.0f} x {area.height() / dbu:.0f} um; wrote {arguments.out}")
    return 0


if __name__ == '__main__':
    sys.exit(main())
