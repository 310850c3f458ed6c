# Rows, slices, snapshots, bursts, entry points and the input order

from dataclasses import dataclass, field as dataclass_field

from . import arith, binarizer, contexts
from .binarizer import REGULAR, BYPASS, TERMINATE, FINISH

ENCODERS = 4
BOUNDARY = 4096
BEAT_BYTES = 16
ADDRESS_MASK = (1 << 40) - 1


@dataclass
class Row:
    seq: int
    row: int
    ctus: list
    qp: int
    init_type: int
    slice_first: bool
    slice_last: bool
    buffer: int = 0
    slice_index: int = 0
    picture: int = 0

    @property
    def encoder(self):
        return self.row % ENCODERS

    @property
    def from_tables(self):
        return self.slice_first or len(self.ctus) == 1

    @property
    def saves(self):
        return not self.slice_last and len(self.ctus) >= 2

    def command(self):
        """Row-start command word (cmds.hex)."""
        return (self.row
                | (len(self.ctus) % 256) << 8
                | self.qp << 17
                | self.init_type << 23
                | int(self.slice_first) << 25
                | int(self.slice_last) << 26
                | self.buffer << 27)


@dataclass
class RowResult:
    bins: list
    rbsp: bytes
    data: bytes
    load: list
    save: list = None
    counts: dict = dataclass_field(default_factory=dict)


def encode_row(row, start_contexts):
    contexts_ = list(start_contexts)
    binarizer_ = binarizer.RowBinarizer(len(row.ctus), row.slice_last)
    encoder = arith.Encoder()
    bins = []
    save = None
    ctu_ends = 0
    for ctu in row.ctus:
        for record in ctu:
            for word in binarizer_.record(record):
                bins.append(word)
                kind = binarizer.bin_kind(word)
                value = binarizer.bin_value(word)
                if kind == REGULAR:
                    index = binarizer.bin_context(word)
                    contexts_[index] = encoder.decision(contexts_[index], value)
                elif kind == BYPASS:
                    encoder.bypass(value)
                elif kind == TERMINATE:
                    encoder.terminate(value)
                    if (word >> 13) & 1:
                        ctu_ends += 1
                        if ctu_ends == 2 and row.saves:
                            save = list(contexts_)
    assert ctu_ends == len(row.ctus)
    rbsp = encoder.finish_bytes()
    data = arith.add_emulation_prevention(rbsp)
    counts = {
        "bins": sum(1 for b in bins if binarizer.bin_kind(b) != FINISH),
        "regular": sum(1 for b in bins if binarizer.bin_kind(b) == REGULAR),
        "bypass": sum(1 for b in bins if binarizer.bin_kind(b) == BYPASS),
        "terminate": sum(1 for b in bins if binarizer.bin_kind(b) == TERMINATE),
        "bytes": len(data),
        "emulation": len(data) - len(rbsp),
    }
    return RowResult(bins, rbsp, data, list(start_contexts), save, counts)


def decode_check(result):
    """Decode the substream with the bin kinds and contexts, check every value."""
    decoder = arith.Decoder(arith.remove_emulation_prevention(result.data))
    contexts_ = list(result.load)
    for number, word in enumerate(result.bins):
        kind = binarizer.bin_kind(word)
        expected = binarizer.bin_value(word)
        if kind == REGULAR:
            index = binarizer.bin_context(word)
            value, contexts_[index] = decoder.decision(contexts_[index])
        elif kind == BYPASS:
            value = decoder.bypass()
        elif kind == TERMINATE:
            value = decoder.terminate()
        else:
            decoder.check_ending()
            assert number == len(result.bins) - 1
            continue
        assert value == expected, ("bin", number, kind, value, expected)
    assert binarizer.bin_kind(result.bins[-1]) == FINISH


def encode_rows(rows, check=True):
    results = []
    for row in rows:
        if row.from_tables:
            start = contexts.init_contexts(row.init_type, row.qp)
        else:
            previous = results[row.seq - 1]
            assert rows[row.seq - 1].saves and previous.save is not None, "row %d has no snapshot" % row.row
            start = previous.save
        result = encode_row(row, start)
        if check:
            decode_check(result)
        results.append(result)
    return results


