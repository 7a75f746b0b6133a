..
   ===========================================================================
   integration.rst : integration notes for chip assembly
   ===========================================================================

================================
Moers-LENC integration notes
================================

1. Block and revisions
======================

One ``lenc`` serves the 6 GHz radio. The block is one flat hard macro of
312.768 x 224.64 um with its signal pins on M4 to M7 and its supply
pins on M9. It ships in three revisions, which differ only in how a
tone bank's port is shared between the parser's writes and the stream
readers. The table below lists them.

.. table:: Revisions

   ========= ========================= ===============================================
   revision  source                    bank port arbitration
   ========= ========================= ===============================================
   base      rtl/ as committed         a write wins the port, and the read waits
   ECO       rtl/ with eco/rtl.patch,  a read wins when its stream holds fewer than
             built by a script on the  eight tones (two output words) read ahead,
             routed base database      counting reads in flight, and the losing write
                                       is granted in the next cycle
   metal-    the ECO's sources with    as the ECO revision, with twelve tones (three
   only      eco/metal.patch, built    output words) in place of eight
             by a script on the
             routed ECO database in
             the metal layers alone
   ========= ========================= ===============================================

All three revisions have the same pins, in name, width, direction,
layer and position, and the same power grid and clock tree, and the
metal-only revision has the ECO revision's cells in the same places.
They deliver the same words in the same order on every stream and take
the same requests and words on din_req and din, so they differ at the
ports only in the cycles in which transfers complete. In the ECO
revision a stream that runs short of read-ahead is read before the
parser writes, so its words keep coming while a bank is being filled.
A bank write can then wait a cycle, which can hold the parser and,
behind it, the ingress, so din_ready and din_req_valid can be low in
cycles in which the base revision has them high. The metal-only
revision counts a stream as short one word earlier, so such cycles come
more often. The base and ECO revisions need front-end FIFOs of
different depth, and the metal-only revision that of the ECO revision
(section 7).

1.1 Spare cells
---------------

From release 1.1 the base layout holds 74 clusters of spare cells
(doc/spec.rst, section 10.2), which the ECO revision keeps unused and
the metal-only revision uses in four places. They change what chip
integration sees in these ways:

* The 32 spare scan flops stand in the scan chains, so the 15 clk_core
  chains of the base hold 1,013 flops each, and chain 15 on clk_reg
  holds 50. Their data inputs are tied low, so a chain shifts them like
  any other flop, and after a capture they hold 0.
* Each spare flop is clocked from the nearest ungated leaf of its
  clock, so it loads the clock tree and toggles with it.
* The spares are 932 cells (826 gates, 74 tie cells and 32 flops). The
  base places 78,433 cells in run 30 against 76,863 in release 1.0,
  and the rest of the difference is repair and clock buffers. Only the
  flops and their clock wires add to the switching power, and the
  gates leak. The sign-off power of the base at TT is 127.6 mW in run
  30 against 128.0 mW in release 1.0 (run 23): the spares' share is
  smaller than the difference between the two clock trees.
* The ECO revision's chains are rebalanced to 1,014 or 1,015 flops
  with its 16 new flops, and the metal-only revision keeps them.

1.2 Macro clock gates
---------------------

From release 2.0 each of the 20 macro clock pins is behind a clock gate
of its own, open in the cycles in which its port is requested and
during the core reset (doc/spec.rst, section 13). Chip integration sees
this in these ways:

* Power at TT on the testbench's workload falls from 127.6 mW (release
  1.1, sign-off run 30) to the figure of the README's table, most of it
  the macros' fixed share of 50 mW that the limits add.
* Power now follows the tone traffic. With every tone reader at its
  full rate (tones of four bits, each bank clocked in 23.4% of cycles)
  it is estimated at 89.1 mW at TT from RTL activity (89.2 mW in the
  ECO and metal-only revisions), against 81.8 mW on the workload
  (doc/spec.rst, section 13.6, run 41). That figure is
  an estimate and no sign-off figure; a supply budget should take it,
  not the workload's, as the block's ceiling in function. The IR drop
  of section 9 was computed at the workload's power only.
* scan_en opens every macro clock gate, so in scan shift every macro
  is clocked in every cycle as before; a capture cycle clocks a macro
  only where its scan-loaded enable is high.
* A macro that is not requested keeps its last read word on its
  outputs. No port shows it, since the block samples a read word only
  in the cycle after a read.
