..
   ===========================================================================
   model.rst : reference model of lenc and the testbench cases
   ===========================================================================

===========================
Moers-LENC reference model
===========================

1. Scope
========

The reference model in model/ computes, bit for bit, what lenc delivers
for a sequence of PPDUs. It takes the descriptors and the information
bits of every codeword and gives the codeword requests in order, the
information words expected on din, and the words of the four stream
outputs. It follows the interface specification (doc/interface.rst),
sections 3 to 6, and also judges descriptor validity by the rules of
section 4 and packs and unpacks the 128-bit descriptor. The model is
written in Python 3 with numpy and has no other dependency. Timing,
back-pressure, resets and registers are outside the model and are
checked by the testbench itself.

2. Encoder and codes
====================

The twelve base matrices are typed in from IEEE Std 802.11, Annex F
(LDPC matrix definitions), and were checked entry by entry against two
independent transcriptions. The sub-matrix P_i is the Z x Z identity
with its columns cyclically shifted right by i. The encoder is
systematic and follows Sun, Karkooti and Cavallaro, "High throughput,
parallel, scalable LDPC encoder/decoder architecture for OFDM systems",
section 2. Each information sub-block is shifted into the row sums, the
first parity sub-block is the sum of all row sums, and the others follow
by the dual-diagonal recursion.

The self-check is run as follows.

.. code-block:: sh

   python3 model/check_codes.py

For each code it checks the shape of the base matrix, that the first
parity column sums to the identity, and the dual diagonal, then
encodes eight random information words and checks H x c = 0 over
GF(2). A changed shift in the information part keeps H x c = 0, so the
check also compares a CRC-32 of the parity bits of one fixed
information word with the value recorded when the tables were
verified. The script prints one line per code and exits with 1 if any
code fails. A corrupted shift in the information part (1944 bits, rate
1/2) and one in the first parity column (648 bits, rate 1/2) were each
seen to make it fail.

3. Testbench cases
==================

The expected data of the testbench is generated as follows.

.. code-block:: sh

   make cases                     # or python3 model/make_cases.py

``make cases-check`` writes them into the build folder and fails unless
they equal the committed files; continuous integration runs it.
``python3 model/make_cases.py --case fullrate --out DIR`` writes the
case of the power estimate, which the bench does not run
(doc/spec.rst, section 13.6).

Each case is a folder tests/cases/<case>/ of text files for $readmemh.
The first line of each file is a comment, and every other line holds one
hexadecimal value. The information bits come from fixed seeds, so a
rerun gives identical files. The files are listed below.

.. table:: Files of a case

   ============ ======== ================================================================
   file         digits   content, one value per line
   ============ ======== ================================================================
   desc.hex     32       descriptors of all PPDUs in order
   req.hex      8        requests in order: user in bits 31:28, codeword in bits 22:8,
                         din words of the request in bits 7:0
   din.hex      16       information words of every request in request order, unused
                         upper bits of a codeword's last word 0
   streamN.hex  16       words of stream N over all PPDUs (N = 0 to 3)
   symbols.hex  16       per symbol: PPDU index in bits 63:48, streams in use in bits
                         47:44, coded bits that are not padding in bits 31:0
   counts.hex   8        descriptors, requests, din words, words of streams 0 to 3,
                         symbols and PPDUs
   ============ ======== ================================================================

The cases cover the points below. Their sizes are printed by the
generator.

.. table:: Cases

   ========= ===== ======= ======== ==============================================================
   case      PPDUs symbols requests content
   ========= ===== ======= ======== ==============================================================
   codes     3     6       82       all twelve codes, shortening, puncturing and repetition at 0,
                                    at their limits and in between, extras at 0, in between and
                                    equal to the codeword count
   ofdma     5     7       152      16 users on all six RU sizes and all bpt values, MU-MIMO,
                                    stream 3 unused, codewords over one and over three symbols,
                                    then last symbols filled to 1/4, 2/4, 3/4 and 4/4
   single    2     5       390      one user on one stream over four subblocks, then four
                                    single-stream users on the 4x996 RU, bpt 12
   small     2     3       6        two short PPDUs of two users with 1944-bit codes
   workload  2     6       1737     648-bit rate 1/2 at bpt 12 on four streams, one full-band
                                    user, then 16 users on 234-tone RUs
   ========= ===== ======= ======== ==============================================================
