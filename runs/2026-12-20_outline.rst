..
   ===========================================================================
   2026-12-20_outline.rst : outline recomputed from the first routed pass
   ===========================================================================

==============================================
Run record: outline from the first routed pass
==============================================

The first floorplan sized the core from the synthesized cell area of
9,959 um2, plus a quarter for scan, hold buffers, taps and the clock
tree, and the 22,940 um2 of the macros. That gave a core of 308.45 x
220.32 um, against the plan's 295 x 211 um, because the netlist came out
larger than the plan's estimate (runs/2026-12-20_synth_rows.rst).

The routed layout of run 5 (runs/runs.rst) held 35,050 um2 of cells,
taps and macros. The outline was recomputed from that figure as the
specification requires.

.. table:: Outline recomputed

   ======================== ================ =====================================
   quantity                 value            source
   ======================== ================ =====================================
   routed area              35,050 um2       run 5, design area with macros
   core area at 52%         67,404 um2       35,050 / 0.52
   core at 1.4:1            307.2 x 219.4 um
   height on the pin grid   220.32 um        102 steps of 2.16 um
   width at 1.4:1           308.45 um        5,712 sites of 0.054 um
   utilization              51.6%            35,050 / (308.45 x 220.32)
   ======================== ================ =====================================

The recomputed core equals the first one to the site, so the outline is
frozen at 308.45 x 220.32 um in flow/settings.tcl and the specification
(section 10), and the layout does not move. From here on the floorplan
prints the core that the synthesized area would give beside the frozen
one, so that growth of the netlist shows early.
