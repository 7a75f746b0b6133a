# ============================================================================
# block_model.py : PPDU-level model of lenc from descriptors to stream words
# ============================================================================

from dataclasses import dataclass, field

import numpy as np

import descriptor as desc
from coded_stream import UserStream, information_words
from tone_map import STREAMS, empty_symbol, place_user, stream_words


@dataclass
class Request:
    user: int
    codeword: int
    words: list


@dataclass
class Symbol:
    ppdu: int
    index: int
    stream_mask: int
    coded_bits: int
    requests: list
    words: dict


@dataclass
class Outcome:
    descriptors: list = field(default_factory=list)
    symbols: list = field(default_factory=list)
    discarded: list = field(default_factory=list)

    def requests(self):
        return [r for s in self.symbols for r in s.requests]

    def stream(self, stream):
        pieces = [s.words[stream] for s in self.symbols if stream in s.words]
        if not pieces:
            return np.zeros(0, dtype=np.uint64)
        return np.concatenate(pieces)


def stream_mask(descriptors):
    mask = 0
    for d in descriptors:
        for stream in d.streams():
            mask |= 1 << stream
    return mask


def run_ppdu(ppdu_index, descriptors, information):
    users = [UserStream(d, information[d.user]) for d in descriptors]
    mask = stream_mask(descriptors)
    symbol_count = max(u.symbols() for u in users)
    symbols = []
    for t in range(symbol_count):

        # requests in user order
        requests = []
        for u in users:
            for c in u.codewords_in_symbol(t):
                requests.append(Request(u.descriptor.user, c, information_words(u.information[c])))

        # parser and tone mapper
        slots = empty_symbol()
        for u in users:
            place_user(slots, u.descriptor, u.symbol_bits(t))
        words = {s: stream_words(slots, s) for s in range(STREAMS) if mask >> s & 1}

        coded = sum(u.coded_bits_in_symbol(t) for u in users)
        symbols.append(Symbol(ppdu_index, t, mask, coded, requests, words))
    return symbols


def run(ppdus):
    # ppdus: list of (descriptors, information), information[user][codeword] a bit array
    outcome = Outcome()
    for index, (descriptors, information) in enumerate(ppdus):
        outcome.descriptors.extend(descriptors)
        if desc.ppdu_errors(descriptors):
            outcome.discarded.append(index)
            continue
        outcome.symbols.extend(run_ppdu(index, descriptors, information))
    return outcome
