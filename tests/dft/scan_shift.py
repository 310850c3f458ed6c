#!/usr/bin/env python3
"""Scan shift test on the final netlists"""

import argparse
import os
import random
import re
import subprocess
import sys
from pathlib import Path

ROOT = Path(__file__).resolve().parents[2]
BUILD = ROOT / "build"
WORK = BUILD / "dft"
STEPPING_FOLDER = {"a": "", "b": "b", "c": "c", "d": "d"}
# The D stepping changes the top alone, over the C partitions
PARTITION_STEPPING = {"d": "c"}
stepping = "a"
LEVELS = ("row_encoder", "stream_writer", "cabac_array")
PARTITIONS = ("row_encoder", "stream_writer")
KIT_LIBS = Path(os.environ.get("FLOW_HOME", "/opt/orfs/flow")) / "platforms/asap7/lib/NLDM"
CLOCK_GATE_MODEL = ROOT / "tb/cells/ICGx1_ASAP7_75t_L.sv"
MACRO_MODELS = ROOT / "rtl/macros"
SHIFT_PERIOD_NS = 10
MARGIN_CYCLES = 200
MIN_COMPARED = 64

# Chains of the top that pass through a partition: (instance, partition, first chain)
TOP_PARTITION_CHAINS = [(f"u_row_encoder_{k}", "row_encoder", 10 * k) for k in range(4)]
TOP_PARTITION_CHAINS.append(("u_stream_writer", "stream_writer", 40))


class Failure(Exception):
    pass


def say(message):
    print(message, flush=True)


# Netlist reading

TOKEN = re.compile(r"\\\S+|[A-Za-z_][A-Za-z0-9_$]*|\d*'[sS]?[bhdoBHDO][0-9a-fA-FxXzZ_]+|\d+|\S")


class Module:
    def __init__(self, name):
        self.name = name
        self.ports = {}
        self.port_order = []
        self.ranges = {}
        self.instances = []

    def bits(self, name):
        if name not in self.ranges:
            return [name]
        msb, lsb = self.ranges[name]
        step = -1 if msb >= lsb else 1
        return [f"{name}[{i}]" for i in range(msb, lsb + step, step)]

    def width(self, name):
        return len(self.bits(name))


def tokens(text):
    text = re.sub(r"/\*.*?\*/", " ", text, flags=re.S)
    text = re.sub(r"//[^\n]*", " ", text)
    return TOKEN.findall(text)


def constant_bits(literal):
    size, _, rest = literal.partition("'")
    base = rest.lstrip("sS")[0].lower()
    digits = rest.lstrip("sS")[1:].replace("_", "")
    width = int(size) if size else 32
    if base == "b":
        text = digits
    else:
        text = format(int(digits, {"h": 16, "d": 10, "o": 8}[base]), "b")
    text = text.rjust(width, "0")[-width:]
    return [f"1'b{c}" for c in text]


def parse_expression(module, items, pos):
    """Return (bits, position) for a connection expression, most significant first"""
    item = items[pos]
    if item == "{":
        bits = []
        pos += 1
        while items[pos] != "}":
            if items[pos] == ",":
                pos += 1
                continue
            more, pos = parse_expression(module, items, pos)
            bits.extend(more)
        return bits, pos + 1
    if "'" in item:
        return constant_bits(item), pos + 1
    name = item
    pos += 1
    if pos < len(items) and items[pos] == "[":
        high = int(items[pos + 1])
        if items[pos + 2] == ":":
            low = int(items[pos + 3])
            step = -1 if high >= low else 1
            return [f"{name}[{i}]" for i in range(high, low + step, step)], pos + 5
        return [f"{name}[{high}]"], pos + 3
    return module.bits(name), pos


def parse_verilog(path):
    """Read a structural netlist into modules"""
    try:
        return read_modules(tokens(Path(path).read_text()))
    except (IndexError, ValueError) as error:
        raise Failure(f"cannot read netlist {path}: {type(error).__name__} {error}")


def read_modules(items):
    modules = {}
    pos = 0
    while pos < len(items):
        if items[pos] != "module":
            pos += 1
            continue
        module = Module(items[pos + 1])
        modules[module.name] = module
        pos += 2
        while items[pos] != ";":
            if items[pos] not in "(),":
                module.port_order.append(items[pos])
            pos += 1
        pos += 1
        while items[pos] != "endmodule":
            start = pos
            while items[pos] != ";":
                pos += 1
            statement = items[start:pos]
            pos += 1
            parse_statement(module, statement)
        pos += 1
    return modules


