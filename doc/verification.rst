..
   ===========================================================================
   verification.rst : testbench runs and what each one checks
   ===========================================================================

==============================
Moers-LENC verification plan
==============================

1. Testbench
============

The self-checking testbench ``lenc_tb`` (tb/lenc_tb.sv) is written from
the interface specification alone. It instantiates ``lenc`` once as
``dut``, with no parameter overrides, and sees only its ports. It runs
in Verilator (``--binary --timing``) and in the four-state simulator.
Each run is selected by ``+test=NAME``. ``+period_ns`` sets the core
clock period (1.0 ns by default), and ``+seed`` changes the random
sequences.

clk_reg toggles at every rising edge of clk_core, so its rising edges
fall on every other core edge. The bench drives every input with
non-blocking assignments on the rising edge of its clock and moves the
reset pins only between edges.

The bench contains the parts below.

.. table:: Testbench parts

   ================== ==========================================================
   part               function
   ================== ==========================================================
   upstream model     answers din_req handshakes in order, checks each request
                      against the case, sends the request's words with its user
                      on din_user, never before the handshake, with random gaps
                      and random din_req_ready where the run asks for them
   descriptor driver  sends the case's descriptors in order, holding each until
                      accepted, and can insert invalid PPDUs
   stream sinks       check every word against the case, with ready always
                      high, random, held for long stalls, or held at a chosen
                      word
   AXI4-Lite master   one write and one read channel, random axi_bready and
                      axi_rready where the run asks for them
   port monitors      protocol and reset rules of section 3, on every edge
   watchdogs          no transfer for 60,000 core cycles while work is left, an
                      AXI transaction open for 2,000 cycles, a run limit
   ================== ==========================================================

2. Expected data
================

The reference model (model/make_cases.py) writes the expected data of
the cases codes, ofdma, single, small, workload and banks into
tests/cases/. Each case holds its descriptors, the expected requests
with their word counts, the information words in request order, the
words of every stream, one record per symbol (PPDU, streams in use,
requests, coded bits that are not padding) and the counts of all of
these. The bench reads the files with $readmemh from the project root
and checks that they agree with each other before it starts.

3. Checks in every run
======================

The checks below are made on every edge of every run.

* Every request equals the next one of the case, and is made only while
  a PPDU is in flight.
* Every stream word equals the next word of its stream, belongs to the
  PPDU in flight, and each stream in use sends exactly 980 words per
  symbol. A stream that no user of the PPDU holds sends nothing.
* A stream starts symbol t + 2 only after every other stream in use has
  delivered symbol t, up to the words that may wait in its read-ahead
  and output stage (8 words).
* din_req_valid with its payload, every streamN_valid with its data, and
  axi_bvalid and axi_rvalid with their responses are held until taken.
* desc_ready equals CTRL.ENABLE and no PPDU in flight, exactly: it is
  low from the cycle after the descriptor that closes a valid PPDU and
  high from the cycle after the last word of the PPDU on every stream in
  use. It is not judged for 12 core cycles after CTRL.ENABLE changes and
  around a reset of the register domain.
* A write is accepted exactly when axi_awvalid and axi_wvalid are high
  and axi_bvalid is low, with axi_awready and axi_wready together, and a
  read exactly when axi_arvalid is high and axi_rvalid is low. The
  response is valid in the next cycle, and every response is OKAY.
* While a domain is in reset, its handshake outputs are low
  (din_req_valid, din_ready, desc_ready and streamN_valid for the core,
  the AXI ready and valid outputs for the register domain), while the
  bench keeps its own valid and ready inputs high. Outside reset no
  handshake output is unknown.
* llr_out equals llr_in of two core cycles before, bit for bit.
* At the end of a case every request, word and symbol has been seen,
  PPDU_COUNT and SYMBOL_COUNT equal the events since the last clear or
  core reset, and STATUS.BUSY is 0.

4. Runs
=======

The runs are listed below with the findings of the design review that
they cover. The twelve runs together take about 20 seconds of
simulation in Verilator, of which the run banks takes 3.

