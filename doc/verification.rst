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
   AXI4-Lite master   writes queued for the address and data channels, each
                      beat raised after its own random gap and given random
                      payload once taken, one read channel, random axi_bready
                      and axi_rready where the run asks for them (section 3.1)
   port monitors      protocol and reset rules of section 3, on every edge
   watchdogs          no transfer for 60,000 core cycles while work is left, no
                      AXI handshake for 2,000 cycles while a transaction is
                      open, a run limit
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
* axi_awready, axi_wready and axi_bvalid equal the bench's model of the
  write channels in every cycle out of reset (section 3.1). A read is
  accepted exactly when axi_arvalid is high and axi_rvalid is low,
  axi_rvalid rises in the next cycle, and every response is OKAY.
* A read of ID, CTRL, COMMAND or an unlisted address returns the value
  that the model gives at the edge of its handshake, which excludes a
  write completing on the same edge.
* While a domain is in reset, its handshake outputs are low
  (din_req_valid, din_ready, desc_ready and streamN_valid for the core,
  the AXI ready and valid outputs for the register domain), while the
  bench keeps its own valid and ready inputs high. Outside reset no
  handshake output is unknown.
* llr_out equals llr_in of two core cycles before, bit for bit.
* At the end of a case every request, word and symbol has been seen,
  PPDU_COUNT and SYMBOL_COUNT equal the events since the last clear or
  core reset, and STATUS.BUSY is 0.

3.1 AXI4-Lite write channels
----------------------------

The model follows section 8 of the interface specification. A beat is
held from its handshake until its partner's, and the write completes on
the edge of the second handshake, or of both when they fall together.
From the next cycle a response waits until the edge at which axi_bready
is high. axi_awready must be high exactly while no address is held and
no response waits, and axi_wready likewise for data. A completed write
of CTRL or COMMAND acts on the register model and on the checks of
desc_ready and the counters from that edge on. In reset the model holds
nothing and both ready outputs must be low.

The master raises the two beats of a write independently, each 0 to 4
clk_reg cycles after it takes up the write (no gap for half of the
beats), so the writes of the runs reset_core, reset_reg and registers
come in both orders, in one cycle and several cycles apart. The runs
codes, ofdma, single, backpressure, stalls, workload and banks make no
writes. Once a beat is taken its payload is replaced by random values,
so that a slave which takes a held beat from the bus again writes the
wrong register or value. A write whose beats are still waiting goes on
through a reset of the register domain. A reset ends a write of which
one beat was taken or whose response was waiting, and the master
withdraws its other beat.

The checks were seen to fail on the copies of lenc_regs below, built
with the testbench at the commit of section 4.1 and run through all
twelve runs in Verilator.

.. table:: Bad inputs of the AXI write checks

   ================= ================================== =====================================================
   copy              change in lenc_regs                outcome
   ================= ================================== =====================================================
   former ready      both ready outputs high only in    every run fails from core cycle 27, the first edge
                     the cycle of axi_awvalid and       out of the power-up reset, with ``awready 0 wready
                     axi_wvalid, as before the change   0, expected 1 1 (address held 0, data held 0,
                                                        response waiting 0, awvalid 0 wvalid 0)``
   late write        CTRL written one clk_reg edge      run axi fails with ``CTRL read 1 clk_reg cycles
                     after the second handshake         after a write of 00000000 completed returns
                                                        00000001, expected 00000000``
   data from bus     write data taken from the bus      runs axi, registers and reset_core fail with ``CTRL
                     when the address completes the     written data first: register 04 reads 00000000,
                     write                              expected 00000001``
   address kept      held address not cleared by        run axi fails with ``awready 0 wready 1, expected 1
                     reset                              1 (address held 0, data held 0, response waiting
                                                        0, awvalid 0 wvalid 0)``
   response ignored  axi_awready high while the         runs axi, registers, reset_core and reset_reg fail
                     response waits                     with ``awready 1 wready 0, expected 0 0 (address
                                                        held 0, data held 0, response waiting 1, awvalid 0
                                                        wvalid 0)``
   ================= ================================== =====================================================

4. Runs
=======

