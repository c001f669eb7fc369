"""Checks of the reference model and of the committed channelizer vectors."""

import cmath
import math
import re
from pathlib import Path

import numpy as np
import pytest

import degu_model as model
import gen_vectors

ROOT = Path(__file__).resolve().parent.parent
CASES = ROOT / "tests" / "cases"

rng = np.random.default_rng(0x5EED)


def signed(bits, size):
    return rng.integers(-(1 << (bits - 1)), 1 << (bits - 1), size=size, dtype=np.int64)


# reference arithmetic on plain integers

def round_shift(value, shift):
    return (value + 2 ** (shift - 1)) // 2**shift


def clamp(value, bits):
    return max(-(2 ** (bits - 1)), min(2 ** (bits - 1) - 1, value))


# lane words

def test_lane_word_layout():
    word = model.pack_lane_word((-1, 2047), (-2048, 5))
    assert word == 0x0005_F800_07FF_FFFF
    assert model.unpack_lane_word(word) == ((-1, 2047), (-2048, 5))

    # extension bits carry no meaning on receive
    assert model.unpack_lane_word(word ^ 0xF000_F000_F000_F000) == ((-1, 2047), (-2048, 5))

    samples = [tuple(pair) for pair in signed(12, (200, 2)).tolist()]
    assert model.unpack_words(model.pack_samples(samples)) == samples
    with pytest.raises(ValueError):
        model.pack_lane_word((2048, 0), (0, 0))


def test_marker_matches_package():
    text = (ROOT / "rtl" / "degu_pkg.sv").read_text()
    match = re.search(r"MARKER\s*=\s*64'h([0-9A-Fa-f_]+)", text)
    assert match, "MARKER not found in the package"
    assert int(match.group(1).replace("_", ""), 16) == model.MARKER == 0x5A96C30FE1D2B44B


# scrambler

def test_scrambler_equation():
    words = [int(w) for w in rng.integers(0, 1 << 63, size=6, dtype=np.int64)]
    scrambler = model.Scrambler(state=0x2AA_AAAA_5555_5555)
    scrambled = [scrambler.block(w) for w in words]

    # d[i] = s[i] ^ s[i-39] ^ s[i-58] over the serial stream, bit 0 first
    data_bits = [(w >> i) & 1 for w in words for i in range(64)]
    line_bits = [(s >> i) & 1 for s in scrambled for i in range(64)]
    for i in range(58, len(line_bits)):
        assert data_bits[i] == line_bits[i] ^ line_bits[i - 39] ^ line_bits[i - 58]


def test_scrambler_round_trip():
    words = [int(w) for w in rng.integers(0, 1 << 63, size=40, dtype=np.int64)]
    words[3] = 0xFFFF_FFFF_FFFF_FFFF
    words[4] = 0
    blocks = model.transmit_blocks(words[:20], model.Scrambler(state=0x123_4567_89AB_CDEF))
    assert blocks[0] == (model.SYNC_CTRL, model.MARKER)

    # a control block between data blocks leaves the scrambler alone
    scrambler_state = model.Scrambler(state=0x0F0_F0F0_F0F0_F0F0)
    tail = [(model.SYNC_DATA, scrambler_state.block(w)) for w in words[20:30]]
    tail.insert(4, (model.SYNC_CTRL, 0x1E00_0000_0000_0000))
    tail += [(model.SYNC_DATA, scrambler_state.block(w)) for w in words[30:]]

    # receiver starts with an unrelated state and recovers after one data block
    received = model.receive_blocks(blocks, model.Descrambler(state=0x3FF_FFFF_0000_0000))
    assert received[0] == (model.SYNC_CTRL, model.MARKER)
    assert [payload for _, payload in received[2:]] == words[1:20]

    received = model.receive_blocks(tail, model.Descrambler(state=0))
    payloads = [payload for sync, payload in received if sync == model.SYNC_DATA]
    assert payloads[1:] == words[21:]
    assert received[4] == (model.SYNC_CTRL, 0x1E00_0000_0000_0000)


# FIR

def random_fir_words(taps=4, bits=16):
    return [model.fir_coef_word(row) for row in signed(bits, (64, taps)).tolist()]


