# Throughput mixes with longer bypass runs

import random

from . import cases
from . import contexts as ctx
from . import records as rec
from .binarizer import SCAN, REGULAR, BYPASS, TERMINATE, bin_kind
from .generator import REG_CONTEXTS


class Mix:
    """A CTU of REG records, then luma blocks whose sub-blocks are all coded."""

    def __init__(self, reg_records, blocks, density, level_mean):
        self.reg_records = reg_records
        self.blocks = blocks
        self.density = density
        self.level_mean = level_mean


# Mix 1 gives 44 sub-blocks a CTU with about 23 regular bins and a bypass
# run of about 11 each, and 1,500 to 1,525 bins a CTU. Mix 2 gives 40
# sub-blocks of about 22 regular bins and a run of about 12, and 1,420 to
# 1,445 bins a CTU. Both are about a third bypass.
MIXES = {
    "mix1": Mix(8, (4, 4, 3, 3, 3), 0.2, 3.8),
    "mix2": Mix(14, (4, 4, 3, 3), 0.2, 4.2),
}

# One slice of 4 rows by 32 CTUs, the region of the throughput target
ROWS = 4
WIDTH = 32
QP = 32
INIT_TYPE = 1

# Cases that the testbench runs, as (mix, seed)
CASES = {
    "mix1_1": ("mix1", 1), "mix1_2": ("mix1", 2), "mix1_3": ("mix1", 3),
    "mix2_1": ("mix2", 1), "mix2_2": ("mix2", 2), "mix2_3": ("mix2", 3),
}
NAMES = list(CASES)


class MixGenerator:
    def __init__(self, mix, seed):
        self.mix = mix
        self.rng = random.Random(seed)

    def level(self):
        # Draw geometric magnitudes, so that the remaining levels make up
        # most of each bypass run
        level = 1
        while self.rng.random() < 1.0 - 1.0 / self.mix.level_mean and level < 400:
            level += 1
        return level

    def block(self, log2_size):
        """A luma block with its last coefficient at the final scan position,
        so that every sub-block is coded. Each sub-block has at least one level."""
        rng = self.rng
        sub_scan = SCAN[1 << (log2_size - 2)][0]
        position_scan = SCAN[4][0]
        last_sub = len(sub_scan) - 1
        x_sub, y_sub = sub_scan[last_sub]
        x_position, y_position = position_scan[15]
        records = [rec.tu(log2_size, 0, 0, 4 * x_sub + x_position, 4 * y_sub + y_position, False)]
        for index in range(last_sub, -1, -1):
            positions = [n for n in range(16) if rng.random() < self.mix.density]
            if index == last_sub and 15 not in positions:
                positions.append(15)
            if not positions:
                positions.append(rng.randrange(16))
            significance = 0
            signs = 0
            levels = []
            for n in sorted(positions, reverse=True):
                significance |= 1 << n
                signs |= rng.randrange(2) << n
                levels.append(self.level())
            x_sub, y_sub = sub_scan[index]
            records.append(rec.sb(x_sub, y_sub, significance, signs))
            records += rec.lvl(levels)
        return records

    def ctu(self):
        rng = self.rng
        records = []
        for _ in range(self.mix.reg_records):
            records += rec.reg([(rng.choice(REG_CONTEXTS), rng.randrange(2)) for _ in range(4)])
        for log2_size in self.mix.blocks:
            records += rec.reg([(ctx.CBF_LUMA + 1, 1)])
            records += self.block(log2_size)
        return records + [rec.ctu_end()]


def build(name, mix, seed):
    """A region of the mix, from the seed."""
    gen = MixGenerator(MIXES[mix], seed)
    rows = cases.slices([ROWS], WIDTH, lambda r, c, w: gen.ctu(), QP, INIT_TYPE)
    return cases.Case(name, cases.number(rows))


def build_case(name):
    mix, seed = CASES[name]
    return build(name, mix, seed)


def least_groups(expected, bypass_bins=3):
    """For each row, the fewest groups of each CTU: one regular bin and at
    most bypass_bins bypass bins in stream order, each terminate bin alone.
    Taking the longest group that fits at each step gives the fewest. The
    row's final flush counts to its last CTU."""
    out = []
    for result in expected.results:
        ctus = []
        groups = 0
        regular = 0
        bypass = 0
        open_group = False
        for word in result.bins:
            kind = bin_kind(word)
            if kind == REGULAR and open_group and regular == 0:
                regular = 1
            elif kind == BYPASS and open_group and bypass < bypass_bins:
                bypass += 1
            elif kind in (REGULAR, BYPASS):
                groups += 1
                open_group = True
                regular = int(kind == REGULAR)
                bypass = int(kind == BYPASS)
            else:
                groups += 1
                open_group = False
                if kind == TERMINATE and (word >> 13) & 1:
                    ctus.append(groups)
                    groups = 0
        if groups:
            ctus[-1] += groups
        out.append(ctus)
    return out


def ceiling(expected):
    """Bins a cycle of the region if every row coded its least groups and the
    start, the hand-offs and the tail took no time: rows 0 to 2 up to the end
    of their second CTU, then the whole of row 3."""
    groups = least_groups(expected)
    cycles = sum(sum(row[:2]) for row in groups[:-1]) + sum(groups[-1])
    return sum(r.counts["bins"] for r in expected.results) / cycles


def summary(expected):
    """Bins a CTU, bypass share, mean bypass run, the least groups a CTU of
    each row and the ceiling."""
    runs = []
    for result in expected.results:
        length = 0
        for word in result.bins:
            if bin_kind(word) == BYPASS:
                length += 1
            elif length:
                runs.append(length)
                length = 0
    bins = sum(r.counts["bins"] for r in expected.results)
    bypass = sum(r.counts["bypass"] for r in expected.results)
    ctus = sum(len(row.ctus) for row in expected.case.rows)
    groups = least_groups(expected)
    return ("bins per CTU %.1f, bypass share %.3f, mean bypass run %.2f, least groups per CTU %s, ceiling %.3f"
            % (bins / ctus, bypass / bins, sum(runs) / max(1, len(runs)),
               " ".join("%.1f" % (sum(row) / len(row)) for row in groups), ceiling(expected)))
