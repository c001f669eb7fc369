"""Bit-exact partition datapath: polyphase FIR, radix-2^2 FFT, reorder and equalizer."""

import math

import numpy as np

from lane import sign_extend

BRANCHES = 64
TAPS = 4
SAMPLE_BITS = 12
COEF_BITS = 16
FIR_SHIFT = 7
FIR_OUT_BITS = 22
FFT_OUT_BITS = 28
TWIDDLE_SHIFT = 14
TWIDDLE_ONE = 1 << TWIDDLE_SHIFT
TWIDDLE_ORDER = (0, 2, 1, 3)
EQ_UNITY = 1 << 15
EQ_SHIFT = 27
EQ_OUT_BITS = 16


# fixed-point primitives

def rnd(value, shift):
    """Add half an LSB, then arithmetic shift right (rounds half up)."""
    return (value + (1 << (shift - 1))) >> shift


def sat(value, bits, stats=None, name=None):
    """Clamp to the signed range of `bits`; count clamped values into stats[name]."""
    low = -(1 << (bits - 1))
    high = (1 << (bits - 1)) - 1
    if isinstance(value, np.ndarray):
        if stats is not None:
            stats[name] = stats.get(name, 0) + int(np.count_nonzero((value < low) | (value > high)))
        return np.clip(value, low, high)
    if stats is not None and not low <= value <= high:
        stats[name] = stats.get(name, 0) + 1
    return max(low, min(high, value))


def check_width(value, bits, what):
    low = -(1 << (bits - 1))
    high = (1 << (bits - 1)) - 1
    if np.any(np.asarray(value) < low) or np.any(np.asarray(value) > high):
        raise ArithmeticError(f"{what} exceeds {bits} bits")


def bitrev6(value):
    return int(f"{value & 63:06b}"[::-1], 2)


BITREV6 = np.array([bitrev6(q) for q in range(64)])


# polyphase FIR

def fir_taps(word, taps=TAPS):
    """Signed taps of one branch's coefficient word, tap t in bits 16t+15:16t."""
    return [sign_extend(word >> (16 * t), COEF_BITS) for t in range(taps)]


def fir_tap_matrix(coef_words, taps=TAPS):
    if len(coef_words) != BRANCHES:
        raise ValueError("need one coefficient word per branch")
    return np.array([fir_taps(word, taps) for word in coef_words], dtype=np.int64)


def pfb_fir(samples, coef_words, taps=TAPS, history=None, stats=None):
    """Polyphase FIR over a sample stream whose first sample is branch 0.

    samples is an (N, 2) array of (I, Q). history holds the 64*(taps-1) samples
    before the first one, oldest first (zeros when omitted), which is what the
    delay lines hold at start. Returns an (N, 2) int64 array of 22-bit values.
    """
    samples = np.asarray(samples, dtype=np.int64).reshape(-1, 2)
    check_width(samples, SAMPLE_BITS, "FIR input")
    depth = BRANCHES * (taps - 1)
    if history is None:
        history = np.zeros((depth, 2), dtype=np.int64)
    history = np.asarray(history, dtype=np.int64).reshape(-1, 2)
    if len(history) != depth:
        raise ValueError(f"history must hold {depth} samples")
    extended = np.concatenate((history, samples))
    matrix = fir_tap_matrix(coef_words, taps)
    index = np.arange(len(samples))
    acc = np.zeros((len(samples), 2), dtype=np.int64)
    for t in range(taps):
        acc += matrix[index % BRANCHES, t][:, None] * extended[depth + index - BRANCHES * t]
    return sat(rnd(acc, FIR_SHIFT), FIR_OUT_BITS, stats, "fir")


def pack_history(sample):
    """One delay-line field: {Q, I}, 12 bits each, I in bits 11:0."""
    return ((sample[1] & 0xFFF) << 12) | (sample[0] & 0xFFF)


def unpack_history(field):
    return sign_extend(field, 12), sign_extend(field >> 12, 12)


