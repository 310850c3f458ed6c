# Test case definitions

from dataclasses import dataclass, field

from . import array
from . import contexts as ctx
from . import records as rec
from .generator import Generator, Profile

BASE0 = 0x10_0000_0F40
BASE1 = 0x18_0000_0FC0
STRIDE = 0x1_3370

NAMES = [
    "workload", "smoke", "slices_w1", "slices_w2", "tu_sizes", "same_ctx",
    "two_slices", "order_errors", "raster", "picture_wrap", "snapshot_reuse",
    "ctx_reload", "late_table", "write_errors", "reset_short",
    "row_sweep", "short_bursts", "one_row_slices", "snapshot_reads",
    "all_contexts", "dense_rows", "long_substream", "bypass_records",
]

# Bypass runs of 128 bins in long_substream's row 0, which take its
# substream just over 512 KB
LONG_RUNS = 21860
LONG_STRIDE = 0x9_0000

OKAY, EXOKAY, SLVERR, DECERR = range(4)


@dataclass
class Case:
    name: str
    rows: list
    raster: bool = False
    base0: int = BASE0
    base1: int = BASE1
    stride: int = STRIDE
    max_burst: int = 15
    errors: dict = field(default_factory=dict)
    order_faults: bool = False
    stream: list = None
    unchecked: tuple = ()
    reconfig: tuple = None


def slices(rows_per_slice, widths, make_ctu, qp, init_type, first_row=0, buffer=0, picture=0, slice_base=0):
    """Rows of consecutive slices. make_ctu(row, ctu, width) gives records."""
    rows = []
    row = first_row
    for index, count in enumerate(rows_per_slice):
        qp_ = qp[index] if isinstance(qp, (list, tuple)) else qp
        type_ = init_type[index] if isinstance(init_type, (list, tuple)) else init_type
        for k in range(count):
            width = widths if isinstance(widths, int) else widths[row - first_row]
            ctus = [make_ctu(row, c, width) for c in range(width)]
            rows.append(array.Row(0, row, ctus, qp_, type_, k == 0, k == count - 1,
                                  buffer, slice_base + index, picture))
            row += 1
    return rows


def number(rows):
    for seq, row in enumerate(rows):
        row.seq = seq
    return rows


