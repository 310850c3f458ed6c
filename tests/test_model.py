# Reference model self-checks

import os
import random
import sys

HERE = os.path.dirname(os.path.abspath(__file__))
sys.path.insert(0, os.path.join(HERE, "..", "model"))

import pytest  # noqa: E402

from cabac_model import arith, array, binarizer, cases, contexts, generator  # noqa: E402
from cabac_model import records as rec  # noqa: E402
from cabac_model.binarizer import REGULAR, BYPASS, TERMINATE, FINISH, bin_word  # noqa: E402


def encode_bins(bins, start):
    """Encode a bin list with the model's row ending, return a RowResult."""
    encoder = arith.Encoder()
    state = list(start)
    for word in bins:
        kind = binarizer.bin_kind(word)
        value = binarizer.bin_value(word)
        if kind == REGULAR:
            index = binarizer.bin_context(word)
            state[index] = encoder.decision(state[index], value)
        elif kind == BYPASS:
            encoder.bypass(value)
        elif kind == TERMINATE:
            encoder.terminate(value)
    rbsp = encoder.finish_bytes()
    return array.RowResult(list(bins), rbsp, arith.add_emulation_prevention(rbsp), list(start))


# Decoder self-check on random bins
@pytest.mark.parametrize("seed", range(20))
def test_random_bins_decode(seed):
    rng = random.Random(seed)
    start = contexts.init_contexts(rng.randrange(3), rng.randrange(52))
    bins = []
    for _ in range(rng.randint(1, 3000)):
        kind = rng.choice((REGULAR, REGULAR, BYPASS, TERMINATE if rng.random() < 0.02 else BYPASS))
        if kind == REGULAR:
            bins.append(bin_word(REGULAR, int(rng.random() < 0.8), rng.randrange(8)))
        elif kind == BYPASS:
            bins.append(bin_word(BYPASS, rng.randrange(2)))
        else:
            bins.append(bin_word(TERMINATE, 0))
    bins += [bin_word(TERMINATE, 1), bin_word(FINISH)]
    array.decode_check(encode_bins(bins, start))


def test_decoder_catches_a_wrong_bin():
    rng = random.Random(7)
    start = contexts.init_contexts(1, 32)
    bins = [bin_word(REGULAR, rng.randrange(2), rng.randrange(4)) for _ in range(200)]
    bins += [bin_word(TERMINATE, 1), bin_word(FINISH)]
    result = encode_bins(bins, start)
    flipped = list(result.bins)
    flipped[100] ^= 1 << 8
    with pytest.raises(AssertionError):
        array.decode_check(array.RowResult(flipped, result.rbsp, result.data, start))


# Every generated case decodes back to its bins
@pytest.mark.parametrize("name", cases.NAMES)
def test_case_decodes(name):
    expected = cases.expect(cases.build(name), check=True)
    assert len(expected.results) == len(expected.case.rows)


# Cases built for one condition still reach it
def test_long_substream_passes_512_kb():
    expected = cases.expect(cases.build("long_substream"), check=False)
    assert len(expected.results[0].data) >= 1 << 19
    assert expected.case.stride > len(expected.results[0].data)


def test_all_contexts_uses_every_reg_context():
    expected = cases.expect(cases.build("all_contexts"), check=False)
    for row, result in zip(expected.case.rows, expected.results):
        used = [binarizer.bin_context(word) for word in result.bins if binarizer.bin_kind(word) == REGULAR]
        for index in generator.REG_CONTEXTS:
            assert used.count(index) >= 2 * len(row.ctus), (row.row, index)


def test_bypass_runs_stay_within_four_records():
    records = generator.Generator(1, generator.Profile()).bypass_run_ctu(3)
    kinds = [record >> 60 for record in records]
    assert kinds == [rec.REG, rec.BYP, rec.BYP, rec.BYP, rec.BYP] * 3 + [rec.CTU_END]


