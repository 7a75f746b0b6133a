..
   ===========================================================================
   spec.rst : specification and micro-architecture of lenc
   ===========================================================================

===================================
Moers-LENC block specification
===================================

1. Design
=========

Moers-LENC (``lenc``) is the transmit LDPC encoder, stream parser and
tone mapper of the 6 GHz radio of an access-point baseband chip. It
serves four spatial streams at 320 MHz and up to 16 OFDMA users, in
ASAP7 at 1.0 GHz, as one flat block with 16 tone banks and two
codeword-buffer macros. Information bits enter on the west edge and are
encoded one Z-bit sub-block per cycle. The coded bits are parsed over
streams and 80 MHz subblocks, held one OFDM symbol per bank half, and
leave in LDPC tone-mapping order on four stream outputs on the east
edge. A 256-bit LLR bus of the receive path crosses the block from north
to south through two register stages.

What is seen at the ports and registers, and the function from
descriptors and information bits to stream words, is defined in the
interface specification (doc/interface.rst). This document gives the
micro-architecture, the clocking and the floorplan, and derives the
sizes and margins.

2. Units
========

The units below form one pipeline on clk_core, except the register
file. The data flows from the west pins to the east pins in the order
of the table.

.. table:: Units

   ===================== ================================================================= =========
   module                function                                                          clock
   ===================== ================================================================= =========
   lenc_reset            reset synchronizer of one domain                                  both
   lenc_regs             AXI4-Lite slave, registers, crossing of events and commands       both
   lenc_desc             descriptor table, per-user progress, symbol schedule, requests    clk_core
   lenc_ingress          64-bit words to Z-bit sub-blocks with shortening zeros            clk_core
   lenc_parity           ROWS shifter lanes, row sums, base matrices, parity recursion     clk_core
   lenc_cwbuf            codeword buffer on two 64x64 macros, coded-bit emitter            clk_core
   lenc_parser           stream and segment parser, eight groups of s bits per cycle       clk_core
                         (48 bits at 12 bits per tone)
   lenc_halves           bank-half ownership, symbol and PPDU completion                   clk_core
   lenc_lane (x4)        one stream: four bank slices, tone-order reader, read-ahead       clk_core
   lenc_stream_out (x4)  output register and skid buffer of one stream                     clk_core
   lenc_passthrough      two register stages of the LLR bus                                clk_core
   ===================== ================================================================= =========

SRAMs, clock gates and synchronizers stand behind the wrappers
lenc_sram_tone, lenc_sram_cw, lenc_clock_gate and lenc_sync. A unit may
be split into submodules, one module per file.

3. Internal interfaces
======================

Every internal transfer uses valid and ready as at the ports. The
synchronous resets rst_core and rst_reg are active high and come from
lenc_reset. Every handshake output of a unit is low while its reset is
high.

3.1 User table
--------------

lenc_desc holds the descriptors of the PPDU in flight and drives them to
the parser and the lanes on user_table, 16 records of 26 bits, user u in
bits 26u + 25 to 26u. The table is stable from the start of a PPDU until
its last symbol has left, because no descriptor is accepted in between.

.. table:: User record

   ======= ============== ===========================================
   bits    field          meaning
   ======= ============== ===========================================
   3:0     bpt            coded bits per tone
   5:4     stream_first   first stream
   7:6     stream_count   streams minus 1
   9:8     sub_first      first subblock
   11:10   sub_count      subblocks minus 1
   21:12   tone_start     first data tone in the subblock
   24:22   ru_size        RU size code
   25      member         the user belongs to the PPDU
   ======= ============== ===========================================

streams_used (4 bits) marks the streams that some member holds.

3.2 Encode jobs
---------------

For each request handshake on din_req, lenc_desc passes one encode job
to lenc_ingress (enc_valid, enc_ready) with the user (4 bits), length
code, rate code and the codeword's shrt_c (11 bits). The ingress
consumes the job's ceil((K - shrt_c) / 64) words from din and delivers
the k_b information sub-blocks to lenc_parity, shortened positions set
to zero. At most two encode jobs wait ahead of the ingress.

3.3 Sub-blocks
--------------

lenc_ingress delivers info_valid, info_ready, info_data (81 bits, bit i
is information bit j x Z + i of sub-block j, bits Z to 80 zero),
info_index (5 bits), info_last (the codeword's last information
sub-block), and the codeword's length and rate codes. lenc_parity passes
each information sub-block to lenc_cwbuf in the cycle it takes it, and
later the m_b parity sub-blocks, one per cycle.

3.4 Emit jobs
-------------