.. table:: Runs

   ============= ========= ============================================================== ===========
   run           case      checks                                                         covers
   ============= ========= ============================================================== ===========
   codes         codes     all twelve codes with shortening, puncturing and repetition    \-
                           at their limits, random gaps and ready
   ofdma         ofdma     16 users on all RU sizes, codewords spanning one and many      R1, R3,
                           symbols, every request checked, last symbols filled to 1/4     S2, S3, S5
                           to 4/4, stream 3 used by one PPDU only, a user lacking a
                           stream its neighbours use, PPDUs back to back
   ofdma seed 2  ofdma     the same with other random gaps and ready                      R1, R3
   single        single    one single-stream user at full rate, then four single-stream   R2
                           users, every symbol starting at most 13,440 cycles after the
                           previous one, all ready and no gaps, the bounds of section 5
   reset_core    small     rst_core_n alone four times (while requests are answered, in   R4, S1
                           mid-symbol, after a counted symbol with CTRL.ENABLE 0, in the
                           second PPDU), the pin falling and rising at four phases of
                           clk_reg, no transfer in reset, STATUS and counters 0 in reset,
                           CTRL and ERROR kept, the case offered through the reset and
                           its first descriptor accepted in the first cycle after it,
                           then the whole case
   reset_reg     small     rst_reg_n alone three times in mid-traffic, traffic completes  R4, R6, S1
                           correctly, AXI channels closed in reset, CTRL and ERROR back
                           to reset values, an error inside the reset not recorded,
                           descriptors accepted in reset while CTRL.ENABLE was 0, a read
                           or write waiting through the reset accepted in the first
                           cycle after it
   registers     small     reset values, read-only and unlisted addresses, byte strobes,  R6, S3
                           a write and a read of CTRL in the same cycle, 50 invalid
                           PPDUs (one per rule of validity, and the shortening and
                           puncturing limits in all twelve codes) discarded with
                           ERROR.DESC and no request, write-one-to-clear, CTRL.ENABLE 0
                           holding desc_ready low, STATUS.BUSY, wrong din_user words
                           taken on both core phases, each recorded and cleared,
                           COMMAND.CLEAR_COUNTS written from 2 cycles before to 41
                           cycles after a symbol end placed on either phase, the case
                           repeated as often as these trials need
   backpressure  ofdma     one stream held for 6,000 cycles at the start of a symbol      S5
                           while the others finish it and stay within one symbol, then
                           random ready and stalls of 300 to 2,000 cycles
   stalls        single    all four streams in use with random ready and stalls of 200    S5
                           to 1,500 cycles on each, so the writer waits for bank halves
                           and every lane holds its parser groups
   passthrough   none      random llr_in every cycle through resets of each domain alone  \-
                           and of both
   workload      workload  the worst code on four streams across 320 MHz at 12 bits per   R9, R11
                           tone, one user then 16 users, all ready and no gaps, printing
                           the two throughput figures of section 5 and checking its
                           bounds
   banks         banks     users over 1 to 16 banks at many positions of their bank       \-
                           cycles, among them 3 by 3 and 3 by 4 streams and subblocks,
                           up to 16 users of small RUs in one subblock, tones of one bit
                           in every bank after paired ones, codeword indices above 255
                           carried over three symbols while other users go round, a
                           PPDU of 140 codewords paced by their sub-block reads, all
                           ready and no gaps, the bounds of section 5
   ============= ========= ============================================================== ===========

The power-up reset of every run ends with a read of ID that waits on
the channel through the reset and must be accepted in the first cycle
after it.

5. Throughput figures and bounds
================================

The workload run prints ``FIGURE worst_code_bits_per_cycle`` for the
one-user PPDU and ``FIGURE ofdma_bits_per_cycle`` for the 16-user PPDU.
For each symbol the bench takes its coded bits that are not padding
over the core cycles between the first word of the previous symbol and
its own first word at the stream outputs, which is the writer's time
for the symbol while every output is ready. The first symbol of a PPDU
has no previous start and is left out. The last symbol is counted only
when it holds at least 99% of the PPDU's fullest symbol. The figure is
the lowest of the counted symbols, and the run fails below 16 and 14
bits per cycle.