# Initialization against Recommendation H.265, Tables 9-5 to 9-37
@pytest.mark.parametrize("index, values", [
    (2, (139, 107, 107)),      # split_cu_flag ctxInc 0
    (3, (141, 139, 139)),      # split_cu_flag ctxInc 1
    (4, (157, 126, 126)),      # split_cu_flag ctxInc 2
    (83, (111, 155, 170)),     # sig_coeff_flag sigCtx 0
    (90, (108, 63, 63)),       # sig_coeff_flag sigCtx 7
    (110, (140, 170, 170)),    # sig_coeff_flag sigCtx 27 (chroma 0)
    (124, (111, 140, 140)),    # sig_coeff_flag sigCtx 41
    (146, (227, 167, 152)),    # coeff_abs_level_greater1_flag ctxInc 21
    (151, (136, 91, 91)),      # coeff_abs_level_greater2_flag ctxInc 2
    (79, (91, 121, 121)),      # coded_sub_block_flag ctxInc 0
    (171, (141, 140, 140)),    # sig_coeff_flag, transform skip, luma
])
def test_init_values(index, values):
    assert tuple(contexts.init_value(index, t) for t in range(3)) == values


def test_init_state():
    # initValue 139: slope 8, offset 11, m = -5, n = 72
    assert contexts.init_state(139, 32) == (1, 0)     # pre 62
    assert contexts.init_state(139, 0) == (8, 1)      # pre 72
    # initValue 154: m = 0, n = 64, so state 0 with MPS 1 at any QP
    assert contexts.init_state(154, 17) == (0, 1)
    # initValue 63: slope 3, offset 15, m = -30, n = 104; QP 51 gives 104 - 96 = 8
    assert contexts.init_state(63, 51) == (55, 0)
    # Clip at 1: initValue 0 at QP 51 (m = -45, n = -16)
    assert contexts.init_state(0, 51) == (62, 0)


# Hand-computed coding example
def test_arithmetic_example():
    # One MPS bin of a context at state 0 (range 510, qRangeIdx 3, LPS 240,
    # range 270), then a terminate bin 1: low 268, the flush shifts out
    # 1 0 0 0 (first bit dropped), leaves low 0 with two outstanding bits,
    # then writes 0 1 1 and the two final bits 0 1.
    encoder = arith.Encoder()
    assert encoder.decision(contexts.pack(0, 0), 0) == contexts.pack(1, 0)
    encoder.terminate(1)
    assert encoder.bits == [1, 0, 0, 0, 0, 1, 1, 0, 1]
    assert encoder.finish_bytes() == bytes([0x86, 0x80])


def test_remaining_binarization():
    # Rice 0: 2 is TR "110"; 7 is "1111" then EG1 of 3, "10" and "01"
    assert binarizer.remaining_bins(2, 0) == [1, 1, 0]
    assert binarizer.remaining_bins(7, 0) == [1, 1, 1, 1, 1, 0, 0, 1]
    # Rice 1: 5 is prefix "110" and suffix "1"
    assert binarizer.remaining_bins(5, 1) == [1, 1, 0, 1]


def test_sig_context_uses_coded_sub_block_map():
    # 8x8 luma TU, diagonal scan, sub-blocks (1,0) and (0,0) coded: the flag
    # at (1,0) of sub-block (0,0) has prevCsbf 1 and sigCtx 11
    # (the 2x2 diagonal sub-block order is (0,0), (0,1), (1,0), (1,1))
    records = [rec.tu(3, 0, 0, 4, 0, False),
               rec.sb(1, 0, 1, 0)] + rec.lvl([1]) + [
               rec.sb(0, 1, 0, 0),
               rec.sb(0, 0, (1 << 2) | 1, 0)] + rec.lvl([1, 1])
    row = binarizer.RowBinarizer(1, True)
    bins = []
    for record in records:
        bins += row.record(record)
    # Diagonal 4x4 scan position 2 is (1,0); sub-block 0's flags run from n = 15
    sig = [b for b in bins if binarizer.bin_kind(b) == REGULAR
           and contexts.SIG <= binarizer.bin_context(b) < contexts.GREATER1]
    flag_at_2 = sig[-3]
    assert binarizer.bin_context(flag_at_2) == contexts.SIG + 11
    assert binarizer.bin_value(flag_at_2) == 1


