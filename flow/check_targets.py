#!/usr/bin/env python3
"""Floorplan and scan targets of a placed level."""
import argparse
import glob
import os
import re
import sys

PLATFORM = os.path.join(os.environ.get("FLOW_HOME", "/opt/orfs/flow"), "platforms", "asap7")
LAYERS = ["M1", "M2", "M3", "M4", "M5", "M6", "M7", "M8", "M9"]
OUTPUT_PINS = {"QN", "Q", "Y", "GCLK"}


def read_settings(path):
    settings = {}
    with open(path) as handle:
        for line in handle:
            found = re.match(r"\s*set\s+(\w+)\s+(\S+)", line)
            if found:
                value = found.group(2)
                try:
                    value = float(value)
                except ValueError:
                    pass
                settings[found.group(1)] = value
    return settings


def read_lef_sizes(paths):
    sizes = {}
    for path in paths:
        name = None
        with open(path) as handle:
            for line in handle:
                words = line.split()
                if len(words) >= 2 and words[0] == "MACRO":
                    name = words[1]
                elif name and len(words) >= 4 and words[0] == "SIZE":
                    sizes[name] = (float(words[1]), float(words[3]))
                    name = None
    return sizes


def default_lefs(extra):
    paths = glob.glob(os.path.join(PLATFORM, "lef", "asap7sc7p5t_28_*_1x_220121a.lef"))
    paths += glob.glob(os.path.join(PLATFORM, "lef", "fakeram*.lef"))
    return paths + list(extra)