lenc_desc gives lenc_cwbuf one emit job (emit_valid, emit_ready) for
each piece of a user's symbol. A codeword job emits coded bits
emit_offset to emit_offset + emit_count - 1 of the next encoded
codeword, and carries that codeword's length and rate codes, shrt_c,
punc_c and rep_c. A padding job emits emit_count zero bits. Codeword
jobs follow the encode jobs one to one and in order. Each job also
carries the user, the group size s (1 to 6), and the flags user_last
(the job ends the user's symbol), symbol_last (it ends the symbol) and
ppdu_last (it ends the PPDU). emit_offset has 12 bits and emit_count 18.
The codeword's buffer slot is freed when its job has been emitted.

3.5 Coded chunks
----------------

lenc_cwbuf delivers the coded bits of each user's symbol to
lenc_parser in chunks of up to eight groups of s bits (cb_valid,
cb_ready, cb_data 48 bits, first bit in bit 0, cb_groups 1 to 8,
cb_user, cb_user_last, cb_symbol_last, cb_ppdu_last). Every chunk but
the last of a user's symbol holds eight groups. A chunk can hold bits of
two codewords, or of a codeword and padding.

3.6 Events
----------

The core reports to lenc_regs, each as a one-cycle pulse, a symbol
completed on every stream in use (evt_symbol_done), a PPDU completed
(evt_ppdu_done), a word with a wrong din_user (evt_din_user) and an
invalid PPDU discarded (evt_desc_error), with the level busy. lenc_regs
returns the level enable (CTRL.ENABLE, 1 while the register domain is
in reset). The counters and the clear command stay inside lenc_regs.
lenc_desc also takes evt_ppdu_done, which releases desc_ready.

3.7 Unit-local interfaces
-------------------------

The interfaces below join units that were designed together. They are
listed so that the top can be read.

.. table:: Unit-local interfaces

   =============== =========================== ===============================================
   prefix          from, to                    content
   =============== =========================== ===============================================
   cw_write_*      lenc_parity, lenc_cwbuf     sub-block writes into a slot, last of codeword
   cw_read_*       lenc_parity, lenc_cwbuf     second-pass reads, data two cycles later
   cw_slot_full    lenc_cwbuf, lenc_parity     slots holding a codeword not yet emitted
   bus_*           lenc_parser, lenc_lane      eight groups with stream, subblock and slot
                                               position, registered along the middle band
   lane_hold       lenc_lane, lenc_parser      a slice still holds a word that the next
                                               chunk needs
   symbol_*        lenc_parser, lenc_halves    start and end of a symbol on the bus
   write_*         lenc_halves, lenc_parser    the half being written and whether it is free
   read_*          lenc_halves, lenc_lane      the half each reader may read
   word_*          lenc_lane, lenc_stream_out  output words with the last word of a symbol
   =============== =========================== ===============================================

4. Encoding
===========

4.1 Ingress
-----------

The ingress packs 64-bit words into Z-bit sub-blocks. It brings 64 bits
per cycle, so a codeword needs max(k_b, ceil(K / 64)) cycles to enter.
Sub-blocks that lie wholly in the shortened part are generated without
consuming words.

4.2 Parity engine
-----------------

Each of the ROWS shifter lanes takes the information sub-block of the
cycle, shifts it cyclically by the base-matrix entry of its row and the
sub-block's column, and adds it into that row's sum. A cyclic shift by
i moves bit (r + i) mod Z to bit r. The engine keeps all m_b row sums
(up to 12 x 81 bits), because the first parity sub-block is their total
and the recursion can start only after it. With ROWS smaller than m_b
the engine runs a second pass over rows ROWS to m_b - 1, reading the
information sub-blocks back from the codeword buffer. The recursion
then produces one parity sub-block per cycle. The 12 base matrices are
held in logic.

4.3 Cycles per codeword
-----------------------

A codeword takes max(k_b, ceil(K / 64)) + (ceil(m_b / ROWS) - 1) x k_b
+ m_b + 2 cycles in the engine. Codewords of one code follow at most
this many cycles apart while the engine sets the pace. The table below
gives the cycles and the coded bits per cycle of each code for the two
allowed values of ROWS.
The codeword buffer emits at most 48 bits per cycle, which bounds the
high-rate codes.

.. table:: Cycles per codeword

   ======= ====== ====== ============= ============= ============== =============
   length  rate   K      ROWS 8 cycles bits/cycle    ROWS 12 cycles bits/cycle
   ======= ====== ====== ============= ============= ============== =============
   648     1/2    324    38            17.1          26             24.9
   648     2/3    432    26            24.9          26             24.9
   648     3/4    486    26            24.9          26             24.9
   648     5/6    540    26            24.9          26             24.9
   1296    1/2    648    38            34.1          26             49.8
   1296    2/3    864    26            49.8          26             49.8
   1296    3/4    972    26            49.8          26             49.8
   1296    5/6    1080   26            49.8          26             49.8
   1944    1/2    972    42            46.3          30             64.8
   1944    2/3    1296   31            62.7          31             62.7
   1944    3/4    1458   31            62.7          31             62.7
   1944    5/6    1620   32            60.8          32             60.8
   ======= ====== ====== ============= ============= ============== =============

ROWS of 9 to 11 still needs two passes at rate 1/2, and ROWS below 8
gives rate 2/3 a second pass, so ROWS is 8 or 12. The value is fixed by
the first synthesis (section 9).

4.4 Codeword buffer
-------------------

The two 64x64 macros stand side by side as one 64 x 128-bit memory with
one sub-block per word. Each codeword has a slot of 32 words (sub-block
j at word j), and the buffer holds two codewords, so the engine writes
one codeword while the emitter reads the other. The single read port
serves the second pass of the engine ahead of the emitter. The emitter
skips the shortened information bits and the punctured parity bits,
repeats from the first coded bit, and packs groups into chunks.

5. Symbol schedule
==================

The banks hold one OFDM symbol per half, and the codeword buffer holds
two codewords. That is too small to park the unfinished codeword of
each of 16 users (16 x 1,944 bits against 8,192), so the schedule is
symbol-major and a codeword that straddles a symbol boundary is encoded
again in the next symbol (interface specification, section 5). lenc_desc
keeps for each user the index of its current codeword and the offset of
the next coded bit in it. For each symbol and each member in ascending
index, it issues the codeword requests and the emit jobs that cover the
user's N_u bits, and a padding job once the user's coded bits are
exhausted. The PPDU ends after the first symbol at whose end every
member is exhausted.

A symbol touches at most two extra codewords per user, one at each end.
The worst symbol of the targets (16 users, one on each stream and 80 MHz
subblock with its 980 tones, 648-bit rate 1/2 at 12 bits per tone)
carries 188,160 bits in 290.4 codewords, which take 11,035 cycles at
ROWS = 8, plus 16 x 2 x 38 = 1,216 cycles of re-encoding, or 12,251
cycles against the 13,440 of one symbol at 14 bits per cycle. At
ROWS = 12 the same symbol takes 8,382 cycles.

6. Parser and tone banks
========================

6.1 Parser
----------

The parser takes one chunk per cycle and sends its groups, with the
destination of each, on one pipelined 48-bit bus along the middle band.
The destination of every group follows from the rules of the interface
specification, section 6.1. Each lane takes the groups of its stream,
so a single-stream user can use all eight groups of s bits per cycle
(48 bits at 12 bits per tone).

6.2 Bank slices
---------------

Bank (s, b) holds stream s and subblock b, eight 16-bit tone slots to a
128-bit word. Half h holds the symbols of the PPDU with t mod 2 = h, at
addresses h x 128 to h x 128 + 127. In each bank the members that hold
its stream and subblock have regions in ascending user order, each
starting at a word boundary. A member with N_sd tones takes ceil(N_sd /
8) words, and the tone with parser index k lies in slot k mod 8 of word
base + floor(k / 8). The regions of one half never exceed 126 words
(980 tones and at most 6 unused slots in each of at most four RUs that
leave unused slots). The slice assembles words from its groups and
writes each word once, with unused slots of a region's last word set
to zero, so no write mask is needed.

6.3 Tone-order reader
---------------------

The reader of each stream walks the data tones of subblocks 0 to 3 in
order, one tone per cycle. For the tone t of a member's RU it computes
the parser index k = (t mod D) x (N_sd / D) + floor(t / D), the inverse
of the tone mapping, and reads word base + floor(k / 8) of the bank.
A tone that no member holds on the stream enters the read-ahead FIFO as
zero without a read. Four tones make one output word.

The reader scans the 16 user records of a subblock and an end marker,
one per cycle, and restarts the scan at subblock 0 for each symbol. It
loses 2 cycles at each change of subblock and up to 23 at each change
of symbol: up to 4 to drain its pipeline and the bank's request
register, and up to 19 to restart the scan, 3 and one for each record
it passes over before the first member of subblock 0 on its stream or
the end marker. While every output is ready and no write waits for its
banks, a full-band symbol therefore takes at most 3,920 + 3 x 2 + 23 =
3,949 cycles, which is below the writer's time at every load that the
throughput targets name.

6.4 Port arbitration and read-ahead
-----------------------------------

Each bank has one port, arbitrated in the slice beside the macro. The
arbiter grants and drives the macro's enable, write enable, address and
write data in the cycle of the request, from registers of the slice. In
the base revision a write always wins, and a read that loses is asked
again in the next cycle. A granted read delivers its tone to the
read-ahead FIFO three cycles after the request (request register,
macro, slot selection), within the four cycles allowed.

The read-ahead FIFO holds 16 tones. The reader requests a read only
while the tones held plus the reads in flight are below 16, so the FIFO
never overflows. Eight tones cover the three cycles of latency and one
output word of four tones at the full output rate, and the other eight
absorb the stalls of lost arbitration while writes take the port.

6.5 Bank halves
---------------

A half changes owner only when it is complete (writer) or fully read
(reader). The writer completes a half at the end of a symbol, after the
last word of every region has been written. The reader of each stream
in use reads the whole half, and a stream that no member holds counts as
having read it at once. The writer starts a symbol in a half only when
every stream in use has read that half.

7. Clocks, resets and modes
===========================

.. table:: Clocks

   ========= ========= ======= ==========================================
   clock     port      period  use
   ========= ========= ======= ==========================================
   clk_core  clk_core  1.0 ns  everything but the register file
   clk_reg   clk_reg   2.0 ns  AXI4-Lite and the register file
   ========= ========= ======= ==========================================

clk_reg is divided from clk_core outside the block and arrives on its
own port, its rising edges aligned with every other rising edge of
clk_core. The two are timed together as synchronous clocks, and every
crossing is a single-cycle path. The two clock ports may differ in
arrival by at most the skew given in the integration notes, which the
constraints add to the uncertainty of the paths between the clocks.

A clk_reg toggle register, sampled in the core, marks the core edges
that are also clk_reg edges. A core event crosses as a level held until
such an edge, and a register command acts in the core exactly once, at
the first such edge after it is written.

lenc_regs drives every AXI output from a register, so that the
interconnect can join the block without a register slice. The write
address and the write data are each held in a register until the other
has arrived, the write acts on the clk_reg edge of the second
handshake, and axi_bvalid rises one cycle later (interface section 8).
The held address is kept decoded as three register selects, and the
held data as the strobe and the two writable bits.

Each reset pin goes through lenc_reset: a two-stage synchronizer of
non-scan flops with asynchronous reset, followed by two plain flops, so
that the domain enters and leaves reset on clock edges and a reset of
one domain never changes a signal of the other domain between its
edges. test_mode holds the synchronizers released. The rest of the
logic resets synchronously, because the kit's scan flops have no
asynchronous reset. Every clock gate's enable includes its domain's
reset, so the synchronous reset always gets clock edges. The
pass-through has no reset.

The modes are func and shift. In shift (scan_en = 1, test_mode = 1)
both clock ports carry the 200 MHz scan clock. The corners are SS for
setup and hold, TT for power and FF for hold.

8. Memories
===========

.. table:: Memories

   =============== ================== ===== =========== =================================
   role            macro              count size (um)   organisation
   =============== ================== ===== =========== =================================
   tone banks      fakeram_256x128    16    16.72 x 84  one per stream and subblock
   codeword buffer fakeregfile_64x64  2     8.36 x 28   side by side as 64 x 128 bits
   =============== ================== ===== =========== =================================

The bank pins are all on one long edge on M4, and the macros block M1
to M4 only. The kit's views are typical only, so every SRAM timing
figure is an estimate and carries a 10% derate. The project writes its
own simulation model of each macro with the pins of its LEF.

9. Sizing
=========

ROWS is 8 or 12 (section 4.3). Cells are counted on the synthesized
netlist without buffers and ties, and of the two values the one whose
count comes nearer 51,000 is taken. The first synthesis chose ROWS = 8
(runs/2026-12-20_synth_rows.rst).

The planned size of about 51,000 cells is corrected to the synthesized
count. The synthesis of commit b64a32d at ROWS = 8 (make synth,
build/flow/synth/lenc.v) holds 65,652 standard cells and the 18 macros.
Without its 81 buffers and ties it holds 65,571 cells. The RTL before
that commit, whose AXI write ready outputs were combinational, gave
65,433 standard cells (sign-off run 9). No function is left out to come
nearer the first estimate, and none is added.

The table below gives the standard cells of the netlist of commit
b64a32d by unit, as scripts/cell_breakdown.py counts them
(make cell-breakdown). An instance whose name begins with a unit's
instance path belongs to that unit. These are the registers and the
instantiated clock gates, shown as named. Synthesis numbers its other
cells, so each of them goes to the unit that most of its loads belong
to, worked back from the registers, and a cell that drives only ports
goes to the unit of its drivers. Logic between two units is therefore
counted with the unit that it feeds.

.. table:: Synthesized cells by unit, ROWS = 8, commit b64a32d

   ========================== ======== ====== ======== =================
   unit                       cells    share  named    buffers and ties
   ========================== ======== ====== ======== =================
   bank slices (16)           20,169   30.7%  4,608    29
   lanes without slices (4)   7,033    10.7%  2,110    2
   stream outputs (4)         1,827    2.8%   536      0
   descriptor unit            8,455    12.9%  3,356    5
   parity engine              13,570   20.7%  1,332    18
   parser                     1,963    3.0%   477      3
   codeword buffer            8,202    12.5%  1,671    21
   ingress                    2,605    4.0%   482      3
   pass-through               1,024    1.6%   512      0
   AXI registers              611      0.9%   116      0
   bank halves and resets     193      0.3%   38       0
   total                      65,652   100%   15,238   81
   ========================== ======== ====== ======== =================

The bank slices and the descriptor unit hold most of the excess over
the first estimate. Each slice keeps two 128-bit word buffers beside
its macro, and the descriptor unit keeps the 16-user table with its
read multiplexer and the descriptor checks.

10. Floorplan
=============

The outline is a rectangle 1.4 times as wide as high at 52%
utilization. The first floorplan took its core from the synthesized
cell area plus a quarter for scan, hold buffers, taps and the clock
tree. The first routed pass held 35,050 um2 of cells, taps and macros,
which at 52% needs 67,404 um2, or a core of 307.2 x 219.4 um at 1.4:1.
With the height rounded to the 2.16 um grid of the bank pins, the core
is frozen at 308.45 x 220.32 um inside a die of 312.77 x 224.64 um. The 16 banks stand in two rows of eight, the north row
flush with the north core edge and the south row with the south edge.
In each row the banks form four facing pairs (MY on the left, R0 on the
right) with a lane channel of about 15 um between their pin edges, and
the pairs stand back to back. Each channel is the lane of one stream,
subblocks 0 and 1 in the north row and 2 and 3 in the south row. The
middle band between the rows carries the parser bus, the stream outputs
and the pass-through registers. The west region holds the registers,
descriptor unit, ingress, parity engine, codeword buffer and parser, in
data-flow order from the west pins towards the middle band. The LLR bus
pins stand over the banks, its wires run on M5 and M7 over the bank
rows, and both register stages sit in the middle band.

10.1 Budgets
------------

The main margins are derived below. Each is checked by the sign-off
run or by the project's own scripts.

.. table:: Budgets

   ============================ ============ ==================================================
   budget                       value        derivation
   ============================ ============ ==================================================
   lane channel                 15 um        two facing bank slices (a trial synthesis of
                                             lenc_lane gave 6,666 cells for four slices and
                                             the reader) and the 2 x 138 bank pins on M4
                                             along 84 um of each pin edge
   middle band                  about 48 um  core height less two bank rows of 84 um, for
                                             the parser bus, the pass-through and the
                                             stream outputs
   SRAM clock lead              35 to 65 ps  the banks' 50 ps of hold less the 8 ps hold
                                             uncertainty, so that few SRAM inputs need
                                             hold buffers; the own clock report holds it
                                             to 0 to 120 ps at every corner (section 13.4)
   port registers               30 ps        off the mean clock arrival, a margin under the
                                             sign-off's bound of 5% of the period (50 ps)
   clock ports                  20 ps        largest difference in arrival between clk_core
                                             and clk_reg, added to the uncertainty of the
                                             paths between the two clocks
   clk_reg to crossing          20 ps        insertion of clk_reg against the clk_core
   registers                                 registers that it exchanges data with
   ============================ ============ ==================================================

10.2 Spare cells
----------------

From release 1.1 the base layout carries spare cells, so that a logic
change found after the masks are made can be done in the metal layers
alone. The ECO revision is made on the base's routed database and
inherits them. The spares stand in clusters. Every cluster holds one
gate of each kind below and one tie-low cell, which holds every spare
input low, and the spare outputs are left open. The clusters beside the
level registers also hold three AND-OR cells at the drive of the gate
that carries the starved bit in the ECO revision, so that the level
compare can be changed without a slower gate (section 12.6). The gates
and the tie cell that every cluster holds are LVT cells (masters with
the suffix _ASAP7_75t_L). The three further cells of the level-register
clusters are SLVT, the fastest, and the spare flops are SDFHx1 in RVT,
as are the other flops.

.. table:: Cells of a spare cluster

   ========= ========== ==============================
   kind      master     clusters
   ========= ========== ==============================
   INV       INVx1      every cluster
   NAND2     NAND2xp5   every cluster
   NOR2      NOR2xp33   every cluster
   AND2      AND2x2     every cluster
   OR2       OR2x2      every cluster
   AOI21     AOI21xp5   every cluster
   OAI21     OAI21xp5   every cluster
   AO21      AO21x1     every cluster
   OA21      OA21x2     every cluster
   AOI22     AOI22xp5   every cluster
   XOR2      XOR2xp5    every cluster
   tie-low   TIELOx1    every cluster
   OA21      OA21x2     level-register clusters, a
                        second one
   AO21      AO21x2     level-register clusters
   AOI21     AOI21x1    level-register clusters
   ========= ========== ==============================

Some clusters also hold a spare scan flop (section 11). Every spare is
named spare_<cluster>_<kind>.

The clusters stand on a grid of at most 35 um pitch over the
standard-cell area. No point of a 35 um square lies farther than half
its diagonal, 24.7 um, from its nearest corner, so every point of the
area lies within about 25 um of a cluster. A grid point that falls on a
macro moves to the nearest free standard-cell site, and a cluster is
added wherever a point of the area is then still farther than that from
every cluster. Further clusters stand where late changes are most
likely: beside each lane's four arbiters and beside its level register
in the middle band, along the parser bus, and in the register file.

The spares come to about 1% of the placed cells, and their share must
not exceed 2%. Run 30 (`make signoff` at commit 32a7ad9) placed 74
clusters: 63 on the grid, none added for reach, 4 beside the lanes'
arbiters, 4 beside their level registers, 2 along the parser bus and
1 in the register file. They hold 932 cells (826 gates, 74 tie cells
and 32 scan flops), 1.19% of the 78,433 cells placed in the base, and
every point of the standard-cell area lies within 24.8 um of a
cluster. By the cells' sizes they take 82 um2, so utilization stays at
52% (51.8% measured) and the outline stays as frozen.

11. Clock tree, power grid and scan
===================================

The clk_core tree starts at the west pin on the middle band, runs a
trunk east along the band, and branches up and down each lane channel
and into the west region. Each SRAM clock pin has a clock gate of its
own (section 13.2), which hangs on the register tree so that the macro
clock arrives early by about the SRAMs' hold time (section 13.4). Each
bank slice has a clock leaf beside the macro pins, enabled by its write
request or read request, which clocks the arbiter's registers.

The grid has M1 and M2 rails, M5 and M6 straps over the whole core
including the banks, and M7 to M9 straps, with the supply pins on M9.
Signals stay on M1 to M7.

Scan replaces every flop but the synchronizers with a scan flop after
the floorplan and stitches 16 chains by location after the first global
placement: 15 on clk_core of equal length and one on clk_reg.

The spare cells of section 10.2 are inserted after the first global
placement, before the scan stitch and the clock tree. A spare scan flop
stands in about one grid cluster in three, in every arbiter and
level-register cluster, and in the register-file cluster. Its data
input is tied low, and its clock comes from an ungated leaf of its
area, on clk_core or, in the register file, on clk_reg. It is stitched
into the nearest chain of its clock like any other flop, and the 15
clk_core chains stay within one flop of each other. A later change can
then make a spare flop functional without touching the clock tree or
the order of the chains.

Spare gates and tie cells are fixed and dont_touch from their insertion
on, so that no stage sizes, buffers or removes them. Spare flops stay
free of dont_touch through the clock tree and hold repair, because the
tree builder must connect their clock pins and hold repair must buffer
their scan inputs, and both stop on a dont_touch instance. They are
protected instead by a list of their names, masters and places, written
when they are fixed after legalization, which each later stage checks
(the same count, master and place). The ECO and metal-only stages
clear dont_touch on exactly the cells whose pins they reconnect.

12. Late change
===============

The late change is built as a second revision of the block. The base
revision keeps the RTL in rtl/ unchanged, so that make rebuilds its
database. The ECO revision's RTL change is the patch eco/rtl.patch,
which make applies to a copy of the tree, and its layout is an ECO
script on the routed base database. Both revisions ship, and each has
its own sign-off configuration. Release 1.1 adds a third revision, made
from the ECO revision in the metal layers alone (section 12.6), with a
sign-off configuration of its own.

12.1 Arbitration
----------------

In the ECO revision a read wins its bank's port while its stream is
starved, and a write that lost is granted in the next cycle. A stream
is starved while its read-ahead level is below 8 tones (two output
words). The level is the register of section 6.4. It counts every tone
allocated in the read-ahead FIFO and not yet sent on, so it includes
the reads waiting in a slice's queue and the reads in flight. The
outcome for one bank in cycle t is given below, with the level's value
in cycle t.

.. table:: Port grant of one bank in the ECO revision

   ==================================== ===============================================
   requests in cycle t                  grant
   ==================================== ===============================================
   write only                           the write
   read only                            the read
   write and read, and the write lost   the write, whatever the level
   in cycle t - 1
   write and read, the write did not    the read, and the write is granted in t + 1
   lose in t - 1, level below 8
   write and read, the write did not    the write
   lose in t - 1, level 8 or more
   ==================================== ===============================================

A write that lost is still requested in the next cycle, because its
word buffer stays pending until it is granted. No write therefore waits
more than one cycle, and a starved stream whose bank is written every
cycle is granted at least every second cycle. A read that loses stays
at the head of the slice's queue and is requested again. As in the base
revision, the grant and the macro's enable, write enable, address and
write data are driven in the cycle of the request, and a granted read
delivers its tone to the read-ahead FIFO three cycles after its request,
within the four cycles allowed. The macro enable is the OR of the two
requests in both revisions.

12.2 RTL change
---------------

The patch changes three modules. lenc_lane compares the level with 8
once per lane and passes the result, read_starved, to the four bank
slices in place of the 5-bit level. lenc_bank_slice hands it to its
arbiter. lenc_bank_arbiter adds one register and the grant logic of the
table below. Every existing register keeps its name.

.. table:: Arbiter signals of the ECO revision

   ============== ============================================================
   signal         function
   ============== ============================================================
   read_wins      read_request and read_starved and not write_waited
   write_grant    write_request and not read_wins
   read_grant     read_request and not write_grant
   write_waited   register, next value write_request and not write_grant,
                  0 in reset
   ============== ============================================================

Every consumer of the port in the slice reads a grant: the pending
bits, the write pointer, the write counter, the bus hold, the read
queue, return_valid and the granted tag. None reads a request where it
means a grant, so the slice's own logic is not changed.

write_waited is clocked by the arbiter's clock leaf, whose enable is
write_request or read_request or rst. The register changes only in
three kinds of cycle. It is set in a cycle with a write request. It is
cleared in the next cycle, in which the write that lost is requested
again, because its pending bit is cleared, and the write pointer moves,
only on a grant. It is cleared by the reset, which is part of the
enable. In every other cycle it holds 0 and its next value is 0, so the
gated leaf gives the function of a free-running clock.

The ports keep their function, so the base testbench applies to the
ECO revision unchanged. Its 12 runs passed on the patched RTL in the
sign-off bench check on a copy of the tree at commit a25dd42 with the
patch applied, with the workload figures of the base revision's run 9
(16.98 and 16.39 bits per cycle).

12.3 Level compare
------------------

The level is one register per lane, next to the read-ahead FIFO. The
compare is made once beside it, and its one-bit result is carried to
the four arbiters with counted repeaters, so no lane carries the 5-bit
level to its banks. In the routed base layout the four arbiters of a
lane stand within 27 um of each other in the middle band, and the level
register stands 12 to 118 um from them (Manhattan distance), lane 0
farthest and lane 3 nearest. The nets from each lane's tone reader to its four read queues
(offer_address[0] and offer_slot[0]) carry 1 to 3 buffers each in that
layout, 6 in the four lanes, which sets the repeater estimate below.

12.4 Instance budget
--------------------

The budget is derived from the synthesized and the routed netlists of
the base revision at commit a517eed, whose tone-bank RTL is that of run
9. In each slice the write request (pending[write_pointer]) was traced
from the pending and write_pointer registers. The counts per slice are
given below for the synthesized netlist, as the range over the 16
slices and the total. The routed netlist gives the same counts within
one pin, with 8 to 13 gates in the first row because of the buffers
that the layout added.

.. table:: Readers of the write request in the base netlist

   ========================================================= ========= =====
   item                                                      per slice total
   ========================================================= ========= =====
   gates that are functions of pending and write_pointer     5 to 8    99
   alone, the write request and its complement among them
   pins on the write request and its complement              20 to 24  349
   pins that keep the request function (leaf enable,         1 to 2    30
   macro enable)
   pins that must move to the write grant                    19 to 22  319
   cells holding those pins                                  11 to 13  186
   cells that fold the request from pending and              3 to 4    54
   write_pointer directly
   ========================================================= ========= =====

The pins that move are the macro's write enable, the eight gates of the
address multiplexer with both polarities, the write pointer, the write
counter and the read grant. The folded cells are the next states of the
two pending bits and of the bus hold, in which synthesis merged the
write grant with the pending bits, as the base allows. The ECO
therefore edits every cone that reads a grant, and gives the new write
grant and its complement drivers of their own. The base request net
keeps only the leaf enable, the macro enable and the two new gates
that read it.

The instances added are estimated below from those counts.

.. table:: ECO instance budget

   =========================================== ========= ==========
   item                                        per bank  total
   =========================================== ========= ==========
   write_waited (scan flop)                    1         16
   read_wins, write grant and its complement   3         48
   next state of write_waited                  1         16
   drivers of the write-grant nets             1 to 2    16 to 32
   folded pending and hold cones               3 to 5    48 to 80
   level compare, one per lane                           4
   repeaters of read_starved                             4 to 12
   total before hold repair                              152 to 208
   =========================================== ========= ==========

The ECO thus adds about 150 to 210 instances before hold repair,
against the limit of 300, which leaves at least 92 for hold repair.
The figures count the edits that a minimal patch needs. A patch that
copies the synthesized gates of each changed cone can need more, and
the disturbance goal of the ECO's sign-off decides.

12.5 ECO layout
---------------

The new gates are placed beside the arbiter that they serve. Each new
flop joins its bank slice's arbiter leaf (section 11) and its nearest
scan chain. The chain boundaries are then moved by rewiring the scan
connection of boundary flops, which adds no instance, until the 15
clk_core chains are again within one flop of each other. The macros,
pins, power grid and clock tree stay as in the base. The ECO database
must be proved equivalent to the patched RTL and meet the targets of
the base revision. The proof has two steps: the ECO's synthesized
netlist against the patched RTL, and the routed ECO netlist against
that netlist. The routed netlist comes from the base's synthesis,
which puts equal enables, such as those of the lanes' input registers,
onto other clock gates than the ECO's synthesis does, and a proof
between the two netlists as they are ends without an answer (runs 35
and 36). The second step therefore compares copies of both netlists in
which each clock gate that drives flip-flops alone is read as their
load enable (scripts/gates_as_enables.py): such a flip-flop moves to
the gate's clock and takes (ENA | SE) ? D : Q, and its scan input the
same choice. The copy takes the gates' enable timing for granted, which
the sign-off's timing checks. The metal-only revision is proved the
same way. The sign-off's own equivalence check of each revision
compares the routed and synthesized netlists as they are.

12.6 Metal-only revision
------------------------

The metal-only revision moves the threshold of the ECO arbitration. A
read wins its bank's port while its stream holds fewer than 12 tones
(three output words) read ahead, in place of 8. The rest of section
12.1 holds unchanged, so a write that lost is granted in the next
cycle whatever the level.

Its RTL change is a second patch, eco/metal.patch, which make applies
after eco/rtl.patch to a copy of the tree. In the RTL it changes only
the compare in lenc_lane.

Its layout is made by a stage on the ECO revision's routed database
that uses spare cells and existing cells only. Connections are remade
on M1 to M7, and no cell is added, moved, removed or resized. Fill
stays in place, so the ECO revision's edit stage, which removes the
fillers, is not reused, and the finish stage, which places them again
after the ECO, runs with the fill kept and places none. A cell that is
taken out of the logic keeps its place, and every one of its inputs is
tied.

The level has 5 bits, so a level below 12 is not level[4] and either
not level[3] or not level[2]. The compare is made once per lane beside
the level register (section 12.3), and the change takes one gate per
lane, as given below.

.. table:: Level compare of one lane

   ============ ============= ====================================================
   revision     read_starved  gate
   ============ ============= ====================================================
   ECO          level < 8     AND2 of not level[4] and not level[3]
   metal-only   level < 12    OA21 spare of the level-register cluster, not
                              level[4] and (not level[3] or not level[2])
   ============ ============= ====================================================

The OA21 takes the place of the AND2, which is taken out of the logic,
so the starved bit passes through no more stages than in the ECO
revision.

The metal-only revision has its own sign-off configuration,
signoff/lenc_metal.toml. Its frozen table keeps the base layers, ports,
pins, pin order, outline and clock tree of the ECO revision's routed
layout, and the revision must meet every target of the base revision.

12.7 Setup margin of the starved bit
------------------------------------

The starved bit runs from the level register through the compare and
its repeaters, 12 to 118 um to the four arbiters, and through the write
grant to the macro's enable and address pins, whose clock arrives 35
to 65 ps early by plan (section 10.1; 15 to 90 ps at SS in release 2.0,
section 13.4). In release 1.0 the ECO revision closed
these paths by repair alone. In the metal-only revision no cell may be
sized or buffered, so a path that the change slows could not be mended
there. The ECO revision of release 1.1 is therefore closed with at
least 50 ps of setup slack at SS on every path through read_starved.
That is the margin of one more small two-input stage, which adds 25 to
40 ps at SS before wiring (design review, section 5), so it also covers
the OA21's own delay and new wires in place of the AND2. The worst
setup slack at SS through read_starved on the routed ECO layout is
stated before the metal-only change is designed, and the worst paths
through read_starved (setup at SS, hold at FF) are reported again on
the metal-only layout.

13. Power
=========

Power is the sign-off's power_mw: the final netlist with its extracted
parasitics at TT, in functional mode, with the activity of every pin
from the testbench's workload run over the whole run, plus a fixed
share that the limits add to each macro instance (3 mW for a tone
bank, 1 mW for a codeword-buffer macro). The limit is 100 mW.

13.1 Release 1.1 by unit and kind
---------------------------------

Release 1.1 drew 127.6 mW. The table below splits it by unit and kind,
from the base layout's instance power and activity of sign-off run 31
(scripts/power_table.py). The netlist keeps unit names on registers
and macros only: synthesis flattens the logic, the tree builder and
repair add their cells at the top, and the clock gates that synthesis
inserts are named at the top too, so the logic, the clock tree and its
gates, and the port and repair buffers stand in one row. "Macro clock
pins" is the macros' internal power, which the kit's views put
entirely on the clock pins (1.345 pJ on every clock edge, whether the
port is used or not); "Registers" is the internal and switching power
of the flops, their clock pins included.

.. table:: Power of release 1.1 in mW at TT (sign-off run 31, base)

   =================================== ===== ===== ===== ===== ========= ===== ===== ======
   unit                                fixed macro macro tree  registers logic cell  total
                                       share clock other gates                 leak.
   =================================== ===== ===== ===== ===== ========= ===== ===== ======
   tone lanes (4)                      48.00 43.05 2.09  0.01  1.92      0.00  0.00  95.07
   codeword buffer and emitter         2.00  10.76 0.27  0.01  1.89      0.00  0.00  14.93
   parity engine                       0     0     0     0.02  0.71      0.00  0.00  0.72
   descriptor table                    0     0     0     0.00  0.66      0.00  0.00  0.66
   stream parser                       0     0     0     0.00  0.41      0.00  0.00  0.41
   ingress                             0     0     0     0.00  0.32      0.00  0.00  0.33
   stream outputs (4)                  0     0     0     0.00  0.66      0.00  0.00  0.66
   LLR pass-through                    0     0     0     0.00  1.17      0.00  0.00  1.17
   register file                       0     0     0     0.00  0.12      0.00  0.00  0.12
   halves, resets                      0     0     0     0.00  0.04      0.00  0.00  0.04
   top level: logic, tree, gates,      0     0     0     8.86  0.04      4.54  0.07  13.51
   port and repair buffers
   total                               50.00 53.81 2.36  8.91  7.93      4.54  0.07  127.62
   =================================== ===== ===== ===== ===== ========= ===== ===== ======

"Macro other" is the switching power of the macro pins and the
macros' leakage (0.13 mW each). Every tone bank has its enable high in
8.7% of the workload's cycles, and the codeword buffer's read and
write enables are high in 83.3% and 56.3% of them; every macro clock
pin still had an edge in every cycle. The macros' clock pins are
therefore the one large share that gating can recover: about 39 mW
from the banks and 3 mW from the codeword buffer at these rates.

Among the registers, 4,641 flops saw a clock edge in every cycle, and
3,532 of them changed in at most one cycle in ten. By power the groups
are the emitter's piece queue (9 entries of 98 bits, 882 flops, 855 of
them holding, 1.08 mW), the LLR pass-through (512 flops, 1.17 mW,
which has no valid and loads in every cycle), the descriptor table's
user records (16 records of 26 bits, 416 flops, 0.49 mW, on a gate
shared with the progress words that change in most cycles), and the
stream outputs' data and skid registers (512 flops, 0.63 mW in all,
0.16 mW a stream). Every other group is under 0.25 mW.

