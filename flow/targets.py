#!/usr/bin/env python3
"""Targets of a level that sign-off does not measure."""
import argparse
from collections import Counter
import glob
import json
import os
import re
import sys

PLATFORM = os.path.join(os.environ.get("FLOW_HOME", "/opt/orfs/flow"), "platforms", "asap7")
UTILIZATION = {"row_encoder": 54.0, "stream_writer": 52.0}
# Outlines frozen at the RTL freeze, die width and height in um; their
# utilization is recorded, not judged
FROZEN_OUTLINE = {"stream_writer": (129.060, 96.390)}
UTILIZATION_TOLERANCE = 2.0
SLVT_LIMIT = 25.0
CHANNEL_LIMIT = 10.0
HOLD_LIMIT = 8.0
COMPACT_DIE_LIMIT = 88000.0
# Pin edges of the top, by port pattern; the ring also keeps to the west half
PIN_EDGES = [("se_", "west"), ("m_axi_", "east"), ("ep_", "south"), ("seq_", "south"), ("ring_", "north")]
SPARE_REACH = 40.0
# About 1 to 2% of the cell area, read as a tenth either side of each bound
SPARE_SHARE = (0.9, 2.2)
CLOCKS = {"row_encoder": ["core_clk"], "stream_writer": ["core_clk"], "cabac_array": ["core_clk", "ring_clk"]}
ENCODERS = ["u_row_encoder_0", "u_row_encoder_1", "u_row_encoder_2", "u_row_encoder_3"]
PARTITIONS = ENCODERS + ["u_stream_writer"]
NOT_CELLS = re.compile(r"^(TAPCELL|FILLER|DECAP)")


class Unreadable(Exception):
    pass


def read_lef_sizes(paths):
    sizes = {}
    for path in paths:
        if not os.path.isfile(path):
            raise Unreadable(f"no LEF {path}")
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


class Def:
    """Die, rows, components and blockages of a DEF."""

    def __init__(self, path):
        if not os.path.isfile(path):
            raise Unreadable(f"no DEF {path}")
        text = open(path).read()
        units = re.search(r"UNITS DISTANCE MICRONS (\d+)", text)
        die = re.search(r"DIEAREA\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)", text)
        components = re.search(r"^COMPONENTS\s+(\d+)\s*;(.*?)^END COMPONENTS", text, re.M | re.S)
        if not (units and die and components):
            raise Unreadable(f"{path}: no units, die area or components")
        self.path = path
        self.units = float(units.group(1))
        self.die = tuple(float(value) / self.units for value in die.groups())
        self.rows = []
        for row in re.finditer(r"^ROW\s+\S+\s+\S+\s+(-?\d+)\s+(-?\d+)\s+\S+\s+DO\s+(\d+)\s+BY\s+(\d+)\s+STEP\s+(\d+)\s+(\d+)", text, re.M):
            x, y, count_x, count_y, step_x, _ = row.groups()
            self.rows.append((float(x) / self.units, float(y) / self.units,
                              int(count_x) * int(count_y) * float(step_x) / self.units))
        self.components = {}
        for entry in components.group(2).split(";"):
            found = re.match(r"\s*-\s+(\S+)\s+(\S+)(.*)", entry, re.S)
            if not found:
                if entry.strip():
                    raise Unreadable(f"{path}: unparsed component '{entry.strip()[:60]}'")
                continue
            name, master, rest = found.groups()
            place = re.search(r"\+\s+(?:PLACED|FIXED|FIRM|COVER)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\S+)", rest)
            location = None
            if place:
                location = (float(place.group(1)) / self.units, float(place.group(2)) / self.units, place.group(3))
            self.components[name.replace("\\", "")] = (master, location)
        if len(self.components) != int(components.group(1)):
            raise Unreadable(f"{path}: {len(self.components)} components read, {components.group(1)} declared")
        self.pins = {}
        pins = re.search(r"^PINS\s+\d+\s*;(.*?)^END PINS", text, re.M | re.S)
        if pins:
            for entry in pins.group(1).split(";"):
                found = re.match(r"\s*-\s+(\S+)(.*)", entry, re.S)
                if found:
                    self.pins[found.group(1).replace("\\", "")] = " ".join(found.group(2).split())
        self.placement_blockages = []
        blockages = re.search(r"^BLOCKAGES\s+\d+\s*;(.*?)^END BLOCKAGES", text, re.M | re.S)
        if blockages:
            for entry in blockages.group(1).split(";"):
                rect = re.search(r"-\s+PLACEMENT.*?RECT\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)", entry, re.S)
                if rect:
                    self.placement_blockages.append(tuple(float(value) / self.units for value in rect.groups()))