def build(name):
    if name in PORT_NAMES:
        return build_port_case(name)
    seed = 1000 + NAMES.index(name)

    if name == "workload":
        gen = Generator(seed, Profile(bins=1500, bypass_share=1 / 3, init_type=1, big_levels=0.005))
        rows = slices([4], 32, lambda r, c, w: gen.ctu(), 32, 1)
        return Case(name, number(rows))

    if name == "smoke":
        gen = Generator(seed, Profile(bins=200, init_type=0, big_levels=0.05))
        rows = slices([2], 3, lambda r, c, w: gen.ctu(), 30, 0)
        return Case(name, number(rows))

    if name == "slices_w1":
        gen = Generator(seed, Profile(bins=60, init_type=0))
        rows = slices([1, 2, 3, 4, 5], 1, lambda r, c, w: gen.ctu(), 0, 0)
        return Case(name, number(rows))

    if name == "slices_w2":
        gen = Generator(seed, Profile(bins=60, init_type=2))
        rows = slices([1, 2, 3, 4, 5], 2, lambda r, c, w: gen.ctu(), 51, 2)
        return Case(name, number(rows))

    if name == "tu_sizes":
        gen = Generator(seed, Profile(init_type=2, all_scans=True, big_levels=0.15))
        combos = [(s, c, k) for s in (2, 3, 4, 5) for c in (0, 1, 2) for k in (0, 1, 2)]
        state = {"next": 0}

        def tu_ctu(r, c, w):
            picked = []
            for _ in range(12):
                picked.append(combos[state["next"] % len(combos)])
                state["next"] += 5
            gen.rng.shuffle(picked)
            return gen.tu_ctu(picked, sub_blocks=6)
        rows = slices([4], 4, tu_ctu, 27, 2)
        return Case(name, number(rows))

    if name == "same_ctx":
        gen = Generator(seed, Profile(init_type=1))
        rows = slices([2], 4, lambda r, c, w: gen.same_context_ctu(), 37, 1)
        return Case(name, number(rows))

    if name == "two_slices":
        gen = Generator(seed, Profile(bins=300, init_type=1))
        rows = slices([2, 2, 3], 3, lambda r, c, w: gen.ctu(), [30, 35, 25], [0, 1, 2])
        return Case(name, number(rows), max_burst=3)

    if name in ("order_errors", "raster"):
        gen = Generator(1000 + NAMES.index("order_errors"), Profile(bins=400, init_type=1))
        rows = slices([8], 3, lambda r, c, w: gen.ctu(), 32, 1)
        return Case(name, number(rows), raster=name == "raster", order_faults=name == "order_errors")

    if name == "picture_wrap":
        gen = Generator(seed, Profile(bins=100, init_type=1))
        first = slices([4], 2, lambda r, c, w: gen.ctu(), 33, 1, first_row=131)
        second = slices([4], 2, lambda r, c, w: gen.ctu(), 29, 1, first_row=0, buffer=1,
                        picture=1, slice_base=1)
        return Case(name, number(first + second))

    if name == "snapshot_reuse":
        gen = Generator(seed, Profile(bins=300, init_type=1))

        def shaped(r, c, w):
            if r == 1 and c == w - 1:
                return gen.ctu(3000)
            if r == 4:
                return gen.skipped_ctu()
            if r == 8:
                return gen.ctu(30)
            return gen.ctu()
        rows = slices([8, 4], 3, shaped, [32, 28], 1)
        return Case(name, number(rows))

    if name == "ctx_reload":
        gen = Generator(seed, Profile(bins=250, init_type=1))

        def shaped(r, c, w):
            if (r == 0 and c == w - 1) or (r == 4 and c == 0):
                return gen.skipped_ctu(ctx.CU_SKIP + 1)
            if gen.rng.random() < 0.3:
                return gen.skipped_ctu(ctx.CU_SKIP + gen.rng.randrange(3))
            return gen.ctu()
        rows = slices([8], 2, shaped, 32, 1)
        return Case(name, number(rows))

    if name == "late_table":
        gen = Generator(seed, Profile(bins=300, init_type=1))

        def shaped(r, c, w):
            if r == 2 and c >= 1:
                return gen.ctu(2500)
            if r == 3:
                return gen.skipped_ctu()
            return gen.ctu()
        rows = slices([4], 3, shaped, 32, 1)
        return Case(name, number(rows))

    if name == "write_errors":
        gen = Generator(seed, Profile(bins=1500, init_type=2))
        rows = slices([3], 4, lambda r, c, w: gen.ctu(), 32, 2)
        # Row 0 first burst, row 1 middle burst, row 2 last burst
        return Case(name, number(rows), errors={(0, "first"): SLVERR, (1, "middle"): DECERR,
                                                (2, "last"): DECERR})

    if name == "reset_short":
        gen = Generator(seed, Profile(bins=80, init_type=0))
        rows = slices([2], 2, lambda r, c, w: gen.ctu(), 26, 0)
        return Case(name, number(rows))

    if name == "row_sweep":
        # Four-row slices open on encoder 0 alone, because openings that land
        # on two encoders in the same few cycles can send tables out of order
        gen = Generator(seed, Profile(bins=40, init_type=0))
        rows = slices([4] * 64, 1, lambda r, c, w: gen.ctu(), 30, 0)
        return Case(name, number(rows))

    if name == "short_bursts":
        # One-beat bursts split every substream into a few bursts
        gen = Generator(seed, Profile(bins=120, init_type=1))
        rows = slices([6, 10], 2, lambda r, c, w: gen.ctu(), 31, 1)
        return Case(name, number(rows), max_burst=0)

    if name == "one_row_slices":
        # One-row slices whose first row of each four is dense, so that rows
        # of later slices finish and start ahead of earlier ones
        dense = Generator(seed, Profile(bins=900, init_type=0))
        sparse = Generator(seed + 1, Profile(bins=40, init_type=0))

        def shaped(r, c, w):
            return dense.ctu() if r % 4 == 0 else sparse.ctu()
        rows = slices([1] * 16, 2, shaped, 30, 0)
        return Case(name, number(rows))

    if name == "snapshot_reads":
        # Rows 0 to 3 end in a dense CTU and rows 4 to 7 are nearly empty, so
        # that each of rows 4 to 7 starts once the row above has saved, and
        # takes its snapshot from the SRAM rather than as it is written
        gen = Generator(seed, Profile(bins=150, init_type=2))

        def shaped(r, c, w):
            if r < 4 and c == w - 1:
                return gen.ctu(2500)
            if r >= 4:
                return gen.skipped_ctu()
            return gen.ctu()
        rows = slices([8], 3, shaped, 33, 2)
        return Case(name, number(rows))

    if name == "all_contexts":
        # Regular bins in every context that REG records carry, twice in
        # each CTU, so that each one is read back from the context file and
        # passes through the saves and loads of all four encoders
        gen = Generator(seed, Profile(bins=100, init_type=0))
        rows = slices([4, 4], 3, lambda r, c, w: gen.context_sweep_ctu(), [22, 40], [0, 2])
        return Case(name, number(rows))

    if name == "dense_rows":
        # Each row ends in about 7 KB of bypass bins, more than its encoder's
        # stream buffer and its staging buffer together hold
        gen = Generator(seed, Profile(bins=150, init_type=1))
        rows = slices([4], 3, lambda r, c, w: gen.bypass_run_ctu(448) if c == w - 1 else gen.ctu(), 30, 1)
        return Case(name, number(rows))

    if name == "long_substream":
        # Row 0's substream passes 512 KB (bit 19 of its byte count). Zero
        # bypass bins give zero bytes, and emulation prevention adds a byte
        # to every two of them, which fills the substream fastest.
        gen = Generator(seed, Profile(bins=150, init_type=1))

        def shaped(r, c, w):
            if (r, c) == (0, 2):
                return gen.bypass_run_ctu(LONG_RUNS, zeros=True)
            return gen.ctu()
        rows = slices([2], [3, 2], shaped, 32, 1)
        return Case(name, number(rows), stride=LONG_STRIDE)

    if name == "bypass_records":
        # BYP records back to back with no regular or terminate bin between,
        # longer than the row encoder's bypass buffers at every record size.
        # Row 1 has runs that start right after a CTU's end and two blocks of
        # large levels, row 2 starts on a bypass bin, and row 3 is residual
        # data with mostly large levels.
        gen = Generator(seed, Profile(bins=150, init_type=1))
        shapes = {
            (0, 0): lambda: gen.bypass_records_ctu(10, 32),
            (0, 1): lambda: gen.bypass_records_ctu(40, 1),
            (0, 2): lambda: gen.bypass_records_ctu(16, 8),
            (0, 3): lambda: gen.bypass_records_ctu(25, 4),
            (1, 1): lambda: gen.bypass_records_ctu(64, 32, lead=False),
            (1, 2): lambda: gen.large_levels_ctu(),
            (1, 3): lambda: gen.bypass_records_ctu(50, 5, lead=False),
            (2, 0): lambda: gen.bypass_records_ctu(100, 1, lead=False),
            (2, 2): lambda: gen.mixed_bypass_ctu(30),
        }

        heavy = Generator(seed + 1, Profile(bins=800, init_type=1, big_levels=0.6))

        def shaped(r, c, w):
            if r == 3:
                return heavy.ctu()
            return shapes.get((r, c), gen.ctu)()
        rows = slices([4], 4, shaped, 30, 1)
        return Case(name, number(rows))

    raise KeyError(name)


