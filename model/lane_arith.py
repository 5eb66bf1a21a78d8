"""Bit-exact arithmetic of the RLS lane (pimc_lane), one antenna and one PRB at a time.

A stored state is what one SRAM address holds. A working state is the copy that the
lane keeps in registers while it cancels the beats of one (symbol, PRB), rescaled
to the PRB's block exponent g. All values are Python ints, and complex values are
(re, im) tuples. The format of every field and each rounding step is given in the
lane section of the specification, and this file follows it step by step.

API
    init_state(p0_reg)                      -> stored state after initialization
    load(state, g)                          -> working state for exponent g
    update(working, x, d, adapt)            -> (e, working)
    writeback(working, g, lambda_inv)       -> stored state
    pack(state)                             -> [word0, word1, word2, word3], 128 bits each
    unpack(words)                           -> stored state

x is a list of four (I, Q) signed 16-bit terms, d and e are (I, Q) signed 16-bit
samples, g is 0..15, p0_reg is INIT_P0 and lambda_inv is LAMBDA_INV (18 bits).
"""

from dataclasses import dataclass, field, replace

# reset value of INIT_P0: P0 = 16.0 (unsigned, 4 fraction bits)
INIT_P0_RESET = 0x0100

TERMS = 4
P_MANT_BITS = 22
P_EXP_MAX = 63
W_MANT_BITS = 18
W_EXP_MAX = 31
W_WORK_BITS = 26
W_FRACTION = 4
PI_BITS = 24
P_GUARD = 8
P_NORM_MAX = 8

# upper-triangle order of the six off-diagonal entries
OFF_DIAGONAL = [(0, 1), (0, 2), (0, 3), (1, 2), (1, 3), (2, 3)]


def _reciprocal_entry(index):
    denominator = 257 + 2 * index
    return ((1 << 19) + denominator) // (2 * denominator)


# 1/D at the midpoint of each of 128 intervals of D in [1, 2), 10 fraction bits
RECIP_TABLE = [_reciprocal_entry(index) for index in range(128)]


@dataclass
class State:
    p_diag: list = field(default_factory=lambda: [0] * 4)
    p_off: list = field(default_factory=lambda: [(0, 0)] * 6)
    p_exp: int = 0
    w: list = field(default_factory=lambda: [(0, 0)] * 4)
    w_exp: int = W_EXP_MAX
    g_state: int = 0
    fresh: int = 1


@dataclass
class Working:
    """w_exp is the stored exponent less s, so it can lie outside 0..31 (-15..46)."""
    p_diag: list
    p_off: list
    p_exp: int
    w: list
    w_exp: int


# integer rounding and saturation
def saturate(value, bits):
    high = (1 << (bits - 1)) - 1
    low = -(1 << (bits - 1))
    return max(low, min(high, value))


def round_shift(value, amount):
    """Arithmetic right shift with rounding half up; amount 0 leaves the value."""
    if amount <= 0:
        return value
    return (value + (1 << (amount - 1))) >> amount


def scale_round(value, amount):
    """value * 2^amount, rounded half up when amount is negative."""
    if amount >= 0:
        return value << amount
    return round_shift(value, -amount)


def cmul(a, b, conj_a=False, conj_b=False):
    a_re, a_im = a
    b_re, b_im = b
    if conj_a:
        a_im = -a_im
    if conj_b:
        b_im = -b_im
    return a_re * b_re - a_im * b_im, a_re * b_im + a_im * b_re


def _entry(p_diag, p_off, row, column):
    if row == column:
        return (p_diag[row], 0)
    if row < column:
        return p_off[OFF_DIAGONAL.index((row, column))]
    re, im = p_off[OFF_DIAGONAL.index((column, row))]
    return (re, -im)


# initialization
def init_state(p0_reg):
    p0 = p0_reg & 0xFFFF
    zeros = 16 - max(p0.bit_length(), 1)
    mantissa = (p0 << zeros) << 5
    return State(p_diag=[mantissa] * 4, p_off=[(0, 0)] * 6, p_exp=59 - zeros,
                 w=[(0, 0)] * 4, w_exp=W_EXP_MAX, g_state=0, fresh=1)


