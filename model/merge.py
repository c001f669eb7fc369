"""Output merge of the four partitions into AXI4-Stream beats."""

from collections import namedtuple

import numpy as np

PARTITIONS = 4
CHANNELS = 64

Beat = namedtuple("Beat", "tdata tuser tlast tvalid")


def out_word(i, q):
    """One equalized sample as 32 bits, I in 15:0 and Q in 31:16."""
    return ((int(q) & 0xFFFF) << 16) | (int(i) & 0xFFFF)


def out_words(re, im):
    """Arrays of I and Q into an array of 32-bit output words of the same shape."""
    return ((np.asarray(im, dtype=np.int64) & 0xFFFF) << 16) | (np.asarray(re, dtype=np.int64) & 0xFFFF)


def merge_frame(words, valid=True):
    """128 beats of one frame from words[p][k] (partition p, channel k).

    Channel k gives an even beat {p1, p0} with tuser k, then an odd beat {p3, p2}
    with tuser 128 + k; tlast marks the odd beat of channel 63.
    """
    beats = []
    for k in range(CHANNELS):
        low = (int(words[1][k]) << 32) | int(words[0][k])
        high = (int(words[3][k]) << 32) | int(words[2][k])
        beats.append(Beat(low, k, 0, int(valid)))
        beats.append(Beat(high, 128 + k, int(k == CHANNELS - 1), int(valid)))
    return beats


def merge_frames(words):
    """Beats of consecutive kept frames from a (4, frames, 64) array of output words."""
    words = np.asarray(words)
    beats = []
    for frame in range(words.shape[1]):
        beats.extend(merge_frame(words[:, frame, :]))
    return beats