def standard_cells(design, sizes):
    """(name, master, area) of every logic cell: no macro, block, tap, filler or decap."""
    cells = []
    for name, (master, _) in design.components.items():
        if NOT_CELLS.match(master) or master.startswith("fakeram") or master in ("row_encoder", "stream_writer"):
            continue
        if master not in sizes:
            raise Unreadable(f"{design.path}: no LEF size for {master}")
        width, height = sizes[master]
        cells.append((name, master, width * height))
    return cells


class Report:
    def __init__(self, level):
        self.level = level
        self.items = []

    def item(self, name, good, figure, detail):
        self.items.append({"check": name, "result": "PASS" if good else "FAIL", "figure": figure, "detail": detail})
        print(f"targets: {'PASS' if good else 'FAIL'} {self.level} {name}: {detail}", flush=True)

    def failed(self):
        return sum(1 for item in self.items if item["result"] == "FAIL")


# Floorplan utilization
# The floorplan counts each plain flop at the size of the scan flop that
# replaces it, and leaves the taps out.
def check_utilization(report, level, floorplan_def, floorplan_log, sizes, judged=True):
    target = UTILIZATION[level]
    try:
        design = Def(floorplan_def)
        area = 0.0
        for name, master, _ in standard_cells(design, sizes):
            twin = re.match(r"^DFF([HL])QNx(\d)_ASAP7_75t_(\w+)$", master)
            if twin:
                master = "SDF%sx%s_ASAP7_75t_%s" % twin.groups()
            if master not in sizes:
                raise Unreadable(f"{floorplan_def}: no LEF size for {master}")
            area += sizes[master][0] * sizes[master][1]
        row_height = 0.27
        rows = sum(width * row_height for _, _, width in design.rows)
        if rows <= 0:
            raise Unreadable(f"{floorplan_def}: no rows")
        share = 100.0 * area / rows
        detail = f"{share:.1f}% ({area:.1f} um2 of cells over {rows:.1f} um2 of rows), target {target:.0f}% +-{UTILIZATION_TOLERANCE:.0f}"
        if floorplan_log:
            if not os.path.isfile(floorplan_log):
                raise Unreadable(f"no floorplan log {floorplan_log}")
            found = re.search(r"floorplan: rows ([0-9.]+) um2, scan netlist at ([0-9.]+)%", open(floorplan_log).read())
            if not found:
                raise Unreadable(f"{floorplan_log}: no utilization line")
            logged = float(found.group(2))
            if abs(logged - share) > 0.5:
                report.item("utilization", False, share, f"{detail}, but the floorplan log says {logged:.1f}%")
                return
            detail += f", floorplan log {logged:.1f}%"
        if not judged:
            report.item("utilization", True, round(share, 2),
                        f"{share:.1f}% ({area:.1f} um2 of cells over {rows:.1f} um2 of rows) in the kept outline (recorded)")
            return
        report.item("utilization", abs(share - target) <= UTILIZATION_TOLERANCE, round(share, 2), detail)
    except Unreadable as error:
        report.item("utilization", False, None, f"unreadable: {error}")


# Frozen outline
def check_frozen_outline(report, level, floorplan_def):
    width, height = FROZEN_OUTLINE[level]
    try:
        design = Def(floorplan_def)
        x0, y0, x1, y1 = design.die
        die_width, die_height = x1 - x0, y1 - y0
        same = abs(die_width - width) < 0.001 and abs(die_height - height) < 0.001
        report.item("outline_frozen", same, round(die_width * die_height, 1),
                    f"die {die_width:.3f} x {die_height:.3f} um against the outline frozen at the RTL freeze, "
                    f"{width:.3f} x {height:.3f} um")
    except Unreadable as error:
        report.item("outline_frozen", False, None, f"unreadable: {error}")


