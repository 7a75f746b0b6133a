#!/usr/bin/env python3
# ============================================================================
# check_codes.py : self-check of the LDPC tables and encoder
# ============================================================================

import random
import sys
import zlib
from pathlib import Path

import numpy as np

sys.path.insert(0, str(Path(__file__).resolve().parent))

import ldpc

TRIALS = 8
SEED   = 0x1E4C

# CRC-32 of each code's parity bits for the information word drawn from
# random.Random(length x 16 + rate), recorded when the tables were checked
# against the standard. A changed shift in the information part keeps
# H * c = 0 but changes these.
PARITY_DIGESTS = {
    # (n, rate)       CRC-32
    (648,  "1/2"):  0xC278CCC3,
    (648,  "2/3"):  0x3FE12CCD,
    (648,  "3/4"):  0x3888E00B,
    (648,  "5/6"):  0xD4C6BE8B,
    (1296, "1/2"):  0xBFD82EDA,
    (1296, "2/3"):  0x3CA676AD,
    (1296, "3/4"):  0x72CF49BF,
    (1296, "5/6"):  0x37CAC31C,
    (1944, "1/2"):  0x5260EE0D,
    (1944, "2/3"):  0xC62D67F6,
    (1944, "3/4"):  0xE7226094,
    (1944, "5/6"):  0x61C5E809,
}


def random_bits(generator, count):
    value = generator.getrandbits(count)
    return np.array([(value >> i) & 1 for i in range(count)], dtype=np.uint8)


def structure_errors(code):
    errors = []
    base = code.base
    k_b = code.k_b
    z = code.z
    if base.max() >= z:
        errors.append("shift %d not below Z = %d" % (base.max(), z))
    if not ldpc.first_column_is_identity_sum(base[:, k_b], z):
        errors.append("first parity column does not sum to the identity")
    for row in range(code.m_b):
        for column in range(k_b + 1, ldpc.COLUMNS):
            expected = 0 if column - k_b in (row, row + 1) else -1
            if base[row, column] != expected:
                errors.append("row %d column %d is not the dual diagonal" % (row, column))
    return errors


def parity_digest(code, length_code, rate_code):
    generator = random.Random(length_code * 16 + rate_code)
    encoded = code.encode(random_bits(generator, code.k))
    return zlib.crc32(np.packbits(encoded[code.k:]).tobytes())


def main():
    generator = random.Random(SEED)
    failures = 0
    for length_code in range(3):
        for rate_code in range(4):
            code = ldpc.code(length_code, rate_code)
            errors = structure_errors(code)

            # H * c = 0 for random information words
            if not errors:
                matrix = code.parity_check_matrix().astype(np.int64)
                for trial in range(TRIALS):
                    codeword = code.encode(random_bits(generator, code.k))
                    if np.any((matrix @ codeword.astype(np.int64)) % 2):
                        errors.append("H * c != 0 in trial %d" % trial)
                        break

            # regression digest
            if not errors:
                digest = parity_digest(code, length_code, rate_code)
                recorded = PARITY_DIGESTS[code.n, code.rate]
                if digest != recorded:
                    errors.append("parity digest 0x%08x, recorded 0x%08x" % (digest, recorded))

            status = "FAIL" if errors else "ok"
            print("%-5s %4d %s  k_b %2d  m_b %2d  Z %2d  %s" % (status, code.n, code.rate, code.k_b,
                                                               code.m_b, code.z, "; ".join(errors)))
            failures += 1 if errors else 0

    print("check_codes: %d of 12 codes failed" % failures)
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