* The ports, their budgets and the timing models keep their names and
  arcs; the models are written from the new layouts.

2. Pins
=======

The pin sides are given below.

.. table:: Pin sides

   ======== ================================================================
   edge     pins
   ======== ================================================================
   west     clocks, resets, din_*, desc_*, axi_*, scan_*, test_mode
   east     stream0_* to stream3_*
   north    llr_in, over the bank rows
   south    llr_out, in the same bit order as llr_in
   ======== ================================================================

doc/pin_order.csv lists every pin shape with its direction, edge, layer,
order along the edge (west to east on the north and south edges, south
to north on the west and east edges) and centre in um. It is generated
by scripts/pin_order.py from the routed DEF (make pin-order), and make
handoff fails when a revision's pins differ from it. The routed base
layout of commit b64a32d has 1,135 pins in 1,163 shapes, as listed
below.

.. table:: Pin shapes of the routed base layout (make handoff, commit b64a32d)

   ========== ======= ============= ========================================
   edge       shapes  layers        pins
   ========== ======= ============= ========================================
   west       357     M4, M6        clocks, resets, din, desc, AXI, scan,
                                    test_mode
   north      256     M5, M7        llr_in
   east       264     M4, M6        stream0 to stream3
   south      256     M5, M7        llr_out
   core area  30      M9            15 VDD and 15 VSS straps
   ========== ======= ============= ========================================

The supply pins are M9 straps 1.6 um wide over the whole core height,
21.6 um apart on each net. VSS straps are centred at x = 4.16 + 21.6 k um
and VDD straps at x = 7.36 + 21.6 k um, for k = 0 to 14.

3. Clocks
=========

clk_core runs at 1.0 GHz. clk_reg runs at 500 MHz and must be divided
by two from clk_core outside the block, with its rising edges aligned
with every other rising edge of clk_core. The two clocks are timed as
synchronous inside the block.

The arrivals at the clk_core and clk_reg pins may differ by at most
20 ps. The block's functional constraints add this skew to the
uncertainty of every path between the two clocks. Chip timing must hold
the bound, because the timing model has no arc for a path between two
internal registers.

4. Resets
=========

rst_core_n and rst_reg_n are asynchronous and active low, and each is
synchronized inside the block to its own clock. A domain enters reset
on the third rising edge of its clock after its pin falls and leaves it
on the third rising edge after the pin rises. Each pin must stay low for
at least four cycles of its clock with the clock running, and high for
at least four cycles before it falls again.

No port of a domain completes a transfer while that domain is in reset,
and in the first cycle after the domain leaves reset its ports accept
transfers as in any other cycle. At power-up the neighbours must ignore
the block's handshake outputs until both resets have been held for four
cycles, because the reset flops take those cycles to reach a known
state.

A reset of the core alone discards the PPDU in flight and every
outstanding codeword request. Upstream must then drop its own copies of
those requests and restart with new descriptors. A reset of the
register domain alone returns CTRL, ERROR and the AXI channels to their
reset values, while the core continues with CTRL.ENABLE taken as 1. The
pass-through keeps running through either reset. The interface
specification (section 10) gives the full effect of each reset.

5. Codeword requests
====================

The block asks for information bits one codeword at a time on the
din_req handshake and encodes symbol by symbol. Each handshake of
din_req_valid and din_req_ready asks for exactly one copy of codeword
din_req_codeword of user din_req_user. din_req_valid is held with a
stable payload until the handshake and is low while the core is in
reset. Upstream must meet the conditions below.

* It answers the requests in the order of their handshakes. The block
  may make further requests before the data of earlier ones has
  arrived.
* It answers each request with the codeword's K - shrt_c information
  bits in ceil((K - shrt_c) / 64) words on din_data, first bit in bit 0,
  each codeword starting in a new word.
* It sends no word of a request before that request's handshake.
* It tags every word with the user of its request on din_user. A word
  with a wrong tag is used as if it were correct, and ERROR.DIN_USER is
  set.
* It keeps the information bits of the unfinished codeword of every
  user (up to 16 x 1,620 bits), because a codeword that straddles a
  symbol boundary is requested again in the next symbol. The same
  codeword can therefore be requested in two consecutive handshakes.

6. Descriptors
==============

The descriptors of a PPDU are accepted only after the previous PPDU has
left the stream outputs. The transmit front end should therefore expect
a gap of about one symbol time between PPDUs that follow each other
closely.