def parse_statement(module, statement):
    kind = statement[0]
    if kind in ("input", "output", "inout", "wire", "reg", "logic"):
        rest = [s for s in statement[1:] if s not in ("wire", "reg", "logic", "signed")]
        width = None
        if rest and rest[0] == "[":
            width = (int(rest[1]), int(rest[3]))
            rest = rest[5:]
        for name in rest:
            if name == ",":
                continue
            if width:
                module.ranges[name] = width
            if kind in ("input", "output", "inout"):
                module.ports[name] = kind
        return
    if kind == "assign":
        equals = statement.index("=")
        left, _ = parse_expression(module, statement, 1)
        right, _ = parse_expression(module, statement, equals + 1)
        for target, source in zip(left, right):
            module.instances.append(("assign", f"assign_{target}", {"Y": [target], "A": [source]}))
        return
    master = kind
    pos = 1
    if statement[pos] == "#":
        depth = 0
        pos += 1
        while True:
            depth += statement[pos] == "("
            depth -= statement[pos] == ")"
            pos += 1
            if depth == 0:
                break
    name = statement[pos]
    pins = {}
    pos += 2
    while pos < len(statement):
        if statement[pos] == ".":
            pin = statement[pos + 1]
            pos += 3
            if statement[pos] == ")":
                pins[pin] = []
                pos += 1
                continue
            bits, pos = parse_expression(module, statement, pos)
            pins[pin] = bits
            pos += 1
        else:
            pos += 1
    module.instances.append((master, name, pins))


def cell_outputs(cell_files):
    """Output pins of every cell and macro model"""
    outputs = {"assign": {"Y"}}
    for path in cell_files:
        text = Path(path).read_text()
        for match in re.finditer(r"\bmodule\s+(\w+)(.*?)\bendmodule", text, re.S):
            body = match.group(2)
            names = set(re.findall(r"\boutput\s+(?:reg|wire|logic)?\s*(?:\[[^\]]*\])?\s*(\w+)", body))
            outputs[match.group(1)] = names
    return outputs


def drivers(module, outputs):
    table = {}
    for master, name, pins in module.instances:
        for pin in outputs.get(master, ()):
            for index, bit in enumerate(reversed(pins.get(pin, []))):
                table[bit] = (master, name, pin, index, pins)
    return table


def trace_chain(module, chain, outputs, partition_traces):
    """Walk a chain back from scan_out to scan_in: (flops, inversions)"""
    table = drivers(module, outputs)
    net = f"scan_out[{chain}]"
    flops = 0
    inversions = 0
    for _ in range(100000):
        if net == f"scan_in[{chain}]":
            return flops, inversions
        if net.startswith("1'b"):
            raise Failure(f"chain {chain} is tied to {net} after {flops} flops")
        base = net.split("[")[0]
        if base in module.ports and module.ports[base] == "input":
            raise Failure(f"chain {chain} reaches input {net} after {flops} flops")
        if net not in table:
            raise Failure(f"chain {chain}: net {net} has no driver after {flops} flops")
        master, name, pin, index, pins = table[net]
        if master.startswith("SDF"):
            flops += 1
            net = pins["SI"][0] if pins.get("SI") else "undriven"
        elif master.startswith(("BUF", "HB")) or master == "assign":
            net = pins["A"][0]
        elif master.startswith("INV"):
            inversions += 1
            net = pins["A"][0]
        elif master in partition_traces and pin == "scan_out":
            if partition_traces[master].get(index) is None:
                raise Failure(f"chain {chain}: {name} chain {index} is broken")
            inner_flops, inner_inversions = partition_traces[master][index]
            flops += inner_flops
            inversions += inner_inversions
            net = list(reversed(pins["scan_in"]))[index]
        else:
            raise Failure(f"chain {chain}: {net} is driven by {master} {name} pin {pin}")
    raise Failure(f"chain {chain} does not end")


def read_chain_lengths(level):
    path = BUILD / level / "reports/scan_chains.txt"
    if not path.exists():
        raise Failure(f"missing chain list {path}")
    lengths = {}
    for line in path.read_text().split("\n"):
        fields = line.split()
        if len(fields) >= 3:
            lengths[int(fields[0])] = int(fields[2])
    return lengths


# Simulation inputs

def run(command, log, cwd=None, env=None):
    with open(log, "w") as handle:
        result = subprocess.run(command, stdout=handle, stderr=subprocess.STDOUT, cwd=cwd, env=env)
    return result.returncode