class PfbFir:
    """The FIR as the hardware keeps it: two delay lines read and written per branch.

    Line A holds x[n-64] in bits 23:0 and x[n-128] in bits 47:24, line B holds
    x[n-192] in bits 23:0 (used with four taps). The branch counter starts at 0.
    """

    def __init__(self, taps=TAPS, line_a=None, line_b=None):
        self.taps = taps
        self.line_a = list(line_a) if line_a is not None else [0] * BRANCHES
        self.line_b = list(line_b) if line_b is not None else [0] * BRANCHES
        self.branch = 0

    def push(self, sample, coef_word, stats=None):
        branch = self.branch
        word_a = self.line_a[branch]
        older = [
            unpack_history(word_a & 0xFFFFFF),
            unpack_history(word_a >> 24),
            unpack_history(self.line_b[branch] & 0xFFFFFF),
        ]
        window = [tuple(sample)] + older[: self.taps - 1]
        taps = fir_taps(coef_word, self.taps)
        result = []
        for part in range(2):
            acc = sum(taps[t] * window[t][part] for t in range(self.taps))
            result.append(sat(rnd(acc, FIR_SHIFT), FIR_OUT_BITS, stats, "fir"))

        # write back shifted
        self.line_a[branch] = (pack_history(window[1]) << 24) | pack_history(window[0])
        if self.taps == 4:
            self.line_b[branch] = pack_history(window[2])
        self.branch = (branch + 1) % BRANCHES
        return tuple(result)


# FFT

def twiddle_factor(exponent):
    """W64^e scaled by 2^14 and rounded: (c, d) with c + jd ~ 16384 exp(-j 2 pi e / 64)."""
    angle = 2.0 * math.pi * (exponent % 64) / 64.0
    return math.floor(TWIDDLE_ONE * math.cos(angle) + 0.5), math.floor(-TWIDDLE_ONE * math.sin(angle) + 0.5)


TWIDDLES = tuple(twiddle_factor(e) for e in range(64))


