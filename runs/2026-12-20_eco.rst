..
   ===========================================================================
   2026-12-20_eco.rst : the ECO revision's layout and its first sign-off run
   ===========================================================================

=========================================
Run record: the ECO revision's first pass
=========================================

Run 17 ran `make THREADS=8 eco eco-check eco-equiv eco-views` at commit
1874e9e on the routed base of run 14, which equals the layout of
sign-off runs 15 and 16. Run 18 ran `signoff run
signoff/lenc_eco.toml` on its result. Neither is the release run: the
ECO revision was not signed off from them, because one of the
project's own checks missed by 1 ps (section 4), which a change of the
base's clock tree mended (runs 20 to 23).

1. The change
=============

The patched RTL (rtl/ with eco/rtl.patch) was synthesized with the
base's script, and flow/eco_patch.py computed the netlist change
against the routed base netlist. It simulated both netlists on 4,096
random vectors per round, moved existing pins onto the new grant nets
where that mended the most endpoints, added single cells or copied
cones for the rest, and proved every touched endpoint with decision
diagrams, repeating with each counterexample.

.. code-block:: text

   endpoints         18312
   changed           968 (144 pin, 824 register)
   instances added   179
   instances removed 44
   pins moved        220

The 179 instances are 16 flops (write_waited, one per arbiter), 4 AND2
cells that each carry a lane's starved bit to its four arbiters, and
10 to 13 gates per bank slice. The 44 removed cells lost their loads
when their pins moved.

2. The layout stages
====================

eco_1_edit placed the new cells beside their neighbours with every base
cell locked, so that no base cell moved, put each new flop on the
output of its slice's arbiter clock gate, and stitched it into the
clk_core chain where it added least scan wire. The flops landed in
chains 4, 5 and 7 to 11, because the arbiter gates sit in the middle
band. The band boundaries were then moved by rewiring the scan
connections of boundary flops, with no new instance, until the 15
clk_core chains held 1,012 flops each (1,011 and 1,010 before), and
clk_reg's chain kept 49. eco_2_route repaired only the new cells and
touched nets, in two rounds of detailed routing, extraction and repair:

.. code-block:: text

   eco: round 1, worst setup -515.56 ps, worst hold -10.49 ps, 4 touched endpoints miss hold
   eco: round 2, 0 violations after detailed routing
   eco: round 2, worst setup 17.39 ps, worst hold 9.50 ps, 0 touched endpoints miss hold
   eco: 215 cells in the change, 572 nets touched

The base's finish stage then filled the layout and wrote the database,
DEF, netlist and GDS. The stages took about 3 minutes.

3. Checks
=========

The project's own checks of run 17 gave the lines below.

.. code-block:: text

   eco-equiv      ECO synthesized netlist against the patched RTL: EQUIVALENT (exit 0)
                  routed ECO netlist against that netlist: EQUIVALENT (exit 0)
   scan           16 passed, 0 failed (15 chains of 1012 flops, 1 of 49)
   xcheck         patched RTL PASS, ECO netlist PASS
   check_routed   utilization 51.7%, every item passed
   check_vt       SLVT 4.2% of 77,194 cells
   frozen_shapes  die unchanged, 18 macros in place, 145,338 supply shapes unchanged
   clock_report   FAIL at SS: clk_core skew 51.0 ps against 50 ps

Run 18, the whole sign-off of signoff/lenc_eco.toml on this layout, took
62 minutes and ended as below.

.. code-block:: text

   SIGNOFF FAIL lenc_eco (not signed off): 29 passed; failed: record; not applicable: antenna, rebuilt, levels, faults

Every check passed but record, which failed because runs/signoff.csv
has no row for lenc_eco yet: a run with --record has to write them. The
frozen check passed its 10 items with the new flops excepted from the
frozen clock tree, and the disturbance goal passed. The table below
gives the main figures beside the base's sign-off run 15.

.. table:: Base (run 15) against ECO (run 18)

   ============================ ===================== =====================
   figure                       base, run 15          ECO, run 18
   ============================ ===================== =====================
   setup func SS / TT / FF      +33.3 / +190.4 /      +32.7 / +187.0 /
                                +243.9                +243.2
   hold func SS / TT / FF       +21.1 / +17.8 / +10.3 +21.1 / +17.0 / +10.5
   setup shift SS               +2,397.1              +2,397.1
   port skew (sign-off)         24.8                  24.9
   synthesized cells            65,652                65,855
   placed and routed cells      77,023                77,194
   cells added, moved           n/a                   215, 0 (goal at most 300)
   cells removed, resized       n/a                   44, 0
   nets rerouted                n/a                   635
   utilization                  51.6%                 51.7%
   IR drop VDD                  2.84%                 2.84%
   DRC, router violations       0, 0                  0, 0
   power at TT                  127.7 mW              127.8 mW
   mutants, all and control     86.7%, 95.0%          90.0%, 95.0%
   throughput, bits per cycle   16.98 and 16.39       16.98 and 16.39
   ============================ ===================== =====================

The 215 added cells are the patch's 179, 30 hold buffers and 6 buffers
for slew and capacitance that the route stage's repair added on the
touched nets.

4. The open miss
================

The own clock report measures every clk_core register against every
other. The base's spread at SS is 270.5 to 319.7 ps (49.1 ps). Each
new flop sits on its arbiter's clock leaf, the output of the slice's
arbiter clock gate, while the slice's other registers on that leaf sit
behind a second clock gate that synthesis inferred for their enable.
The new flops therefore arrive 20 to 25 ps before their neighbours.
The arbiter gate of stream 0, slice 0 takes its clock at 247.2 ps,
against 258.8 to 267.7 ps for the other fifteen, so its new flop
arrives at 268.7 ps, 1.8 ps before the base's earliest register, and
the spread becomes 51.0 ps. Placing the flops away from their gate
gave 50.7 ps in a trial and cost setup, and the tree is frozen for the
ECO. The fix lies in the base's tree: the clock gates of the arbiter
leaves are to be held near each other's arrival, so that the ECO's
flops land inside the base's spread, and both revisions are then
signed off again in one run.

The fix went into flow/cts.tcl (run 20, runs/runs.rst): a clock gate
whose earliest registers lie over 25 ps, half the own skew limit,
before clk_core's mean gets one buffer of the tree's kind ahead of its
clock input, and each arbiter gate's output counts as one of its
registers. The arbiter gate of stream 0, slice 0 and 30 small gates got
a buffer. On that base, the ECO of run 21 had a clk_core skew of
41.3 ps at SS in the own report (277.7 to 319.0 ps), and both revisions
were signed off in runs 22 and 23 (2026-12-20_release.rst).

5. Trials before run 17
=======================

Scratch trials of the same stages on the base built from the RTL
before the AXI change, and on the first base with it, found two faults
of earlier versions of the patch script, which the committed one
mends: a random-vector check passed patches in which 16 pending and
hold registers differed, which sign-off's equiv check and the
four-state check caught, and a version that took 12 GB of memory. A
first check of the chain balance with a stand-in patch of one flop and
two gates per slice passed the frozen, placement, routing, slack and
electrical checks. A direct proof of the routed netlist against the
RTL ends without an answer on the new base even without the patch,
while its placed and synthesized netlists prove, so the ECO is proved
in two steps (flow/eco_equiv.mk).
