..
   ===========================================================================
   2026-12-20_first_routed.rst : first routed layout and its timing checks
   ===========================================================================

=========================================
Run record: first routed layout (run 5)
=========================================

Run 5 took the RTL of commit 42d1659 from synthesis to the hand-off
views with `make THREADS=8 backend` in a clean clone. The stages after
placement took under ten minutes together, of which the clock tree took
four and the detailed route two.

1. Stages
=========

The table below gives the worst slack in ps after each stage. The
stages up to the global route time estimated wires, the final stage
extracted ones, each with SS and FF loaded in one session.

.. table:: Slack by stage

   ================ ======== ======= ======= ======= ==========================
   stage            setup SS hold SS hold FF TNS     notes
   ================ ======== ======= ======= ======= ==========================
   placed           -12.8    n/a     n/a     -20.0   ideal clocks
   tree, unrepaired -120.6   -18.5   -19.2   n/a     SRAM leaves hung
   tree, repaired   +9.8     +18.7   +15.0   0       3,060 hold buffers
   global route     +13.8    -9.4    -9.8    0       before repair
   global, repaired +11.8    +30.0   +14.4   0       1,534 hold buffers
   final, extracted +16.4    +14.8   +5.0    0       0 router violations
   ================ ======== ======= ======= ======= ==========================

The global route left no overflow, with the tightest gcell at 93% of
what detailed routing can fill. The detailed route ended with no
violation after nine iterations. The design area is 35,050 um2 with the
macros (52% of the core), and the final netlist holds 76,397 standard
cells, 6.2% of them SLVT.

2. Clock report
===============

The clock report passed on the final database with its extracted
parasitics. The lines below are the SS corner.

.. code-block:: text

   PASS   clk_core insertion                    275.3 ps  limit 400 ps   15166 registers, 261.3 to 296.0 ps
   PASS   clk_core skew                          34.7 ps  limit 50 ps
   PASS   clk_core port registers off mean       20.7 ps  limit 30 ps
          clk_core SRAM clock lead, least        36.7 ps                 20 pins, 211.4 to 238.6 ps
          clk_core SRAM clock lead, most         63.9 ps
   PASS   clk_reg insertion                     285.8 ps  limit 400 ps   43 registers, 284.1 to 286.8 ps
   PASS   clk_reg skew                            2.8 ps  limit 50 ps
   PASS   clk_reg against crossing registers     17.2 ps  limit 20 ps    72 core registers at 268.6 ps

The report was seen to fail on the placed database, which has no tree:
it printed 12 figures over their limits (clk_core skew 25,761 ps at SS)
and exited 1. The SLVT check passed on the final netlist at 6.2% and was
seen to fail on tests/cases/vt/slvt_heavy.v, two SLVT cells of four:

.. code-block:: text

   FAIL   vt  SLVT 50.0% of 4 cells, limit 35%

3. Sign-off timing
==================

`signoff run signoff/lenc.toml --only slack,clocks,electrical,parasitics,placement,routing`
ran on this layout. Slack passed all 39 items; the worst hold is 4.1 ps
at FF, from llr_in[30] to its first pass-through register, which agrees
with the flow's 4.3 ps at FF alone. Electrical failed one item:

.. code-block:: text

   FAIL  electrical   12 of 13 items passed, 1578 s
           fail port_buffers: 2 ports meet logic with no buffer or pad between: desc_data[101], desc_data[114]

In the placed netlist desc_data[101] drives one buffer. The setup repair
after the tree took that buffer out and joined a gate to the port. The
fix marks every buffer at a signal port dont-touch before the repair
(commit 512f1f4), which is run 6.

4. Views
========

The timing models were written in one session a corner from the
constraints without set_driving_cell. In those sessions the worst hold
reads -1.4 ps at SS, -0.7 ps at TT and -6.3 ps at FF, all on input
ports, because the ports then switch with an ideal edge. This concerns
the models alone; sign-off times the block with the drivers.