# Emulation prevention
def test_emulation_prevention():
    raw = bytes([0x00, 0x00, 0x00, 0x00, 0x01, 0x00, 0x00, 0x02, 0x00, 0x00, 0x04])
    expected = bytes([0x00, 0x00, 0x03, 0x00, 0x00, 0x03, 0x01, 0x00, 0x00, 0x03, 0x02,
                      0x00, 0x00, 0x04])
    assert arith.add_emulation_prevention(raw) == expected
    assert arith.remove_emulation_prevention(expected) == raw


# Burst splitting
def test_bursts_at_4k_boundary():
    data = bytes(range(256)) + bytes(44)
    out = array.bursts(0x10_0000_0F40, data, 16)
    assert [(address, length) for address, length, beats in out] == [
        (0x10_0000_0F40, 12), (0x10_0000_1000, 7)]
    assert out[1][2][-1][0] == 0x0FFF
    out = array.bursts(0x10_0000_0F40, data, 4)
    assert [(address, length) for address, length, beats in out] == [
        (0x10_0000_0F40, 4), (0x10_0000_0F80, 4), (0x10_0000_0FC0, 4),
        (0x10_0000_1000, 4), (0x10_0000_1040, 3)]


# Stream orders given step by step
def interleaved_steps(rows, row_6_at):
    steps = [(0, 0), (0, 1), (1, 0), (2, 0), (2, 1), (1, 1)]
    steps[row_6_at:row_6_at] = [(6, 0), (6, 1)]
    return steps + [(seq, ctu) for seq in (3, 4, 5) for ctu in range(2)]


def test_stream_order_takes_an_order_within_the_rules():
    rows = cases.build("rows_interleaved").rows
    order = array.stream_order(rows, interleaved_steps(rows, 5))
    assert [event[0] for event in order if event[2] == 0][:7] == [0, 0, 1, 2, 2, 6, 6]
    assert not any(event[5] for event in order)


def test_stream_order_refuses_a_beat_that_breaks_a_rule():
    rows = cases.build("rows_interleaved").rows
    # Row 6 before row 2, the previous row of encoder 2, is complete
    with pytest.raises(AssertionError):
        array.stream_order(rows, interleaved_steps(rows, 4))
    # A discarded CTU whose beats keep the rules
    steps = interleaved_steps(rows, 5)
    steps[0] = ("discard", 0, 0)
    with pytest.raises(AssertionError):
        array.stream_order(rows, steps)
    # A CTU left out
    with pytest.raises(AssertionError):
        array.stream_order(rows, interleaved_steps(rows, 5)[:-1])


def test_discarded_and_stray_beats_are_counted():
    discarded = cases.expect(cases.build("discarded_ctu_end"), check=False)
    assert [(event[0], event[1]) for event in discarded.order if event[5]] == [(1, 0)]
    assert discarded.inserted == 1
    stray = cases.expect(cases.build("stray_beats"), check=False)
    beats = [event for event in stray.order if event[5]]
    assert [array.beat_row(stray.case.rows, event) for event in beats] == [162, 162]
    assert [event[4] for event in beats] == [False, True]
    assert stray.inserted == 2


def test_rows_after_a_settings_change_take_the_new_values():
    case = cases.build("base_after_start")
    assert array.row_settings(case, case.rows[4]) == (case.base0, case.base1, case.stride, case.max_burst)
    assert array.row_settings(case, case.rows[5]) == (cases.LATE_BASE0, case.base1, cases.LATE_STRIDE, 15)


# Generated files match the model
def test_init_rom_is_current():
    sys.path.insert(0, os.path.join(HERE, "..", "model"))
    import gen_init_rom
    with open(gen_init_rom.TARGET) as handle:
        assert handle.read() == gen_init_rom.render()
