"""Bit-accurate reference model of the Degu-CHN partition datapath and output merge.

Rules the arithmetic definition leaves open, as the model settles them:

* Branch k of a prototype h of 64*TAPS taps gets tap t = h[k + 64 (TAPS-1-t)], so
  the newest sample meets the end of the window (a choice of the coefficient
  generator only; the hardware just applies the words).
* rnd_s rounds half up (floor after adding 2^(s-1)) for negative values too.
* Butterflies are computed at full precision and checked against the stage
  width; the -j rotation negates at one bit more than the stage width.
* The twiddle table is used for every position, e = 0 included, which equals
  the bypass because rnd_14(z * 16384) = z.
* Twiddle, FIR and equalizer results saturate; nothing wraps.
* A frame is 64 consecutive samples whose first is branch 0, and the FIR
  history before the first sample is an explicit argument (zeros by default).
"""

import numpy as np

from channelizer import (  # noqa: F401
    BITREV6,
    BRANCHES,
    EQ_OUT_BITS,
    FFT_OUT_BITS,
    FIR_OUT_BITS,
    REORDER_READ_ORDER,
    TAPS,
    TWIDDLES,
    PfbFir,
    bitrev6,
    eq_coef_word,
    eq_coefs,
    fft64,
    fir_tap_matrix,
    fir_taps,
    leak_eq,
    pack_history,
    pfb_fir,
    reorder_address,
    reorder_word,
    rnd,
    sat,
    to_bin_order,
    twiddle_exponents,
    twiddle_factor,
    unpack_history,
)
from lane import (  # noqa: F401
    MARKER,
    SYNC_CTRL,
    SYNC_DATA,
    Descrambler,
    Scrambler,
    pack_lane_word,
    pack_samples,
    receive_blocks,
    sign_extend,
    transmit_blocks,
    unpack_lane_word,
    unpack_words,
)
from merge import Beat, merge_frame, merge_frames, out_word, out_words  # noqa: F401


def fir_coef_word(taps):
    """Up to four signed 16-bit taps into one branch word, tap 0 in bits 15:0."""
    word = 0
    for t, value in enumerate(taps):
        if not -(1 << 15) <= value < (1 << 15):
            raise ValueError(f"tap {value} outside 16 bits")
        word |= (int(value) & 0xFFFF) << (16 * t)
    return word


def prototype_to_words(prototype, taps=TAPS):
    """Integer prototype of 64*taps taps into 64 branch words."""
    if len(prototype) != BRANCHES * taps:
        raise ValueError("prototype length must be 64 * taps")
    return [
        fir_coef_word([prototype[k + BRANCHES * (taps - 1 - t)] for t in range(taps)])
        for k in range(BRANCHES)
    ]


def channelize(samples, fir_words, eq_words, taps=TAPS, history=None, stats=None):
    """Whole partition datapath for a stream of complete frames.

    Returns a dict of (frames, 64) arrays: fir (I, Q after the FIR), fft (position
    order), bins (bin order) and eq (the 16-bit channel outputs).
    """
    samples = np.asarray(samples, dtype=np.int64).reshape(-1, 2)
    if len(samples) % BRANCHES:
        raise ValueError("stream must hold whole frames")
    fir = pfb_fir(samples, fir_words, taps, history, stats)
    fir_re = fir[:, 0].reshape(-1, BRANCHES)
    fir_im = fir[:, 1].reshape(-1, BRANCHES)
    fft_re, fft_im = fft64(fir_re, fir_im, stats)
    bin_re = to_bin_order(fft_re)
    bin_im = to_bin_order(fft_im)
    eq_re, eq_im = leak_eq(bin_re, bin_im, eq_words, stats)
    return {
        "fir": (fir_re, fir_im),
        "fft": (fft_re, fft_im),
        "bins": (bin_re, bin_im),
        "eq": (eq_re, eq_im),
    }


def channelize_periodic(samples, fir_words, eq_words, taps=TAPS, stats=None):
    """As channelize, for a stream that repeats: the FIR history of frame 0 is the
    end of the stream itself."""
    samples = np.asarray(samples, dtype=np.int64).reshape(-1, 2)
    depth = BRANCHES * (taps - 1)
    if len(samples) < depth:
        raise ValueError("stream shorter than the FIR history")
    return channelize(samples, fir_words, eq_words, taps, samples[-depth:], stats)