The runs single, workload and banks, in which every input is ready and
upstream has no gaps, also check the two bounds below.

* Read-out. The last symbol of a PPDU is read while no write takes its
  banks, because the next PPDU waits for desc_ready. Each stream in use
  must then deliver it at the reader's one tone per cycle (specification,
  section 6.3), at most 3,940 core cycles from its first to its last
  word. That is 3,920 read cycles and 20 cycles for the read pipeline
  and the changes of bank. The runs measure 3,922 to 3,925.
* Codeword pace. Both bank halves are free for the first two symbols of
  a PPDU, so in a PPDU of one user the requests follow the pace of its
  codewords once the queues have filled. A codeword takes the largest
  of three times: the engine's cycles of one pass (specification,
  section 4.3), one cycle for each sub-block read from the codeword
  buffer (section 4.4, where repeated bits are read again from the first
  coded bit), and its coded bits at eight groups of s bits per cycle
  (48 bits at 12 bits per tone). From the ninth request to the last
  request of the second symbol, the requests may take the sum of these
  times and 12 cycles for a change of symbol. Rate 1/2 is left out,
  because its engine time depends on ROWS. In the first PPDU of case
  banks, 140 codewords of 648 bits with 108 repeated bits need 28 reads
  each, and the requests come exactly 28 cycles apart. The bound is not
  met by every code. The packer takes one piece per cycle into a buffer
  of 128 bits, so a piece much shorter than a chunk between two long
  ones can leave it a chunk short for a cycle. 1,944-bit codewords with
  16 repeated bits at 12 bits per tone took 41.7 cycles instead of 40.8,
  which the specification allows, so the judged PPDUs hold no such
  codewords.

Both bounds were seen to fail on copies of the RTL, the read-out with a
read-ahead level that ignores both a tone allocated and a word taken in
one cycle (5,192 cycles on stream 3), and the pace with one idle cycle
between emit jobs (3,799 cycles against 3,680).

6. Readings of the interface specification
===========================================

Where the interface specification leaves room, the bench takes the
readings below.

* The domain is in reset at the third rising edge after the pin falls
  and at every edge before the third rising edge after the pin rises,
  which is the first edge out of reset.
* A write is not accepted in a cycle in which axi_bvalid is high, even
  when axi_bready is high too.
* Bits that a register does not list read as 0, and COMMAND reads 0.
* STATUS reads 2 while the core is in reset (CORE_RESET set, BUSY
  clear), following the bit's definition in the register map, and 0 at
  the end of every case.
* The delay from a wrong din_user word to ERROR.DIN_USER is not given at
  the ports, because the word may wait in the ingress. The bench polls
  the bit and fails when it is not set within 3,000 core cycles. A core
  event inside a register reset is sent at least 3,000 cycles before the
  reset ends.
* The latency of an event or of CLEAR_COUNTS across the domains is not
  specified at the ports. A counter read is judged against the events
  at least 32 core cycles before it and after the last clear, and may
  include those within 32 cycles. For a clear near a symbol end, the
  bench checks that the outcome changes only once as the distance
  grows.

7. Not covered here
===================

The ECO revision's bench run (R5), the four-state simulation after reset
and the gate-level runs (R7) come with the ECO and the first full pass.
Scan is not exercised by the testbench.

8. Scan shift and unknown outputs
=================================

Two short simulations outside the testbench cover the scan chains and the
state after reset. Both run in the four-state simulator, print one line
per item and a closing count, and exit with a non-zero status on any
failure. A missing input, a simulation that stops early or one that
exceeds its time limit is a failure. Both benches rely on unknown values
and are not run in Verilator.

8.1 Scan shift
--------------

``make scan-check`` runs scripts/scan_shift.py on the placed netlist, or
on the netlist named by ``SCAN_NETLIST`` (the routed one, for example).
The script traces each chain from scan_in[n] through the scan data pins,
past buffers and inverters, to its scan output, and takes the expected
length of each chain from the stitch step's report. The bench
tb/scan_tb.sv holds the block in shift mode (test_mode and scan_en at 1,
both clock ports on one scan clock, every other input at 0), with the
kit's cell models and the macro models, and shifts a distinct
pseudo-random pattern into each of the 16 chains for twice the longest
chain plus 64 cycles.

