..
   ===========================================================================
   2026-12-20_cts_sram_leaves.rst : SRAM clock leaves and the clk_reg match
   ===========================================================================

============================================
Run record: SRAM clock leaves and clk_reg
============================================

The first clock tree runs were made from a placed database of the RTL
at commit f916a45, with changes then under way, with flow/cts.tcl alone, in a scratch folder, at 8 threads. The
SRAM clock pins were taken off the clk_core port before the tree was
built, as planned, and hung on the tree after it. Two questions were
settled: how the SRAM clock pins join the tree, and how clk_reg is
brought to clk_core's latency.

1. clk_reg
==========

The tree builder gave clk_reg, with 43 sinks, a tree of its own that
ended 190 ps before clk_core's registers. The log lines below show both
trees.

.. code-block:: text

   [INFO CTS-0901]  Latency 302.1 - 316.9 ps, skew 14.8 ps, largest slew at a register 53.1 ps
   [INFO CTS-0901]  Latency 113.4 - 114.1 ps, skew 0.7 ps, largest slew at a register 12.8 ps

Every crossing path would have seen that difference, as lost setup time
in one direction and lost hold time in the other. The builder does not
match the two trees, because the generated clock clk_reg has no timing
path from its master port (STA-1062). cts.tcl therefore puts BUFx12f
buffers between the clk_reg port and its tree root, one at a time, until
clk_reg's registers are reached when clk_core reaches the 72 core
registers that exchange data with them. Eleven buffers, about 16.7 ps
each at SS, brought clk_reg from 110.6 to 293.9 ps against 298.6 ps.

2. SRAM clock pins
==================

The bank clock pins lie at the end of the bank's pin edge, next to the
north or south core edge, where the tree has no leaf. The first try
connected each pin straight to the tree net whose driver arrival, with
the wire, came nearest to the registers' mean less 50 ps. The wires of
up to 100 um on the lower layers made the north banks late instead of
early. The second try gives each pin a BUFx12f of its own, 2 um from the
pin in the channel, and tries the best five tree nets within 160 um on
its input. The table below gives the SRAM clock lead over the register
mean at SS after timing repair, on placement estimates, as the clock
report prints it, and the hold buffers that the repair added.

.. table:: SRAM clock lead at SS

   ========================== ============= ============= =============
   hook-up                    least lead    most lead     hold buffers
   ========================== ============= ============= =============
   pin on a tree net          -24.4 ps      66.6 ps       2,439
   own buffer on a tree net   45.1 ps       73.8 ps       2,183
   ========================== ============= ============= =============

The buffered hook-up is kept. Every SRAM clock now arrives 45 to 74 ps
ahead of the registers at SS and 18 to 39 ps ahead at FF, so most of the
50 ps of SRAM input hold is met by the clock, and the late banks no
longer cost the read paths out of them. On the routed layout of run 5
(runs.rst) the lead is 37 to 64 ps at SS and 16 to 35 ps at FF. The trials take about three
minutes of the stage's five.

3. Not settled here
===================

The buffers of the SRAM leaves are fed from level-three nets of the tree
over 90 to 135 um of wire. That wire adds load to those nets, which the
clock report's skew figure covers (34.7 ps at SS after routing). A leaf
built by the tree builder with an insertion-delay target would need no
such wire, but the builder gives no such target to a single pin.
