# ============================================================================
# tone_map.py : stream parser, LDPC tone mapper and stream words
# ============================================================================

import numpy as np

from descriptor import SUBBLOCK_TONES, TONE_DISTANCE

STREAMS        = 4
SUBBLOCKS      = 4
TONES_PER_WORD = 4


def tone_of_index(index, tones, distance):
    return distance * (index % (tones // distance)) + index * distance // tones


def empty_symbol():
    return np.zeros((STREAMS, SUBBLOCKS, SUBBLOCK_TONES), dtype=np.uint16)


def place_user(slots, descriptor, bits):
    d = descriptor
    bits = np.asarray(bits, dtype=np.uint16)
    if bits.size != d.bits_per_symbol():
        raise ValueError("user %d: %d bits for a symbol of %d" % (d.user, bits.size, d.bits_per_symbol()))
    group_size = max(1, d.bpt // 2)
    groups_per_tone = d.bpt // group_size
    stream_count = d.stream_count + 1
    sub_count = d.sub_count + 1
    tones = d.tones()

    # stream parser
    position = np.arange(bits.size)
    group = position // group_size
    stream = d.stream_first + group % stream_count
    stream_group = group // stream_count

    # segment parser
    subblock = d.sub_first + stream_group % sub_count
    subblock_group = stream_group // sub_count

    # tone and bit within the tone
    index = subblock_group // groups_per_tone
    tone_bit = (subblock_group % groups_per_tone) * group_size + position % group_size

    # LDPC tone mapper
    tone = d.tone_start + tone_of_index(index, tones, TONE_DISTANCE[d.ru_size])

    # every (stream, subblock, tone, bit) is hit once, so adding is OR
    np.add.at(slots, (stream, subblock, tone), bits << tone_bit.astype(np.uint16))


def stream_words(slots, stream):
    tones = slots[stream].reshape(-1, TONES_PER_WORD).astype(np.uint64)
    words = np.zeros(tones.shape[0], dtype=np.uint64)
    for slot in range(TONES_PER_WORD):
        words |= tones[:, slot] << np.uint64(16 * slot)
    return words