The runs are listed below with the findings of the design review that
they cover. The twelve runs together take about 22 seconds of
simulation in Verilator (section 4.1).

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
                           then the whole case, then resets of each domain alone and of
                           both overlapping with random llr_in
   reset_reg     small     rst_reg_n alone three times in mid-traffic, traffic completes  R4, R6, S1
                           correctly, AXI channels closed in reset, CTRL and ERROR back
                           to reset values, an error inside the reset not recorded,
                           descriptors accepted in reset while CTRL.ENABLE was 0, a read
                           or write waiting through the reset accepted in the first
                           cycle after it
   registers     small     reset values, read-only and unlisted addresses, byte strobes,  R6, S3
                           a write and a read of CTRL completing on one edge, 50 invalid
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
   axi           small     write beats address first and data first several cycles apart  R4
                           and in one cycle, held beats to CTRL and to read-only and
                           unlisted addresses, reads of CTRL raised with the first
                           handshake, with the second and one clk_reg cycle after it,
                           eight back-to-back writes with axi_bready high and random, a
                           held address, held data and a waiting response each across a
                           register reset, writes with a read of CTRL raised in the first
                           cycle out of reset, strobe-0 writes to CTRL, ERROR and
                           COMMAND, write-one-to-clear and CLEAR_COUNTS from held beats,
                           then 300 random writes, up to three queued, beside 300 reads,
                           with the case run twice meanwhile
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

4.1 Results
-----------

The results below come from ``signoff run signoff/lenc.toml --only
bench`` at commit 5568b89, in which every run passed. Each run's length
is the core cycle at which it ended, and its time is the processor time
that Verilator reported for it. The twelve times add up to 21.7 s.

.. table:: Bench results (signoff --only bench at commit 5568b89)

   ============= ============= ======== ======
   run           core cycles   time     result
   ============= ============= ======== ======
   codes         29,029        1.4 s    pass
   ofdma         30,775        1.6 s    pass
   ofdma seed 2  30,749        1.4 s    pass
   single        28,695        1.4 s    pass
   reset_core    27,956        1.3 s    pass
   reset_reg     12,833        0.7 s    pass
   registers     32,125        1.6 s    pass
   backpressure  54,233        2.4 s    pass
   stalls        41,465        2.1 s    pass
   axi           28,627        1.5 s    pass
   workload      74,087        3.5 s    pass
   banks         63,389        2.8 s    pass
   ============= ============= ======== ======

In the run axi the eight back-to-back writes with axi_bready high
completed every 4 core cycles (2 clk_reg cycles), from cycle 215 to 243,
and the eight with axi_bready random from cycle 255 to 313. The workload
run printed 16.98 coded bits per cycle for the worst code and 16.39 for
16 users. The same twelve runs also passed in the four-state simulator
at this commit.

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
* The interface specification says that a new write takes at least
  three clk_reg cycles. Under its rule for the ready outputs, which the
  bench checks, back-to-back writes complete every two clk_reg cycles,
  so the bench reads the three cycles as the write's handshake, its
  response and the next write's handshake.
* A register reset ends a write of which one beat was taken. The master
  withdraws the other beat and sends nothing more of that write, and a
  beat after the reset must not meet the one taken before it.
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