# Beats
def ctu_beats(records):
    """Two records a beat, CTU_END last, PAD after it when needed."""
    assert binarizer.record_kind(records[-1]) == binarizer.CTU_END
    slots = list(records)
    if len(slots) % 2:
        slots.append(0)
    beats = []
    for i in range(0, len(slots), 2):
        beats.append(slots[i] | (slots[i + 1] << 64))
    return beats


def row_beats(row):
    return [ctu_beats(ctu) for ctu in row.ctus]


def previous_same_encoder(rows, seq):
    for earlier in range(seq - 1, -1, -1):
        if rows[earlier].encoder == rows[seq].encoder:
            return earlier
    return None


def input_order(rows, raster=False):
    """Beats as (seq, ctu, beat index) events and the beat list.

    Wavefront: round robin over the rows, one CTU at a time. A row that
    loads a snapshot sends CTU c only after row r-1 sent CTU c+1 (two-CTU
    lag), and every row waits for the previous row of its encoder."""
    beats = [row_beats(row) for row in rows]
    sent = [0] * len(rows)
    order = []

    def ready(seq):
        row = rows[seq]
        if sent[seq] >= len(row.ctus):
            return False
        if raster:
            return all(sent[s] == len(rows[s].ctus) for s in range(seq))
        same = previous_same_encoder(rows, seq)
        if same is not None and sent[same] < len(rows[same].ctus):
            return False
        if not row.from_tables:
            above = seq - 1
            if sent[above] < min(sent[seq] + 2, len(rows[above].ctus)):
                return False
        return True

    while any(sent[s] < len(rows[s].ctus) for s in range(len(rows))):
        progress = False
        for seq in range(len(rows)):
            if ready(seq):
                ctu = sent[seq]
                for index, data in enumerate(beats[seq][ctu]):
                    order.append((seq, ctu, index, data, index == len(beats[seq][ctu]) - 1))
                sent[seq] += 1
                progress = True
        assert progress, "input order deadlock"
    return order


def check_order(rows, order):
    """Both stream rules, for a clean beat order."""
    ctus_done = [0] * len(rows)
    started = [False] * len(rows)
    for seq, ctu, index, data, last in order:
        row = rows[seq]
        if not started[seq]:
            if not row.from_tables:
                above = seq - 1
                assert ctus_done[above] >= min(2, len(rows[above].ctus)), ("rule r-1", seq)
            same = previous_same_encoder(rows, seq)
            if same is not None:
                assert ctus_done[same] == len(rows[same].ctus), ("rule same encoder", seq)
            started[seq] = True
        if last:
            ctus_done[seq] += 1


def stream_order(rows, steps):
    """Beats in the order of explicit steps.

    (seq, ctu) sends a CTU of a row. ("discard", seq, ctu) sends a CTU whose
    beats break a stream rule, so the array discards them. ("stray", row,
    records) sends records for a picture row that has no command, two to a
    beat, with se_tlast on the last beat unless a fourth item of False
    leaves it low. Every CTU of every row is sent exactly once, by one of
    the first two."""
    beats = [row_beats(row) for row in rows]
    sent = set()
    order = []
    for step in steps:
        if step[0] == "stray":
            picture_row, records = step[1:3]
            ends = step[3] if len(step) > 3 else True
            slots = list(records) + [0] * (len(records) % 2)
            count = len(slots) // 2
            for index in range(count):
                data = slots[2 * index] | (slots[2 * index + 1] << 64)
                order.append((None, picture_row, index, data, ends and index == count - 1, True))
            continue
        discard = step[0] == "discard"
        seq, ctu = step[1:] if discard else step
        assert (seq, ctu) not in sent, ("CTU sent twice", seq, ctu)
        sent.add((seq, ctu))
        ctu_data = beats[seq][ctu]
        for index, data in enumerate(ctu_data):
            order.append((seq, ctu, index, data, index == len(ctu_data) - 1, discard))
    missing = [(row.seq, c) for row in rows for c in range(len(row.ctus)) if (row.seq, c) not in sent]
    assert not missing, ("CTUs never sent", missing)
    check_stream(rows, order)
    return order


