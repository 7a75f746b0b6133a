..
   ===========================================================================
   2026-12-20_signoff_full.rst : first whole sign-off run on the routed layout
   ===========================================================================

==========================================
Run record: whole sign-off on run 7
==========================================

The routed layout of run 7 (commit b94bff6, runs.rst) was signed off
with `signoff run signoff/lenc.toml` from a clean clone at that commit,
whose [files] name build/flow/synth/lenc.v, build/flow/final/lenc.def
and build/flow/final/lenc.gds. The run took 85 minutes. Another sign-off
run of the bench checks shared the machine for its first half.

1. Verdict
==========

.. code-block:: text

   SIGNOFF FAIL lenc (not signed off): 25 passed; failed: mutants, structure, crossings, record;
   not applicable: frozen, antenna, rebuilt, levels, faults

Every layout, timing and deck check passed: placement, macros, grid,
routing, power, ir, drc, lvs, corners, parasitics, slack, clocks,
electrical, sdc, constrained and exceptions, and with them equiv, rtl,
gatesim and size on the final netlist. The four failed checks concern
the bench and the sign-off configuration, not the layout.

2. Misses
=========

The table below gives each failed check with its figure and cause.

.. table:: Failed checks

   ========== ======================================== =============================================
   check      figure                                   cause
   ========== ======================================== =============================================
   mutants    80% of 30 mutants caught (at least 85%)  six survivors in lenc_desc, lenc_parser,
                                                       lenc_parity_lane, lenc_cwbuf and
                                                       lenc_bank_slice; the bench misses them
   structure  4 constant outputs, 33 unread inputs     axi_bresp and axi_rresp are always OKAY, and
                                                       33 bits of axi_wdata are never read; neither
                                                       is listed under [[allow]] in signoff/lenc.toml
   crossings  4 unlisted crossings                     the reset pins into the two reset
                                                       synchronizers have no [[crossing]] entry of
                                                       scheme "reset"
   record     no row in runs/signoff.csv               no run with --record has been committed
   ========== ======================================== =============================================

3. Figures
==========

The main figures of the run are listed below. Times are in ps. The SRAM
views are typical only, so every path and power figure that touches a
macro is an estimate.

.. table:: Sign-off figures

   ============================ =================== ============================
   figure                       value               bound
   ============================ =================== ============================
   setup slack, SS / TT / FF    58.3 / 90.0 / 107.4 at least 0
   hold slack, SS / TT / FF     14.8 / 10.1 / 6.3   at least 0
   clock latency, clk_reg       285.7               none
   clock skew                   35.7                none
   port skew                    13.1                30
   clock slew at TT             34.1                60
   router violations            0                   0
   DRC violations               0                   0
   IR drop                      2.82% (19.8 mV)     3%
   power at TT                  125.5 mW            none
   cell area                    11,840 um2          none
   utilization                  51.6%               52% within 4 points
   ============================ =================== ============================

The flow's own figures agree within a few ps on hold (6.0 ps at FF,
14.8 ps at SS, both corners in one session) and are 42 ps more
pessimistic on setup (16.6 ps at SS). The worst hold at FF is the
pass-through input from llr_in to its first register, and the DRC deck
ran on 148 of 736 windows, as it does on every die of this size.

4. After the run
================

The sign-off configuration has since listed the four constant AXI
response bits, the 33 unread write-data bits and the two reset
synchronizers. On run 8, whose layout equals run 7's, `signoff run
signoff/lenc.toml --only structure,crossings` passed both checks (7 of 7
and 4 of 4 items). The misses left are mutants, which is the bench's,
and record, which wants a whole run with --record once the bench passes,
with runs/signoff.csv committed after it.

5. Not run or not judged
========================

Antennas are not judged, since the kit has no antenna rules. The
macros have no layout and are black boxes in DRC and LVS. The routing
check held nets with a non-default rule to the LEF's spacing only. The
timing models, abstract and SPEF of the views are not checked by this
run.
