"""Lane word layout, 64b/66b scrambler and alignment marker of Degu-CHN."""

MARKER = 0x5A96_C30F_E1D2_B44B
SYNC_DATA = 0b01
SYNC_CTRL = 0b10

SAMPLE_BITS = 12
SCRAMBLER_BITS = 58
TAP_NEAR = 39
TAP_FAR = 58

MASK64 = (1 << 64) - 1
MASK58 = (1 << SCRAMBLER_BITS) - 1


def sign_extend(value, bits):
    value &= (1 << bits) - 1
    if value >> (bits - 1):
        value -= 1 << bits
    return value


def check_sample(value):
    if not -(1 << (SAMPLE_BITS - 1)) <= value < (1 << (SAMPLE_BITS - 1)):
        raise ValueError(f"sample {value} outside 12 bits")


def pack_lane_word(sample0, sample1):
    """Two complex samples (I, Q) into one lane word, sample 0 earlier.

    Every 12-bit value sits in a 16-bit container with its sign extension filled,
    I of sample 0 in bits 15:0, Q of sample 0 in 31:16, then sample 1 in 63:32.
    """
    word = 0
    for slot, value in enumerate((sample0[0], sample0[1], sample1[0], sample1[1])):
        check_sample(value)
        word |= (value & 0xFFFF) << (16 * slot)
    return word


def unpack_lane_word(word):
    """Lane word into ((I0, Q0), (I1, Q1)); the sign-extension bits are ignored."""
    values = [sign_extend(word >> (16 * slot), SAMPLE_BITS) for slot in range(4)]
    return (values[0], values[1]), (values[2], values[3])


def pack_samples(samples):
    """A sequence of (I, Q) of even length into lane words, two samples a word."""
    if len(samples) % 2:
        raise ValueError("odd number of samples")
    return [pack_lane_word(samples[2 * w], samples[2 * w + 1]) for w in range(len(samples) // 2)]


def unpack_words(words):
    samples = []
    for word in words:
        samples.extend(unpack_lane_word(word))
    return samples


class Scrambler:
    """Self-synchronizing x^58 + x^39 + 1 scrambler, bit 0 of a block first.

    The state holds the last 58 scrambled bits, the newest in bit 0, so s[i-39] is
    state bit 38 and s[i-58] is state bit 57.
    """

    def __init__(self, state=MASK58):
        self.state = state & MASK58

    def block(self, data):
        out = 0
        state = self.state
        for i in range(64):
            bit = (data >> i) & 1
            bit ^= ((state >> (TAP_NEAR - 1)) ^ (state >> (TAP_FAR - 1))) & 1
            out |= bit << i
            state = ((state << 1) | bit) & MASK58
        self.state = state
        return out


class Descrambler:
    """Inverse of Scrambler: d[i] = s[i] ^ s[i-39] ^ s[i-58].

    The state starts at whatever it is given (the hardware never resets it), so
    the first data block after start-up is only correct when the state happens to
    match the far end's.
    """

    def __init__(self, state=0):
        self.state = state & MASK58

    def block(self, scrambled):
        out = 0
        state = self.state
        for i in range(64):
            bit = (scrambled >> i) & 1
            out |= (bit ^ (((state >> (TAP_NEAR - 1)) ^ (state >> (TAP_FAR - 1))) & 1)) << i
            state = ((state << 1) | bit) & MASK58
        self.state = state
        return out


def transmit_blocks(words, scrambler, marker=True):
    """Lane words into 66-bit blocks (sync, payload) as the far end sends them.

    The marker goes out first as an unscrambled control block. Only data blocks
    pass through and advance the scrambler.
    """
    blocks = []
    if marker:
        blocks.append((SYNC_CTRL, MARKER))
    for word in words:
        blocks.append((SYNC_DATA, scrambler.block(word & MASK64)))
    return blocks


def receive_blocks(blocks, descrambler):
    """66-bit blocks into (sync, payload) after the receiver's descrambler.

    Control blocks are passed unchanged and leave the descrambler state alone.
    """
    received = []
    for sync, payload in blocks:
        if sync == SYNC_DATA:
            received.append((sync, descrambler.block(payload)))
        else:
            received.append((sync, payload))
    return received