13.2 Macro clock gates
----------------------

Each of the 20 macro clock pins has a clock gate of its own behind
lenc_clock_gate, with its test enable on scan_en, so that in scan shift
every macro clock runs as before. No gate is enabled by a grant: in the
ECO and metal-only revisions the starved bit reaches the grant, and a
gate enable on that cone would take its required time a gate setup
earlier and eat the margin that the metal-only change needs (section
12.7).

.. table:: Macro clock gates

   ======================== ===== ================================== ==========================================
   gate                     count enable                             why every needed edge is there
   ======================== ===== ================================== ==========================================
   lenc_sram_tone           16    the slice's write request          The macro enable is the OR of the two
   u_gate_macro                   (pending[write_pointer]) or its    grants, which in both revisions equals
                                  read request (head_valid), both    the OR of the two requests: a write that
                                  registered, or the core reset      loses to a starved read is requested
                                                                     again in the next cycle, and a read that
                                                                     loses to a write stays at the head of
                                                                     its queue and is requested again, so each
                                                                     cycle with the macro enable high has its
                                                                     edge.
   lenc_sram_cw             2     the registered read enable         The gate's enable is the macro's own
   u_gate_read_low/high           (read_enable) or the core reset    enable pin, so every read has its edge.
   lenc_sram_cw             2     the registered write enable        The same for writes.
   u_gate_write_low/high          (write_enable) or the core reset
   ======================== ===== ================================== ==========================================

