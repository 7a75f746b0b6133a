..
   ===========================================================================
   runs.rst : table of the layout runs from the clock tree on
   ===========================================================================

==============
Layout runs
==============

The table below lists the runs from the placed database to the routed
layout. Each ran at 8 threads. Slack is in ps and comes from the last
stage reached: setup (WNS, TNS) at SS, hold at SS and FF. Figures before
the final stage rest on estimated parasitics, those of the final stage on
extracted ones, with both corners loaded in one session. Overflow is
that of the global route, and the DRC count is the detailed router's.
Cell area is the design area with the 22,940 um2 of macros, and
utilization is the router's. Every figure that involves an SRAM rests on
the kit's typical-only macro views and is an estimate.

.. table:: Runs

   === ========== ======= ============== ====== ===== ============ ======== ===== ========= ====
   run date       commit  stage reached  WNS    TNS   hold SS/FF   overflow DRC   cell area util
   === ========== ======= ============== ====== ===== ============ ======== ===== ========= ====
   1   2026-12-20 f916a45 clock tree     +1.3   0     28.2 / 15.0  n/a      n/a   35,537    51%
   2   2026-12-20 f916a45 global route   +4.6   0     23.3 / 12.1  0        n/a   n/a       52%
   3   2026-12-20 1febf16 detailed route +11.8  0     30.0 / 14.4  0        0     35,050    52%
   4   2026-12-20 c5af18f finish         +11.8  0     30.0 / 14.4  0        0     35,050    52%
   5   2026-12-20 42d1659 views          +16.4  0     14.8 / 5.0   0        0     35,050    52%
   6   2026-12-20 512f1f4 global route   -23.7  -46.4 34.9 / 15.0  0        n/a   n/a       52%
   7   2026-12-20 b94bff6 views          +16.6  0     14.8 / 6.0   0        0     35,050    52%
   8   2026-12-20 ccebb01 views          +16.6  0     14.8 / 6.0   0        0     35,050    52%
   9   2026-12-20 d34829a sign-off       +58.3  0     14.8 / 6.3   0        0     35,050    52%
   10  2026-12-20 b64a32d worst paths    +38.2  0     27.5 / 8.7   n/a      n/a   35,113    52%
   === ========== ======= ============== ====== ===== ============ ======== ===== ========= ====

Runs 1 and 2 ran the stage scripts by hand in a scratch folder on a
placed database of the RTL at commit f916a45 with changes then under
way. Runs 3 to 5 ran `make THREADS=8 backend` in a clean clone at the
commit given, from synthesis on.

- Run 1 hung the SRAM clock pins straight on tree nets, and run 2 gave
  each its own buffer. See 2026-12-20_cts_sram_leaves.rst.
- Run 3 routed with no violation in 2 minutes, and then stopped on the
  router's note that it does not check the LEF's M5 and pad density
  rules (DRT-9890), which is now let through.
- Run 4 stopped in the final timing report, because extraction hands its
  result to the timer only with -for_timing. Testing the finish had
  shown two more faults before: the constraints' own variable named
  macros had taken the macro LEFs off the GDS merge, and the filler
  placer wants fillers of all three thresholds.
- Run 5 reached the views, the clock report and the SLVT check, all
  passing. See 2026-12-20_first_routed.rst.
- Run 6 kept every port buffer dont-touch, so that repair could not
  take two of them out again as in run 5. Their sizes were then frozen
  too, and the combinational path from axi_wvalid to axi_wready missed
  setup by 23.7 ps at the global route (input and output budgets of
  900 ps each leave 200 ps of the 2 ns period). The judgement stopped
  the detailed route. Repair now runs free and a port left bare gets a
  new buffer.
- Run 7 gave four bare ports (desc_data[101], [112], [114], [117]) a
  buffer after the tree's repair and none after the global route's, and
  reached the views with every check of the flow passing. Its stages
  took 115 s for the tree, 27 s for the global route, 22 s for the
  detailed route, 71 s for the finish with the GDS merge, 82 s for the
  views of three corners and 18 s for the clock report. It is the
  layout of the whole sign-off run, 2026-12-20_signoff_full.rst, in
  which every layout, timing and deck check passed (setup 58.3 ps at SS,
  hold 6.3 ps at FF, no router or DRC violation, IR drop 2.82%).
- Run 8 rebuilt the layout from the floorplan on with the outline frozen
  at 308.45 x 220.32 um, the core that run 7 had, and came out the same
  in every figure. `signoff run --only structure,crossings` on it passed
  both checks with the sign-off configuration of that commit.
- Run 9 ran `make signoff` with --record at commit d34829a on the
  layout of run 8, which its stages found unchanged. Its slack is the
  sign-off's on extracted wires, one corner a session. The sign-off
  gave SIGNOFF PASS. See 2026-12-20_signoff_make.rst.
- Run 10 timed the routed layout of `make backend` at commit b64a32d,
  whose AXI write ready outputs come from registers, with
  scripts/worst_paths.tcl and scripts/port_paths.tcl, one mode and
  corner a session on the SPEF of the views, at 4 threads. Its slack is
  that of functional mode. Area and utilization are the finish stage's,
  and overflow and DRC were not taken from this run. The port path check
  found no input-to-output path, where the layout of commit a517eed had
  four (axi_awvalid and axi_wvalid to axi_awready and axi_wready). See
  2026-12-20_worst_paths.rst.
