# Random but legal CTU contents

import random

from . import contexts as ctx
from . import records as rec
from .binarizer import RowBinarizer, SCAN, BYPASS, bin_kind

# Contexts that reach the encoder in REG records rather than by a residual base
REG_CONTEXTS = list(range(ctx.LAST_X)) + list(range(ctx.V1_END, ctx.CONTEXTS))


class Profile:
    """What a case's CTUs look like."""

    def __init__(self, bins=1500, bypass_share=1 / 3, intra=0.3, skip=0.15,
                 sign_hiding=0.5, big_levels=0.02,
                 all_scans=False, init_type=1, zero_runs=0.01):
        self.bins = bins
        self.bypass_share = bypass_share
        self.intra = intra
        self.skip = skip
        self.sign_hiding = sign_hiding
        self.big_levels = big_levels
        self.all_scans = all_scans
        self.init_type = init_type
        self.zero_runs = zero_runs


class CtuBuilder:
    """Collects one CTU's records and keeps its bin counts."""

    def __init__(self):
        self.records = []
        self.counter = RowBinarizer(1 << 30, False)
        self.bins = 0
        self.bypass = 0
        self.pending_reg = []
        self.pending_byp = []

    def flush(self):
        # Pack runs of regular and of bypass bins into full records, as a
        # front end does across element boundaries
        pending_reg, self.pending_reg = self.pending_reg, []
        pending_byp, self.pending_byp = self.pending_byp, []
        self._add(rec.reg(pending_reg) + rec.byp(pending_byp))

    def add(self, records):
        self.flush()
        self._add(records)

    def _add(self, records):
        for record in records:
            self.records.append(record)
            kind = record >> 60
            for word in self.counter.record(record):
                if kind in (rec.REG, rec.BYP):
                    continue
                self.bins += 1
                if bin_kind(word) == BYPASS:
                    self.bypass += 1

    def reg(self, bins):
        if self.pending_byp:
            self.flush()
        self.pending_reg += bins
        self.bins += len(bins)

    def byp(self, bits):
        if self.pending_reg:
            self.flush()
        self.pending_byp += bits
        self.bins += len(bits)
        self.bypass += len(bits)

    def finish(self):
        self.add([rec.ctu_end()])
        return self.records


def bits_of(value, count):
    return [(value >> b) & 1 for b in range(count - 1, -1, -1)]


def exp_golomb(value, k):
    bits = []
    while value >= (1 << k):
        bits.append(1)
        value -= 1 << k
        k += 1
    bits.append(0)
    return bits + bits_of(value, k)


