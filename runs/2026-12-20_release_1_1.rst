..
   ===========================================================================
   2026-12-20_release_1_1.rst : sign-off of the three revisions of release 1.1
   ===========================================================================

=====================================================
Run record: the three revisions of release 1.1
=====================================================

Run 30 was `make THREADS=8 signoff SIGNOFF_ARGS=--record` in a clean
clone at commit 32a7ad9, with an empty build folder and the locked
limits beside the clone. It rebuilt the base with spare cells from
synthesis to the GDS, the ECO revision on it, the metal-only revision
on that, the hand-off of all three and the project's own checks of each
in 32 minutes, and then ran the three sign-offs one after the other.
The clone's tree was unchanged afterwards, and the layouts equal those
of run 29, whose build the same flow made.

1. Verdicts
===========

.. code-block:: text

   SIGNOFF PASS lenc: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
   SIGNOFF PASS lenc_eco: 29 passed; not applicable: antenna, rebuilt, levels, faults, record
   SIGNOFF PASS lenc_metal: 29 passed; not applicable: antenna, rebuilt, levels, faults, record

The record check is not applicable in a run that writes the figures,
and runs/signoff.csv now holds those of the three revisions. The base's
sign-off took 53 minutes, the ECO's 55 and the metal-only revision's
43, most of each in the single-threaded timing audits.

2. Project checks
=================

.. code-block:: text

                  base                  ECO                   metal-only
   equivalence    placed netlist        synthesized netlist   synthesized netlist
                  against the RTL:      against the patched   against the twice-
                  EQUIVALENT (exit 0)   RTL, routed netlist   patched RTL, routed
                                        against it: both      netlist against it:
                                        EQUIVALENT (exit 0)   both EQUIVALENT
   check_routed   utilization 51.8%, aspect 1.400, 18 macros, keep-outs, 1133 pins
                  and signals on M2 to M7 on all three; chains 15 x 1013 and 1 x 50
                  (base), 14 x 1014, 1 x 1015 and 1 x 50 (ECO and metal-only)
   clock_report   SS: skew 46.9 ps,     SS: skew 48.5 ps,     as ECO
                  port registers        port registers
                  21.2 ps off the mean  21.1 ps
   check_vt       SLVT 5.0% of 78,433   SLVT 5.0% of 78,600   SLVT 5.0% of 78,600
   port_paths     none                  none                  none
   scan           16 passed             16 passed             16 passed
   xcheck         rtl and netlist pass  rtl and netlist pass  rtl and netlist pass
   spare cells    74 clusters, 932      every spare unused    4 spares used, every
                  cells, reach 24.8 um, and in place          other unused, none
                  share 1.19%                                 moved
   frozen shapes  n/a                   die, macros, supply   n/a
                                        shapes unchanged
   starved bits   n/a                   setup SS 55.9 ps      setup SS 34.6 ps
                                        (goal 50), hold FF    (goal 0), hold FF
                                        88.5 ps               82.3 ps
   metal list     n/a                   n/a                   4 spares used, 4 cells
                                                              taken out, 20 nets
                                                              re-routed, 0 of
                                                              1,068,478 fill cells
                                                              differ
   hand-off       2,374 arcs and periods in order in each revision; clk_core to
                  stream0_data[0] at SS 475.68 / 475.98 / 475.96 ps

3. Figures of the sign-off
==========================

Slack in ps.

.. table:: The three revisions in run 30

   ============================ =================== =================== ===================
   figure                       base                ECO                 metal-only
   ============================ =================== =================== ===================
   setup SS / TT / FF           +41.0 / +187.3 /    +41.0 / +182.8 /    +41.0 / +183.3 /
                                +239.1              +238.2              +237.7
   hold SS / TT / FF            +27.1 / +21.5 /     +27.1 / +21.6 /     +27.0 / +21.5 /
                                +9.6                +9.1                +8.6
   port skew                    21.5 ps             21.8 ps             21.8 ps
   clock skew (sign-off)        48.0 ps             49.0 ps             49.0 ps
   IR drop VDD                  2.84%, 19.9 mV      2.84%, 19.9 mV      2.84%, 19.9 mV
   power at TT                  127.6 mW            127.6 mW            127.6 mW
   placed cells                 78,433              78,600              78,600
   cells added / moved /        n/a                 210 / 2 / 43 / 20   0 / 0 / 0 / 0
   removed / resized
   nets re-routed               n/a                 651                 20
   DRC, LVS                     0, pass             0, pass             0, pass
   mutants (all / control)      86.7% / 95%         90% / 95%           90% / 95%
   ============================ =================== =================== ===================

The worst setup path at SS of all three is the codeword buffer
set-up's offset division (+41.0 ps). In the metal-only revision the
sign-off puts lane 0's starved bit through the OA21 spare above that,
while the flow's own report (make starved-paths, on the flow's
extraction) reads it at +34.6 ps, so the flow's figure is the one the
README states.
Hold at FF is worst on the input llr_in[245] into the pass-through's
first register in all three, against the input's minimum delay.
Against release 1.0 (runs 23 and 22) setup at SS gained 12.8 ps and hold
at FF 5.5 ps in the base, and the sign-off clock skew rose from 40.4 to
48.0 ps, because the early arbiter gate of lane 0 got a buffer.

4. Release bars (run 31)
========================

Run 31 ran `make THREADS=8 signoff SIGNOFF_ARGS=--release` on
2026-12-21 in a clean clone at commit d0fb11d, the release 1.1 commit,
with an empty build folder and the locked limits beside the clone. It
rebuilt the three revisions, passed every own check of each as in run
30 (the same starved-bit, chain, spare-cell, SLVT and hand-off lines),
and ran the three sign-offs one after the other. It took 172 minutes:
23 for the builds and own checks, 47 for the base's sign-off, 49 for the
ECO's and 52 for the metal-only revision's.

.. code-block:: text

   SIGNOFF PASS lenc: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   SIGNOFF PASS lenc_eco: 30 passed; not applicable: antenna, rebuilt, levels, faults
   SIGNOFF PASS lenc_metal: 30 passed; not applicable: antenna, rebuilt, levels, faults

The three reports mark the run as a release run. The record check
passed on each (17 figures of lenc and 18 each of lenc_eco and
lenc_metal, against runs/signoff.csv), lock passed on each, and every
figure of the three reports other than the run times equals that of
run 30 (94 figures of lenc, 100 each of lenc_eco and lenc_metal,
compared by a short Python comparison of the two runs' report.json):
setup +41.0 ps at SS in
all three, hold at FF +9.6, +9.1 and +8.6 ps, 78,433 and 78,600 placed
cells, the ECO's 210 cells added and 2 moved, and no cell of the
metal-only revision added, moved, removed or resized. The clone's
working tree was unchanged afterwards.

5. Routed base netlist against the placed netlist (run 32)
==========================================================

Run 32 ran `make THREADS=8 equiv-routed` at commit 57b7dfa in the
clone of run 31, on its layout, after the folder of that proof was
removed. It proved the routed base netlist equal to the placed netlist
in 15 s (registers matched by behaviour, scan enable held at 0, scan
outputs left out, the 18 macros compared at their pins), and the
placed netlist's own proof against the RTL was the one of run 31.
The same job on a copy of the routed netlist with one NAND2 (instance
``_068344_``) made an AND2 failed with exit 1 and named a
write-data pin of the codeword buffer's upper macro as the first output
that differs.

6. Not run
==========

TT timing of the own scripts, and gate-level runs of the
ECO and metal-only netlists beyond the sign-off's own, were not run.
Figures that involve an SRAM rest on the kit's typical-only macro views
and are estimates.