def cell_library():
    """Simulation models of the kit's L and SL cells, made from the Liberty files"""
    folder = WORK / "cells"
    target = folder / "cells.v"
    if target.exists():
        return target
    folder.mkdir(parents=True, exist_ok=True)
    say("cells: reading the Liberty files")
    script = []
    for family in ("AO", "INVBUF", "OA", "SEQ", "SIMPLE"):
        for vt in ("LVT", "SLVT"):
            found = sorted(KIT_LIBS.glob(f"asap7sc7p5t_{family}_{vt}_TT_nldm_*.lib*"))
            if not found:
                raise Failure(f"no Liberty file for {family} {vt} in {KIT_LIBS}")
            plain = folder / f"{family}_{vt}.lib"
            if found[0].suffix == ".gz":
                subprocess.run(f"zcat {found[0]} > {plain}", shell=True, check=True)
            else:
                plain.write_bytes(found[0].read_bytes())
            script.append(f"read_liberty -ignore_miss_func -ignore_miss_dir {plain}")
    script.append(f"write_verilog -noattr {folder / 'liberty_cells.v'}")
    (folder / "cells.ys").write_text("\n".join(script) + "\n")
    env = dict(os.environ, TMPDIR="/tmp")
    if run(["yosys", "-q", str(folder / "cells.ys")], folder / "yosys.log", env=env) != 0:
        raise Failure(f"cell models failed, see {folder / 'yosys.log'}")
    text = (folder / "liberty_cells.v").read_text()

    # Add empty fill, decap and tap cells, which have no function to read
    physical = []
    for family in ("DECAPx1", "DECAPx2", "DECAPx4", "DECAPx6", "DECAPx10", "FILLER", "FILLERxp5", "TAPCELL"):
        for vt in ("L", "SL"):
            physical.append(f"module {family}_ASAP7_75t_{vt} ();\nendmodule\n")
    target.write_text(text + "\n" + "".join(physical))
    return target


def final_netlist(level, override=None, from_database=False):
    """The level's final netlist, written from its database when missing"""
    if override:
        path = Path(override)
        if not path.exists():
            raise Failure(f"missing netlist {path}")
        return path
    level_stepping = stepping if level == "cabac_array" else PARTITION_STEPPING.get(stepping, stepping)
    path = BUILD / level / STEPPING_FOLDER[level_stepping] / "6_final.v"
    if path.exists() and not from_database:
        return path
    database = BUILD / level / STEPPING_FOLDER[level_stepping] / "6_final.odb"
    if not database.exists():
        raise Failure(f"missing {path} and {database}")
    folder = WORK / "netlists" / level_stepping / level
    written = folder / "6_final.v"
    if written.exists() and written.stat().st_mtime > database.stat().st_mtime:
        return written
    folder.mkdir(parents=True, exist_ok=True)
    say(f"{level}: writing the netlist from {database}")
    script = folder / "write_netlist.tcl"
    script.write_text(f"read_db {database}\nwrite_verilog {written}\n")
    if run([str(ROOT / "tools/pnr"), str(script)], folder / "write_netlist.log") != 0 or not written.exists():
        raise Failure(f"could not write {written}, see {folder / 'write_netlist.log'}")
    return written


def design_files(level, netlist, partition_netlists, from_database=False):
    """Cell models, macro models and netlists, partitions before the top"""
    files = [cell_library(), CLOCK_GATE_MODEL]
    netlists = []
    if level == "cabac_array":
        for partition in PARTITIONS:
            netlists.append(final_netlist(partition, partition_netlists.get(partition), from_database))
    netlists.append(netlist)
    macros = set()
    for path in netlists:
        macros.update(re.findall(r"^\s*(fakeram\w+)\s", Path(path).read_text(), re.M))
    for macro in sorted(macros):
        model = MACRO_MODELS / f"{macro}.sv"
        if not model.exists():
            raise Failure(f"no model for macro {macro}")
        files.append(model)
    return files + netlists


def port_declarations(module, values):
    """Testbench signals for every port: clocks and named inputs get regs"""
    lines = []
    for port in module.port_order:
        width = module.width(port)
        vector = f"[{width - 1}:0] " if port in module.ranges else ""
        if module.ports[port] == "input":
            lines.append(f"  reg {vector}{port} = {values.get(port, 0) if width == 1 else 0};")
        else:
            lines.append(f"  wire {vector}{port};")
    connections = ",\n".join(f"    .{port}({port})" for port in module.port_order)
    return "\n".join(lines), connections