# Threshold mix
def check_slvt(report, design, sizes):
    cells = standard_cells(design, sizes)
    if not cells:
        raise Unreadable(f"{design.path}: no standard cells")
    slvt = sum(1 for _, master, _ in cells if master.endswith("_ASAP7_75t_SL"))
    share = 100.0 * slvt / len(cells)
    report.item("slvt_share", share <= SLVT_LIMIT, round(share, 2),
                f"{slvt} of {len(cells)} cells SLVT, {share:.1f}% against {SLVT_LIMIT:.0f}%")


# Hold buffers
# Hold repair names its buffers holdN, at the tree and again at global route.
def check_hold(report, design, sizes, stepping):
    cells = standard_cells(design, sizes)
    total = sum(area for _, _, area in cells)
    hold = [(name, area) for name, _, area in cells if re.fullmatch(r"hold\d+", name)]
    area = sum(area for _, area in hold)
    share = 100.0 * area / total if total else 0.0
    report.item(f"hold_buffers_{stepping}", total > 0 and share <= HOLD_LIMIT, round(share, 3),
                f"{len(hold)} buffers, {area:.1f} of {total:.1f} um2, {share:.2f}% against {HOLD_LIMIT:.0f}% ({design.path})")


# SRAMs and partitions of a later stepping
# Every macro keeps its master, place and orientation from the start database.
def check_macros_frozen(report, start, eco, stepping="b_stepping"):
    macros = {name: entry for name, entry in start.components.items()
              if entry[0].startswith("fakeram") or entry[0] in ("row_encoder", "stream_writer")}
    if not macros:
        raise Unreadable(f"{start.path}: no SRAM or partition to compare")
    changed = []
    for name, (master, location) in sorted(macros.items()):
        found = eco.components.get(name)
        if found is None:
            changed.append(f"{name} missing")
        elif found != (master, location):
            changed.append(f"{name} {found[0]} at {found[1]}, was {master} at {location}")
    extra = [name for name, (master, _) in eco.components.items()
             if name not in macros and (master.startswith("fakeram") or master in ("row_encoder", "stream_writer"))]
    changed += [f"{name} added" for name in sorted(extra)]
    detail = f"{len(macros)} macros of {start.path} against {eco.path}"
    if changed:
        detail += ": " + "; ".join(changed[:5])
    else:
        detail += ", every place and orientation kept"
    report.item(f"macros_frozen_{stepping}", not changed, len(changed), detail)