7. Stream outputs
=================

Each stream in use delivers 980 words per symbol. A stream that a front
end keeps not ready stops the other streams after at most one further
symbol, because the bank halves are shared. A stream that no user of
the PPDU holds delivers nothing for that PPDU.

The transmit front end takes each stream through an input FIFO whose
depth depends on the revision, as derived in the interface
specification (section 6.5) for a front end that takes a stream at the
real-time rate of one word per 13.7 cycles.

.. table:: Input FIFO of the front end per stream

   ========= ======== ======================================================
   revision  depth    set by
   ========= ======== ======================================================
   base      8 words  up to 126 cycles of writes on the bank being read,
                      in which the stream gets no tone from that bank
   ECO       2 words  the front end's own ready register, for a front end
                      that takes at most one word per 10 cycles
   metal-    2 words  as the ECO revision, since a stream is starved from
   only               three words down
   ========= ======== ======================================================

8. Hand-off views
=================

make handoff writes one folder for each revision, build/handoff/base/,
build/handoff/eco/ and build/handoff/metal/, and fails when a file is
missing. The files of
each folder are listed below.

.. table:: Hand-off folder of one revision

   =================== ==============================================================
   file                content
   =================== ==============================================================
   lenc.def            routed layout, the exchange format for other tools
   lenc.odb            routed database, readable by the router that wrote it
   lenc.gds            layout with the cells' own layouts merged, macros as empty
                       cells
   lenc.lef            abstract, with pins and obstructions
   lenc.v              routed netlist without fillers and taps
   lenc.spef           parasitics extracted with the kit's one set of rules
   lenc_SS.lib         timing model at SS (0.63 V, 100 C)
   lenc_TT.lib         timing model at TT (0.70 V, 25 C)
   lenc_FF.lib         timing model at FF (0.77 V, 0 C)
   lenc_func.sdc       functional-mode constraints of the block
   lenc_shift.sdc      scan-shift constraints of the block
   lenc_views.sdc      the functional constraints from which the models were written
   pin_order.csv       pin table of the revision
   SHA256SUMS          checksums of the files above
   =================== ==============================================================

8.1 Timing models
-----------------

Each model is written in a session that loads its own corner alone,
because a session with several corners gave the fast model the slow
corner's minimum period (961.8 ps against 521.6 ps, on the routed base
layout of commit b64a32d with SS and FF loaded). Use SS for setup,
FF for hold and TT for typical timing. The models are of the functional
mode (test_mode and scan_en at 0) and are referenced to the clock pins,
so the block's clock insertion is inside every arc. Clock-to-output
arcs carry an early and a late table, the early ones marked by an
sdf_cond.

The models are written from the functional constraints without their
set_driving_cell lines, so no port driver is counted into an arc.
The chip's SDC supplies the clocks (clk_core at 1.0 GHz and clk_reg
divided by two from it), their uncertainty, the drivers or input
transitions of the block's inputs and the loads of its outputs, and it
holds the 20 ps bound between the two clock pins (section 3). The block
was closed with the external delays of its functional constraints, which
leave the chip 400 ps of each cycle outside the block for din, desc and
the stream outputs, 550 ps for the pass-through and 900 ps for
AXI4-Lite.

The block's two SDC files take their port budgets from the mean clock
arrival of the routed tree through the sign-off command's SDC helper, so
they run only where that command is installed. Chip timing uses the
models, or the netlist with its SPEF where the chip is timed flat.

make handoff checks the three models against each other. Every
clock-to-output and clock insertion arc and the minimum period must be
longer at SS than at TT and longer at TT than at FF, and each model must
carry its own corner's name and supply. The figures below come from
make handoff in run 36 (`make signoff` in a clean clone at commit
a17e9aa), where 2,374 arcs and periods of each revision were compared
and all were in order. Delays are read at the smallest input transition
and load of each table.

.. table:: Timing model figures (make handoff, run 36)

   ======================================= ========== ========= ========= =========
   figure                                  revision   SS        TT        FF
   ======================================= ========== ========= ========= =========
   clk_core to stream0_data[0], late rise  base       461.67    329.94    257.07
                                           ECO        461.58    329.89    257.02
                                           metal-only 461.59    329.90    257.03
   clk_core insertion, rise, min to max    base       197 - 309 150 - 234 124 - 193
                                           ECO        198 - 309 151 - 234 125 - 193
                                           metal-only 197 - 310 151 - 234 125 - 193
   clk_reg insertion, rise, min to max     base       289 - 302 220 - 229 180 - 187
                                           ECO        289 - 302 220 - 229 180 - 187
                                           metal-only 289 - 302 220 - 229 180 - 187
   clk_core minimum period                 base       936.30    660.01    512.28
                                           ECO        946.98    660.01    512.28
                                           metal-only 941.42    660.01    512.28
   ======================================= ========== ========= ========= =========

