# Case and trace files

import os

from . import array, contexts


def write_lines(path, lines):
    with open(path, "w") as handle:
        handle.write("".join(line + "\n" for line in lines))


def write_optional(path, lines):
    """Write a file that only some cases have, or remove a stale one."""
    if lines:
        write_lines(path, lines)
    elif os.path.exists(path):
        os.remove(path)


def memory_lines(expected):
    """Expected memory, one 16-byte line each: address, byte mask, data."""
    lines = {}
    for row in expected.case.rows:
        if row.seq in expected.case.unchecked:
            continue
        base0, base1, stride, _ = array.row_settings(expected.case, row)
        address = array.substream_address(row, base0, base1, stride)
        data = expected.results[row.seq].data
        for offset in range(0, len(data), 16):
            chunk = data[offset:offset + 16]
            line = (address + offset) & array.ADDRESS_MASK
            assert line not in lines, "substreams overlap at %x" % line
            lines[line] = ((1 << len(chunk)) - 1, int.from_bytes(chunk.ljust(16, b"\0"), "little"))
    return lines


def error_lines(expected):
    """Bursts that get an error response: row, burst index in the row, BRESP."""
    out = []
    index = {}
    for (row, burst), code in zip(expected.bursts, expected.responses):
        number = index.get(row.seq, 0)
        index[row.seq] = number + 1
        if code >= 2:
            out.append("%02x%02x%02x" % (row.row, number, code))
    return out


def config_lines(expected, memory, errors):
    case = expected.case
    values = [
        case.base0 & array.ADDRESS_MASK,
        case.base1 & array.ADDRESS_MASK,
        case.stride,
        case.max_burst,
        len(expected.order),
        len(case.rows),
        len(memory),
        sum(len(table) for table in expected.tables),
        len(case.rows),
        sum(r.counts["bins"] for r in expected.results),
        len(errors),
    ]
    return ["%010x" % value for value in values]


def write_case(expected, directory):
    os.makedirs(directory, exist_ok=True)
    case = expected.case
    rows = case.rows
    memory = memory_lines(expected)
    errors = error_lines(expected)
    write_lines(os.path.join(directory, "config.hex"), config_lines(expected, memory, errors))
    write_lines(os.path.join(directory, "cmds.hex"), ["%08x" % row.command() for row in rows])
    write_lines(os.path.join(directory, "beats.hex"),
                ["%02x%02x%032x" % (array.beat_row(rows, event), int(event[4]), event[3])
                 for event in expected.order])
    write_lines(os.path.join(directory, "beat_cmds.hex"), beat_command_lines(expected))
    write_lines(os.path.join(directory, "mem.hex"),
                ["%010x%04x%032x" % (line, mask, data) for line, (mask, data) in sorted(memory.items())])
    ep = []
    for table in expected.tables:
        for i, word in enumerate(table):
            ep.append("%01x%08x" % (int(i == len(table) - 1), word))
    write_lines(os.path.join(directory, "ep.hex"), ep)
    write_lines(os.path.join(directory, "sts.hex"),
                ["%02x%02x%08x" % (int(expected.row_errors[row.seq]), row.row, len(expected.results[row.seq].data))
                 for row in rows])
    write_lines(os.path.join(directory, "errors.hex"), errors or ["000000"])
    write_lines(os.path.join(directory, "start.hex"), ["%04x" % seq for seq in expected.starts])
    write_optional(os.path.join(directory, "unchecked.hex"),
                   ["%04x" % len(case.unchecked)] + ["%04x" % seq for seq in case.unchecked] if case.unchecked else None)
    write_optional(os.path.join(directory, "reconfig.hex"),
                   ["%010x" % value for value in case.reconfig] if case.reconfig else None)
    order_path = os.path.join(directory, "order.hex")
    if expected.inserted:
        write_lines(order_path, ["%08x" % expected.inserted])
    elif os.path.exists(order_path):
        os.remove(order_path)
    write_lines(os.path.join(directory, "counts.txt"), count_lines(expected))


def beat_command_lines(expected):
    """Command index of each beat, as in cmds.hex, or ffff for a beat of a
    row without a command."""
    rows = expected.case.rows
    lines = []
    for event in expected.order:
        seq = event[0]
        if seq is None:
            lines.append("ffff")
        else:
            assert rows[seq].seq == seq
            lines.append("%04x" % seq)
    return lines


def count_lines(expected):
    case = expected.case
    lines = ["case %s" % case.name,
             "seq row encoder ctus qp init from_tables saves bins regular bypass terminate bytes emulation"]
    for row in case.rows:
        c = expected.results[row.seq].counts
        lines.append("%3d %3d %d %3d %2d %d %d %d %6d %6d %6d %3d %6d %3d" % (
            row.seq, row.row, row.encoder, len(row.ctus), row.qp, row.init_type,
            int(row.from_tables), int(row.saves), c["bins"], c["regular"], c["bypass"],
            c["terminate"], c["bytes"], c["emulation"]))
    results = expected.results
    bins = sum(r.counts["bins"] for r in results)
    ctus = sum(len(row.ctus) for row in case.rows)
    bypass = sum(r.counts["bypass"] for r in results)
    lines.append("total bins %d, ctus %d, bins per ctu %.1f, bypass share %.3f, beats %d, inserted beats %d, bursts %d, bytes %d"
                 % (bins, ctus, bins / ctus, bypass / bins, len(expected.order), expected.inserted,
                    len(expected.bursts), sum(r.counts["bytes"] for r in results)))
    return lines


def write_trace(expected, directory):
    os.makedirs(directory, exist_ok=True)
    rows = expected.case.rows
    for row in rows:
        result = expected.results[row.seq]
        tag = "s%03d" % row.seq
        write_lines(os.path.join(directory, "rowinfo_%s.hex" % tag), ["%08x" % row.command()])
        write_lines(os.path.join(directory, "beats_%s.hex" % tag),
                    ["%032x" % data for seq, ctu, index, data, last, inserted in expected.order
                     if seq == row.seq and not inserted])
        write_lines(os.path.join(directory, "bins_%s.hex" % tag), ["%04x" % word for word in result.bins])
        write_lines(os.path.join(directory, "bytes_%s.hex" % tag), ["%02x" % byte for byte in result.data])
        write_lines(os.path.join(directory, "ctxload_%s.hex" % tag),
                    ["%07x" % word for word in contexts.to_words(result.load)])
        save_path = os.path.join(directory, "ctxsave_%s.hex" % tag)
        if result.save is not None:
            write_lines(save_path, ["%07x" % word for word in contexts.to_words(result.save)])
        elif os.path.exists(save_path):
            os.remove(save_path)
    write_lines(os.path.join(directory, "counts.txt"), count_lines(expected))