# Spare cells of the C stepping
# Every standard cell must lie within reach of a spare cell, centre to
# centre, so that a metal fix finds one nearby.
def check_spares(report, design, sizes):
    cells = standard_cells(design, sizes)
    spares = [(name, master, area) for name, master, area in cells if name.startswith("spare_")]
    logic = [(name, master, area) for name, master, area in cells if not name.startswith("spare_")]
    if not spares or not logic:
        report.item("spares", False, None, f"{len(spares)} spare cells and {len(logic)} other cells in {design.path}")
        return
    kinds = {}
    for _, master, _ in spares:
        kinds[master] = kinds.get(master, 0) + 1
    spare_area = sum(area for _, _, area in spares)
    logic_area = sum(area for _, _, area in logic)
    share = 100.0 * spare_area / logic_area
    report.item("spare_count", True, len(spares),
                f"{len(spares)} cells: " + ", ".join(f"{count} {master}" for master, count in sorted(kinds.items())))
    report.item("spare_area", SPARE_SHARE[0] <= share <= SPARE_SHARE[1], round(share, 3),
                f"{spare_area:.1f} um2, {share:.2f}% of {logic_area:.1f} um2 of other cells, "
                f"against about 1 to 2% ({SPARE_SHARE[0]:.1f} to {SPARE_SHARE[1]:.1f}%)")

    # Find each cell's nearest spare in buckets of the reach
    def centre(name):
        master, (x, y, orient) = design.components[name][0], design.components[name][1]
        width, height = sizes[master]
        return (x + width / 2.0, y + height / 2.0)

    buckets = {}
    for name, _, _ in spares:
        x, y = centre(name)
        buckets.setdefault((int(x // SPARE_REACH), int(y // SPARE_REACH)), []).append((x, y))
    worst = 0.0
    worst_cell = None
    for name, _, _ in logic:
        x, y = centre(name)
        column, row = int(x // SPARE_REACH), int(y // SPARE_REACH)
        best = None
        ring = 1
        while best is None or ring * SPARE_REACH < best + SPARE_REACH:
            for i in range(column - ring, column + ring + 1):
                for j in range(row - ring, row + ring + 1):
                    for sx, sy in buckets.get((i, j), ()):
                        distance = ((sx - x) ** 2 + (sy - y) ** 2) ** 0.5
                        if best is None or distance < best:
                            best = distance
            ring += 1
        if best > worst:
            worst, worst_cell = best, name
    report.item("spare_reach", worst <= SPARE_REACH, round(worst, 2),
                f"largest cell-to-spare distance {worst:.1f} um ({worst_cell}) against {SPARE_REACH:.0f} um")


def partition_box(design, sizes, name):
    master, location = design.components[name]
    width, height = sizes[master]
    x, y, orient = location
    if orient in ("E", "W", "FE", "FW"):
        width, height = height, width
    return (x, y, x + width, y + height)


# Channels between partitions at the top
# The spines carry the top's logic and SRAMs and are sized for it, so only
# the plain channels count: along the die edges, between encoder 2 and the
# stream writer, and between encoder 1 and the keep-out.
def check_channels(report, design, sizes):
    missing = [name for name in PARTITIONS if name not in design.components or not design.components[name][1]]
    if missing:
        raise Unreadable(f"{design.path}: partitions not placed: {', '.join(missing)}")
    if len(design.placement_blockages) != 1:
        raise Unreadable(f"{design.path}: {len(design.placement_blockages)} placement blockages, expected the keep-out alone")
    boxes = {name: partition_box(design, sizes, name) for name in PARTITIONS}
    keepout = design.placement_blockages[0]
    x0, y0, x1, y1 = design.die
    writer = boxes["u_stream_writer"]
    channels = {
        "west edge to encoder 0": boxes["u_row_encoder_0"][0] - x0,
        "west edge to encoder 3": boxes["u_row_encoder_3"][0] - x0,
        "north edge to encoder 0": y1 - boxes["u_row_encoder_0"][3],
        "north edge to encoder 1": y1 - boxes["u_row_encoder_1"][3],
        "south edge to encoder 3": boxes["u_row_encoder_3"][1] - y0,
        "south edge to encoder 2": boxes["u_row_encoder_2"][1] - y0,
        "south edge to stream writer": writer[1] - y0,
        "east edge to stream writer": x1 - writer[2],
        "encoder 2 to stream writer": writer[0] - boxes["u_row_encoder_2"][2],
        "encoder 1 to keep-out": keepout[0] - boxes["u_row_encoder_1"][2],
    }
    for name, width in channels.items():
        report.item("channel_" + name.replace(" ", "_"), 0.0 <= width <= CHANNEL_LIMIT, round(width, 3),
                    f"{width:.2f} um against {CHANNEL_LIMIT:.0f} um")
    vertical = boxes["u_row_encoder_1"][0] - boxes["u_row_encoder_0"][2]
    vertical_south = boxes["u_row_encoder_2"][0] - boxes["u_row_encoder_3"][2]
    horizontal = boxes["u_row_encoder_0"][1] - boxes["u_row_encoder_3"][3]
    print(f"targets: spines (not channels) vertical {vertical:.2f} um north of the hub and "
          f"{vertical_south:.2f} um south of it, horizontal {horizontal:.2f} um")


# Outline, pins and macro places of a grade
# A grade drops into the 800 MHz part's slot, so its die, every pin's
# layer, shape and place, and every SRAM's and partition's place must equal
# the 800 MHz part's.
def check_grade_outline(report, reference, design):
    report.item("grade_die", design.die == reference.die, list(design.die),
                f"die {design.die} against the 800 MHz part's {reference.die}")
    if not reference.pins:
        raise Unreadable(f"{reference.path}: no pins")
    changed = [name for name in sorted(set(reference.pins) | set(design.pins))
               if reference.pins.get(name) != design.pins.get(name)]
    detail = f"{len(design.pins)} pins against the 800 MHz part's {len(reference.pins)}"
    if changed:
        detail += ", differing: " + ", ".join(changed[:5]) + (f" and {len(changed) - 5} more" if len(changed) > 5 else "")
    else:
        detail += ", every layer, shape and place equal"
    report.item("grade_pins", not changed, len(changed), detail)
    check_macros_frozen(report, reference, design, "grade")


# Outline and pin edges of the compact derivative's top
# The bounding box must stay within the slot, the keep-out must be exactly
# its north-east quarter, and each interface must leave on its own edge.
def check_compact_outline(report, design):
    x0, y0, x1, y1 = design.die
    width, height = x1 - x0, y1 - y0
    area = width * height
    report.item("compact_die", area <= COMPACT_DIE_LIMIT, round(area, 1),
                f"bounding box {width:.3f} x {height:.3f} um, {area:.0f} um2 against {COMPACT_DIE_LIMIT:.0f} um2, "
                f"L {0.75 * area:.0f} um2")
    quarter = (x0 + width / 2, y0 + height / 2, x1, y1)
    if len(design.placement_blockages) != 1:
        raise Unreadable(f"{design.path}: {len(design.placement_blockages)} placement blockages, expected the keep-out alone")
    keepout = design.placement_blockages[0]
    off = max(abs(a - b) for a, b in zip(keepout, quarter))
    report.item("compact_keepout", off <= 0.001, round(off, 4),
                f"keep-out {keepout} against the north-east quarter {tuple(round(v, 3) for v in quarter)}")
    edges = {}
    for name, text in design.pins.items():
        if re.search(r"\+\s+USE\s+(POWER|GROUND)", text):
            continue
        place = re.search(r"PLACED\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)", text)
        if not place:
            raise Unreadable(f"{design.path}: pin {name} is not placed")
        x, y = (float(value) / design.units for value in place.groups())
        near = {"west": x - x0, "east": x1 - x, "south": y - y0, "north": y1 - y}
        edge = min(near, key=near.get)
        if near[edge] > 1.0:
            raise Unreadable(f"{design.path}: pin {name} at {x:.3f} {y:.3f} lies on no edge")
        edges[name] = (edge, x, y)
    for prefix, wanted in PIN_EDGES:
        pins = {name: entry for name, entry in edges.items() if name.startswith(prefix)}
        if not pins:
            raise Unreadable(f"{design.path}: no pin named {prefix}*")
        wrong = sorted(name for name, (edge, x, _) in pins.items()
                       if edge != wanted or (prefix == "ring_" and x >= x0 + width / 2))
        where = "the west half of the north edge" if prefix == "ring_" else f"the {wanted} edge"
        report.item(f"pins_{prefix.rstrip('_')}", not wrong, len(wrong),
                    f"{len(pins) - len(wrong)} of {len(pins)} {prefix}* pins on {where}"
                    + (": not " + ", ".join(wrong[:4]) if wrong else ""))
    others = Counter(edge for name, (edge, _, _) in edges.items()
                     if not any(name.startswith(prefix) for prefix, _ in PIN_EDGES))
    print("targets: other pins by edge (recorded) " + ", ".join(f"{edge} {count}" for edge, count in sorted(others.items())))
    for name in PARTITIONS:
        master, location = design.components[name]
        print(f"targets: {name} ({master}) at {location[0]:.3f} {location[1]:.3f} {location[2]}")


# Clock insertion delay and skew
def check_clock(report, level, path):
    if not os.path.isfile(path):
        report.item("clock_report", False, None, f"unreadable: no clock report {path}")
        return
    found = {}
    rows = 0
    for line in open(path):
        words = line.split()
        if not words or words[0] not in CLOCKS[level] and not re.match(r"^[a-z_]+_clk$", words[0]):
            continue
        if len(words) != 8:
            report.item("clock_report", False, None, f"unreadable: {path}: '{line.strip()}'")
            return
        try:
            registers = int(words[2])
            low, mean, high, spread, timer = (float(word) for word in words[3:])
        except ValueError:
            report.item("clock_report", False, None, f"unreadable: {path}: '{line.strip()}'")
            return
        rows += 1
        found[(words[0], words[1])] = {"registers": registers, "insertion_min_ps": low, "insertion_mean_ps": mean,
                                       "insertion_max_ps": high, "spread_ps": spread, "timer_skew_ps": timer}
    missing = [f"{clock} {corner}" for clock in CLOCKS[level] for corner in ("ss", "ff") if (clock, corner) not in found]
    if missing:
        report.item("clock_report", False, None, f"unreadable: {path} has no line for {', '.join(missing)}")
        return
    for (clock, corner), figures in sorted(found.items()):
        report.item(f"clock {clock} {corner}".replace(" ", "_"), True, figures,
                    f"insertion {figures['insertion_mean_ps']:.1f} ps mean ({figures['insertion_min_ps']:.1f} to "
                    f"{figures['insertion_max_ps']:.1f}), spread {figures['spread_ps']:.1f} ps, timer skew "
                    f"{figures['timer_skew_ps']:.1f} ps over {figures['registers']} registers (recorded)")


# Count the spare cells that a later stepping connected
# A spare is used when any of its pins is on a net other than its cluster's
# tie nets.
def check_spare_use(report, path, label):
    text = open(path).read()
    nets = re.search(r"^NETS\s+\d+\s*;(.*?)^END NETS", text, re.M | re.S)
    if not nets:
        raise Unreadable(f"{path}: no NETS section")
    design = Def(path)
    spares = {name: master for name, (master, _) in design.components.items()
              if name.startswith("spare_") and not master.startswith("TIELO")}
    used = set()
    for entry in nets.group(1).split(";"):
        found = re.match(r"\s*-\s+(\S+)(.*)", entry, re.S)
        if not found:
            continue
        net = found.group(1)
        if re.fullmatch(r"spare_\d+_net\d+", net):
            continue
        for instance in re.findall(r"\(\s*(\S+)\s+\S+\s*\)", found.group(2).split("+")[0]):
            instance = instance.replace("\\", "")
            if instance in spares:
                used.add(instance)
    by_type = Counter(spares[name] for name in used)
    by_cluster = Counter(re.match(r"(spare_\d+)_", name).group(1) for name in used)
    left = Counter(master for name, master in spares.items() if name not in used)
    report.item(f"spares_used_{label}", True, len(used),
                f"{len(used)} of {len(spares)} spare cells used; by type: "
                + (", ".join(f"{count} {master}" for master, count in sorted(by_type.items())) or "none")
                + "; by cluster: " + (", ".join(f"{count} in {cluster}" for cluster, count
                                                 in sorted(by_cluster.items(), key=lambda item: int(item[0][6:]))) or "none")
                + " (recorded)")
    report.item(f"spares_left_{label}", True, len(spares) - len(used),
                f"{len(spares) - len(used)} left: " + ", ".join(f"{count} {master}" for master, count in sorted(left.items()))
                + " (recorded)")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--level", required=True, choices=sorted(CLOCKS))
    parser.add_argument("--build", default=os.path.join(os.path.dirname(os.path.abspath(__file__)), "..", "build"))
    parser.add_argument("--out", help="folder of the level's results (default BUILD/targets)")
    parser.add_argument("--floorplan-def")
    parser.add_argument("--floorplan-log")
    parser.add_argument("--final-def")
    parser.add_argument("--eco-def", help="routed DEF of the B stepping, where it has been built")
    parser.add_argument("--c-def", help="routed DEF of the C stepping, where it has been built")
    parser.add_argument("--d-def", help="routed DEF of the D stepping, where it has been built")
    parser.add_argument("--d-spares-def", help="routed DEF of the D stepping's build from spare cells alone")
    parser.add_argument("--clock-report")
    parser.add_argument("--lef", action="append", default=[], help="LEF of the partitions (default their routed views)")
    parser.add_argument("--grade-reference", help="build folder of the 800 MHz part, when BUILD holds a grade: the "
                        "outline, pins and macro places are compared with its routed level, the utilization is "
                        "recorded against the kept outline, and the spares are checked on the grade's own layout")
    parser.add_argument("--compact", action="store_true", help="BUILD holds the compact derivative: the utilization "
                        "is recorded, the top's bounding box, keep-out and pin edges are checked, and the spares are "
                        "checked on the derivative's own layout")
    args = parser.parse_args()

    level = args.level
    build = os.path.abspath(args.build)
    level_build = os.path.join(build, level)
    out = args.out or os.path.join(build, "targets")
    report = Report(level)
    print(f"targets: {level}", flush=True)

    lefs = glob.glob(os.path.join(PLATFORM, "lef", "asap7sc7p5t_28_*_1x_220121a.lef"))
    lefs += glob.glob(os.path.join(PLATFORM, "lef", "fakeram*.lef"))
    partition_lefs = args.lef
    if level == "cabac_array" and not partition_lefs:
        partition_lefs = [os.path.join(build, name, name + ".lef") for name in ("row_encoder", "stream_writer")]
    try:
        sizes = read_lef_sizes(lefs + partition_lefs)
        if not lefs:
            raise Unreadable(f"no cell LEFs under {PLATFORM}")
    except Unreadable as error:
        report.item("views", False, None, f"unreadable: {error}")
        sizes = None

    if sizes is not None:
        if level in UTILIZATION:
            floorplan_log = args.floorplan_log
            if floorplan_log is None and not args.floorplan_def:
                floorplan_log = os.path.join(level_build, "logs", "2_1_floorplan.log")
            floorplan_def = args.floorplan_def or os.path.join(level_build, "2_1_floorplan.def")
            frozen = level in FROZEN_OUTLINE and not args.compact
            if frozen:
                check_frozen_outline(report, level, floorplan_def)
            check_utilization(report, level, floorplan_def, floorplan_log, sizes,
                              judged=not (args.grade_reference or args.compact or frozen))

        final_def = args.final_def or os.path.join(level_build, "6_final.def")
        try:
            design = Def(final_def)
            check_slvt(report, design, sizes)
            check_hold(report, design, sizes,
                       "grade" if args.grade_reference else "compact" if args.compact else "a_stepping")
            if level == "cabac_array":
                check_channels(report, design, sizes)
                if args.compact:
                    check_compact_outline(report, design)
            if args.compact:
                check_spares(report, design, sizes)
                print(f"targets: {level} outline {design.die[2] - design.die[0]:.3f} x "
                      f"{design.die[3] - design.die[1]:.3f} um, {sum(area for _, _, area in standard_cells(design, sizes)):.1f} um2 of cells (recorded)")
            if args.grade_reference:
                check_spares(report, design, sizes)
                check_grade_outline(report, Def(os.path.join(os.path.abspath(args.grade_reference), level,
                                                             "6_final.def")), design)
        except Unreadable as error:
            report.item("final_layout", False, None, f"unreadable: {error}")

        if args.eco_def:
            try:
                eco = Def(args.eco_def)
                check_hold(report, eco, sizes, "b_stepping")
                check_macros_frozen(report, Def(final_def), eco)
            except Unreadable as error:
                report.item("eco_layout", False, None, f"unreadable: {error}")
        else:
            print(f"targets: {level} hold_buffers_b_stepping: no B-stepping database given, not checked")

        if args.c_def:
            try:
                stepping_c = Def(args.c_def)
                check_hold(report, stepping_c, sizes, "c_stepping")
                check_macros_frozen(report, Def(args.eco_def or final_def), stepping_c, "c_stepping")
                check_spares(report, stepping_c, sizes)
            except Unreadable as error:
                report.item("c_layout", False, None, f"unreadable: {error}")

        if args.d_def:
            try:
                stepping_d = Def(args.d_def)
                check_hold(report, stepping_d, sizes, "d_stepping")
                check_macros_frozen(report, Def(args.c_def or final_def), stepping_d, "d_stepping")
                check_spare_use(report, args.d_def, "d_stepping")
                if args.d_spares_def:
                    check_spare_use(report, args.d_spares_def, "d_spares_build")
            except Unreadable as error:
                report.item("d_layout", False, None, f"unreadable: {error}")

    check_clock(report, level, args.clock_report or os.path.join(level_build, "reports", "clock.txt"))

    failed = report.failed()
    passed = len(report.items) - failed
    os.makedirs(out, exist_ok=True)
    with open(os.path.join(out, level + ".txt"), "w") as handle:
        handle.write(f"Targets of {level}\n\n")
        for item in report.items:
            handle.write(f"{item['result']} {item['check']}: {item['detail']}\n")
        handle.write(f"\n{passed} passed, {failed} failed\n")
    with open(os.path.join(out, level + ".json"), "w") as handle:
        json.dump({"level": level, "passed": passed, "failed": failed, "items": report.items}, handle, indent=2)
        handle.write("\n")
    print(f"targets: {level}: {passed} passed, {failed} failed")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