Against release 1.1 (run 30) the clock-to-output is 14 ps shorter at
SS and the clk_core insertion 27 ps shorter at its latest, because the
clock tree of release 2.0 reaches its registers earlier: clk_core's
mean arrival at SS is 307.0 ps in run 36 against 319.3 ps in run 30, by
the own clock report, and its earliest arrival is 14 ps later.

All figures are in ps. The FF model's clock-to-output is the fast
corner's (257 ps against 462 ps at SS), since each model is written in
a session with its own corner alone.

9. Static IR drop
=================

The specification allows 3% of the supply per rail. The block is one
flat level, so this limit is the block's own drop from its supply pins
on M9 to every cell and macro pin. The drop of the chip's grid down to
those pins comes on top of it and is budgeted at chip level.

The sign-off check feeds each rail at the block's M9 supply pins as
ideal sources, since signoff/lenc.toml gives no [power] sources. These
are the 15 straps of each net of section 2, which flow/pdn.tcl makes the
block pins (define_pdn_grid -pins M9). The power is that of the
sign-off workload on the routed netlist at TT, 128.0 mW, with 3 mW for
each tone bank and 1 mW for each codeword-buffer macro. The results are
listed below. They come from the ir check of the base's sign-off in run
23 (on the layout that `make signoff` built at commit 78ab9b6 in run
22), and the worst standard cells from the voltage files that the check
wrote, filler cells left out. The ECO revision's sign-off (run 22) gave
the same worst drops on both rails. With the spare cells of release 1.1
the base's sign-off in run 30 read 19.9 mV (2.84%) on VDD and 17.6 mV
(2.51%) on VSS, at the same macro pins, with 127.6 mW at TT against
128.0 mW in run 23. With the macro clock gates of release 2.0 the power
is 81.8 mW, and the base's sign-off in run 36 reads the drops of the
second table, again worst at u_macro_low; the worst standard cells are
read from that check's voltage files in the same way.

.. table:: Static IR drop of the base revision (sign-off run 23)

   ====== ============== ================================ ===================================
   rail   worst drop     worst instance                   worst standard cell
   ====== ============== ================================ ===================================
   VDD    19.9 mV, 2.84% u_cwbuf.u_sram.u_macro_low       7.7 mV, clkbuf_6_0__f_clk_core
   VSS    17.5 mV, 2.51% u_cwbuf.u_sram.u_macro_low       8.1 mV, a tap cell at (77.1, 98.3) um
   ====== ============== ================================ ===================================

.. table:: Static IR drop of the base revision, release 2.0 (sign-off run 36)

   ====== ============== ================================ ===================================
   rail   worst drop     worst instance                   worst standard cell
   ====== ============== ================================ ===================================
   VDD    14.9 mV, 2.13% u_cwbuf.u_sram.u_macro_low       5.6 mV, clkbuf_leaf_47_clk_core
   VSS    13.1 mV, 1.88% u_cwbuf.u_sram.u_macro_low       6.1 mV, a cell at (78.1, 98.3) um
   ====== ============== ================================ ===================================

The drop is largest at the supply pins of the two codeword-buffer
macros, u_macro_low at (77.4, 113.3) um and, next, u_macro_high beside
it. The worst standard cells stand in the rows around the pair, at
(78.6, 128.8) um on VDD and just south of it on VSS, and 269 of 85,422
supply pins of standard and tap cells drop more than 6 mV on VDD. The
block kept 0.16% of the 3% on VDD in release 1.1, and keeps 0.87% in
release 2.0, where no supply pin of a standard or tap cell drops more
than 6 mV on VDD and 3 of 86,942 do on VSS.

10. Test
========

Scan uses 16 chains. Chains 0 to 14 are clocked by clk_core and chain
15 by clk_reg. In shift mode (test_mode = 1, scan_en = 1) both clock
ports carry the 200 MHz scan clock. The timing models do not cover
shift, whose port budgets are 40% of the shift period as in
constraints/lenc_shift.sdc.