A macro without an edge keeps its outputs. The slot selection of a
bank slice samples the read word only in the cycle after a granted
read (return_valid), and the emitter and the parity engine sample the
codeword buffer only in the cycle after a read, so the ports see the
same data as with an ungated clock. In the first cycle after each reset
every request and enable register is 0, so no macro needs an edge; the
reset term of each enable keeps the rule of section 7 that every gate
of the block gets edges during its domain's reset. In scan shift
scan_en opens every gate. In scan capture each gate follows its
functional enable, which comes from scan flops, so a macro is clocked
in capture exactly when its enable pin is high.

13.3 Register gates
-------------------

The register groups of more than 0.4 mW that hold in most cycles get
gates of their own:

- The emitter's piece queue: one gate per entry (9), enabled by that
  entry's load (entry_load) or the core reset. The entry's flops load
  in exactly the cycles that they loaded before under the same enable.
- The descriptor table's user records: one gate for the 16 records,
  enabled by a descriptor entry (entry_valid) or the core reset. A
  record changes only on a reset, on its own selection, which implies
  entry_valid, or when an open entry clears its member bit, which also
  comes with entry_valid.

The LLR pass-through has no valid and loads in every cycle, and the
spare flops stay on ungated leaves (section 11). The stream outputs'
data and skid registers (0.16 mW a stream) and the smaller groups are
left on their clocks: each of them is a port register or under 0.25 mW,
and a gate adds a branch to a tree whose skew is within a few ps of
its limit (section 13.5).

