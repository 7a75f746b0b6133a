..
   ===========================================================================
   2026-12-20_spares.rst : spare cells in the base, ECO margin, metal-only change
   ===========================================================================

==========================================================
Run record: spare cells and the metal-only revision
==========================================================

Runs 25 to 29 built release 1.1's layouts: the base with spare cells,
the ECO revision on it with room on the starved bit, and the
metal-only revision on the ECO revision. Runs 25 to 28 ran in the
working copy's build folder with the flow then under way (run 28 once
more in a scratch folder), run 29 in a scratch build folder (make's
BUILD, ECO_DIR and METAL_DIR pointed there) with the flow of commits 60f6403 to f60458a. Each ran make at
8 threads. Every figure below is from the flow's own logs and checks
on extracted wires, not from sign-off.

1. Spares as tree sinks (run 25)
================================

The spare stage put 74 clusters (63 on the grid, 4 beside each lane's
arbiters, 4 beside the level registers, 2 along the parser bus, 1 in
the register file) of 932 cells after the first global placement. The
32 spare flops were clocked from the clock ports, so the tree builder
took them as sinks. It built a different and later tree: registers at
341.6 to 357.3 ps at the tree stage against 312.0 to 326.1 ps in run
20, and the own clock report failed.

.. code-block:: text

   FAIL   clk_core skew                  64.4 ps  limit 50 ps
   FAIL   clk_core port registers off    35.8 ps  limit 30 ps

The spare flops are now taken off the ports before the tree is built
and joined to the nearest ungated leaf of their clock after it (run
26): the farthest is 78.9 um from its leaf buffer, most lie within
25 um. The tree is then that of the other sinks, and the report
passed with a skew of 40.5 ps.

2. Hold at FF after routing (runs 26 and 28)
============================================

In run 26 detailed routing and the clk_reg trim left three endpoints
under 10 ps of hold at FF, the worst 1.7 ps on a clk_core to clk_reg
crossing (u_regs.desc_error_held to u_regs.error_desc). Release 1.0's
sign-off read hold about 2 ps worse than the flow, so a new stage after
the trim gives each endpoint under 10 ps the smallest delay cell that
covers the gap where setup has room, and routes the split nets again.
In the repeat of run 28 it took three HB1 cells and the worst hold at
FF went from 1.7 to 12.0 ps (11.6 ps in run 29).

3. Room on the starved bit (runs 27 and 28)
===========================================

The metal-only change replaces each lane's AND2 compare with an OA21,
which nothing may then size or buffer, so the ECO revision must leave
50 ps of setup at SS on every path through the starved bit. The ECO's
route repair was held to the change's own cells and nets.

.. table:: Worst setup at SS through the starved bits

   ===== =============================================== =================
   run   repair                                          worst (ps)
   ===== =============================================== =================
   21    release 1.0, margin 20 ps, change only           +20.4
   27    margin 60 ps, change only                        +6.0
   28    margin 60 ps, change and the starved cone        +54.9
   29    as 28, on the base of run 29                     +55.9 (own report)
   ===== =============================================== =================

In run 27 the paths ran through base cells that the repair could not
touch: an INVxp33 of 94 ps at fanout 5 and an AO32x1 and an HB1 of
114 ps each before the macro's address pin. From run 28 the repair may
also size the level registers, the buffers and inverters between them
and the compare, and every cell that the starved bit reaches up to the
registers, clock gates and macros (735 cells), and buffer their nets.
It resized 20 base cells and moved 2 (run 29).

Run 28 also failed the ECO's clock report with a skew of 54.7 ps. The
ECO's write_waited flop of lane 0, slice 3 sits on its arbiter gate's
output, 30.6 ps before clk_core's mean, while the gate's own registers
lie behind the gates below it, 5.7 ps after the mean. The tree stage
did not delay that gate, because one buffer would have taken its
registers past the 12 ps it allows. For the arbiter gates it now
allows 22 ps, where the latest registers of the tree already lie, and
the gate got one buffer (run 29).

The repeat of run 28 first put the ECO's flop on the net that clocks
most of its arbiter's registers, which for every arbiter gate was the
gate's own output, so the skew stayed at 54.7 ps, and that change was
dropped.

The metal-only stage of run 28 stopped on STA-3192: the extracted
wires of the start did not know the spare pins joining their nets.
The stage now reports the start on extracted wires and then switches
to estimates until it has routed and extracted the change.

4. Result (run 29)
==================

.. code-block:: text

   base    clock report SS: skew 46.9 ps (299.5 to 346.4), port registers 21.2 ps
   ECO     214 cells in the change (210 added, 2 moved, 43 removed, 20 resized)
           clock report SS: skew 48.5 ps (299.1 to 347.6), port registers 21.1 ps
   metal   4 spares used, 4 cells taken out of the logic, 20 nets re-routed,
           0 of 1,068,478 fill and decap cells differ, no cell added, moved,
           removed or resized

.. table:: Final timing of the flow, extracted, both corners loaded (ps)

   ========= ========= ========= ========= =========
   layout    setup SS  hold SS   setup FF  hold FF
   ========= ========= ========= ========= =========
   base      +35.5     +25.1     +228.2    +11.6
   ECO       +35.5     +25.0     +229.0    +11.7
   metal     +34.6     +25.1     +228.2    +11.6
   ========= ========= ========= ========= =========

The paths through the starved bits, one corner a session on each
layout's extracted views (make starved-paths):

.. code-block:: text

   starved eco   setup SS worst 55.9 ps, goal 50 ps: met
   starved eco   hold  FF worst 88.5 ps, goal 0 ps: met
   starved metal setup SS lane 0 OA21x2_ASAP7_75t_SL   34.6 ps  level[4] -> slice 0 hold_request
   starved metal setup SS worst 34.6 ps, goal 0 ps: met
   starved metal hold  FF worst 82.3 ps, goal 0 ps: met

The OA21 spare cost lane 0 21.3 ps against the ECO's AND2 (55.9 to
34.6 ps); lanes 2 and 3 kept over 130 ps. The path of lane 0 through
the spare is the metal-only layout's worst setup path.

5. Not done here
================

None of these runs is a sign-off. The three sign-offs of release 1.1
come from one `make signoff` run from a clean checkout (run 30,
2026-12-20_release_1_1.rst). The base's sign-off was also run once on
the layout of run 26 (`signoff run signoff/lenc.toml`), to learn early
whether the spares meet its equivalence, RTL, structure, DRC and LVS
checks; those passed.
