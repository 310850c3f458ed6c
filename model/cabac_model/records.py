# Record packing (syntax-element records of the interface)

from .binarizer import REG, BYP, CTU_END, TU, SB, LVL


def reg(bins):
    """REG records for [(context, value), ...], four bins a record."""
    out = []
    for i in range(0, len(bins), 4):
        group = bins[i:i + 4]
        record = (REG << 60) | ((len(group) - 1) << 56)
        for k, (context, value) in enumerate(group):
            assert 0 <= context < 192 and value in (0, 1)
            record |= ((context << 1) | value) << (9 * k)
        out.append(record)
    return out


def byp(bits):
    """BYP records for a list of bins, 32 a record, first bin most significant."""
    out = []
    for i in range(0, len(bits), 32):
        group = bits[i:i + 32]
        value = 0
        for bit in group:
            value = (value << 1) | bit
        out.append((BYP << 60) | (len(group) << 48) | value)
    return out


def byp_value(value, count):
    return byp([(value >> b) & 1 for b in range(count - 1, -1, -1)])


def pad():
    return 0


def ctu_end():
    return CTU_END << 60


def tu(log2_size, c_idx, scan_idx, coded_x, coded_y, sign_hiding):
    return ((TU << 60) | (log2_size - 2) | (c_idx << 2) | (scan_idx << 4)
            | (coded_x << 6) | (coded_y << 11) | (int(sign_hiding) << 16))


def sb(x_s, y_s, sig_map, signs):
    return (SB << 60) | x_s | (y_s << 3) | (sig_map << 6) | (signs << 22)


def lvl(levels):
    out = []
    for i in range(0, len(levels), 3):
        group = levels[i:i + 3]
        record = (LVL << 60) | (len(group) << 48)
        for k, level in enumerate(group):
            assert 1 <= level <= 0xFFFF
            record |= level << (16 * k)
        out.append(record)
    return out