def twiddle_exponents(size):
    """Exponent of W64 at each position of a block of `size` (64 or 16)."""
    quarter = size // 4
    return [(64 // size) * p * TWIDDLE_ORDER[c] % 64 for c in range(4) for p in range(quarter)]


def _bf2i(re, im, size):
    shape = re.shape
    split = shape[:-1] + (64 // size, 2, size // 2)
    re = re.reshape(split)
    im = im.reshape(split)
    out_re = np.stack((re[..., 0, :] + re[..., 1, :], re[..., 0, :] - re[..., 1, :]), axis=-2)
    out_im = np.stack((im[..., 0, :] + im[..., 1, :], im[..., 0, :] - im[..., 1, :]), axis=-2)
    return out_re.reshape(shape), out_im.reshape(shape)


def _bf2ii(re, im, size):
    shape = re.shape
    split = shape[:-1] + (64 // size, 2, 2, size // 4)
    re = re.reshape(split)
    im = im.reshape(split)
    first_re, second_re = re[..., 0, :], re[..., 1, :]
    first_im, second_im = im[..., 0, :], im[..., 1, :]

    # -j rotation of the second half block
    t_re = second_re.copy()
    t_im = second_im.copy()
    t_re[..., 1, :] = second_im[..., 1, :]
    t_im[..., 1, :] = -second_re[..., 1, :]

    out_re = np.stack((first_re + t_re, first_re - t_re), axis=-2)
    out_im = np.stack((first_im + t_im, first_im - t_im), axis=-2)
    return out_re.reshape(shape), out_im.reshape(shape)


def _twiddle(re, im, size, bits, stats):
    exponents = np.tile(twiddle_exponents(size), 64 // size)
    c = np.array([TWIDDLES[e][0] for e in exponents], dtype=np.int64)
    d = np.array([TWIDDLES[e][1] for e in exponents], dtype=np.int64)
    out_re = sat(rnd(re * c - im * d, TWIDDLE_SHIFT), bits, stats, "twiddle")
    out_im = sat(rnd(re * d + im * c, TWIDDLE_SHIFT), bits, stats, "twiddle")
    return out_re, out_im


def fft64(re, im, stats=None, trace=None):
    """Radix-2^2 DIF FFT of 64 points over the last axis, in position order.

    Inputs are 22-bit, outputs 28-bit; position q holds bin bitrev6(q). The -j of
    each second BF2II stage is exact and taken at full precision (its negation of
    the most negative value needs one bit more before the add). The butterfly
    widths are checked, so an overflow raises instead of wrapping. When trace is
    a list, it receives (name, re, im) after every stage and twiddle.
    """
    re = np.array(re, dtype=np.int64)
    im = np.array(im, dtype=np.int64)
    check_width(re, FIR_OUT_BITS, "FFT input")
    check_width(im, FIR_OUT_BITS, "FFT input")
    width = FIR_OUT_BITS
    for pair, size in enumerate((64, 16, 4)):
        re, im = _bf2i(re, im, size)
        width += 1
        check_width(re, width, f"stage {2 * pair + 1}")
        check_width(im, width, f"stage {2 * pair + 1}")
        if trace is not None:
            trace.append((f"stage{2 * pair + 1}", re, im))

        re, im = _bf2ii(re, im, size)
        width += 1
        check_width(re, width, f"stage {2 * pair + 2}")
        check_width(im, width, f"stage {2 * pair + 2}")
        if trace is not None:
            trace.append((f"stage{2 * pair + 2}", re, im))

        if size > 4:
            re, im = _twiddle(re, im, size, width, stats)
            if trace is not None:
                trace.append((f"twiddle{pair + 1}", re, im))
    return re, im


def to_bin_order(position_values):
    """Position-order FFT output into bin order (bin k sits at position bitrev6(k))."""
    return np.asarray(position_values)[..., BITREV6]


# frame reorder

REORDER_READ_ORDER = (63,) + tuple(range(64))


def reorder_address(frame, position):
    return ((frame & 1) << 6) | bitrev6(position)


def reorder_word(i, q):
    """RAM word {Q, I}, each sign-extended to 32 bits, I in bits 31:0."""
    return ((q & 0xFFFFFFFF) << 32) | (i & 0xFFFFFFFF)


# leakage equalizer

def eq_coefs(word):
    """(a_re, a_im, b_re, b_im) of one channel's coefficient word."""
    return tuple(sign_extend(word >> (16 * field), COEF_BITS) for field in range(4))


def eq_coef_word(a_re, a_im, b_re, b_im):
    word = 0
    for field, value in enumerate((a_re, a_im, b_re, b_im)):
        if not -(1 << 15) <= value < (1 << 15):
            raise ValueError(f"coefficient {value} outside 16 bits")
        word |= (value & 0xFFFF) << (16 * field)
    return word


def leak_eq(re, im, coef_words, stats=None):
    """y[k] = x[k] - a[k] x[k-1] - b[k] x[k+1] over the last axis, neighbours wrapped.

    Bin-order 28-bit inputs, 16-bit outputs: sat_16(rnd_27(x 2^15 - a x[k-1] - b x[k+1])).
    """
    re = np.asarray(re, dtype=np.int64)
    im = np.asarray(im, dtype=np.int64)
    check_width(re, FFT_OUT_BITS, "equalizer input")
    check_width(im, FFT_OUT_BITS, "equalizer input")
    if len(coef_words) != 64:
        raise ValueError("need one coefficient word per channel")
    a_re, a_im, b_re, b_im = np.array([eq_coefs(w) for w in coef_words], dtype=np.int64).T

    # wrapped neighbours
    prev_re = np.roll(re, 1, axis=-1)
    prev_im = np.roll(im, 1, axis=-1)
    next_re = np.roll(re, -1, axis=-1)
    next_im = np.roll(im, -1, axis=-1)

    full_re = re * EQ_UNITY - (a_re * prev_re - a_im * prev_im) - (b_re * next_re - b_im * next_im)
    full_im = im * EQ_UNITY - (a_re * prev_im + a_im * prev_re) - (b_re * next_im + b_im * next_re)
    out_re = sat(rnd(full_re, EQ_SHIFT), EQ_OUT_BITS, stats, "eq")
    out_im = sat(rnd(full_im, EQ_SHIFT), EQ_OUT_BITS, stats, "eq")
    return out_re, out_im