# load with the exponent change s = g - g_state
def load(state, g):
    shift = 0 if state.fresh else (g & 15) - state.g_state
    p_exp = max(0, min(P_EXP_MAX, state.p_exp - 2 * shift))

    w_exp = state.w_exp - shift
    weights = [(re << W_FRACTION, im << W_FRACTION) for re, im in state.w]
    return Working(p_diag=list(state.p_diag), p_off=list(state.p_off), p_exp=p_exp,
                   w=weights, w_exp=w_exp)


def reciprocal(p_exp, quadratic):
    """r = 1/(1 + x^H P x) as a mantissa r_m in [2^16, 2^17) and an exponent E_r."""
    quadratic = max(0, quadratic)
    align = p_exp - 58
    if align >= 0:
        delta = (1 << 24) + (quadratic << align)
    else:
        delta = (1 << 24) + (quadratic >> -align)
    top = delta.bit_length() - 1
    normalized = delta >> (top - 23)
    index = (normalized >> 16) & 127
    estimate = RECIP_TABLE[index]
    product = normalized * estimate
    correction = ((1 << 34) - 1 - product) >> 15
    refined = (estimate * correction) >> 11
    r_mant = max(1 << 16, min((1 << 17) - 1, refined))
    return r_mant, top - 24


# one subcarrier
def update(working, x, d, adapt):
    terms = [(int(re), int(im)) for re, im in x]
    p_diag = working.p_diag
    p_off = working.p_off
    p_exp = working.p_exp

    # gain numerator pi = P x
    pi = []
    for row in range(TERMS):
        acc_re = 0
        acc_im = 0
        for column in range(TERMS):
            re, im = cmul(_entry(p_diag, p_off, row, column), terms[column])
            acc_re += re
            acc_im += im
        pi.append((saturate(round_shift(acc_re, 16), PI_BITS),
                   saturate(round_shift(acc_im, 16), PI_BITS)))

    # delta = 1 + x^H pi and its reciprocal
    quadratic = 0
    for row in range(TERMS):
        quadratic += cmul(pi[row], terms[row], conj_b=True)[0]
    r_mant, r_exp = reciprocal(p_exp, quadratic)

    # a priori error
    y_re = 0
    y_im = 0
    for row in range(TERMS):
        top = (working.w[row][0] >> 2, working.w[row][1] >> 2)
        re, im = cmul(top, terms[row], conj_a=True)
        y_re += re
        y_im += im
    y_re = saturate(scale_round(y_re, working.w_exp - 44), 18)
    y_im = saturate(scale_round(y_im, working.w_exp - 44), 18)
    error = (saturate(d[0] - y_re, 16), saturate(d[1] - y_im, 16))
    if not adapt:
        return error, working

    # gain k = r pi
    gain = [(round_shift(re * r_mant, 17), round_shift(im * r_mant, 17)) for re, im in pi]

    # P <- P - k pi^H, normalized by the leading zeros of the old diagonal
    largest = max(p_diag)
    zeros = 21 - largest.bit_length() if largest > 0 else 0
    norm = min(P_NORM_MAX, p_exp, zeros)
    p_amount = min(63, 66 + r_exp - p_exp)

    def p_step(entry, product):
        aligned = saturate((product << P_GUARD) >> p_amount, 34)
        acc = (entry << P_GUARD) - aligned
        return saturate(((acc << norm) + (1 << (P_GUARD - 1))) >> P_GUARD, P_MANT_BITS)

    new_diag = []
    for index in range(TERMS):
        product = cmul(gain[index], pi[index], conj_b=True)[0]
        new_diag.append(p_step(p_diag[index], product))
    new_off = []
    for position, (row, column) in enumerate(OFF_DIAGONAL):
        re, im = cmul(gain[row], pi[column], conj_b=True)
        new_off.append((p_step(p_off[position][0], re), p_step(p_off[position][1], im)))

    # w <- w + k conj(e), aligned to the working exponent
    w_amount = max(0, min(63, 44 + r_exp + working.w_exp - p_exp))
    new_w = []
    for row in range(TERMS):
        re, im = cmul(gain[row], error, conj_b=True)
        step_re = saturate(round_shift(re << 8, w_amount), W_WORK_BITS + 1)
        step_im = saturate(round_shift(im << 8, w_amount), W_WORK_BITS + 1)
        new_w.append((saturate(working.w[row][0] + step_re, W_WORK_BITS),
                      saturate(working.w[row][1] + step_im, W_WORK_BITS)))

    return error, Working(p_diag=new_diag, p_off=new_off, p_exp=p_exp - norm,
                          w=new_w, w_exp=working.w_exp)


