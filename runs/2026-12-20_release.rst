..
   ===========================================================================
   2026-12-20_release.rst : sign-off of both revisions and release 1.0
   ===========================================================================

=====================================================
Run record: both revisions signed off, release 1.0
=====================================================

Three runs, all in clean clones with an empty build folder and the
locked limits beside the clone:

- Run 22: `make THREADS=8 signoff SIGNOFF_ARGS=--record` at commit
  78ab9b6. It rebuilt the base from synthesis to the GDS, the ECO
  revision on it, the hand-off of both and the project's own checks of
  both, all passing, in 15 minutes. The two sign-off runs then went side
  by side: the base's was stopped by the machine's out-of-memory killer
  four minutes in (its Python process held 14.7 GB), and the ECO's gave
  SIGNOFF PASS and wrote its figures. The Makefile now runs the two one
  after the other (commit 505c072).
- Run 23: `signoff run signoff/lenc.toml --record` in the clone of run
  22, on its layout, alone: SIGNOFF PASS, figures written. Its
  runs/signoff.csv, with both revisions' figures, is commit 1b6ebf5.
- Run 24: `make THREADS=8 signoff SIGNOFF_ARGS=--release` at commit
  1b6ebf5, the release commit: both revisions rebuilt from a clean
  checkout, the own checks of both, and the whole sign-off of each with
  the release bars, one after the other (section 4).

The layout is that of runs 20 and 21: the flow of commit e8659f5, whose
clock tree stage delays the clock gates whose earliest registers lie
over 25 ps before clk_core's mean, including the ECO's arbiter leaves.

1. Verdicts of runs 22 and 23
=============================

.. code-block:: text

   run 22  SIGNOFF PASS lenc_eco: 29 passed; not applicable: antenna, rebuilt, levels, faults, record
   run 23  SIGNOFF PASS lenc: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

The record check is not applicable in a run that writes the figures.
The ECO run took 58 minutes beside the other run, the base run 54
minutes alone, most of it in four single-threaded timing audits.

2. Project checks (run 22)
==========================

.. code-block:: text

                  base                                   ECO
   equivalence    EQUIVALENT (exit 0), placed netlist    EQUIVALENT (exit 0), ECO synthesis
                  against the RTL                        netlist against the patched RTL, and
                                                         routed ECO netlist against it
   check_routed   utilization 51.6%, aspect 1.400,       the same; 16 chains of 15 x 1012
                  18 macros, keep-outs, 1133 pins,       and 1 x 49 flops
                  16 chains (15 of 1010 or 1011, 1 of
                  49), signals on M2 to M7
   clock_report   SS: skew 41.3 ps (277.7 to 318.9),     SS: skew 41.3 ps (277.7 to 319.0),
                  port registers 20.8 ps off the mean,   20.8 ps, crossing 6.4 ps
                  crossing 6.5 ps; FF: 29.6, 13.4, 2.2   FF: 29.6, 13.5, 2.2
   check_vt       SLVT 3.4% of 76,863 cells              SLVT 3.4% of 77,032 cells
   port_paths     no input-to-output timing path         no input-to-output timing path
   scan           16 passed, 2086 shift cycles           16 passed, 2088 shift cycles
   xcheck         rtl PASS, netlist PASS                 netlist PASS
   frozen shapes  n/a                                    die, 18 macros, 145,338 supply shapes
                                                         unchanged
   hand-off       2,374 arcs and periods in order;       the same; 438.65 / 315.50 / 247.44 ps
                  clk_core to stream0_data[0] 438.52 /
                  315.40 / 247.36 ps at SS / TT / FF

3. Figures of the sign-off (runs 22 and 23)
===========================================

Slack is in ps.

.. table:: Base against ECO

   ============================ ===================== =====================
   figure                       base (run 23)         ECO (run 22)
   ============================ ===================== =====================
   setup func SS / TT / FF      +28.2 / +182.2 /      +28.2 / +182.6 /
                                +241.9                +242.9
   hold func SS / TT / FF       +30.9 / +12.7 / +4.1  +31.8 / +19.2 / +12.5
   setup shift SS               +2,381.2              +2,381.2
   port skew (sign-off, SS)     19.3                  19.4
   clock skew (sign-off)        40.4                  40.8
   synthesized cells            65,652                65,855
   placed and routed cells      76,863                77,032
   ECO disturbance              n/a                   212 added, 0 moved, 43 removed,
                                                      634 nets rerouted
   utilization                  51.6%                 51.6%
   IR drop VDD / VSS            2.84% (19.9 mV) /     2.84% (19.9 mV) /
                                2.51% (17.5 mV)       2.51% (17.5 mV)
   DRC, router violations       0, 0                  0, 0
   LVS                          pass                  pass
   power at TT                  128.0 mW              128.0 mW
   mutants, all and control     86.7%, 95.0%          90.0%, 95.0%
   throughput, bits per cycle   16.98 and 16.39       16.98 and 16.39
   ============================ ===================== =====================

The base's hold at FF, 4.1 ps, is the path from the input scan_in[1] to
the scan input of the first flop of chain 1 (u_parity.row_sum[2][53]),
timed against the input's minimum delay in both modes. The worst
register-to-register hold at FF is 12.9 ps
(u_cwbuf.u_emitter.stage_start[10] to [17]). Against runs 15 and 18 the
setup at SS lost 5 ps (33.3 to 28.2) and the FF hold 6 ps (10.3 to
4.1), while the sign-off's port skew fell from 24.8 to 19.3 ps and the
own clock skew from 49.1 to 41.3 ps.

4. Release bars (run 24)
========================

Run 24 ran `make THREADS=8 signoff SIGNOFF_ARGS=--release` in a clean
clone at commit 1b6ebf5 with an empty build folder and the locked limits
beside it. It rebuilt both revisions, passed every own check of both as
in run 22, and ran the two sign-off runs one after the other. It took
124 minutes: 16 for the builds and own checks, 53 for the base's
sign-off and 54 for the ECO's.

.. code-block:: text

   SIGNOFF PASS lenc: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   SIGNOFF PASS lenc_eco: 30 passed; not applicable: antenna, rebuilt, levels, faults

Both reports mark the run as a release run. The record check passed on
each (17 figures of lenc and 18 of lenc_eco, within 2% of
runs/signoff.csv), lock passed on each, and the layouts came out with
the figures of runs 22 and 23 (setup +28.2 ps, hold +4.1 ps for the
base and +12.5 ps for the ECO, 212 cells added and none moved). The
clone's working tree was unchanged afterwards, doc/pin_order.csv
included, which make writes again.

5. Not checked
==============

Setup and hold figures of paths through an SRAM rest on the kit's
typical-only views and are estimates. The ECO's internal arbiter
assertions run in their own bench (`make eco-monitor`), outside the
sign-off.