A chain passes when its trace ends at its own scan output with the
stitched length, and its scan output then delivers every bit of its own
pattern exactly that many cycles after it entered. The bits are inverted
when the path holds an odd number of inverting stages. Every scan flop
(SDFH) has only an inverting output, so a chain of odd length inverts.
An unknown bit counts as wrong. A failing chain is reported with the
pattern and delay that explain its output, where one does.

8.2 Unknown control outputs
---------------------------

``make xcheck`` runs tb/xcheck_tb.sv on the RTL (``xcheck-rtl``) and on
the placed netlist with the kit's cell models and the macro models
(``xcheck-netlist``), through scripts/xcheck.py. Every register starts
unknown. Both reset pins are low from the start for 16 core cycles with
every input driven. The bench then runs the small case with every stream
ready, answers each request with its words, and reads ID, STATUS,
PPDU_COUNT, SYMBOL_COUNT, ERROR and CTRL over AXI4-Lite throughout the
case, after one write of CTRL.

From the third rising edge of each clock, when its domain's reset has
acted, the outputs below are judged in the middle of every core cycle.
None of them may be unknown.

.. table:: Outputs judged for unknown values

   ============================ ================================================
   judged                       outputs
   ============================ ================================================
   every cycle                  din_req_valid, din_ready, desc_ready,
                                stream0_valid to stream3_valid, axi_awready,
                                axi_wready, axi_bvalid, axi_arready, axi_rvalid
   while din_req_valid is high  din_req_user, din_req_codeword
   while axi_bvalid is high     axi_bresp
   while axi_rvalid is high     axi_rresp, axi_rdata (the registers read)
   ============================ ================================================

The run also fails when the case does not complete within 20,000 core
cycles, or when SYMBOL_COUNT and PPDU_COUNT differ from the case at its
end. din_req_codeword is unknown during the power-up reset while
din_req_valid is low, which the interface allows.

8.3 Results
-----------

The results on the RTL, the placed netlist and the routed netlist of
ROWS = 8 (15,205 scan flops) are listed below, with the wall time of each
check at 4 threads.

.. table:: Results

   ============== ================ ============================================ ====== ======
   check          design           run                                          result time
   ============== ================ ============================================ ====== ======
   scan-check     placed netlist   16 chains, 15 of 1,010 or 1,011 flops on     pass   4 s
                                   clk_core and one of 41 on clk_reg, 2,086
                                   shift cycles
   scan-check     routed netlist   the same chains                              pass   4 s
   xcheck-rtl     RTL              small case, 2 PPDUs and 3 symbols in 12,507  pass   1 s
                                   core cycles
   xcheck-netlist placed netlist   the same run                                 pass   4 s
   xcheck-netlist routed netlist   the same run                                 pass   3 s
   ============== ================ ============================================ ====== ======

Each check was seen to fail on the bad inputs below, each a copy in the
build folder.

.. table:: Bad inputs

   ============ ================================================ =========================================
   check        bad input                                        outcome
   ============ ================================================ =========================================
   scan-check   links of chains 3 and 7 swapped                  chains 3 and 7 fail, each output carries
                                                                 the other chain's pattern
   scan-check   one link of chain 9 cut                          chain 9 fails, its output is unknown
   scan-check   two links of chain 5 swapped, leaving a loop     chain 5 fails, its pattern arrives after
                of two flops                                     1,009 cycles instead of 1,011
   scan-check   test enable of one clock gate tied low           chain 3 fails on 519 bits, with a trace
                                                                 that passes
   xcheck-rtl   reset term of the descriptor unit's busy flag    fails, desc_ready unknown from the first
                removed                                          cycle out of reset
   ============ ================================================ =========================================

A clock gate whose enable lacks its reset term (design review finding
R7) is not found by this run. The descriptor table's gate without it
passed, because its records are masked by the member bits until the
first descriptor clears them. In four states, a gated clock also rises
while its enable is still unknown at power-up, so the registers behind
such a gate see the reset. The gate-level runs from random and all-ones
starts of sign-off cover R7.