@pytest.mark.parametrize("taps", [3, 4])
def test_fir_against_convolution(taps):
    words = random_fir_words(taps)
    frames = 5
    samples = signed(12, (64 * frames, 2))
    history = signed(12, (64 * (taps - 1), 2))
    result = model.pfb_fir(samples, words, taps, history)

    # per branch the FIR is a plain convolution of that branch's samples
    stream = np.concatenate((history, samples))
    matrix = model.fir_tap_matrix(words, taps)
    for branch in range(64):
        for part in range(2):
            branch_samples = stream[branch::64, part]
            full = np.convolve(branch_samples, matrix[branch])[taps - 1 : taps - 1 + frames]
            expected = [clamp(round_shift(int(v), 7), 22) for v in full]
            assert result[branch::64, part].tolist() == expected


def test_fir_coefficient_fields():
    word = model.fir_coef_word([-32768, 32767, -1, 1])
    assert word == 0x0001_FFFF_7FFF_8000
    assert model.fir_taps(word) == [-32768, 32767, -1, 1]
    assert model.fir_taps(word, 3) == [-32768, 32767, -1]


@pytest.mark.parametrize("taps", [3, 4])
def test_fir_delay_lines(taps):
    words = random_fir_words(taps)
    samples = signed(12, (64 * 4, 2))
    history = signed(12, (64 * (taps - 1), 2))
    depth = len(history)

    # preload the lines with the history the vector model starts from
    line_a = []
    line_b = []
    for k in range(64):
        newer = model.pack_history(history[depth - 64 + k])
        older = model.pack_history(history[depth - 128 + k])
        line_a.append((older << 24) | newer)
        line_b.append(model.pack_history(history[k]) if taps == 4 else 0)
    fir = model.PfbFir(taps, line_a, line_b)
    pushed = [fir.push(tuple(s), words[n % 64]) for n, s in enumerate(samples.tolist())]
    assert pushed == [tuple(v) for v in model.pfb_fir(samples, words, taps, history).tolist()]


def test_fir_saturation():
    words = [model.fir_coef_word([-32768] * 4)] * 64
    lowest = np.full((64 * 4, 2), -2048)
    stats = {}
    out = model.pfb_fir(lowest, words, 4, np.full((192, 2), -2048), stats)
    # 4 * 2^26 rounds to 2^21, one above the 22-bit range
    assert out.max() == out.min() == (1 << 21) - 1
    assert stats["fir"] == out.size

    out = model.pfb_fir(-lowest - 1, words, 4, np.full((192, 2), 2047))
    assert out.max() == out.min() == -4 * 2047 * 256


# FFT

def twiddle_error():
    worst = 0.0
    for size in (64, 16):
        for e in model.twiddle_exponents(size):
            c, d = model.TWIDDLES[e]
            exact = cmath.exp(-2j * math.pi * e / 64)
            worst = max(worst, abs(complex(c, d) / 16384 - exact))
    return worst


def fft_error_bound(trace):
    """Worst-case distance to the exact DFT from the two twiddle multiplies."""
    stages = dict((name, np.hypot(re_part, im_part).max()) for name, re_part, im_part in trace)
    delta = twiddle_error()
    first = stages["stage2"] * delta + math.sqrt(0.5)
    second = stages["stage4"] * delta + math.sqrt(0.5)
    return 16 * (1 + delta) * first + 4 * second


def fft_deviation(frame):
    """Largest |model - numpy| over the bins, and the bound it must stay within."""
    trace = []
    stats = {}
    out_re, out_im = model.fft64(frame.real.astype(np.int64), frame.imag.astype(np.int64), stats, trace)
    assert stats.get("twiddle", 0) == 0
    bins = model.to_bin_order(out_re) + 1j * model.to_bin_order(out_im)
    return np.abs(bins - np.fft.fft(frame)).max(), fft_error_bound(trace), bins


def random_frame(bits):
    parts = signed(bits, (2, 64))
    return parts[0] + 1j * parts[1]


def test_fft_against_numpy():
    worst = 0.0
    for _ in range(40):
        deviation, bound, _ = fft_deviation(random_frame(21))
        assert deviation <= bound
        worst = max(worst, deviation / bound)
    assert worst > 0.01, "bound far looser than the rounding it covers"


def test_fft_full_scale_square():
    # 32 samples at +max then 32 at -max fill the first stage difference
    high = (1 << 21) - 1
    low = -(1 << 21)
    square = np.array([high] * 32 + [low] * 32)
    frame = square + 1j * square[::-1]
    trace = []
    model.fft64(frame.real.astype(np.int64), frame.imag.astype(np.int64), None, trace)
    stage1 = dict((name, (r, i)) for name, r, i in trace)["stage1"][0]
    assert stage1.max() == high - low == (1 << 22) - 1

    deviation, bound, bins = fft_deviation(frame)
    assert deviation <= bound
    assert np.abs(bins).max() < 1 << 27