# write-back with forgetting and the stored exponent
def writeback(working, g, lambda_inv):
    scale = lambda_inv & 0x3FFFF
    over = 1 if round_shift(max(working.p_diag) * scale, 16) >= (1 << 21) else 0
    if over and working.p_exp == P_EXP_MAX:
        p_diag = list(working.p_diag)
        p_off = list(working.p_off)
        p_exp = P_EXP_MAX
    else:
        amount = 16 + over
        p_diag = [saturate(round_shift(value * scale, amount), P_MANT_BITS) for value in working.p_diag]
        p_off = [tuple(saturate(round_shift(part * scale, amount), P_MANT_BITS) for part in entry)
                 for entry in working.p_off]
        p_exp = working.p_exp + over

    parts = [part for entry in working.w for part in entry]
    magnitude = 0
    for part in parts:
        magnitude |= part ^ (part >> (W_WORK_BITS - 1))
    norm = min(21 - magnitude.bit_length(), working.w_exp)
    norm = max(norm, working.w_exp - W_EXP_MAX)
    mantissas = [saturate(scale_round(part, norm - W_FRACTION), W_MANT_BITS) for part in parts]
    weights = [(mantissas[2 * row], mantissas[2 * row + 1]) for row in range(TERMS)]
    return State(p_diag=p_diag, p_off=p_off, p_exp=p_exp, w=weights,
                 w_exp=working.w_exp - norm, g_state=g & 15, fresh=0)


# SRAM words
def _mantissas(state):
    values = list(state.p_diag)
    for re, im in state.p_off:
        values += [re, im]
    return values


def pack(state):
    matrix = 0
    for index, value in enumerate(_mantissas(state)):
        matrix |= (value & 0x3FFFFF) << (22 * index)
    matrix |= (state.p_exp & 0x3F) << 352
    matrix |= (state.g_state & 0xF) << 358
    matrix |= (state.fresh & 1) << 362
    matrix |= (state.w_exp & 0x1F) << 363
    weights = 0
    for index, value in enumerate(part for entry in state.w for part in entry):
        matrix |= ((value >> 16) & 3) << (368 + 2 * index)
        weights |= (value & 0xFFFF) << (16 * index)
    mask = (1 << 128) - 1
    return [matrix & mask, (matrix >> 128) & mask, (matrix >> 256) & mask, weights]


def _signed(value, bits):
    value &= (1 << bits) - 1
    return value - (1 << bits) if value >> (bits - 1) else value


def unpack(words):
    matrix = words[0] | (words[1] << 128) | (words[2] << 256)
    values = [_signed(matrix >> (22 * index), 22) for index in range(16)]
    parts = []
    for index in range(8):
        high = (matrix >> (368 + 2 * index)) & 3
        low = (words[3] >> (16 * index)) & 0xFFFF
        parts.append(_signed((high << 16) | low, 18))
    return State(p_diag=values[:4],
                 p_off=[(values[4 + 2 * n], values[5 + 2 * n]) for n in range(6)],
                 p_exp=(matrix >> 352) & 0x3F,
                 w=[(parts[2 * n], parts[2 * n + 1]) for n in range(4)],
                 w_exp=(matrix >> 363) & 0x1F,
                 g_state=(matrix >> 358) & 0xF,
                 fresh=(matrix >> 362) & 1)