def simulate(folder, files, bench, top, threads):
    file_list = folder / "files.f"
    file_list.write_text("\n".join(str(f) for f in list(files) + [bench]) + "\n")
    env = dict(os.environ, SIM_THREADS=str(threads))
    command = [str(ROOT / "tools/sim"), "--timescale", "1ns/1ps", "-nospecify", "-f", str(file_list), "--top", top]
    return run(command, folder / "sim.log", env=env)


# Shift test

SHIFT_BENCH = """\
`timescale 1ns/1ps
module scan_shift_tb;
{declarations}

  reg [{msb}:0] pattern [0:{last}];
  integer cycle;
  integer samples;

  {top} u_dut (
{connections}
  );

  always #{half} core_clk = ~core_clk;
{ring_clock}
  // Sample each chain output before the edge, then drive the next bit
  initial begin
    $readmemb("{pattern_file}", pattern);
    samples = $fopen("{sample_file}", "w");
    for (cycle = 0; cycle <= {last}; cycle = cycle + 1) begin
      $fdisplay(samples, "%b", scan_out);
      scan_in = pattern[cycle];
      #{period};
    end
    $fclose(samples);
    $display("scan shift: %0d cycles done", {cycles});
    $finish;
  end
endmodule
"""


def measure(inputs, outputs):
    """Smallest delay at which the output repeats the input, and its polarity"""
    cycles = len(outputs)
    for delay in range(0, cycles - MIN_COMPARED + 1):
        if outputs[delay] not in "01":
            continue
        flip = int(outputs[delay]) ^ inputs[0]
        if all(outputs[t] in "01" and int(outputs[t]) == inputs[t - delay] ^ flip for t in range(delay, cycles)):
            return delay, flip
    return None, None


def describe(outputs):
    unknown = sum(c not in "01" for c in outputs[-MIN_COMPARED:])
    tail = outputs[-MIN_COMPARED:]
    if unknown:
        return f"{unknown} of the last {MIN_COMPARED} samples are X or Z"
    if len(set(tail)) == 1:
        return f"output stuck at {tail[0]}"
    return "output does not follow the pattern"


def shift_level(level, args):
    say(f"== {level}: scan shift")
    folder = Path(args.work) / level / "scan_shift"
    folder.mkdir(parents=True, exist_ok=True)
    partition_netlists = args.partition_netlists
    netlist = final_netlist(level, args.netlist, args.from_database)
    files = design_files(level, netlist, partition_netlists, args.from_database)
    outputs = cell_outputs([files[0], CLOCK_GATE_MODEL] + [f for f in files if "fakeram" in f.name])

    # Trace the chains in the netlist
    say(f"{level}: tracing the chains in {netlist}")
    partition_traces = {}
    expected = {}
    if level == "cabac_array":
        for partition in PARTITIONS:
            path = final_netlist(partition, partition_netlists.get(partition), args.from_database)
            inner = parse_verilog(path)[partition]
            outputs[partition] = {p for p, d in inner.ports.items() if d == "output"}
            partition_traces[partition] = {}
            for chain, length in read_chain_lengths(partition).items():
                try:
                    partition_traces[partition][chain] = trace_chain(inner, chain, outputs, {})
                except Failure as error:
                    say(f"{level}: {partition} {error}")
                    partition_traces[partition][chain] = None
        for instance, partition, first in TOP_PARTITION_CHAINS:
            for chain, length in read_chain_lengths(partition).items():
                expected[first + chain] = length
    expected.update(read_chain_lengths(level))
    module = parse_verilog(netlist).get(level)
    if module is None:
        raise Failure(f"{netlist} has no module {level}")
    width = module.width("scan_in")
    if sorted(expected) != list(range(width)):
        raise Failure(f"chain list covers {sorted(expected)}, the netlist has {width} chains")
    structure = {}
    for chain in range(width):
        try:
            structure[chain] = trace_chain(module, chain, outputs, partition_traces)
        except Failure as error:
            say(f"{level}: {error}")
            structure[chain] = None

    # Write the pattern and the testbench
    cycles = max(expected.values()) + MARGIN_CYCLES
    generator = random.Random(f"{level}-scan")
    inputs = [[generator.getrandbits(1) for _ in range(cycles)] for _ in range(width)]
    pattern_file = folder / "pattern.mem"
    with open(pattern_file, "w") as handle:
        for t in range(cycles):
            handle.write("".join(str(inputs[chain][t]) for chain in reversed(range(width))) + "\n")
    values = {"scan_en": 1, "test_mode": 1, "core_rst_n": 1, "ring_rst_n": 1, "noc_rst_n": 1}
    declarations, connections = port_declarations(module, values)
    ring_clock = f"  always #{SHIFT_PERIOD_NS // 2} ring_clk = ~ring_clk;\n" if "ring_clk" in module.ports else ""
    sample_file = folder / "scan_out.txt"
    bench = folder / "scan_shift_tb.sv"
    bench.write_text(SHIFT_BENCH.format(
        declarations=declarations, connections=connections, top=level, msb=width - 1,
        last=cycles - 1, cycles=cycles, half=SHIFT_PERIOD_NS // 2, period=SHIFT_PERIOD_NS,
        ring_clock=ring_clock, pattern_file=pattern_file, sample_file=sample_file))
    if sample_file.exists():
        sample_file.unlink()

    # Run the shift
    say(f"{level}: shifting {cycles} cycles into {width} chains")
    status = simulate(folder, files, bench, "scan_shift_tb", args.threads)
    samples = sample_file.read_text().split() if sample_file.exists() else []
    if status != 0 or len(samples) != cycles:
        say(f"{level}: FAIL simulation ended with status {status} after {len(samples)} of {cycles} cycles, see {folder / 'sim.log'}")
        return False

    # Compare each chain
    say(f"{level}: {'chain':>5} {'listed':>6} {'traced':>6} {'measured':>8} {'inverts':>7}  result")
    passed = True
    for chain in range(width):
        observed = "".join(line[width - 1 - chain].lower() for line in samples)
        delay, flip = measure(inputs[chain], observed)
        traced = structure[chain]
        traced_length = traced[0] if traced else None
        traced_flip = (sum(traced) % 2) if traced else None
        problems = []
        if delay is None:
            problems.append(describe(observed))
        elif delay != expected[chain]:
            problems.append(f"length {delay}, listed {expected[chain]}")
        if traced is None:
            problems.append("chain broken in the netlist")
        elif traced_length != expected[chain]:
            problems.append(f"netlist holds {traced_length} flops")
        if delay is not None and traced is not None and flip != traced_flip:
            problems.append(f"polarity {flip}, netlist gives {traced_flip}")
        result = "PASS" if not problems else "FAIL " + ", ".join(problems)
        passed &= not problems
        say(f"{level}: {chain:>5} {expected[chain]:>6} {str(traced_length):>6} {str(delay):>8} "
            f"{'yes' if flip else ('no' if flip is not None else '-'):>7}  {result}")
    return passed