@dataclass
class Expected:
    case: Case
    results: list
    order: list
    inserted: int
    bursts: list
    responses: list
    row_errors: list
    tables: list
    starts: list


def insert_order_faults(rows, order):
    """Copies of real beats that break the stream rules: a beat of row r
    right after row r-1's first CTU, and a beat of row r+4 right before
    row r's last CTU."""
    first_beat = {}
    for event in order:
        first_beat.setdefault(event[0], event)
    inserts = {}
    ctus_seen = [0] * len(rows)
    for position, (seq, ctu, index, data, last) in enumerate(order):
        if index == 0 and ctu == len(rows[seq].ctus) - 1 and seq + 4 < len(rows):
            inserts.setdefault(position, []).append(first_beat[seq + 4])
        if last:
            ctus_seen[seq] += 1
            if ctus_seen[seq] == 1 and seq + 1 < len(rows) and not rows[seq + 1].from_tables:
                inserts.setdefault(position + 1, []).append(first_beat[seq + 1])
    out = []
    count = 0
    for position, event in enumerate(order + [None]):
        for bad in inserts.get(position, []):
            out.append(bad[:4] + (bad[4], True))
            count += 1
        if event is not None:
            out.append(event + (False,))
    return out, count


def expect(case, check=True):
    rows = case.rows
    results = array.encode_rows(rows, check=check)
    if case.stream is not None:
        order = array.stream_order(rows, case.stream)
        inserted = sum(1 for event in order if event[5])
    else:
        order = array.input_order(rows, raster=case.raster)
        array.check_order(rows, order)
        inserted = 0
    if case.order_faults:
        order, inserted = insert_order_faults(rows, order)
    elif case.stream is None:
        order = [event + (False,) for event in order]
    for seq in case.unchecked:
        assert rows[seq].slice_last, "row %d's byte count would go into a table" % rows[seq].row

    all_bursts = []
    responses = []
    row_errors = []
    for row in rows:
        base0, base1, stride, max_burst = array.row_settings(case, row)
        address = array.substream_address(row, base0, base1, stride)
        row_bursts = array.bursts(address, results[row.seq].data, max_burst + 1)
        picks = {"first": 0, "middle": len(row_bursts) // 2, "last": len(row_bursts) - 1}
        codes = [OKAY] * len(row_bursts)
        for (seq, which), code in case.errors.items():
            if seq == row.seq:
                codes[picks[which]] = code
        all_bursts += [(row, burst) for burst in row_bursts]
        responses += codes
        row_errors.append(any(code >= SLVERR for code in codes))
    tables = array.entry_tables(rows, results, row_errors)
    starts = array.start_order(rows, results)
    return Expected(case, results, order, inserted, all_bursts, responses, row_errors, tables, starts)


# Cases of the stream order, the register reads at a row's start and the
# write rate, judged at the array's ports
PORT_NAMES = [
    "rows_interleaved", "rows_interleaved_long", "picture_overlap", "stray_beats",
    "discarded_ctu_end", "base_after_start", "burst_after_start", "burst_rate",
    "queued_ctu_end", "tail_offer", "queued_rows", "paired_bursts", "row_reuse",
    "slices_waiting", "full_queue_stray",
]
NAMES += PORT_NAMES

# Settings that base_after_start and burst_after_start write once a row has started
LATE_BASE0 = 0x10_4000_0000
LATE_STRIDE = 0x8000


def whole_rows(rows, seqs):
    return [(seq, ctu) for seq in seqs for ctu in range(len(rows[seq].ctus))]


def build_port_case(name):
    seed = 3000 + PORT_NAMES.index(name)

    if name in ("rows_interleaved", "rows_interleaved_long"):
        # Seven one-row slices of two tiny CTUs. Row 6 comes in between the
        # CTUs of row 1 and before rows 3 to 5, which the rules allow because
        # it starts from the tables and row 2 is complete. In the long case
        # its first CTU has more beats than its encoder's FIFO holds.
        gen = Generator(seed, Profile(init_type=1))

        def shaped(r, c, w):
            if name == "rows_interleaved_long" and (r, c) == (6, 0):
                return gen.bypass_records_ctu(640, 4)
            return gen.tiny_ctu()
        rows = number(slices([1] * 7, 2, shaped, 30, 1))
        stream = [(0, 0), (0, 1), (1, 0), (2, 0), (2, 1), (6, 0), (1, 1), (6, 1)]
        stream += whole_rows(rows, (3, 4, 5))
        return Case(name, rows, stream=stream)

    if name == "picture_overlap":
        # Two pictures of six rows of three CTUs, one slice each. Row 1 owes
        # its third CTU while rows 2 to 4 and the next picture's row 0 are
        # sent, which the rules allow.
        gen = Generator(seed, Profile(bins=40, init_type=1))
        first = slices([6], 3, lambda r, c, w: gen.ctu(), 30, 1)
        second = slices([6], 3, lambda r, c, w: gen.ctu(), 34, 1, buffer=1, picture=1, slice_base=1)
        rows = number(first + second)
        stream = whole_rows(rows, (0,)) + [(1, 0), (1, 1)] + whole_rows(rows, (2, 3, 4, 6))
        stream += [(1, 2)] + whole_rows(rows, (5, 7, 8, 9, 10, 11))
        return Case(name, rows, stream=stream)

    if name == "stray_beats":
        # Six rows of two CTUs in raster order, with two beats for row 162,
        # which has no command, after row 4: a PAD beat and a CTU's end
        gen = Generator(seed, Profile(bins=60, init_type=1))
        rows = number(slices([6], 2, lambda r, c, w: gen.ctu(), 30, 1))
        stream = whole_rows(rows, range(5))
        stream += [("stray", 162, [rec.pad(), rec.pad(), rec.ctu_end(), rec.pad()])]
        stream += whole_rows(rows, (5,))
        return Case(name, rows, stream=stream)

    if name == "discarded_ctu_end":
        # Picture A's row 1 opens with a lone CTU end before row 0's second
        # CTU, which breaks rule 1, so that beat is discarded. The row is not
        # checked, but it must end and report. Picture B follows on base 1.
        gen = Generator(seed, Profile(bins=60, init_type=1))

        def shaped(r, c, w):
            return [rec.ctu_end()] if (r, c) == (1, 0) else gen.ctu()
        first = slices([2], 2, shaped, 30, 1)
        second = slices([4], 2, lambda r, c, w: gen.ctu(), 32, 1, buffer=1, picture=1, slice_base=1)
        rows = number(first + second)
        stream = [(0, 0), ("discard", 1, 0), (0, 1), (1, 1)] + whole_rows(rows, range(2, 6))
        return Case(name, rows, stream=stream, unchecked=(1,))

    if name == "queued_ctu_end":
        # Picture A's row 4, a one-row slice queued behind row 0 on encoder 0,
        # opens with a lone CTU end before row 0's second CTU, which breaks
        # rule 2, so that beat is discarded. Row 4 is not checked, but it must
        # end and report. Row 5 and picture B on base 1 follow, eight commands
        # in all, so that every command is in before the first beat.
        gen = Generator(seed, Profile(bins=60, init_type=1))

        def shaped(r, c, w):
            return [rec.ctu_end()] if (r, c) == (4, 0) else gen.ctu()
        first = slices([4, 1, 1], 2, shaped, 30, 1)
        second = slices([2], 2, lambda r, c, w: gen.ctu(), 32, 1, buffer=1, picture=1, slice_base=3)
        rows = number(first + second)
        stream = [(0, 0), ("discard", 4, 0), (0, 1)] + whole_rows(rows, (1, 2, 3))
        stream += [(4, 1)] + whole_rows(rows, range(5, 8))
        return Case(name, rows, stream=stream, unchecked=(4,))

    if name == "tail_offer":
        # Two pictures of one-row slices of two tiny CTUs, 14 and 12 rows, so
        # that row 3 of each sits two queue places apart. Row 3 owes its
        # second CTU while rows 4 to 6, 8 and 9 are sent, so encoder 2's next
        # row, row 10, is the eighth entry of a full queue when row 6 ends.
        gen = Generator(seed, Profile(init_type=1))
        first = slices([1] * 14, 2, lambda r, c, w: gen.tiny_ctu(), 30, 1)
        second = slices([1] * 12, 2, lambda r, c, w: gen.tiny_ctu(), 30, 1, buffer=1, picture=1, slice_base=14)
        rows = number(first + second)

        def picture(start, rest):
            steps = whole_rows(rows, [start + r for r in (0, 1, 2)]) + [(start + 3, 0)]
            steps += whole_rows(rows, [start + r for r in (4, 5, 6, 8, 9)]) + [(start + 3, 1)]
            return steps + whole_rows(rows, [start + r for r in (7, 10, 11) + rest])
        stream = picture(0, (12, 13)) + picture(14, ())
        return Case(name, rows, stream=stream)

    if name == "base_after_start":
        # One-CTU rows in their own slices. Rows 0 to 3 give about 800 bytes
        # each, and row 4 has 450 beats of regular bins that give few bytes.
        # Row 5 starts after BASE0 and STRIDE are written.
        gen = Generator(seed, Profile(bins=60, init_type=1))

        def shaped(r, c, w):
            if r < 4:
                return gen.bypass_run_ctu(50)
            if r == 4:
                return gen.mps_run_ctu(900)
            return gen.ctu()
        rows = number(slices([1] * 6, 1, shaped, 30, 1))
        return Case(name, rows, reconfig=(5, LATE_BASE0, BASE1, LATE_STRIDE, 15))

    if name == "burst_after_start":
        # Row 0, about 2 KB, starts with bursts of four beats. Row 1 starts
        # after AXI_CTRL is set to 15.
        gen = Generator(seed, Profile(bins=60, init_type=1))
        rows = number(slices([1, 1], 1, lambda r, c, w: gen.bypass_run_ctu(128 if r == 0 else 64), 30, 1))
        return Case(name, rows, max_burst=3, reconfig=(1, BASE0, BASE1, STRIDE, 15))

    if name == "burst_rate":
        # One-CTU rows of 1 to 5 KB in bursts of up to 16 beats
        gen = Generator(seed, Profile(bins=60, init_type=1))
        rows = number(slices([1] * 5, 1, lambda r, c, w: gen.bypass_run_ctu(64 * (r + 1)), 30, 1))
        return Case(name, rows)

    if name == "queued_rows":
        # One slice of 24 one-CTU rows of a few bins each, so that every
        # encoder can start four rows while the first bursts wait
        gen = Generator(seed, Profile(init_type=1))
        rows = number(slices([24], 1, lambda r, c, w: gen.tiny_ctu(), 30, 1))
        return Case(name, rows)

    if name == "paired_bursts":
        # Two one-CTU rows of 5 KB each in bursts of two beats, more than the
        # staging buffer holds, so that lines are still written while their
        # bursts are read
        gen = Generator(seed, Profile(bins=60, init_type=1))
        rows = number(slices([1, 1], 1, lambda r, c, w: gen.bypass_run_ctu(320), 30, 1))
        return Case(name, rows, max_burst=1)

    if name == "row_reuse":
        # Picture A's slice of rows 0 and 1, where row 1 codes 12,800 bypass
        # bins in 200 beats, then picture B's row 0 on base 1. Row 0 of B
        # ends long before row 1 of A, and its count must wait for A's table.
        gen = Generator(seed, Profile(init_type=1))

        def shaped(r, c, w):
            return gen.bypass_records_ctu(400, 32) if r == 1 else gen.tiny_ctu()
        first = slices([2], 1, shaped, 30, 1)
        second = slices([1], 1, lambda r, c, w: gen.tiny_ctu(), 32, 1, buffer=1, picture=1, slice_base=1)
        return Case(name, number(first + second))

    if name == "slices_waiting":
        # Eight slices of ten rows in raster order. Row 0 codes 1,760 regular
        # bins, so the seven later slices open on encoders 1 to 3 while its
        # table waits, and rows 4 and 8 wait behind it on encoder 0.
        gen = Generator(seed, Profile(init_type=1))

        def shaped(r, c, w):
            return gen.mps_run_ctu(220) if r == 0 else gen.tiny_ctu()
        rows = number(slices([1, 1, 1, 2, 1, 1, 2, 1], 2, shaped, 30, 1))
        return Case(name, rows, raster=True)

    if name == "full_queue_stray":
        # Nine one-row slices of two tiny CTUs. Row 0 owes its second CTU
        # while rows 1 to 3 and 5 to 7 are sent, so the queue stays full with
        # row 8's command outside. A PAD beat for row 201, which has no
        # command, comes then, without se_tlast.
        gen = Generator(seed, Profile(init_type=1))
        rows = number(slices([1] * 9, 2, lambda r, c, w: gen.tiny_ctu(), 30, 1))
        stream = [(0, 0)] + whole_rows(rows, (1, 2, 3, 5, 6, 7))
        stream += [("stray", 201, [rec.pad(), rec.pad()], False)]
        stream += [(0, 1)] + whole_rows(rows, (4, 8))
        return Case(name, rows, stream=stream)

    raise KeyError(name)
