# ============================================================================
# coded_stream.py : coded bits of a user and the symbol schedule
# ============================================================================

import bisect

import numpy as np

# ----------------------------------------------------------------------------
# One codeword
# ----------------------------------------------------------------------------

def codeword_coded_bits(descriptor, codeword, information):
    code = descriptor.code()
    shortened = descriptor.shortened(codeword)
    punctured = descriptor.punctured(codeword)
    repeated = descriptor.repeated(codeword)
    information = np.asarray(information, dtype=np.uint8)
    if information.size != code.k - shortened:
        raise ValueError("user %d codeword %d takes %d information bits, got %d"
                         % (descriptor.user, codeword, code.k - shortened, information.size))

    # shortened bits are zero for the parity computation
    full = np.concatenate([information, np.zeros(shortened, dtype=np.uint8)])
    encoded = code.encode(full)

    sent = np.concatenate([encoded[:code.k - shortened], encoded[code.k:code.n - punctured]])
    repetition = sent[np.arange(repeated) % sent.size]
    return np.concatenate([sent, repetition])


# ----------------------------------------------------------------------------
# One user
# ----------------------------------------------------------------------------

class UserStream:
    def __init__(self, descriptor, information):
        self.descriptor = descriptor
        self.information = information
        sizes = [descriptor.codeword_bits(c) for c in range(descriptor.codewords)]
        self.starts = [0]
        for size in sizes:
            self.starts.append(self.starts[-1] + size)
        self.total = self.starts[-1]
        self.per_symbol = descriptor.bits_per_symbol()
        self._bits = None

    def bits(self):
        if self._bits is None:
            pieces = [codeword_coded_bits(self.descriptor, c, self.information[c])
                      for c in range(self.descriptor.codewords)]
            self._bits = np.concatenate(pieces)
        return self._bits

    def symbols(self):
        return -(-self.total // self.per_symbol)

    def symbol_bits(self, symbol):
        first = symbol * self.per_symbol
        chunk = np.zeros(self.per_symbol, dtype=np.uint8)
        if first < self.total:
            piece = self.bits()[first:first + self.per_symbol]
            chunk[:piece.size] = piece
        return chunk

    def coded_bits_in_symbol(self, symbol):
        first = symbol * self.per_symbol
        return max(0, min(self.per_symbol, self.total - first))

    def codewords_in_symbol(self, symbol):
        first = symbol * self.per_symbol
        end = first + self.per_symbol
        if first >= self.total:
            return []
        low = bisect.bisect_right(self.starts, first) - 1
        high = bisect.bisect_left(self.starts, end)
        return list(range(low, min(high, self.descriptor.codewords)))


# ----------------------------------------------------------------------------
# Information words on din
# ----------------------------------------------------------------------------

def information_words(bits):
    bits = np.asarray(bits, dtype=np.uint8)
    count = -(-bits.size // 64)
    padded = np.zeros(count * 64, dtype=np.uint64)
    padded[:bits.size] = bits
    weights = np.left_shift(np.uint64(1), np.arange(64, dtype=np.uint64))
    return [int(np.bitwise_or.reduce(padded[i * 64:(i + 1) * 64] * weights)) for i in range(count)]
