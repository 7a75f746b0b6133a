..
   ===========================================================================
   2026-12-20_signoff_closure.rst : sign-off of the base with registered AXI ready
   ===========================================================================

===================================================
Run record: sign-off of the base after its closure
===================================================

Run 15 ran `make THREADS=8 signoff SIGNOFF_ARGS=--record` in a clean
clone at commit c44a122, with an empty build folder. It rebuilt the
base from synthesis to the GDS and the views, ran the project's own
checks, and then the whole sign-off, which wrote runs/signoff.csv. The
RTL differs from run 9's in rtl/lenc_regs.v alone, whose AXI ready
outputs now come from registers. The flow differs in the clock tree
stage, which feeds branches over 12 ps off the clock's mean from a
better tree net, and in the new stage 5_3_trim, which shortens
clk_reg's delay chain on extracted wires (runs 11 to 14). The layout is
that of run 14. The whole target took 62 minutes and at most 16 GB.

1. Verdict
==========

.. code-block:: text

   SIGNOFF PASS lenc: 27 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults, record

The clone had no copy of the locked limits beside it, so lock had
nothing to compare. `signoff run signoff/lenc.toml --only lock` in the
same clone with them beside it passed (2 of 2 items), and CI runs the
lock check on every landing. The record check is not applicable in the
run that writes the figures.

2. Project checks
=================

The project's own checks of the run gave the lines below.

.. code-block:: text

   equivalence    EQUIVALENT (exit 0), placed netlist against the RTL, scan_en = 0
   check_routed   utilization 51.6%, aspect 1.400, 18 macros, keep-outs, 1133 pins,
                  16 chains (15 of 1010 or 1011 flops, 1 of 49), signals on M2 to M7
   clock_report   SS: skew 49.1 ps, port registers 23.6 ps off the mean, clk_reg
                  6.9 ps from its crossing registers; FF: 33.6, 17.2 and 1.5 ps
   check_vt       SLVT 4.2% of 77,023 cells
   port_paths     no timing path from an input port to an output port
   scan           16 passed, 0 failed (2086 shift cycles on the routed netlist)
   xcheck         rtl PASS, netlist PASS

3. Before and after
===================

The table below compares the figures of this run with run 9, the
sign-off of the RTL before the change. Slack is in ps.

.. table:: Run 9 against run 15

   ============================ ===================== =====================
   figure                       run 9 (d34829a)       run 15 (c44a122)
   ============================ ===================== =====================
   setup func SS / TT / FF      +58.3 / +90.0 /       +33.3 / +190.4 /
                                +107.4                +243.9
   hold func SS / TT / FF       +14.8 / +10.1 / +6.3  +21.1 / +17.8 / +10.3
   setup shift SS               not recorded          +2,397.1
   hold shift SS / TT / FF      not recorded          as func
   port skew (sign-off)         13.1                  24.8
   clock skew clk_core SS       35.7                  49.1
   synthesized cells            65,433                65,652
   placed and routed cells      76,396                77,023
   utilization                  51.6%                 51.6%
   IR drop VDD                  2.82%                 2.84% (19.9 mV)
   DRC, router violations       0, 0                  0, 0
   LVS                          pass                  pass
   power at TT                  125.5 mW              127.7 mW
   ============================ ===================== =====================

Setup at SS is now limited by the descriptor checks behind desc_data,
whose registers the tree clocks about 25 ps before the mean arrival that
the input budget counts from (2026-12-20_worst_paths.rst). At TT and FF
run 9 was limited by the combinational path from axi_awvalid and
axi_wvalid to the ready outputs, which spent both 900 ps budgets in one
clk_reg period. That path is gone, so TT and FF setup now end at the
pass-through. Hold at FF is again the pass-through's first stage, with
4 ps more than in run 9. The skew figures grew because this
placement's tree is less even than run 9's, and stay within the
sign-off's 50 ps for registers on port paths and the project's own 50
ps for a clock's registers.

4. Release bars
===============

Run 16 ran `signoff run signoff/lenc.toml --release` in the clone of run
15, on its layout, with the locked limits beside it. It took 66
minutes.

.. code-block:: text

   SIGNOFF PASS lenc: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

Every figure of runs/signoff.csv came out within 2% of run 15's (the
record check, 17 items), and the lock check passed. The ECO revision
was not part of this run.

5. Not checked
==============

Setup and hold figures of paths through an SRAM rest on the kit's
typical-only views and are estimates. The run did not compare its
figures with runs/signoff.csv, which it wrote.