class Def:
    """The parts of a DEF that the checks read."""

    def __init__(self, path):
        self.units = 1000.0
        self.die = (0.0, 0.0, 0.0, 0.0)
        self.rows = []
        self.components = {}
        self.pins = {}
        self.nets = {}
        self.blockages = []
        self.special = []
        text = open(path).read()
        self.units = float(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
        die = re.search(r"DIEAREA\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)", text)
        self.die = tuple(float(v) / self.units for v in die.groups())
        for row in re.finditer(r"^ROW\s+\S+\s+(\S+)\s+(-?\d+)\s+(-?\d+)\s+\S+\s+DO\s+(\d+)\s+BY\s+(\d+)\s+STEP\s+(\d+)", text, re.M):
            _, x, y, count, _, step = row.groups()
            self.rows.append((float(x) / self.units, float(y) / self.units, int(count) * float(step) / self.units))
        self._components(self._section(text, "COMPONENTS"))
        self._pins(self._section(text, "PINS"))
        self._nets(self._section(text, "NETS"))
        self._blockages(self._section(text, "BLOCKAGES"))
        self._special(self._section(text, "SPECIALNETS"))

    @staticmethod
    def _section(text, name):
        found = re.search(r"^%s\s+\d+\s*;(.*?)^END %s" % (name, name), text, re.M | re.S)
        return found.group(1) if found else ""

    def _components(self, body):
        for entry in body.split(";"):
            found = re.search(r"-\s+(\S+)\s+(\S+).*?\+\s+(?:PLACED|FIXED|FIRM|COVER)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\S+)", entry, re.S)
            if found:
                name, master, x, y, orient = found.groups()
                self.components[name] = (master, float(x) / self.units, float(y) / self.units, orient)

    def _pins(self, body):
        for entry in body.split(";\n"):
            found = re.search(r"-\s+(\S+)\s+\+\s+NET\s+(\S+)", entry)
            if not found:
                continue
            layer = re.search(r"LAYER\s+(\S+)", entry)
            place = re.search(r"(?:PLACED|FIXED)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)", entry)
            if place:
                self.pins[found.group(1)] = (
                    found.group(2),
                    layer.group(1) if layer else None,
                    float(place.group(1)) / self.units,
                    float(place.group(2)) / self.units)

    def _nets(self, body):
        for entry in body.split(";"):
            found = re.match(r"\s*-\s+(\S+)(.*)", entry, re.S)
            if found:
                self.nets[found.group(1)] = re.findall(r"\(\s*(\S+)\s+(\S+)\s*\)", found.group(2))

    def _blockages(self, body):
        for entry in body.split(";"):
            kind = re.search(r"-\s+(LAYER\s+(\S+)|PLACEMENT)", entry)
            rect = re.search(r"RECT\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)", entry)
            if kind and rect:
                layer = kind.group(2) if kind.group(2) else "placement"
                self.blockages.append((layer, tuple(float(v) / self.units for v in rect.groups())))

    def _special(self, body):
        for wire in re.finditer(r"(?:ROUTED|NEW)\s+(\S+)\s+(\d+)\s+(?:\+\s+SHAPE\s+\S+\s+)?\(\s*(-?\d+)\s+(-?\d+)[^)]*\)\s*\(\s*(\*|-?\d+)\s+(\*|-?\d+)", body):
            layer, width, x1, y1, x2, y2 = wire.groups()
            x2 = x1 if x2 == "*" else x2
            y2 = y1 if y2 == "*" else y2
            half = float(width) / 2
            x1, y1, x2, y2 = (float(v) for v in (x1, y1, x2, y2))
            box = (min(x1, x2) - half, min(y1, y2) - half, max(x1, x2) + half, max(y1, y2) + half)
            self.special.append((layer, tuple(v / self.units for v in box)))


class Checks:
    def __init__(self):
        self.failed = 0
        self.passed = 0

    def check(self, name, good, detail):
        print("%s %s: %s" % ("PASS" if good else "FAIL", name, detail))
        if good:
            self.passed += 1
        else:
            self.failed += 1


def overlaps(box, other):
    return box[0] < other[2] and other[0] < box[2] and box[1] < other[3] and other[1] < box[3]


def covers(outer, inner, slack=0.01):
    return (outer[0] <= inner[0] + slack and outer[1] <= inner[1] + slack
            and outer[2] >= inner[2] - slack and outer[3] >= inner[3] - slack)


def edge_of(design, x, y, tolerance=0.5):
    x0, y0, x1, y1 = design.die
    if abs(x - x0) <= tolerance:
        return "west"
    if abs(x - x1) <= tolerance:
        return "east"
    if abs(y - y0) <= tolerance:
        return "south"
    if abs(y - y1) <= tolerance:
        return "north"
    return "inside"


def macros(design, sizes):
    found = {}
    for name, (master, x, y, orient) in design.components.items():
        if master.startswith("fakeram") or master in ("row_encoder", "stream_writer"):
            width, height = sizes[master]
            if orient in ("W", "E", "FW", "FE"):
                width, height = height, width
            found[name] = (master, (x, y, x + width, y + height), orient)
    return found


def check_utilization(checks, design, sizes, settings):
    if "utilization" not in settings:
        return
    rows = sum(height_free for height_free in [r[2] * 0.27 for r in design.rows])
    cells = 0.0
    for master, _, _, _ in design.components.values():
        if master.startswith("fakeram") or master.startswith("TAPCELL") or master not in sizes:
            continue
        width, height = sizes[master]
        cells += width * height
    share = 100.0 * cells / rows if rows else 0.0
    target = 100.0 * settings["utilization"]
    # Repair adds buffers after the floorplan was sized, so the placed figure
    # may lie up to 8 points over the target, and 3 under it.
    checks.check("utilization", target - 3.0 <= share <= target + 8.0,
                 "%.1f%% of the rows, target %.0f%% at the floorplan" % (share, target))


def check_keepout(checks, design, placed, sizes):
    x0, y0, x1, y1 = design.die
    quarter = ((x0 + x1) / 2, (y0 + y1) / 2, x1, y1)
    for layer in LAYERS + ["placement"]:
        held = any(kind == layer and covers(rect, quarter) for kind, rect in design.blockages)
        checks.check("keepout %s" % layer, held, "blockage over the quarter %.3f %.3f %.3f %.3f" % quarter)
    macros_in = [name for name, (_, box, _) in placed.items() if overlaps(box, quarter)]
    checks.check("keepout macros", not macros_in,
                 "%d partitions or SRAMs reach into the quarter%s" % (len(macros_in), (": " + ", ".join(sorted(macros_in))) if macros_in else ""))
    inside = []
    for name, (master, x, y, _) in design.components.items():
        width, height = sizes.get(master, (0.0, 0.0))
        if overlaps((x, y, x + max(width, 0.001), y + max(height, 0.001)), quarter):
            inside.append(name)
    checks.check("keepout cells", not inside, "%d instances inside" % len(inside))
    rows = [r for r in design.rows if overlaps((r[0], r[1], r[0] + r[2], r[1] + 0.27), quarter)]
    checks.check("keepout rows", not rows, "%d rows reach it" % len(rows))
    wires = [s for s in design.special if overlaps(s[1], quarter)]
    checks.check("keepout grid", not wires, "%d supply shapes inside" % len(wires))


PIN_SIDES = {
    "row_encoder": [("*", {"east"})],
    "stream_writer": [("m_axi_", {"east"}), ("ep_", {"south"}), ("*", {"north"})],
    "cabac_array": [("se_", {"west"}), ("m_axi_", {"east"}), ("ep_", {"south"}),
                    ("seq_", {"south"}), ("scan_", {"south"}), ("test_mode", {"south"}),
                    ("ring_", {"north"}), ("core_clk", {"west", "north"}),
                    ("core_rst_n", {"west", "north"}), ("noc_rst_n", {"west", "north"})],
}


def check_pins(checks, design, level, settings):
    rules = PIN_SIDES[level]
    wrong = []
    for name, (_, layer, x, y) in design.pins.items():
        if name in ("VDD", "VSS"):
            continue
        side = edge_of(design, x, y)
        for prefix, sides in rules:
            if prefix == "*" or name.startswith(prefix):
                if side not in sides:
                    wrong.append("%s on %s" % (name, side))
                break
        if level == "cabac_array" and name.startswith("ring_") and x > design.die[2] / 2:
            wrong.append("%s east of the middle" % name)
    checks.check("pin sides", not wrong, "%d pins misplaced%s" % (len(wrong), (", " + ", ".join(wrong[:4])) if wrong else ""))
    if level == "row_encoder":
        ys = [y for name, (_, _, _, y) in design.pins.items() if name not in ("VDD", "VSS")]
        span = max(ys) - min(ys) if ys else 0.0
        checks.check("pin span", span <= settings.get("pin_span", 30.0) + 2.0,
                     "ports over %.1f um of the east edge" % span)


def check_layers(checks, design, settings):
    top = settings.get("max_signal_layer")
    expected = {"row_encoder": "M6", "stream_writer": "M6", "cabac_array": "M7"}
    checks.check("routing layers", top == expected[settings["_level"]],
                 "flow's top signal layer %s, target %s" % (top, expected[settings["_level"]]))
    limit = LAYERS.index(expected[settings["_level"]])
    high = [name for name, (_, layer, _, _) in design.pins.items()
            if name not in ("VDD", "VSS") and layer in LAYERS and LAYERS.index(layer) > limit]
    checks.check("pin layers", not high, "%d signal pins above %s" % (len(high), expected[settings["_level"]]))


def check_macros(checks, design, level, placed, settings):
    x0, y0, x1, y1 = design.die
    margin = settings.get("core_margin", 1.08)
    srams = sorted((box, name, orient) for name, (master, box, orient) in placed.items() if master.startswith("fakeram"))
    if level in ("row_encoder", "stream_writer"):
        edge = settings["macro_edge"]
        checks.check("sram count", len(srams) == (3 if level == "row_encoder" else 5), "%d SRAMs" % len(srams))
        checks.check("sram orientation", all(o == "N" for _, _, o in srams),
                     "orientations %s" % sorted({o for _, _, o in srams}))
        if edge == "north":
            flush = all(abs(box[3] - (y1 - margin)) <= 0.5 for box, _, _ in srams)
        else:
            flush = all(abs(box[1] - (y0 + margin)) <= 0.5 for box, _, _ in srams)
        checks.check("sram edge", flush, "SRAMs in a row along the %s edge" % edge)
        left = x0 + margin
        channels = []
        for box, _, _ in srams:
            channels.append(box[0] - left)
            left = box[2]
        checks.check("sram channels", all(c >= settings["macro_channel"] - 0.5 for c in channels),
                     "pin channels %s um" % ", ".join("%.1f" % c for c in channels))
        return
    expected = {"u_row_encoder_0": "N", "u_row_encoder_1": "FN", "u_row_encoder_2": "S", "u_row_encoder_3": "FS"}
    for name, orient in expected.items():
        found = placed.get(name)
        checks.check("orientation %s" % name, bool(found) and found[2] == orient,
                     "%s, wanted %s" % (found[2] if found else "missing", orient))
    boxes = {name: placed[name][1] for name in expected if name in placed}
    if len(boxes) == 4 and "u_stream_writer" in placed:
        writer = placed["u_stream_writer"][1]
        middle = [box for box, _, _ in srams]
        spine_low = max(boxes["u_row_encoder_3"][3], boxes["u_row_encoder_2"][3])
        spine_high = min(boxes["u_row_encoder_0"][1], boxes["u_row_encoder_1"][1])
        quadrants = (boxes["u_row_encoder_0"][0] < boxes["u_row_encoder_1"][0]
                     and boxes["u_row_encoder_3"][0] < boxes["u_row_encoder_2"][0]
                     and boxes["u_row_encoder_0"][1] >= spine_high - 0.01
                     and boxes["u_row_encoder_2"][3] <= spine_low + 0.01)
        checks.check("encoder quadrants", quadrants, "0 and 1 north of the spine, 3 and 2 south, 1 and 2 inside")
        vertical = boxes["u_row_encoder_1"][0] - boxes["u_row_encoder_0"][2]
        horizontal = spine_high - spine_low
        checks.check("spines", 20.0 <= vertical <= 35.0 and 22.0 <= horizontal <= 38.0,
                     "vertical %.1f um, horizontal %.1f um" % (vertical, horizontal))
        channel = writer[0] - max(boxes["u_row_encoder_1"][2], boxes["u_row_encoder_2"][2])
        checks.check("channels", 0.0 <= channel <= 10.0, "encoder to stream writer %.1f um" % channel)
        corner = (x1 - writer[2]) <= settings.get("edge_channel", 3.0) + 2.0 and (writer[1] - y0) <= settings.get("edge_channel", 3.0) + 2.0
        checks.check("stream writer", corner, "against the east and south edges")
        hub_west, hub_east = boxes["u_row_encoder_0"][2], boxes["u_row_encoder_1"][0]
        in_spine = all(spine_low <= box[1] and box[3] <= spine_high for box in middle)
        sides = sum(1 for box in middle if box[2] <= hub_west) == 2 and sum(1 for box in middle if box[0] >= hub_east) == 2
        checks.check("snapshot SRAMs", len(middle) == 4 and in_spine and sides,
                     "%d in the horizontal spine, two on each side of the hub" % len(middle))


def trace_clock(design, net, drivers):
    for _ in range(32):
        if net is None:
            return "unknown"
        for comp, pin in design.nets.get(net, []):
            if comp == "PIN":
                return pin
        driver = drivers.get(net)
        if not driver:
            return "unknown"
        comp, pin = driver
        master = design.components.get(comp, ("",))[0]
        if master.startswith("ICG"):
            net = design.pin_net.get((comp, "CLK"))
        elif master.startswith("BUF") or master.startswith("INV") or master.startswith("CKINV"):
            net = design.pin_net.get((comp, "A"))
        else:
            return "unknown"
    return "unknown"


def check_scan(checks, design, settings):
    design.pin_net = {}
    drivers = {}
    for net, members in design.nets.items():
        for comp, pin in members:
            design.pin_net[(comp, pin)] = net
            if comp != "PIN" and pin in OUTPUT_PINS:
                drivers[net] = (comp, pin)
    first = int(settings.get("first_chain", 0))
    count = int(settings["scan_chains"])
    limit = int(settings["scan_chain_limit"])
    stitched = set()

    # Follow a net through buffers and inverters to scan inputs and ports
    def reach(net):
        seen, stack, inputs, ports = set(), [net], [], []
        while stack:
            current = stack.pop()
            if current is None or current in seen:
                continue
            seen.add(current)
            for comp, pin in design.nets.get(current, []):
                if comp == "PIN":
                    ports.append(pin)
                elif pin == "SI":
                    inputs.append(comp)
                elif pin == "A" and re.match(r"(BUF|INV|HB)", design.components.get(comp, ("",))[0]):
                    stack.append(design.pin_net.get((comp, "Y")))
        return inputs, ports

    for chain in range(first, first + count):
        port_in, port_out = "scan_in[%d]" % chain, "scan_out[%d]" % chain
        net = next((n for n, m in design.nets.items() if ("PIN", port_in) in m), None)
        order = []
        domains = set()
        while net is not None and len(order) <= 100000:
            inputs, ports = reach(net)
            if port_out in ports:
                break
            following = [comp for comp in inputs if comp not in stitched]
            if not following:
                net = None
                break
            comp = following[0]
            stitched.add(comp)
            order.append(comp)
            domains.add(trace_clock(design, design.pin_net.get((comp, "CLK")), drivers))
            net = design.pin_net.get((comp, "QN"))
        complete = net is not None and bool(order)
        checks.check("chain %d" % chain, complete and len(order) <= limit and len(domains) == 1,
                     "%d flops on %s%s" % (len(order), ",".join(sorted(domains)) or "none",
                                           "" if complete else ", not joined to %s" % port_out))
        if order:
            checks.check("chain %d end" % chain, "stage1" not in order[-1],
                         "ends on %s" % order[-1])
        pairs = [index for index, name in enumerate(order[:-1]) if "stage1" in name
                 and order[index + 1] != name.replace("stage1", "stage2")]
        checks.check("chain %d synchronizers" % chain, not pairs,
                     "%d first stages not followed by their second" % len(pairs))
    flops = [name for name, comp in design.components.items() if re.match(r"SDF[HL]x", comp[0])]
    plain = [name for name, comp in design.components.items() if re.match(r"DFF", comp[0])]
    checks.check("scan flops", not plain and len(stitched) == len(flops),
                 "%d of %d scan flops stitched, %d plain flops" % (len(stitched), len(flops), len(plain)))


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--level", required=True, choices=sorted(PIN_SIDES))
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--settings", required=True)
    parser.add_argument("--lef", action="append", default=[], help="further LEF views, such as the partitions'")
    args = parser.parse_args()

    settings = read_settings(args.settings)
    settings["_level"] = args.level
    lefs = default_lefs(args.lef)
    if args.level == "cabac_array" and not args.lef:
        root = os.path.dirname(os.path.dirname(os.path.abspath(args.def_file)))
        lefs += glob.glob(os.path.join(root, "*", "placed_views", "*.lef"))
    sizes = read_lef_sizes(lefs)
    print("check_targets: %s from %s" % (args.level, args.def_file))
    design = Def(args.def_file)
    placed = macros(design, sizes)

    checks = Checks()
    check_utilization(checks, design, sizes, settings)
    if args.level == "cabac_array":
        check_keepout(checks, design, placed, sizes)
    check_pins(checks, design, args.level, settings)
    check_macros(checks, design, args.level, placed, settings)
    check_scan(checks, design, settings)
    check_layers(checks, design, settings)
    print("%d passed, %d failed" % (checks.passed, checks.failed))
    return 1 if checks.failed else 0


if __name__ == "__main__":
    sys.exit(main())