class Generator:
    def __init__(self, seed, profile):
        self.rng = random.Random(seed)
        self.profile = profile
        self.level_scale = 1.0
        self.light = False

    # Residual block
    def residual(self, builder, log2_size, c_idx, scan_idx=None, sub_blocks=None, big=None):
        rng = self.rng
        size = 1 << log2_size
        if scan_idx is None:
            scan_idx = 0
            if self.profile.all_scans or log2_size <= 3:
                scan_idx = rng.choice((0, 0, 1, 2))
        blocks = size >> 2
        sub_scan = SCAN[blocks][scan_idx]
        pos_scan = SCAN[4][scan_idx]
        total = size * size

        # Last position: low frequencies are more likely
        if sub_blocks is None:
            reach = rng.random() ** 1.6
            last_index = max(0, min(total - 1, int(reach * total * 0.45 * self.level_scale ** 0.5)))
            if self.light:
                last_index = min(last_index, 5)
        else:
            last_sub = min(len(sub_scan) - 1, sub_blocks - 1)
            last_index = 16 * last_sub + rng.randrange(16)
        last_sub_block = last_index >> 4
        last_pos = last_index & 15

        levels = {}
        density = min(0.95, 0.35 + 0.25 * self.level_scale + 0.3 * rng.random())
        for i in range(last_sub_block, -1, -1):
            pick = rng.random() if 0 < i < last_sub_block else 1.0
            empty = pick < 0.25
            dc_only = 0.25 <= pick < 0.35
            for n in range(15, -1, -1):
                index = 16 * i + n
                if index > last_index:
                    continue
                if index == last_index or (dc_only and n == 0):
                    levels[index] = self.level(index, total, big)
                elif not empty and not dc_only and rng.random() < density * (1.0 - 0.5 * index / total):
                    levels[index] = self.level(index, total, big)

        x_s, y_s = sub_scan[last_sub_block]
        x_p, y_p = pos_scan[last_pos]
        last_x, last_y = 4 * x_s + x_p, 4 * y_s + y_p
        coded_x, coded_y = (last_y, last_x) if scan_idx == 2 else (last_x, last_y)
        hiding = rng.random() < self.profile.sign_hiding
        records = [rec.tu(log2_size, c_idx, scan_idx, coded_x, coded_y, hiding)]
        for i in range(last_sub_block, -1, -1):
            x_s, y_s = sub_scan[i]
            sig_map = 0
            signs = 0
            values = []
            for n in range(15, -1, -1):
                level = levels.get(16 * i + n)
                if level:
                    sig_map |= 1 << n
                    values.append(level)
                    if rng.random() < 0.5:
                        signs |= 1 << n
            # Coded sub-block with only DC: the DC flag is inferred
            positions = [n for n in range(16) if (sig_map >> n) & 1]
            if hiding and positions and positions[-1] - positions[0] > 3:
                first = positions[0]
                parity = sum(values) & 1
                signs = (signs & ~(1 << first)) | (parity << first)
            records.append(rec.sb(x_s, y_s, sig_map, signs))
            if values:
                records += rec.lvl(values)
        builder.add(records)

    def level(self, index, total, big):
        rng = self.rng
        big = self.profile.big_levels if big is None else big
        if rng.random() < big:
            return rng.choice((rng.randint(16, 200), rng.randint(200, 5000), rng.randint(5000, 32767)))
        scale = self.level_scale * (1.5 - index / total)
        level = 1
        while rng.random() < min(0.85, 0.3 * scale) and level < 60:
            level += 1
        return level

    # Coding unit syntax
    def mvd(self, builder):
        rng = self.rng
        greater0 = [rng.random() < 0.7, rng.random() < 0.6]
        builder.reg([(ctx.MVD_GREATER0, int(g)) for g in greater0])
        values = []
        for g in greater0:
            if g:
                value = 1 + int(rng.expovariate(0.15))
                builder.reg([(ctx.MVD_GREATER1, int(value > 1))])
                values.append(value)
        bits = []
        for value in values:
            if value > 1:
                bits += exp_golomb(value - 2, 1)
            bits.append(rng.randrange(2))
        builder.byp(bits)

    def coding_unit(self, builder, depth, log2_size):
        rng = self.rng
        profile = self.profile
        inter_slice = profile.init_type > 0
        if log2_size > 3:
            builder.reg([(ctx.SPLIT_CU + rng.randrange(3), 0)])
        if inter_slice:
            skip = rng.random() < profile.skip
            builder.reg([(ctx.CU_SKIP + rng.randrange(3), int(skip))])
            if skip:
                merge = rng.randrange(5)
                builder.reg([(ctx.MERGE_IDX, int(merge > 0))])
                if merge > 0:
                    builder.byp([1] * (merge - 1) + ([0] if merge < 4 else []))
                return
        intra = (not inter_slice) or rng.random() < profile.intra
        if inter_slice:
            builder.reg([(ctx.PRED_MODE, int(intra))])
        if intra:
            parts = 4 if (log2_size == 3 and rng.random() < 0.3) else 1
            if log2_size == 3:
                builder.reg([(ctx.PART_MODE, int(parts == 1))])
            flags = [rng.random() < 0.6 for _ in range(parts)]
            builder.reg([(ctx.PREV_INTRA_LUMA, int(f)) for f in flags])
            bits = []
            for f in flags:
                if f:
                    mpm = rng.randrange(3)
                    bits += [1] * mpm + ([0] if mpm < 2 else [])
                else:
                    bits += bits_of(rng.randrange(32), 5)
            builder.byp(bits)
            chroma = rng.randrange(5)
            builder.reg([(ctx.INTRA_CHROMA, int(chroma < 4))])
            if chroma < 4:
                builder.byp(bits_of(chroma, 2))
        else:
            part = rng.choice((0, 0, 0, 1, 2, 3))
            bins = [(ctx.PART_MODE, int(part == 0))]
            if part:
                bins.append((ctx.PART_MODE + 1, int(part == 1)))
                bins.append((ctx.PART_MODE + 3, int(part == 2)))
            builder.reg(bins)
            for _ in range(1 if part == 0 else 2):
                merge = rng.random() < 0.4
                builder.reg([(ctx.MERGE_FLAG, int(merge))])
                if merge:
                    builder.reg([(ctx.MERGE_IDX, rng.randrange(2))])
                    builder.byp([rng.randrange(2)])
                    continue
                if profile.init_type == 2:
                    builder.reg([(ctx.INTER_PRED_IDC + min(depth, 3), rng.randrange(2)),
                                  (ctx.INTER_PRED_IDC + 4, rng.randrange(2))])
                builder.reg([(ctx.REF_IDX, 1), (ctx.REF_IDX + 1, rng.randrange(2))])
                builder.byp([rng.randrange(2)])
                self.mvd(builder)
                builder.reg([(ctx.MVP_FLAG, rng.randrange(2))])
            builder.reg([(ctx.RQT_ROOT_CBF, 1)])
        if rng.random() < profile.zero_runs:
            builder.byp([0] * rng.randint(24, 48))

        # Transform tree: one split level at most
        split = log2_size > 2 and (log2_size == 6 or rng.random() < 0.4)
        if log2_size > 2 and log2_size < 6:
            builder.reg([(ctx.SPLIT_TRANSFORM + 5 - log2_size, int(split))])
        units = [log2_size - 1] * 4 if split else [log2_size]
        depth_t = 1 if split else 0
        qp_coded = False
        for unit in units:
            unit = min(unit, 5)
            chance = (0.1, 0.1, 0.4) if self.light else (0.45, 0.45, 0.85)
            cbf = [rng.random() < p for p in chance]
            builder.reg([(ctx.CBF_CHROMA + depth_t, int(cbf[0])),
                         (ctx.CBF_CHROMA + depth_t, int(cbf[1])),
                         (ctx.CBF_LUMA + int(depth_t == 0), int(cbf[2]))])
            if any(cbf) and not qp_coded:
                qp_coded = True
                delta = int(rng.expovariate(0.7))
                bins = [(ctx.CU_QP_DELTA, int(delta > 0))]
                bins += [(ctx.CU_QP_DELTA + 1, int(delta > k)) for k in range(1, min(delta, 4) + 1) if k < 5]
                builder.reg(bins[:5])
                bits = []
                if delta >= 5:
                    bits += exp_golomb(delta - 5, 0)
                if delta:
                    bits.append(rng.randrange(2))
                builder.byp(bits)
            for c_idx in (0, 1, 2):
                if not cbf[(c_idx + 2) % 3]:
                    continue
                log2_tu = unit if c_idx == 0 else max(2, unit - 1)
                if log2_tu == 2:
                    builder.reg([(ctx.TRANSFORM_SKIP + int(c_idx > 0), int(rng.random() < 0.1))])
                self.residual(builder, log2_tu, c_idx)

    def sao(self, builder):
        rng = self.rng
        merge = rng.random() < 0.5
        builder.reg([(ctx.SAO_MERGE, int(merge))])
        if merge:
            return
        for _ in range(2):
            kind = rng.randrange(3)
            builder.reg([(ctx.SAO_TYPE, int(kind > 0))])
            if kind:
                builder.byp([int(kind == 2)])
                bits = []
                for _ in range(4):
                    offset = rng.randrange(8)
                    bits += [1] * offset + ([0] if offset < 7 else [])
                bits += bits_of(rng.randrange(32), 5) if kind == 1 else bits_of(rng.randrange(4), 2)
                builder.byp(bits)

    # Whole CTUs
    def ctu(self, bins=None):
        target = self.profile.bins if bins is None else bins
        builder = CtuBuilder()
        self.sao(builder)
        while builder.bins < target:
            bins_before = builder.bins
            left = target - builder.bins
            if left > 2000:
                log2_size = self.rng.choice((4, 5, 5, 6))
            elif left > 700:
                log2_size = self.rng.choice((4, 5))
            elif left > 250:
                log2_size = self.rng.choice((3, 4))
            else:
                log2_size = 3
            self.light = left < 120
            self.coding_unit(builder, 6 - log2_size, log2_size)
            added = builder.bins - bins_before
            if added:
                share = builder.bypass / builder.bins
                if share < self.profile.bypass_share:
                    self.level_scale = min(4.0, self.level_scale * 1.05)
                else:
                    self.level_scale = max(0.3, self.level_scale / 1.05)
        return builder.finish()

    def skipped_ctu(self, context=None):
        builder = CtuBuilder()
        if context is None:
            builder.reg([(ctx.SPLIT_CU + self.rng.randrange(3), 0),
                         (ctx.CU_SKIP + self.rng.randrange(3), 1),
                         (ctx.MERGE_IDX, 0)])
        else:
            builder.reg([(context, 1)])
        return builder.finish()

    def tiny_ctu(self):
        """One to three records: up to two REG records, then the CTU's end."""
        count = self.rng.randrange(9)
        bins = [(self.rng.choice(REG_CONTEXTS), self.rng.randrange(2)) for _ in range(count)]
        return rec.reg(bins) + [rec.ctu_end()]

    def mps_run_ctu(self, records):
        """REG records of four MPS bins of the spare context, which code to
        few bytes once its state has risen."""
        return rec.reg([(ctx.CONTEXTS - 1, 1)] * (4 * records)) + [rec.ctu_end()]

    def tu_ctu(self, combos, sub_blocks=4):
        """A CTU full of TUs of the given (log2 size, component, scan)."""
        builder = CtuBuilder()
        for log2_size, c_idx, scan_idx in combos:
            blocks = (1 << (log2_size - 2)) ** 2
            self.residual(builder, log2_size, c_idx, scan_idx,
                          sub_blocks=min(blocks, self.rng.randint(2, max(2, sub_blocks))), big=0.15)
        return builder.finish()

    def same_context_ctu(self, length=200):
        """Long runs of regular bins in one context, and runs alternating two."""
        rng = self.rng
        builder = CtuBuilder()
        single = rng.randrange(ctx.V1_END)
        first, second = rng.sample(range(ctx.V1_END), 2)
        bias = rng.random()
        builder.reg([(single, int(rng.random() < bias)) for _ in range(length)])
        builder.byp([rng.randrange(2) for _ in range(7)])
        builder.reg([((first, second)[k & 1], int(rng.random() < 0.8)) for k in range(length)])
        builder.reg([(single, 1)] * 40 + [(single, 0)] * 40)
        builder.byp([0] * 64)
        return builder.finish()

    def context_sweep_ctu(self, rounds=2):
        """A small CTU, then one regular bin in each context that REG records
        carry, in a new random order each round, with bypass bins between."""
        rng = self.rng
        builder = CtuBuilder()
        self.sao(builder)
        self.coding_unit(builder, 2, 4)
        for _ in range(rounds):
            order = list(REG_CONTEXTS)
            rng.shuffle(order)
            builder.reg([(index, rng.randrange(2)) for index in order])
            builder.byp([rng.randrange(2) for _ in range(rng.randint(1, 24))])
        return builder.finish()

    def bypass_run_ctu(self, runs, zeros=False, context=ctx.CONTEXTS - 1):
        """Runs of 128 bypass bins, zero or random, each after one regular bin.

        The regular bin is the MPS of a spare context (initValue 154 gives
        MPS 1, and no other element uses it), so a zero low stays zero. Each
        run is kept to four BYP records, so that these cases reach their
        byte counts quickly; long bypass runs have a case of their own."""
        records = []
        for _ in range(runs):
            records += rec.reg([(context, 1)])
            if zeros:
                bits = [0] * 128
            else:
                bits = [self.rng.randrange(2) for _ in range(128)]
            records += rec.byp(bits)
        return records + [rec.ctu_end()]

    def bypass_records_ctu(self, count, size, lead=True):
        """count BYP records of size bins each, back to back, then the CTU's
        end. With lead, one regular bin comes first; without it the run
        starts straight after the previous CTU's end."""
        rng = self.rng
        records = []
        if lead:
            records += rec.reg([(rng.choice(REG_CONTEXTS), rng.randrange(2))])
        for _ in range(count):
            records += rec.byp([rng.randrange(2) for _ in range(size)])
        return records + [rec.ctu_end()]

    def mixed_bypass_ctu(self, count):
        """count BYP records of random sizes, 1 to 32 bins, back to back."""
        rng = self.rng
        records = rec.reg([(rng.choice(REG_CONTEXTS), rng.randrange(2))])
        for _ in range(count):
            records += rec.byp([rng.randrange(2) for _ in range(rng.randint(1, 32))])
        return records + [rec.ctu_end()]

    def large_levels_ctu(self, blocks=2, low=5000, high=32767):
        """4x4 luma blocks whose 16 coefficients are all large, so that the
        signs and remaining levels of each give a bypass run of several
        hundred bins. The next block's regular bin or the CTU's end closes it."""
        rng = self.rng
        records = []
        for _ in range(blocks):
            records += rec.reg([(ctx.CBF_LUMA + 1, 1)])
            records.append(rec.tu(2, 0, 0, 3, 3, False))
            records.append(rec.sb(0, 0, 0xFFFF, rng.randrange(1 << 16)))
            records += rec.lvl([rng.randint(low, high) for _ in range(16)])
        return records + [rec.ctu_end()]
