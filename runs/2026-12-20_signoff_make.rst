..
   ===========================================================================
   2026-12-20_signoff_make.rst : make signoff with the record of the figures
   ===========================================================================

==============================================
Run record: make signoff and the recorded run
==============================================

Run 9 ran `make signoff THREADS=8 SIGNOFF_ARGS=--record` in a clean
clone at commit d34829a. The layout stages found their inputs unchanged
since run 8 (the same RTL, scripts and settings, with the outline frozen
at the same size) and were not redone. The target then ran the
equivalence check of the placed netlist, the floorplan check of the
routed layout, the scan shift and unknown-output simulations on the
routed netlist, and the whole sign-off with --record, which wrote
runs/signoff.csv. The sign-off took 5,292 seconds.

1. Verdict
==========

.. code-block:: text

   SIGNOFF PASS lenc: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

The record check is not applicable in the run that writes the figures.
Every other check passed: lock, size, structure, design, bench,
coverage, equiv, crossings, rtl, gatesim, mutants, grid, lvs,
placement, drc, electrical, parasitics, slack, corners, power, macros,
exceptions, clocks, constrained, sdc, ir, routing and goals.

2. Project checks
=================

The project's own checks gave the lines below.

.. code-block:: text

   equivalence        EQUIVALENT, placed netlist against the RTL
   check_routed       utilization 51.6%, aspect 1.400, 18 macros, keep-outs, 1133 pins,
                      16 chains, signals on M2 to M7: all passed
   scan: 16 passed, 0 failed   (2086 shift cycles on the routed netlist)
   xcheck rtl: PASS, xcheck netlist: PASS

3. Changes against run 7
========================

The table below compares the checks that had failed on run 7.

.. table:: Checks that failed on run 7

   ========== ===================================== =====================================
   check      run 7                                 run 9
   ========== ===================================== =====================================
   mutants    24 of 30 caught (80%)                 2 of 2 items (26 of 30, 19 of 20)
   structure  4 constant outputs, 33 unread inputs  7 of 7 items, both lists allowed
   crossings  4 unlisted reset crossings            4 of 4 items
   record     no row in runs/signoff.csv            15 figures written
   ========== ===================================== =====================================

Every other figure equals run 7's within a picosecond, since the layout
is the same: setup slack +58.3 (SS) ps and hold slack +6.3 (FF) ps at the
worst corner, IR drop 2.82% (19.8 mV).