13.4 Macro clocks on the tree
-----------------------------

The tree builder would take the 20 gate clock pins as sinks at the far
ends of the tree, a gate delay late, and the macro inputs would then
need hold buffers. So the clock tree stage (flow/cts.tcl) finds each
gate that drives a macro pin, takes its clock input off the port's net
before the tree is built, and fails unless it finds all 20. After the
tree is built, each gate stands beside its macro pin, is sized up to
ICGx2 of low threshold for these 20 instances alone, and drives the
pin through a buffer of the tree's kind, since an ICGx1 at a macro
clock pin gives far more slew than the 60 ps that the limits allow.
The gate's clock input is fed by a buffer beside the driver of a tree
net, which carries the wire to the gate, so that the tree net sees one
buffer input and no long wire; a wire longer than 110 um gets
repeaters of the same size, so that the gate's clock pin keeps its slew
within the 60 ps allowed at TT. The tree net is the one that brings
the macro clock, feed buffer, gate and pin buffer counted, nearest
50 ps before the registers' mean arrival at SS, out of the nets within
200 um, or within 320 um where none of those comes within 15 ps; a net
feeds at most eight gates, and the gates with the fewest suitable nets
choose first.

The own clock report (scripts/clock_report.tcl) checks that each of
the 20 macro clock pins is driven by a buffer with a gate ahead of it,
that each macro clock leads its registers' mean by 0 to 120 ps at every
corner, and it counts the macro inputs that a hold buffer drives. A
macro clock behind its registers would need hold buffers on most of its
inputs; a lead takes that much of the cycle from every path into the
macro, and 120 ps is the largest lead of release 1.1 (111.9 ps at SS in
run 31's layout) rounded up, with which every such path met its setup.

13.5 Release 2.0 by unit and kind
---------------------------------

The table below gives the power of release 2.0's base in the same way,
from its sign-off in run 36 (81.8 mW at TT, the same figure as the
sign-off's power check on run 35's equal layout). Each tone bank has a
clock edge in 8.8% of the workload's cycles and its enable high in
8.7% (the core reset adds the rest), the codeword buffer's read clocks
in 83.3% and its write clocks in 56.3%.

.. table:: Power of release 2.0 in mW at TT (sign-off run 36, base)

   =================================== ===== ===== ===== ===== ========= ===== ===== ======
   unit                                fixed macro macro tree  registers logic cell  total
                                       share clock other gates                 leak.
   =================================== ===== ===== ===== ===== ========= ===== ===== ======
   tone lanes (4)                      48.00 3.78  2.08  0.03  1.91      0.00  0.00  55.82
   codeword buffer and emitter         2.00  7.51  0.28  0.04  0.91      0.00  0.00  10.74
   parity engine                       0     0     0     0.01  0.71      0.00  0.00  0.72
   descriptor table                    0     0     0     0.00  0.17      0.00  0.00  0.18
   stream parser                       0     0     0     0.00  0.41      0.00  0.00  0.41
   ingress                             0     0     0     0.00  0.32      0.00  0.00  0.33
   stream outputs (4)                  0     0     0     0.00  0.66      0.00  0.00  0.66
   LLR pass-through                    0     0     0     0.00  1.12      0.00  0.00  1.12
   register file                       0     0     0     0.00  0.12      0.00  0.00  0.12
   halves, resets                      0     0     0     0.00  0.04      0.00  0.00  0.04
   top level: logic, tree, gates,      0     0     0     7.11  0.04      4.45  0.05  11.64
   port and repair buffers
   total                               50.00 11.30 2.36  7.19  6.42      4.45  0.05  81.77
   =================================== ===== ===== ===== ===== ========= ===== ===== ======

Against release 1.1 the macro clock pins fall from 53.8 to 11.3 mW, the
clock tree and gates from 8.9 to 7.2 mW (by the instance tables, the
tree's buffers from 6.6 to 5.0 mW and synthesis's clock gates from 1.7
to 1.5 mW, while the buffers of the macro clocks rise from 0.4 to
0.5 mW), and the registers from 7.9 to 6.4 mW, in the codeword buffer
and emitter from 1.9 to 0.9 mW and in the descriptor table from 0.7 to
0.2 mW. The fixed share
of 50 mW is now 61% of the total. With every tone reader at its full
rate a bank would be clocked in at most about 25% of the cycles, which
the plan estimates at about 94 mW; section 13.6 estimates it from RTL
activity at 89.1 mW.

In run 36 the macro clocks of the routed base lead their registers'
mean by 14.7 to 87.3 ps at SS and 11.7 to 53.0 ps at FF (own clock
report), 762 macro inputs are driven by a hold buffer against 769 in
release 1.1, the own clk_core skew is 28.1 ps against 46.9 ps, and the
sign-off's clock-pin slew at TT is at most 36.2 ps.

13.6 Every tone reader at its full rate
---------------------------------------

The power goal is measured on the locked workload, whose tones of 12
bits let each stream's reader read a tone in about one cycle of three.
For the integration's supply and IR budgets, ``make power-estimate``
(scripts/power_estimate.py, after ``make signoff``) estimates the power
at TT of each revision in a case in which each reader reads a tone in
every cycle: case
fullrate of model/make_cases.py, the workload's two PPDUs with the same
codes and codeword counts but tones of four bits. The bench's workload
test runs both cases on the revision's sources (the patched copies for
the ECO and metal-only revisions) in the four-state simulator, inside the macro
clock gate monitor, with a VCD dump, each from a folder whose
tests/cases/workload holds the case. The estimate starts from the
sign-off's instance power of the revision on the workload and scales:

- the macros' internal power, which is their clock-pin power, by each
  macro's clock edges in the two runs (the gate monitor's counts), and
  their pin switching by the same ratio, their leakage not;
- the registers of each unit by the ratio of the unit's RTL bit
  toggles per cycle in the two dumps, and the logic, which synthesis
  flattens into the top level, by the ratio over the whole design;
- nothing else: clock tree and gates, cell leakage and the fixed share
  stay as measured.

It fails unless the workload run passes, the full-rate run fails at most
the bench's two throughput bars (set for tones of 12 bits), the gate
monitor passes and reports all 20 macro clock pins in both runs, and
each dump holds the design's signals. For the base, run 41 (runs record
of release 2.0, section 12) gave:

.. table:: Power in mW at TT of the base, workload (sign-off run 37) and full rate (estimate, run 41)

   =================================== ======== =========
   kind                                workload full rate
   =================================== ======== =========
   macro fixed share                   50.00    50.00
   macro clock pins                    11.30    17.01
   other macro pins, macro leakage     2.36     2.39
   clock tree and gates                7.19     7.19
   registers                           6.42     7.46
   logic                               4.45     5.04
   cell leakage                        0.05     0.05
   total                               81.77    89.14
   =================================== ======== =========

Each bank has a clock edge in 23.4% of the full-rate run's cycles
against 8.8%, while the codeword buffer's read and write clocks fall to
75.8% and 53.0% from 83.3% and 56.3%, since the readers hold the
encoder to 15.45 coded bits per cycle for one user and 13.61 for 16.
Those rates fail the bench's bars of 16 and 14, which are set for tones
of 12 bits; four streams of tones of four bits need a third of the 14
bits per cycle that tones of 12 bits need.
The registers' figure is high, since their clock-pin share does not
grow with the data; the tree's gated branches, which may clock more,
were not scaled; and other bits per tone were not run. The ECO and
metal-only revisions gave the same clock shares and toggle ratios, and
89.15 mW from their sign-off's 81.78 mW.