def check_stream(rows, order):
    """Both stream rules for an order from stream_order: every beat that the
    array keeps obeys them, and every discarded CTU breaks one with its first
    beat. A discarded CTU still counts as sent for the rows after it."""
    ctus_done = [0] * len(rows)
    started = [False] * len(rows)
    for seq, ctu, index, data, last, discard in order:
        if seq is None:
            continue
        row = rows[seq]
        assert not (discard and started[seq]), ("discarded CTU after the row's first beat", seq)
        if not started[seq]:
            kept = True
            if not row.from_tables:
                above = seq - 1
                kept = ctus_done[above] >= min(2, len(rows[above].ctus))
            same = previous_same_encoder(rows, seq)
            if same is not None:
                kept = kept and ctus_done[same] == len(rows[same].ctus)
            assert kept != discard, ("discarded CTU keeps the rules" if discard else "beat breaks a rule", seq)
            started[seq] = True
        if last:
            ctus_done[seq] += 1


def beat_row(rows, event):
    """Picture row of a beat (se_tuser). A stray beat carries its own."""
    seq, ctu = event[:2]
    return ctu if seq is None else rows[seq].row


# Memory writes
def bursts(address, data, max_len):
    """Greedy bursts: as long as the longest burst, the 4 KB boundary and
    the substream's end allow. Returns (address, beats, [(strobe, data)])."""
    assert address % BEAT_BYTES == 0
    out = []
    offset = 0
    while offset < len(data):
        start = (address + offset) & ADDRESS_MASK
        to_boundary = (BOUNDARY - start % BOUNDARY) // BEAT_BYTES
        left = (len(data) - offset + BEAT_BYTES - 1) // BEAT_BYTES
        length = min(max_len, to_boundary, left)
        beats = []
        for beat in range(length):
            chunk = data[offset + beat * BEAT_BYTES:offset + (beat + 1) * BEAT_BYTES]
            strobe = (1 << len(chunk)) - 1
            beats.append((strobe, int.from_bytes(chunk.ljust(BEAT_BYTES, b"\0"), "little")))
        out.append((start, length, beats))
        offset += length * BEAT_BYTES
    return out


def row_settings(case, row):
    """Base addresses, stride and longest burst that a row takes at its
    start. Rows from case.reconfig's first sequence number on take its values."""
    if case.reconfig is not None and row.seq >= case.reconfig[0]:
        return tuple(case.reconfig[1:])
    return case.base0, case.base1, case.stride, case.max_burst


def substream_address(row, base0, base1, stride):
    base = (base1 if row.buffer else base0) & ~15
    return (base + row.row * (stride & ~15)) & ADDRESS_MASK


def entry_tables(rows, results, row_errors):
    """Per slice, in slice order: the header word and one word per entry
    point. Header: bits 7..0 the slice's first picture row, bits 15..8 the
    number of entry points (rows of the slice minus one), bit 16 a write of
    the slice had an error. Entry i: bytes of the slice's row i."""
    tables = []
    slices = {}
    for row in rows:
        slices.setdefault(row.slice_index, []).append(row)
    for index in sorted(slices):
        members = slices[index]
        error = any(row_errors[row.seq] for row in members)
        header = (int(error) << 16) | ((len(members) - 1) << 8) | members[0].row
        words = [header] + [len(results[row.seq].data) for row in members[:-1]]
        tables.append(words)
    return tables


def start_order(rows, results):
    """A dependency-correct row-start order from a rough timing model: one
    cycle a regular bin, bypass bins three a cycle, 65 cycles a hand-off.
    Each row starts after row r-1's save (when it loads) and after the
    previous row of its encoder."""
    free = [0] * ENCODERS
    save_time = {}
    end_time = {}
    starts = []
    for row in rows:
        result = results[row.seq]
        start = free[row.encoder]
        if not row.from_tables:
            start = max(start, save_time[row.seq - 1] + 65)
        time = start + 48
        ctu_ends = 0
        for word in result.bins:
            kind = binarizer.bin_kind(word)
            time += 1 if kind != BYPASS else 1 / 3
            if kind == TERMINATE and (word >> 13) & 1:
                ctu_ends += 1
                if ctu_ends == 2 and row.saves:
                    save_time[row.seq] = time
                    time += 51
        end_time[row.seq] = time
        free[row.encoder] = time
        starts.append((start, row.seq))
    return [seq for start, seq in sorted(starts)]