The mutant check of sign-off draws single-bit changes of the RTL. Its
results from ``signoff run signoff/lenc.toml --only coverage,mutants``
at commit 5568b89 (release 1.1's RTL) and on the RTL of commit 0c149ba
(release 2.0, with the macro clock gates) are listed below.

.. table:: Mutants (signoff --only coverage,mutants)

   ============== ================= ================= ========== ========
   draw           5568b89           0c149ba           equivalent required
   ============== ================= ================= ========== ========
   all modules    26 of 30 (86.7%)  25 of 30 (83.3%)  0          85%
   control logic  19 of 20 (95%)    19 of 20 (95%)    2          70%
   ============== ================= ================= ========== ========

The draw of 0c149ba has one mutant more in lenc_clock_gate, which took
the place of one that was caught, so the count over all modules falls
below the bar of 26. The survivors are the changes below. None alters
an output of the base revision under any input, so no run of the bench
can catch them, and every run passed on each of them in the check. The
two mutants drawn in lenc_regs (data ready and read ready inverted)
were caught by run reset_reg. The gate's survivor is caught by the
macro clock gate monitor of section 13, which reaches into the design
and so runs outside sign-off; sign-off's mutant check stays open for
it (README, open items).

.. table:: Changes that no output shows

   ================ ================================= ========================================================
   module           change                            reason
   ================ ================================= ========================================================
   lenc_parser      stage_user_last set in every      The stage holds only while a lane holds the bus. In the
                    cycle without a new chunk         base revision a bank write is granted in the cycle of
                                                      its request, so a word buffer is free before the next
                                                      chunk needs it and lane_hold never rises. It rises in
                                                      the ECO revision, whose writes can wait.
   lenc_parity_lane a mask bit above Z kept at 1      Bits Z to 80 of the row sums and parity words reach
                                                      only buffer bits that the emitter masks off, and every
                                                      row sum, p0 and parity word is reloaded for each
                                                      codeword. Even all mask bits at 1 in every lane pass.
   lenc_cwbuf       write enable stuck at 1           The write address and data registers change only with
                                                      a real write, so the extra writes repeat the last word
                                                      with its own data.
   lenc_clock_gate  the test enable of the codeword   The gate then passes every clock edge to the write
   (0c149ba only)   buffer's upper write-clock gate   port of u_macro_high, and the extra edges come with
                    held at 1                         its write enable low, so the macro writes nothing
                                                      more. Caught by the gate monitor (section 13).
   lenc_bank_slice  a word buffer marked as paired    For tones of one bit the reader takes only the even
                    groups                            group of a slot, so the odd group written with it is
                                                      never read.
   lenc_bank_slice  the upper half of a column taken  Chunks start at multiples of eight groups, and a
                    from a lane that does not write   user's groups change half of a 16-group word only at
                    it                                multiples of 8 P groups, P being its banks. Every lane
                                                      of a beat therefore carries the same half, also with
                                                      this change in all lanes and columns.
   ================ ================================= ========================================================

10. Coverage
============

Line and branch coverage is measured by the coverage check of sign-off,
which builds the testbench in Verilator with line coverage and merges
all twelve runs. Every arm of each if, ?: and case item counts as a
branch, and the instances of a module count as one. The check was run
from the project root at commit 5568b89 with the command below, and
once more on a copy of the configuration without the exclusions.

::

   signoff run signoff/lenc.toml --only coverage,mutants --out DIR

The runs reach every line and branch of the RTL except five branches,
one of them also a line, and no input can reach any of the five in the
base revision. The figures with and without the exclusions of section
10.1 are listed below.

.. table:: Coverage (signoff --only coverage,mutants at commit 5568b89)

   ====================== ================ ================
   measure                lines            branches
   ====================== ================ ================
   without exclusions     1,602 of 1,603   887 of 892
                          (99.9%)          (99.4%)
   with exclusions        1,594 of 1,594   883 of 883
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

   ================================ ============================== ================================================
   module (line)                    item                           reason
   ================================ ============================== ================================================
   lenc_lane (67)                   beat stage held                lane_hold_all never rises in the base revision.
   lenc_parser (221, 296, 352)      lookup, split and bus stages   The same hold. The parser advances in every
                                    held                           cycle.
   lenc_schedule (365)              default arm of the sequencer   Codes 13 to 15 of the state register are never
                                                                   entered.
   ================================ ============================== ================================================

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

11. ECO revision
================

The ECO revision is verified on a copy of the tree. ``make eco-src``
(eco/eco.mk) copies rtl/, tb/, tests/, model/, constraints/ and
design.json to build/eco/src, applies eco/rtl.patch and then
eco/bench.patch without fuzz, and rewrites the copy's design.json so
that it names the copy's files, because sign-off takes those paths from
the project root. A hunk that does not apply stops the build, and the
copy is made again whenever the content of an input changes. The
configuration signoff/lenc_eco.toml reads the copy's design.json.

eco/bench.patch adds the tests eco and eco_reset to the testbench, two
timing bounds and the arbiter monitor of section 11.3. The bench keeps
twelve runs. With ``+eco`` the two tests follow the named test, each
after a power-up reset, and the copy's design.json gives ``+eco`` to run
reset_reg. The other eleven runs are those of the base revision and must
pass unchanged on the ECO RTL.

11.1 Cases and tests
--------------------

The cases eco and eco_reset are written by model/make_cases.py, in its
group of ECO cases. Their PPDUs are listed below.

.. table:: ECO cases

   ========== ===== ============================================== ==========================================
   case       PPDU  users                                          purpose
   ========== ===== ============================================== ==========================================
   eco        0     16 users, one per bank, tones of one bit on    every bank written one word per cycle
                    the full subblock, 648-bit codes of rate 1/2   while its stream reads it
                    to 5/6
   eco        1     RUs of 468 tones at 12 bits on stream 1 and    the last full word of a bank followed by
                    on stream 3, an RU of 234 tones at 12 bits on  the flush of its partial word in the next
                    streams 2 and 3, all in subblock 0             beat
   eco        2     four single-stream users on all four           the four banks of each lane written in
                    subblocks at 12 bits per tone                  the same beats
   eco_reset  0     one user with tones of one bit in bank (0, 0)  a bank's writes meeting all of its reads
   ========== ===== ============================================== ==========================================

Test eco runs PPDUs 0 and 1 with every input ready and no gaps. The
first request of each user in a symbol is held, with din_req_ready low,
until the user's stream has sent the word of the previous symbol that
holds the user's first tone. The writes of every user therefore meet
the reads of its own bank, whatever the pipeline's latency. PPDU 2 runs
with every output ready a quarter of the time, which moves the
read-ahead level over its whole range while writes meet reads.

Test eco_reset drops rst_core_n six times, 0 to 15 core cycles after stream 0
sent its first word, while the second symbol is written into the bank
that the stream reads. The case is offered again through each reset,
and its first descriptor must be taken in the first cycle after it. It
then drops rst_reg_n six times in the same window and runs the case to
its end.

The reader of a lane sends reads to one bank at a time, because it moves
to the next bank only after the last one drained, so a starved read in
all four banks of a lane in one cycle cannot happen. The runs reach a
starved read winning in each of the 16 banks, and the starved bit while
all four banks of a lane request writes.

11.2 Bounds at the ports
------------------------

Both revisions deliver the same words, so the arbitration shows at the
ports only through timing. Test eco checks the bounds below.

.. table:: ECO bounds

   ============================== ====== =========================================== ========
   bound                          limit  derivation                                  measured
   ============================== ====== =========================================== ========
   wait for the next word of a    24     a starved read is granted at least every    15
   stream in PPDUs 0 and 1, also         second cycle of its bank (specification,
   across symbols of one PPDU            section 12.1), so a word takes at most 8
                                         cycles, and the change to the next
                                         symbol's half adds up to 16
   interval between two requests  200    a 648-bit codeword is 81 words of one       159
   in PPDU 0, except the held            bank, and no write waits more than one
   first requests                        cycle, which gives 162 cycles
   ============================== ====== =========================================== ========

The measured figures come from run test=reset_reg,eco of the sign-off
bench check of lenc_eco at commit 9c4d639. In the base revision every
bank's writes take its port for about 123 cycles while its stream reads
it, and the first bound fails (127 cycles).

11.3 Arbiter monitor
--------------------

The sign-off bench may not reach inside the design, and it also runs on
netlists. The bank arbiters are therefore checked by the wrapper
tb/lenc_eco_monitor.sv, which eco/bench.patch adds to the copy. It
instantiates lenc_tb unchanged and observes each of the 16 slices
through the hierarchy: the ports of lenc_bank_arbiter, the pins of
lenc_sram_tone, the slice's tone return and hold request, and the
lane's level register. It reads no signal that the ECO patch adds, so
it also runs on the base RTL. ``make eco-monitor`` runs every run of the
copy's design.json inside the wrapper in the four-state simulator, and
``make metal-monitor`` does the same on the copy of section 12. A run
passes with the bench's pass line, no failure line and a clean exit
within 900 seconds. The starved threshold is the wrapper's parameter
STARVED_BELOW, 8 tones unless a patch sets it.

In every cycle out of reset the monitor checks the items below.

.. table:: Arbiter checks

   ============ ===================================================================
   check        rule
   ============ ===================================================================
   grant        the table of specification section 12.1 with the threshold
                STARVED_BELOW, from the requests, the level in that cycle and the
                monitor's own record of a write that lost in the cycle before
   lost write   a write that lost is requested again in the next cycle
   macro port   enable, write enable, address and write data are those of the
                grant, in the cycle of the request
   read return  a granted read's tone reaches the read-ahead FIFO at most four
                cycles after its request, counting the request's cycle, with the
                FIFO entry of that read
   ============ ===================================================================

The run with ``+eco`` must also reach the events below, or the monitor
fails it. The counts are those of ``make eco-monitor`` at commit
9c4d639, and the run of section 12.2 gave the same figures. The levels
8 to 12 are judged in section 12.1.

.. table:: Events of the run with +eco

   ============================================================== ===================
   event                                                          count
   ============================================================== ===================
   a write that lost                                              2,670
   a write that lost in a cycle without groups for its bank       63
   (design review R5)
   a waiting write while its stream is still starved              2,650
   a waiting write meeting the stream's next starved read         2,649
   a read winning over a write, in each of the 16 banks           123 to 435 per bank
   the starved bit while all four banks of a lane request writes  all 4 lanes
   a meeting at level 4 (one word), won by the read               669 of 1,311
   a meeting at level 7, won by the read                          93 of 193
   a slice's hold request (cycles), with paired groups            2,139, 3
   the parser held with a chunk that is not a user's last         2,101 cycles
   a core reset while a write waits                               4 of 6 resets
   a register reset while a write waits                           6 of 6 resets
   ============================================================== ===================

The longest read took 3 cycles from its request to the read-ahead FIFO
in every run.

11.4 Results
------------

The checks were run from a copy of the tree at the commit named below,
whose Makefile included eco/eco.mk, with the commands below.

::

   make eco-src
   signoff run signoff/lenc_eco.toml --only lock,design,bench --out DIR
   make eco-monitor
   signoff run signoff/lenc_eco.toml --only coverage,mutants --out DIR

Their results are listed below.

.. table:: ECO results

   ==================== ======= ========================================================
   check                commit  result
   ==================== ======= ========================================================
   lock, design, bench  9c4d639 pass, 12 of 12 runs, worst_code_bits_per_cycle 16.98 and
                                ofdma_bits_per_cycle 16.39
   eco-monitor          9c4d639 12 of 12 runs pass
   coverage             5e29273 lines 1,607 of 1,607, branches 893 of 893, one point
                                excluded
   mutants              5e29273 27 of 30 over all and 19 of 20 in control logic, one more
                                proved equivalent
   ==================== ======= ========================================================

Commit 9c4d639 changed only the monitor, which the coverage and mutant
checks do not run. The configuration excludes only the sequencer's
default arm. The lane's beat stage and the parser's stages, excluded for
the base revision in section 10.1, are reached.

The four survivors are the changes of section 9 that no output shows in
either revision: a parity lane's mask bit above Z at 1, the codeword
buffer's write enable at 1, a bank slice's word buffer marked as paired
groups, and the upper half of a column taken from a lane that does not
write it. The change of section 9 that becomes visible in this revision,
stage_user_last at 1 in every cycle without a new chunk, was drawn
(mutant 12) and caught by run ofdma with seed 2, because slices hold in
the base runs too on the ECO RTL. The same change in a copy failed runs
codes, ofdma and reset_reg, and test eco after run single. A first draw
left '~write_waited' inverted in bank (0, 3) alive, when case eco wrote
only subblock 0 while it was read. PPDU 0 of case eco was then given a
user in every bank, and run test=reset_reg,eco catches it.

Gate-level runs of the ECO netlist and the ECO's equivalence proof come
with its layout and were not run here. Changes of the grant that alter
only timing, such as a read winning at a level of 8 or more, are caught
by the monitor but not at the ports, and the monitor is not part of
sign-off.

11.5 Checks seen to fail
------------------------

Each check was seen to fail on the bad inputs below, each a copy of the
patched tree in the build folder.

.. table:: Bad inputs of the ECO checks

   ======================================== ==================================================
   bad input                                outcome
   ======================================== ==================================================
   base RTL, without eco/rtl.patch          bench: run test=reset_reg,eco fails, stream 0
                                            waits 127 cycles for a word. eco-monitor: 12 of
                                            12 runs fail on the grants, and every required
                                            event is missing
   bank (0, 3) given read_starved 0, so     test eco fails, stream 0 waits 127 cycles for a
   that it grants as in the base            word
   arbiter without write_waited in          bench: runs single, workload and
   read_wins, so a starved read always      test=reset_reg,eco fail (504 cycles for a word,
   wins                                     a request 980 cycles after the one before).
                                            eco-monitor: 12 of 12 runs fail
   a line of tb/lenc_tb.sv inside the       make eco-src stops at the failed hunk and leaves
   context of a bench hunk changed          no design.json in the copy
   ======================================== ==================================================

12. Metal-only revision
=======================

The metal-only revision (specification, section 12.6) is verified on a
third copy of the tree. ``make metal-src`` builds it in build/metal/src
in the same way as the ECO copy, with eco/metal.patch applied after
eco/rtl.patch and eco/bench.patch, and signoff/lenc_metal.toml reads
its design.json. The patch changes the compare in lenc_lane from a
level below 8 tones to a level below 12, sets the monitor's
STARVED_BELOW to 12 and rewords the bench's comment on the word-gap
bound. Both bounds of section 11.2 hold for either threshold, because a
starved read is still granted at least every second cycle and no write
waits more than one cycle.

12.1 Levels 8 to 12
-------------------

Both revisions deliver the same words, and the bounds at the ports are
met by both, so the sign-off bench cannot tell the two thresholds
apart. The monitor does, in the run with ``+eco`` on either copy. No
case was added for it. In PPDU 2 of case eco the outputs are ready a
quarter of the time while the four banks of each lane are written, and
the level then passes every value from 8 to 12 while writes meet reads.

The monitor requires the events below at every level from 7 to 12, in
addition to those of section 11.3. Its grant check compares every
meeting with STARVED_BELOW in every cycle of every run.

* At a level below STARVED_BELOW, a read wins at least one meeting.
* At a level of STARVED_BELOW or more, a write wins at least one
  meeting in which no write was waiting from the cycle before.
* A write that lost meets a read in the next cycle at a level from 8 to
  11 at least once, and is granted.

The counts of the run test=reset_reg,eco of section 12.2 are given
below. A meeting here is a cycle in which a bank's write and read are
both requested and no write is waiting from the cycle before.

.. table:: Meetings at levels 7 to 12 (make eco-monitor metal-monitor)

   ===== ============================ ============================
   level ECO copy                     metal-only copy
   ===== ============================ ============================
   7     93, all won by the read      93, all won by the read
   8     23, all won by the write     23, all won by the read
   9     21, all won by the write     21, all won by the read
   10    18, all won by the write     18, all won by the read
   11    16, all won by the write     16, all won by the read
   12    11, all won by the write     11, all won by the write
   ===== ============================ ============================

A waiting write met a read at a level from 8 to 11 in 16 cycles of the
ECO copy, all at level 8, and in 75 cycles of the metal-only copy. It
was granted each time. In the metal-only copy 2,748 writes lost
(2,670 in the ECO copy), and reads won over writes in 123 to 455 cycles
per bank (123 to 435).

12.2 Results
------------

The checks were run on the sources of commit c7ad512 with the patches
of section 12 in eco/, at 4 threads, with the commands below.

::

   make eco-src metal-src
   signoff run signoff/lenc_eco.toml --only lock,design,bench --out DIR
   signoff run signoff/lenc_metal.toml --only lock,design,bench --out DIR
   make eco-monitor metal-monitor

Their results are listed below, with the wall time of each command.

.. table:: Results of both copies

   ===================== ================================ ================================
   check                 ECO copy                         metal-only copy
   ===================== ================================ ================================
   copies                made in 1 s together             (the same command)
   lock, design, bench   pass, 12 of 12 runs, 88 s        pass, 12 of 12 runs, 49 s
   throughput figures    16.98 and 16.39 bits per cycle   16.98 and 16.39 bits per cycle
   ECO bounds            15 of 24 cycles, 159 of 200      15 of 24 cycles, 159 of 200
   arbiter monitor       12 of 12 runs pass               12 of 12 runs pass, 52 s for
                                                          both monitors
   ===================== ================================ ================================

Continuous integration runs ``make metal-src`` and the lock, design and
bench checks of signoff/lenc_metal.toml beside the ECO revision's job,
with a log and a verdict line of their own. That job took 49 s alone
and 48 s beside the ECO revision's job.

The coverage and mutant checks of signoff/lenc_metal.toml were not run.
Gate-level runs, the equivalence proof and the sign-off of the layout
come with the metal-only layout.

12.3 Checks seen to fail
------------------------

Each monitor was run once on the other revision's RTL. The copy was
made by ``make eco-src`` or ``make metal-src`` in a scratch folder, and
its rtl/lenc_lane.v was then taken from the other copy. The results
are listed below with those of two other bad inputs.

.. table:: Bad inputs of the metal-only checks

   ======================================== ==================================================
   bad input                                outcome
   ======================================== ==================================================
   ECO monitor (STARVED_BELOW 8) on the     3 of 12 runs fail. Run test=reset_reg,eco has
   metal-only RTL                           82 failures, from ``bank 0.0: write request 1,
                                            read request 1, level 8, write waiting 0: grants
                                            write 0 read 1, expected 1 0``, and a write
                                            winning with no write waiting never happened at
                                            levels 8 to 11. Runs backpressure and stalls
                                            fail on 2 grants each at levels 8 to 10
   metal-only monitor (STARVED_BELOW 12)    the same 3 runs fail. Run test=reset_reg,eco has
   on the ECO RTL                           82 failures, from ``grants write 1 read 0,
                                            expected 0 1`` at level 8, and a read winning
                                            never happened at levels 8 to 11
   ECO copy with the outputs of PPDU 2 of   run test=reset_reg,eco fails on the six
   case eco always ready                    requirements of section 12.1, because no write
                                            meets a read at a level of 8 or more
   eco/metal.patch with a context line of   make metal-src stops at the failed hunk and
   its lenc_lane hunk changed               leaves no design.json in the copy
   ======================================== ==================================================

13. Macro clock gates
=====================

Release 2.0 gates each macro clock pin (specification section 13.2).
The bench sees the macros only through the ports, where a gate that
passes too many edges changes nothing and one that passes too few
changes data. A wrapper, tb/lenc_gate_monitor.sv, runs the bench as
sign-off does and watches the 20 macro clock pins through the design's
hierarchy, which the sign-off bench must not reach, so it runs on its
own in the four-state simulator. From the first core reset on, while
scan_en is low, it requires:

* every rising edge at a macro clock pin to come in a core cycle with
  the pin's port enable (ce_in, ren_in or wen_in) high or the core
  reset active;
* every core cycle with a port enable high to have its edge;

and it prints, for each pin, the share of cycles with an edge.
``make gate-monitor`` runs it on every run of the base bench, and
``make eco-gate-monitor metal-gate-monitor`` on the patched copies.

13.1 Results
------------

At commit f5620dc, at 4 threads, each of the three commands passed all
12 runs, and the base took 14 s for the 12. In the workload run every
bank clock had an edge in 6,500 of 74,087 cycles (8.8%), the codeword
buffer's read clocks in 61,741 (83.3%) and its write clocks in 41,711
(56.3%).

13.2 Checks seen to fail
------------------------

A copy of the base sources with the test enable of
u_cwbuf.u_sram.u_gate_write_high tied to 1, the survivor of section 9,
passed the bench's workload run (BENCH PASS) and failed the monitor
with 32,374 failures, the first at cycle 45 (``high_wclk: clock edge
with the enable low outside reset``); that clock had an edge in
74,085 of 74,087 cycles. The monitor's first version failed every run
at cycle 1, before the first reset, when the gates' enables are still
unknown; it now starts at the first core reset.

13.3 Mutants of the patched copies
----------------------------------

``signoff run signoff/lenc_eco.toml --only lock,design,bench,mutants``
and the same for signoff/lenc_metal.toml, at commit 1e42714 with the
copies of ``make eco-src metal-src``, at 4 threads, passed: 26 of 30
over all modules (85% required) and 19 of 20 in control logic in each.
The same gate mutant as in the base survives there (the test enable of
the codeword buffer's upper write-clock gate held at 1), beside the
parity lane's mask bit, the codeword buffer's write enable and the
bank slice's paired-groups bit of section 9. The parser's survivor of
the base is caught in both copies, whose writes can wait.

13.4 Weakness
-------------

The macro models drive their read data unknown after a clock edge
without a read. With an ungated clock this made the four-state runs
show a read word sampled in a cycle after no read. A gated macro sees
no such edge and keeps its last word, so that stray sample would no
longer show as unknown. A change that sampled the read word in a cycle
after no read would now get the last word read, and would be seen only
where the outputs then differ from the expected data.

14. Clock gates read as enables
===============================

The second step of the ECO and metal-only proofs (specification,
section 12.5) compares copies of the routed and synthesized netlists
that scripts/gates_as_enables.py writes, in which each clock gate that
drives flip-flops alone is read as their load enable. That reading is
tested on its own. tests/gates_as_enables/gated.v holds two ICGx1
gates, one driving two flip-flops directly and through a clock buffer
and one driving a scan flip-flop, beside a flip-flop on the free clock.
The bench tests/gates_as_enables/gated_tb.sv drives the netlist, with
the kit's cell models, and the script's copy of it side by side in the
four-state simulator for 4,000 cycles under random enables, test
enables, scan enables and data, and compares their outputs before each
rising edge. ``make gates-as-enables-test`` runs it; continuous
integration and make signoff run it too.

14.1 Results
------------

In the working copy on 2026-12-21, before the commit that adds it, the
test passed in 2 s: gate A opened in 1,345 cycles, gate B in 2,230,
and the scan flip-flop shifted in 574 of them (BENCH PASS). It gave the
same lines in continuous integration at commit dc289e1 and in run 38
(runs/2026-12-21_release_2_0.rst, section 10), where the second step of
the ECO and metal-only proofs passed on the copies.

14.2 Checks seen to fail
------------------------

Two copies of the script, each run once by hand with the same bench:
one fed ENA to both inputs of the enable's OR cell, leaving SE out,
and one left the scan input without its enable. Both gave BENCH FAIL,
the first difference at cycle 12 and at cycle 42. The proof itself
was run once on a bad routed ECO netlist, one of whose clock gates
had its ENA pin tied to scan_en: it ended without an answer (exit 2),
which fails.

15. Testbench cases and the power estimate
==========================================

15.1 Cases against the reference model
--------------------------------------

``make cases`` writes the expected data of every bench and ECO case
into tests/cases with the reference model (model/make_cases.py).
``make cases-check`` writes them into the build folder instead and
fails unless each case folder equals its committed copy file for file;
continuous integration runs it. In the working copy on 2026-12-21 all
eight cases (banks, codes, eco, eco_reset, ofdma, single, small,
workload) were equal. The check was seen to fail once, in a scratch
clone with one line of tests/cases/ofdma/din.hex changed and
tests/cases/small/symbols.hex removed: "cases-check: 8 cases, 2 differ"
and exit 2. The model also writes a case that the bench does not run,
fullrate, only on request (``--case fullrate``), for the power
estimate.

15.2 Documents
--------------

``make docs-check`` (scripts/check_docs.py) parses every committed
reStructuredText file with docutils and fails on any message of level
warning or above; continuous integration runs it. It passed on all 23
documents in the working copy on 2026-12-21, and was seen to fail on
the README of commit 0ef745d, whose open-items list an edit had broken
("Bullet list ends without a blank line", exit 1), on a missing file
and on an empty file list.

15.3 Power estimate
-------------------

``make power-estimate`` (specification, section 13.6) is an estimate
beside the sign-off's power, not a check of it: it scales the
sign-off's instance power of the workload by the RTL activity of two
runs of the bench inside the gate monitor. It fails when a run is cut
off or fails otherwise than expected, when a macro clock pin is missing
from either run, or when a dump holds none of the design's signals. It
ran on the base in run 40 and on the three revisions in run 41
(runs/2026-12-21_release_2_0.rst, section 12), and was seen to fail on
four bad inputs, each a copy of run 40's logs or dumps, with exit 1:

.. table:: Bad inputs of the power estimate

   ============================================ ================================================
   bad input                                    outcome
   ============================================ ================================================
   an output word mismatch added to the         "failures beyond the throughput bars"
   full-rate run's log
   the line of one macro clock pin taken out    "19 of 20 macro clock pins reported"
   of the workload run's log
   the full-rate run's log cut off before the   "the gate monitor did not pass"
   monitor's final lines
   the design's scope renamed in the workload   "no signal under lenc_gate_monitor.tb.dut"
   run's dump
   ============================================ ================================================

The figures it gives rest on the scaling of the specification's
section 13.6, whose register term is high and whose clock tree term is
not scaled; no gate-level activity of the full-rate case was simulated.