def test_fft_tones_and_order():
    for k in (0, 1, 17, 32, 62, 63):
        p = np.arange(64)
        frame = np.round(1e6 * np.exp(2j * np.pi * k * p / 64))
        _, _, bins = fft_deviation(frame)
        assert int(np.argmax(np.abs(bins))) == k
        out_re, _ = model.fft64(frame.real.astype(np.int64), frame.imag.astype(np.int64))
        assert int(np.argmax(np.abs(out_re))) == model.bitrev6(k)


def literal_fft(frame):
    """Stage-by-stage transcription on plain integers, one position at a time."""
    order = (0, 2, 1, 3)
    b = [(int(v.real), int(v.imag)) for v in frame]
    width = 22
    for size in (64, 16, 4):
        a = [None] * 64
        for base in range(0, 64, size):
            for p in range(size // 2):
                x, y = b[base + p], b[base + p + size // 2]
                a[base + p] = (x[0] + y[0], x[1] + y[1])
                a[base + p + size // 2] = (x[0] - y[0], x[1] - y[1])
        out = [None] * 64
        for base in range(0, 64, size):
            for h in range(2):
                h0 = base + h * size // 2
                for p in range(size // 4):
                    z = a[h0 + p + size // 4]
                    t = z if h == 0 else (z[1], -z[0])
                    x = a[h0 + p]
                    out[h0 + p] = (x[0] + t[0], x[1] + t[1])
                    out[h0 + p + size // 4] = (x[0] - t[0], x[1] - t[1])
        width += 2
        if size > 4:
            for base in range(0, 64, size):
                for c in range(4):
                    for p in range(size // 4):
                        q = base + (size // 4) * c + p
                        e = (64 // size) * p * order[c] % 64
                        cos_part = math.floor(16384 * math.cos(2 * math.pi * e / 64) + 0.5)
                        sin_part = math.floor(-16384 * math.sin(2 * math.pi * e / 64) + 0.5)
                        zr, zi = out[q]
                        out[q] = (
                            clamp(round_shift(zr * cos_part - zi * sin_part, 14), width),
                            clamp(round_shift(zr * sin_part + zi * cos_part, 14), width),
                        )
        b = out
    return b


def saturating_frame():
    # position 20 after stage 2 is 2^23 - 2 in both parts, then rotated by 45 degrees
    frame = np.zeros(64, dtype=complex)
    high = (1 << 21) - 1
    low = -(1 << 21)
    for p in (4, 36):
        frame[p] = high + 1j * high
    for p in (20, 52):
        frame[p] = low + 1j * low
    return frame


def test_fft_matches_literal_transcription():
    frames = [random_frame(22) for _ in range(12)] + [saturating_frame()]
    stats = {}
    for frame in frames:
        out_re, out_im = model.fft64(frame.real.astype(np.int64), frame.imag.astype(np.int64), stats)
        assert list(zip(out_re.tolist(), out_im.tolist())) == literal_fft(frame)
    assert stats["twiddle"] > 0


def test_twiddle_saturation():
    frame = saturating_frame()
    trace = []
    stats = {}
    model.fft64(frame.real.astype(np.int64), frame.imag.astype(np.int64), stats, trace)
    named = dict((name, (r, i)) for name, r, i in trace)
    assert named["stage2"][0][20] == named["stage2"][1][20] == (1 << 23) - 2
    assert model.twiddle_exponents(64)[20] == 8
    assert named["twiddle1"][0][20] == (1 << 23) - 1
    assert named["twiddle1"][1][20] == 0
    assert stats["twiddle"] >= 1


def test_twiddle_table():
    assert model.TWIDDLES[0] == (16384, 0)
    assert model.TWIDDLES[8] == (11585, -11585)
    assert model.TWIDDLES[16] == (0, -16384)
    assert max(e for size in (64, 16) for e in model.twiddle_exponents(size)) == 45


def test_fft_check_rejects_wrong_order():
    # two swapped bins must fall outside the bound
    frame = random_frame(21)
    deviation, bound, bins = fft_deviation(frame)
    swapped = bins.copy()
    swapped[[5, 6]] = swapped[[6, 5]]
    assert np.abs(swapped - np.fft.fft(frame)).max() > bound


# reorder

def test_bit_reversal():
    assert [model.bitrev6(q) for q in (0, 1, 2, 3, 32, 63, 0b100110)] == [0, 32, 16, 48, 1, 63, 0b011001]
    assert all(model.bitrev6(model.bitrev6(q)) == q for q in range(64))
    assert sorted(model.bitrev6(q) for q in range(64)) == list(range(64))
    assert model.to_bin_order(np.arange(64)).tolist() == [model.bitrev6(k) for k in range(64)]
    assert model.reorder_address(3, 1) == 64 + 32
    assert model.reorder_address(2, 1) == 32
    assert model.reorder_word(-1, 5) == 0x0000_0005_FFFF_FFFF
    assert model.REORDER_READ_ORDER[:2] == (63, 0) and len(model.REORDER_READ_ORDER) == 65


# equalizer

def reference_eq(x, coefs):
    """Complex-integer form of the equalizer for one frame."""
    out = []
    for k in range(64):
        a = complex(coefs[k][0], coefs[k][1])
        b = complex(coefs[k][2], coefs[k][3])
        full = x[k] * 32768 - a * x[k - 1] - b * x[(k + 1) % 64]
        out.append(complex(clamp(round_shift(int(full.real), 27), 16), clamp(round_shift(int(full.imag), 27), 16)))
    return out


def random_eq_words(limit=3000):
    return [model.eq_coef_word(*row) for row in rng.integers(-limit, limit + 1, size=(64, 4)).tolist()]


def test_eq_wraps_within_frame():
    words = random_eq_words()
    coefs = [model.eq_coefs(w) for w in words]
    value = 3_000_000 - 5_000_000j
    for channel, neighbours in ((63, {0: "a", 62: "b"}), (0, {1: "a", 63: "b"})):
        x = np.zeros(64, dtype=complex)
        x[channel] = value
        out_re, out_im = model.leak_eq(x.real.astype(np.int64), x.imag.astype(np.int64), words)
        y = out_re + 1j * out_im
        assert set(np.flatnonzero(y)) <= {channel} | set(neighbours)
        assert y[channel] == complex(round_shift(3_000_000, 12), round_shift(-5_000_000, 12))
        for k, side in neighbours.items():
            c = complex(*coefs[k][0:2]) if side == "a" else complex(*coefs[k][2:4])
            full = -c * value
            assert y[k] == complex(round_shift(int(full.real), 27), round_shift(int(full.imag), 27))
            assert y[k] != 0


def test_eq_against_reference():
    words = random_eq_words(32768 - 1)
    coefs = [model.eq_coefs(w) for w in words]
    for bits in (24, 28):
        x = signed(bits, (2, 64))
        out_re, out_im = model.leak_eq(x[0], x[1], words)
        expected = reference_eq([complex(r, i) for r, i in zip(x[0].tolist(), x[1].tolist())], coefs)
        assert (out_re + 1j * out_im).tolist() == expected


def test_eq_saturation_and_rounding():
    words = [model.eq_coef_word(-32768, 0, -32768, 0)] * 64
    high = (1 << 27) - 1
    stats = {}
    out_re, out_im = model.leak_eq(np.full(64, high), np.full(64, -high - 1), words, stats)
    assert out_re.tolist() == [32767] * 64 and out_im.tolist() == [-32768] * 64
    assert stats["eq"] == 128

    # half an LSB rounds up on both signs: +2048 / 4096 -> 1, -2048 / 4096 -> 0
    zero = [model.eq_coef_word(0, 0, 0, 0)] * 64
    out_re, out_im = model.leak_eq(np.full(64, 2048), np.full(64, -2048), zero)
    assert out_re.tolist() == [1] * 64 and out_im.tolist() == [0] * 64
    out_re, _ = model.leak_eq(np.full(64, -2049), np.full(64, 0), zero)
    assert out_re.tolist() == [-1] * 64


# merge

def test_merge_beats():
    words = np.array([[[(p << 24) | (f << 8) | k for k in range(64)] for f in range(2)] for p in range(4)])
    beats = model.merge_frames(words)
    assert len(beats) == 256
    assert beats[0] == model.Beat(((1 << 24) << 32) | 0, 0, 0, 1)
    assert beats[1] == model.Beat(((3 << 24 | 0) << 32) | (2 << 24), 128, 0, 1)
    assert beats[127] == model.Beat(((3 << 24 | 63) << 32) | (2 << 24 | 63), 191, 1, 1)
    assert beats[128].tdata & 0xFFFFFFFF == (1 << 8)
    assert sum(b.tlast for b in beats) == 2
    assert model.out_word(-1, 2) == 0x0002FFFF


# committed vectors

def read_hex(path):
    lines = path.read_text().splitlines()
    assert lines[0] == gen_vectors.HEADER
    return [int(line, 16) for line in lines[1:]]


def mismatched(files, folder):
    return sorted(name for name, text in files.items() if not (folder / name).is_file() or (folder / name).read_text() != text)


@pytest.fixture(scope="module")
def generated():
    return gen_vectors.generate()


def test_vectors_reproduced(generated):
    assert len(generated) == 3 + 12 + 4 + 20 + 1
    assert mismatched(generated, CASES) == []


def test_reproduction_check_rejects_edit(generated):
    name = "expect_fa_ea_p2.hex"
    changed = dict(generated)
    lines = changed[name].splitlines(keepends=True)
    lines[700] = f"{int(lines[700], 16) ^ 1:08x}\n"
    changed[name] = "".join(lines)
    assert mismatched(changed, CASES) == [name]


def test_vectors_formats():
    frames = gen_vectors.FRAMES
    for name, count, digits in (
        ("fir_coef_a.hex", 64, 16),
        ("eq_coef_b_p3.hex", 64, 16),
        ("lane_words_p1.hex", 32 * frames, 16),
        ("expect_fb_ea_p0.hex", 64 * frames, 8),
    ):
        lines = (CASES / name).read_text().splitlines()
        assert len(lines) == count + 1
        assert all(len(line) == digits for line in lines[1:])
    assert (CASES / "vectors.txt").read_text().startswith(gen_vectors.HEADER + "\n")


def test_vectors_content():
    samples = model.unpack_words(read_hex(CASES / "lane_words_p0.hex"))
    frames = np.array(samples).reshape(gen_vectors.FRAMES, 64, 2)
    assert frames[4:8, :32, 0].min() == frames[4:8, :32, 0].max() == 2047
    assert frames[4:8, 32:, 0].min() == frames[4:8, 32:, 0].max() == -2048
    assert (frames[8] == -2048).all()
    for name in ("eq_coef_a_p0.hex", "eq_coef_b_p3.hex"):
        coefs = [model.eq_coefs(w) for w in read_hex(CASES / name)]
        assert all(all(value != 0 for value in coefs[k]) for k in (0, 1, 62, 63))
        assert max(abs(v) for row in coefs for v in row) <= 3000


def test_saturation_pair():
    """Equalizer set c reaches both rails in every partition, FIR set c never clips."""
    for partition in range(4):
        words = read_hex(CASES / f"expect_fc_ec_p{partition}.hex")
        halves = [w & 0xFFFF for w in words] + [w >> 16 for w in words]
        assert 0x8000 in halves
    assert any(0x7FFF in [w & 0xFFFF for w in read_hex(CASES / f"expect_fc_ec_p{p}.hex")] for p in range(4))
    count = gen_vectors.read_taps()
    taps = [model.sign_extend(w >> (16 * t), 16) for w in read_hex(CASES / "fir_coef_c.hex") for t in range(count)]
    assert len(set(taps)) == 1 and (count * taps[0] * 2048) >> 7 < 1 << 21


def test_vectors_from_delay_lines():
    """Expected outputs again, with the delay-line FIR run twice round the stream."""
    taps = gen_vectors.read_taps()
    frames = gen_vectors.FRAMES
    for fir_name in "ab":
        fir_words = read_hex(CASES / f"fir_coef_{fir_name}.hex")
        for partition in range(4):
            samples = model.unpack_words(read_hex(CASES / f"lane_words_p{partition}.hex"))
            fir = model.PfbFir(taps)
            for sample in samples:
                fir.push(sample, fir_words[fir.branch])
            second_lap = np.array([fir.push(s, fir_words[fir.branch]) for s in samples])
            re_part = second_lap[:, 0].reshape(frames, 64)
            im_part = second_lap[:, 1].reshape(frames, 64)
            fft_re, fft_im = model.fft64(re_part, im_part)
            for eq_name in "ab":
                eq_words = read_hex(CASES / f"eq_coef_{eq_name}_p{partition}.hex")
                out = model.leak_eq(model.to_bin_order(fft_re), model.to_bin_order(fft_im), eq_words)
                expected = read_hex(CASES / f"expect_f{fir_name}_e{eq_name}_p{partition}.hex")
                assert model.out_words(*out).reshape(-1).tolist() == expected