def options(description):
    parser = argparse.ArgumentParser(description=description)
    parser.add_argument("--level", choices=LEVELS + ("all",), default="all")
    parser.add_argument("--netlist", help="netlist to test in place of the level's final netlist")
    parser.add_argument("--partition-netlist", action="append", default=[], metavar="LEVEL=PATH",
                        help="partition netlist for the top")
    parser.add_argument("--from-database", action="store_true",
                        help="write the final netlists from 6_final.odb even where 6_final.v exists")
    parser.add_argument("--stepping", choices=sorted(STEPPING_FOLDER), default="a",
                        help="test the A databases or a later stepping's ECO databases")
    parser.add_argument("--work", help="folder for testbenches and logs (default build/dft, build/dft/STEPPING for a later stepping)")
    parser.add_argument("--threads", type=int, default=4)
    parser.add_argument("--build", help="build folder to test (default build; the 900 MHz grade's is build/g900)")
    args = parser.parse_args()
    global stepping, BUILD, WORK
    stepping = args.stepping
    if args.build:
        BUILD = Path(args.build).resolve()
        WORK = BUILD / "dft"
    if args.work is None:
        args.work = str(WORK / STEPPING_FOLDER[stepping])
    args.partition_netlists = dict(item.split("=", 1) for item in args.partition_netlist)
    args.levels = LEVELS if args.level == "all" else (args.level,)
    return args


def run_levels(check, args, title):
    results = {}
    for level in args.levels:
        try:
            results[level] = check(level, args)
        except Failure as error:
            say(f"{level}: FAIL {error}")
            results[level] = False
    for level, passed in results.items():
        where = f"{stepping.upper()} stepping" if BUILD == ROOT / "build" else f"{BUILD.relative_to(ROOT)}" \
            if BUILD.is_relative_to(ROOT) else str(BUILD)
        say(f"{title} {level} {where}: {'PASS' if passed else 'FAIL'}")
    return 0 if all(results.values()) else 1


def main():
    return run_levels(shift_level, options(__doc__), "scan shift")


if __name__ == "__main__":
    sys.exit(main())
