# ============================================================================
# descriptor.py : user descriptor fields, packing and PPDU validity
# ============================================================================

from dataclasses import dataclass

import ldpc

# ----------------------------------------------------------------------------
# Field positions on desc_data
# ----------------------------------------------------------------------------

FIELDS = (
    # name           low  width
    ("user",           0,   4),
    ("last",           4,   1),
    ("length",         5,   2),
    ("rate",           7,   2),
    ("codewords",      9,  15),
    ("shrt",          24,  11),
    ("shrt_extra",    35,  15),
    ("punc",          50,  10),
    ("punc_extra",    60,  15),
    ("rep",           75,  11),
    ("rep_extra",     86,  15),
    ("stream_first", 101,   2),
    ("stream_count", 103,   2),
    ("bpt",          105,   4),
    ("sub_first",    109,   2),
    ("sub_count",    111,   2),
    ("tone_start",   113,  10),
    ("ru_size",      123,   3),
    ("reserved",     126,   2),
)

RU_TONES       = (24, 48, 102, 234, 468, 980)
TONE_DISTANCE  = (1, 3, 6, 9, 12, 20)
BITS_PER_TONE  = (1, 2, 4, 6, 8, 10, 12)
SUBBLOCK_TONES = 980


@dataclass
class Descriptor:
    user: int = 0
    last: int = 0
    length: int = 0
    rate: int = 0
    codewords: int = 1
    shrt: int = 0
    shrt_extra: int = 0
    punc: int = 0
    punc_extra: int = 0
    rep: int = 0
    rep_extra: int = 0
    stream_first: int = 0
    stream_count: int = 0
    bpt: int = 1
    sub_first: int = 0
    sub_count: int = 0
    tone_start: int = 0
    ru_size: int = 0
    reserved: int = 0

    # ------------------------------------------------------------------------
    # Derived values
    # ------------------------------------------------------------------------

    def code(self):
        return ldpc.code(self.length, self.rate)

    def shortened(self, codeword):
        return self.shrt + (1 if codeword < self.shrt_extra else 0)

    def punctured(self, codeword):
        return self.punc + (1 if codeword < self.punc_extra else 0)

    def repeated(self, codeword):
        return self.rep + (1 if codeword < self.rep_extra else 0)

    def codeword_bits(self, codeword):
        return self.code().n - self.shortened(codeword) - self.punctured(codeword) + self.repeated(codeword)

    def information_bits(self, codeword):
        return self.code().k - self.shortened(codeword)

    def streams(self):
        return range(self.stream_first, self.stream_first + self.stream_count + 1)

    def subblocks(self):
        return range(self.sub_first, self.sub_first + self.sub_count + 1)

    def tones(self):
        return RU_TONES[self.ru_size]

    def bits_per_symbol(self):
        return self.tones() * (self.sub_count + 1) * (self.stream_count + 1) * self.bpt


# ----------------------------------------------------------------------------
# Packing
# ----------------------------------------------------------------------------

def pack(descriptor):
    word = 0
    for name, low, width in FIELDS:
        value = getattr(descriptor, name)
        if value < 0 or value >= (1 << width):
            raise ValueError("field %s = %d does not fit %d bits" % (name, value, width))
        word |= value << low
    return word


def unpack(word):
    values = {}
    for name, low, width in FIELDS:
        values[name] = (word >> low) & ((1 << width) - 1)
    return Descriptor(**values)


# ----------------------------------------------------------------------------
# Validity
# ----------------------------------------------------------------------------

def descriptor_errors(descriptor):
    errors = []
    d = descriptor
    if d.length > 2:
        errors.append("length code %d" % d.length)
    if d.bpt not in BITS_PER_TONE:
        errors.append("bpt %d" % d.bpt)
    if d.ru_size > 5:
        errors.append("ru_size %d" % d.ru_size)
    if d.reserved != 0:
        errors.append("reserved bits set")
    if d.codewords < 1:
        errors.append("no codewords")
    for name in ("shrt_extra", "punc_extra", "rep_extra"):
        if getattr(d, name) > d.codewords:
            errors.append("%s above codewords" % name)
    if d.length <= 2:
        code = d.code()
        if d.shortened(0) >= code.k:
            errors.append("shortening %d not below K = %d" % (d.shortened(0), code.k))
        if d.punctured(0) > code.parity:
            errors.append("puncturing %d above n - K = %d" % (d.punctured(0), code.parity))
    if d.stream_first + d.stream_count > 3:
        errors.append("streams beyond 3")
    if d.sub_first + d.sub_count > 3:
        errors.append("subblocks beyond 3")
    if d.sub_count > 0 and (d.ru_size != 5 or d.tone_start != 0):
        errors.append("multi-subblock user not a full 980-tone RU")
    if d.ru_size <= 5 and d.tone_start + d.tones() > SUBBLOCK_TONES:
        errors.append("RU ends beyond tone 979")
    return errors


def ppdu_errors(descriptors):
    errors = []
    for index, d in enumerate(descriptors):
        errors.extend("user %d: %s" % (d.user, e) for e in descriptor_errors(d))
        if index > 0 and d.user <= descriptors[index - 1].user:
            errors.append("user %d after user %d" % (d.user, descriptors[index - 1].user))
        if d.last != (1 if index == len(descriptors) - 1 else 0):
            errors.append("user %d: last bit %d" % (d.user, d.last))
    if errors:
        return errors

    # tone ranges of each stream and subblock, in user order
    for stream in range(4):
        for subblock in range(4):
            end = 0
            for d in descriptors:
                if stream in d.streams() and subblock in d.subblocks():
                    if d.tone_start < end:
                        errors.append("user %d overlaps or precedes an earlier user on stream %d, subblock %d"
                                      % (d.user, stream, subblock))
                    end = d.tone_start + d.tones()
    return errors


def ppdu_is_valid(descriptors):
    return not ppdu_errors(descriptors)
