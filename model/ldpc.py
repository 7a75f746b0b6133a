# ============================================================================
# ldpc.py : LDPC code parameters and systematic encoder
# ============================================================================

import numpy as np

from ldpc_tables import PROTOTYPES

# ----------------------------------------------------------------------------
# Code parameters
# ----------------------------------------------------------------------------

LENGTHS      = (648, 1296, 1944)
RATES        = ("1/2", "2/3", "3/4", "5/6")
COLUMNS      = 24
LIFTING      = {648: 27, 1296: 54, 1944: 81}
PARITY_ROWS  = {"1/2": 12, "2/3": 8, "3/4": 6, "5/6": 4}


class Code:
    def __init__(self, length_code, rate_code, prototype=None):
        self.length_code = length_code
        self.rate_code = rate_code
        self.n = LENGTHS[length_code]
        self.rate = RATES[rate_code]
        self.z = LIFTING[self.n]
        self.m_b = PARITY_ROWS[self.rate]
        self.k_b = COLUMNS - self.m_b
        self.k = self.k_b * self.z
        self.parity = self.n - self.k
        if prototype is None:
            prototype = parse_prototype(PROTOTYPES[self.n, self.rate])
        self.base = np.array(prototype, dtype=int)
        if self.base.shape != (self.m_b, COLUMNS):
            raise ValueError("prototype of %d %s has shape %s" % (self.n, self.rate, self.base.shape))

    def name(self):
        return "%d %s" % (self.n, self.rate)

    # ------------------------------------------------------------------------
    # Parity-check matrix
    # ------------------------------------------------------------------------

    def parity_check_matrix(self):
        z = self.z
        matrix = np.zeros((self.m_b * z, COLUMNS * z), dtype=np.uint8)
        identity = np.eye(z, dtype=np.uint8)
        for row in range(self.m_b):
            for column in range(COLUMNS):
                shift = self.base[row, column]
                if shift >= 0:
                    # P_i is the identity with its columns shifted right by i
                    block = np.roll(identity, shift, axis=1)
                    matrix[row * z:(row + 1) * z, column * z:(column + 1) * z] = block
        return matrix

    # ------------------------------------------------------------------------
    # Systematic encoder
    # ------------------------------------------------------------------------

    def encode(self, information):
        information = np.asarray(information, dtype=np.uint8)
        if information.size != self.k:
            raise ValueError("%s takes %d information bits, got %d" % (self.name(), self.k, information.size))
        z = self.z
        blocks = information.reshape(self.k_b, z)

        # row sums of the shifted information sub-blocks
        row_sums = np.zeros((self.m_b, z), dtype=np.uint8)
        for row in range(self.m_b):
            for column in range(self.k_b):
                shift = self.base[row, column]
                if shift >= 0:
                    row_sums[row] ^= shift_block(blocks[column], shift)

        # first parity sub-block
        first = np.bitwise_xor.reduce(row_sums, axis=0)
        first_column = self.base[:, self.k_b]
        if not first_column_is_identity_sum(first_column, z):
            raise ValueError("%s: first parity column does not sum to the identity" % self.name())

        # recursion over the staircase
        parity = np.zeros((self.m_b, z), dtype=np.uint8)
        parity[0] = first
        for row in range(self.m_b - 1):
            value = row_sums[row].copy()
            if first_column[row] >= 0:
                value ^= shift_block(first, first_column[row])
            if row > 0:
                value ^= parity[row]
            parity[row + 1] = value

        return np.concatenate([information, parity.reshape(-1)])


def shift_block(block, shift):
    # (P_i x)[r] = x[(r + i) mod Z]
    return np.roll(block, -int(shift))


def first_column_is_identity_sum(column, z):
    shifts = [int(s) % z for s in column if s >= 0]
    counts = {}
    for s in shifts:
        counts[s] = counts.get(s, 0) + 1
    odd = [s for s, c in counts.items() if c % 2 == 1]
    return odd == [0]


def parse_prototype(text):
    rows = []
    for line in text.strip().splitlines():
        rows.append([-1 if entry == "-" else int(entry) for entry in line.split()])
    return rows


_CODES = {}


def code(length_code, rate_code):
    key = (length_code, rate_code)
    if key not in _CODES:
        _CODES[key] = Code(length_code, rate_code)
    return _CODES[key]