9. Changes that no test reveals
===============================

The mutant check of sign-off draws single-bit changes of the RTL. The
drawn changes below alter no output of the base revision under any
input, so no test can catch them. Each one was also simulated on a copy
of the RTL through all twelve runs, and every run passed.

.. table:: Changes that no output shows

   ============================================ ========================================================
   change                                       reason
   ============================================ ========================================================
   parser, stage_user_last set in every cycle   The stage holds only while a lane holds the bus. In the
   without a new chunk (lenc_parser.v)          base revision a bank write is granted in the cycle of
                                                its request, so a word buffer is free before the next
                                                chunk needs it and lane_hold never rises. It rises in
                                                the ECO revision, whose writes can wait.
   parity lane, a mask bit above Z kept at 1    Bits Z to 80 of the row sums and parity words reach
   (lenc_parity_lane.v)                         only buffer bits that the emitter masks off, and every
                                                row sum, p0 and parity word is reloaded for each
                                                codeword. Even all mask bits at 1 in every lane pass.
   codeword buffer, write enable stuck at 1     The write address and data registers change only with
   (lenc_cwbuf.v)                               a real write, so the extra writes repeat the last word
                                                with its own data.
   bank slice, a word buffer marked as paired   For tones of one bit the reader takes only the even
   groups (lenc_bank_slice.v)                   group of a slot, so the odd group written with it is
                                                never read.
   bank slice, the upper half of a column       Chunks start at multiples of eight groups, and a
   taken from a lane that does not write it     user's groups change half of a 16-group word only at
   (lenc_bank_slice.v)                          multiples of 8 P groups, P being its banks. Every lane
                                                of a beat therefore carries the same half, also with
                                                this change in all lanes and columns.
   ============================================ ========================================================

10. Coverage
============

Line and branch coverage is measured by the coverage check of sign-off,
which builds the testbench in Verilator with line coverage and merges
all twelve runs. Every arm of each if, ?: and case item counts as a
branch, and the instances of a module count as one. The check was run
from the project root with the command below.

::

   signoff run signoff/lenc.toml --only coverage --out build/coverage/run1

The runs reach every line and branch of the RTL except five branches,
one of them also a line, and no input can reach any of the five in the
base revision. The figures with and without the exclusions of section
10.1 are listed below.

.. table:: Coverage

   ====================== ================ ================
   measure                lines            branches
   ====================== ================ ================
   without exclusions     1,584 of 1,585   875 of 880
                          (99.9%)          (99.4%)
   with exclusions        1,576 of 1,576   871 of 871
                          (100%)           (100%)
   required               90%              90%
   ====================== ================ ================

An exclusion takes every point of its source line, so the lines that
hold both arms of an if also drop their covered arm from the count.
Every other module reaches 100% of its lines and branches without
exclusions.

10.1 Exclusions
---------------

Each exclusion stands in signoff/lenc.toml with its reason. The items
below were left uncovered by all twelve runs.

.. table:: Excluded items

   ==================== ============================== ================================================
   module (line)        item                           reason
   ==================== ============================== ================================================
   lenc_lane (67)       beat stage held                lane_hold_all never rises in the base revision.
   lenc_parser (221,    lookup, split and bus stages   The same hold. The parser advances in every
   296, 352)            held                           cycle.
   lenc_schedule (365)  default arm of the sequencer   Codes 13 to 15 of the state register are never
                                                       entered.
   ==================== ============================== ================================================

lane_hold_all is the OR of the hold requests of the 16 bank slices. A
slice requests a hold when the word buffer that the next chunk fills is
still waiting for its bank write. In the base revision the arbiter
grants a write in the cycle of its request, so at most one word buffer
waits at a time, it is the one that the write pointer names, it is never
the buffer being filled, and it is written in the cycle after it was
completed. This invariant and the hold request held at 0 were proved by
k-induction on lenc_bank_slice with every input free, and a copy whose
arbiter may withhold a write grant fails the check at its third cycle.
The hold arms become reachable in the ECO revision, whose writes can
wait one cycle, so the ECO revision's configuration must not take these
two exclusions.
