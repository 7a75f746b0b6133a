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
   11  2026-12-20 521e81d views          +49.1  0     5.1 / 2.5    n/a      0     35,109    52%
   12  2026-12-20 521e81d clock tree     n/a    n/a   n/a          n/a      n/a   n/a       n/a
   13  2026-12-20 521e81d views          n/a    n/a   n/a          n/a      0     n/a       52%
   14  2026-12-20 148326d views          +27.9  0     19.1 / 9.7   19       0     35,088    52%
   15  2026-12-20 c44a122 sign-off       +33.3  0     21.1 / 10.3  19       0     35,088    52%
   16  2026-12-20 c44a122 release bars   +33.3  0     21.1 / 10.3  19       0     35,088    52%
   17  2026-12-20 1874e9e ECO views      +17.4  0     19.1 / 9.5   n/a      0     n/a       52%
   18  2026-12-20 1874e9e ECO sign-off   +32.7  0     21.1 / 10.5  n/a      0     n/a       52%
   19  2026-12-20 cf57088 clock tree     n/a    n/a   n/a          n/a      n/a   n/a       n/a
   20  2026-12-20 e8659f5 views          +21.3  0     27.5 / 4.3   1        0     35,064    52%
   21  2026-12-20 e8659f5 ECO views      +20.4  0     27.1 / 4.0   n/a      0     35,082    52%
   22  2026-12-20 78ab9b6 ECO sign-off   +28.2  0     31.8 / 12.5  n/a      0     35,082    52%
   23  2026-12-20 78ab9b6 sign-off       +28.2  0     30.9 / 4.1   1        0     35,064    52%
   24  2026-12-20 1b6ebf5 release bars   +28.2  0     30.9 / 4.1   1        0     35,064    52%
   25  2026-12-20 c7ad512 views          +46.8  0     25.6 / 10.3  n/a      n/a   n/a       52%
   26  2026-12-20 c7ad512 views          +43.4  0     23.7 / 1.7   0        0     35,209    52%
   27  2026-12-20 c7ad512 ECO final      +4.0   0     30.8 / 5.4   n/a      0     n/a       52%
   28  2026-12-20 c7ad512 ECO final      +43.5  0     30.8 / 5.4   n/a      0     n/a       52%
   29  2026-12-20 f60458a views          +35.5  0     25.1 / 11.6  0        0     35,185    52%
   29  2026-12-20 f60458a ECO views      +35.5  0     25.0 / 11.7  n/a      0     35,203    52%
   29  2026-12-20 f60458a metal views    +34.6  0     25.1 / 11.6  n/a      0     35,203    52%
   30  2026-12-20 32a7ad9 sign-off       +41.0  0     27.1 / 9.6   0        0     35,185    52%
   30  2026-12-20 32a7ad9 ECO sign-off   +41.0  0     27.1 / 9.1   n/a      0     35,203    52%
   30  2026-12-20 32a7ad9 metal sign-off +41.0  0     27.0 / 8.6   n/a      0     35,203    52%
   31  2026-12-21 d0fb11d release bars   +41.0  0     27.1 / 9.6   0        0     35,185    52%
   31  2026-12-21 d0fb11d ECO release    +41.0  0     27.1 / 9.1   n/a      0     35,203    52%
   31  2026-12-21 d0fb11d metal release  +41.0  0     27.0 / 8.6   n/a      0     35,203    52%
   32  2026-12-21 57b7dfa routed equiv   n/a    n/a   n/a          n/a      n/a   n/a       n/a
   33  2026-12-21 0c149ba clock tree     n/a    n/a   n/a          n/a      n/a   n/a       n/a
   34  2026-12-21 a64925b finish         +30.2  0     36.3 / 11.0  n/a      0     n/a       52%
   35  2026-12-21 1e42714 finish         +42.8  0     31.4 / 11.5  1        0     35,105    52%
   35  2026-12-21 1e42714 ECO finish     +42.7  0     31.5 / 11.5  n/a      0     35,123    52%
   35  2026-12-21 1e42714 metal finish   +42.4  0     31.3 / 11.5  n/a      0     35,123    52%
   36  2026-12-21 a17e9aa sign-off       +41.5  0     28.5 / 11.1  1        0     35,105    52%
   36  2026-12-21 a17e9aa ECO sign-off   +42.1  0     28.9 / 11.0  n/a      0     35,123    52%
   36  2026-12-21 a17e9aa metal sign-off +41.9  0     28.7 / 11.1  n/a      0     35,123    52%
   37  2026-12-21 b054547 sign-off       +41.5  0     28.5 / 11.1  1        0     35,105    52%
   37  2026-12-21 b054547 ECO sign-off   +42.1  0     28.9 / 11.0  n/a      0     35,123    52%
   37  2026-12-21 b054547 metal sign-off +41.9  0     28.7 / 11.1  n/a      0     35,123    52%
   38  2026-12-21 dc289e1 own checks     n/a    n/a   n/a          n/a      n/a   n/a       n/a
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
- Runs 11 to 14 looked for the cause of the clock report's misses on the
  layout of run 10 (clk_core skew 62.2 ps against 50, registers on port
  paths 41.8 ps off the mean against 30, clk_reg 32.2 ps after its
  crossing registers against 20, all at SS). Each ran `make THREADS=8
  backend` in a scratch clone from the placement of commit b64a32d.
  The timer put 580 registers under one branch of the tree
  (clkbuf_4_9_0) about 40 ps after the mean already at the clock tree
  stage, where the tree builder had reported a skew of 14.1 ps, and the
  routed tree's extraction made clk_core about 33 ps faster than its
  estimate while clk_reg's delay chain, whose delay lies in its cells,
  kept its time.
- Run 11 built the tree without the non-default rule of its upper nets.
  The clock report came out the same (skew 62.8 ps, crossing 31.6 ps),
  so the rule's wider spacing was not the cause.
- Run 12 estimated clock wires with the resistance and capacitance per
  um of the routed clock nets of run 10 (37.7 ohm and 0.131 fF). The
  tree stage wrote the same layout as before, so the tree builder and
  the estimate do not take that setting. It was dropped.
- Run 13 fed each tree branch of at least 24 registers whose registers
  arrive over 12 ps after the mean from a tree net that arrives that much
  earlier. Five branches moved, the skew fell to 50.4 ps and the port
  registers to 26.1 ps, and the crossing stayed 35.5 ps apart.
- Run 14 moved early branches as well as late ones, down to 12
  registers (12 branches moved; 308.4 to 357.4 ps at the tree stage
  against 306.0 to 374.5), and added the stage 5_3_trim, which
  extracts the routed layout, takes buffers off clk_reg's chain until it
  lies within half a buffer of its crossing registers (one buffer of
  21.6 ps), and routes the joined net again with no violation. The
  clock report passed: skew 49.1 ps, port registers 23.6 ps off the mean
  and the crossing 6.9 ps at SS, 33.6, 17.2 and 1.5 ps at FF. Overflow
  is the global route's last report (19 tracks on 19 gcell edges, after
  1,703 on its first pass), and the detailed route ended with no
  violation. This is the layout
  that the flow at commit 148326d builds. Its worst paths are in
  2026-12-20_worst_paths.rst.
- Run 15 ran `make signoff` with --record in a clean clone at commit
  c44a122, from synthesis on, and rebuilt the layout of run 14. The
  sign-off gave SIGNOFF PASS (27 passed, lock not applicable in a clone
  without the locked limits beside it, and passed on its own there).
  Its slack is the sign-off's. See 2026-12-20_signoff_closure.rst.
- Run 16 ran `signoff run --release` on the layout of run 15 in the same
  clone and gave SIGNOFF PASS (29 passed, every recorded figure within
  2%). See 2026-12-20_signoff_closure.rst, section 4.
- Run 17 made the ECO revision on the routed base of run 14 with `make
  eco eco-check eco-equiv eco-views` (215 cells added, none moved). Its
  slack is the ECO route stage's. The own clock report failed by 1 ps
  of skew, every other own check passed. Run 18 was the whole sign-off
  of signoff/lenc_eco.toml on it: 29 checks passed and record failed for
  want of recorded figures. See 2026-12-20_eco.rst.
- Run 19 tried to move the clock gates whose registers arrive early in
  the tree stage alone, at commit cf57088 with a change
  to flow/cts.tcl that was not committed: each of the 58 gates whose
  earliest registers lay over 20 ps before clk_core's mean was fed from
  another tree net, as the late-branch step does for buffers. The nets
  that took them slowed, and clk_core's registers spread from 308.4 to
  380.9 ps at SS against 308.4 to 357.4 before. The change was dropped
  at the tree stage.
- Run 20 put one buffer of the tree's kind ahead of the clock input of
  each clock gate whose earliest registers lie over 25 ps (half the own
  skew limit) before the mean, counting the output of each arbiter gate
  that the ECO revision loads (31 gates, 308.4 to 357.4 ps becoming
  313.0 to 357.4 ps at the tree stage), and ran `make THREADS=8 backend
  signoff-base-checks` in the working copy from the placed database on
  (found up to date by the stamps of the committed flow). The own clock report
  passed with skew 41.3 ps (277.7 to 318.9 ps at SS), port registers
  20.8 ps off the mean and the crossing 6.5 ps; every other own check
  passed.
- Run 21 made the ECO revision on run 20 with `make THREADS=8 eco
  eco-check eco-equiv`: 212 cells added, none moved and 43 removed
  (`signoff run --only frozen`), every own check passing, the clock
  report with skew 41.3 ps, and both equivalence proofs passing.
- Run 22 ran `make signoff SIGNOFF_ARGS=--record` in a clean clone at
  commit 78ab9b6. The builds and own checks of both revisions passed;
  of the two sign-off runs side by side, the base's was stopped by the
  out-of-memory killer, and the ECO's gave SIGNOFF PASS (29 passed) and
  recorded its figures. Run 23 was the base's sign-off with --record
  alone in the same clone: SIGNOFF PASS (28 passed). See
  2026-12-20_release.rst.
- Run 24 ran `make signoff SIGNOFF_ARGS=--release` in a clean clone at
  commit 1b6ebf5, the release commit, in 124 minutes: SIGNOFF PASS for
  lenc (29 passed) and lenc_eco (30 passed) with the release bars. Its
  row gives the base; the ECO's figures equal run 22's. See
  2026-12-20_release.rst.
- Runs 25 to 28 ran make at 8 threads in the working copy on commit
  c7ad512 with the changes of release 1.1 then under way: spare cells
  (run 25), spare flops off the tree and on the nearest ungated leaves
  (run 26), the ECO repair at 60 ps held to the change (run 27) and
  free on the starved cone (run 28). Run 25's own clock report failed
  with 64.4 ps of skew, runs 26 and 28 passed every own check but the
  ECO's clock report (54.7 ps in run 28), and run 27 left 6.0 ps on
  the starved bits against 50. Run 28 was repeated in a scratch build
  folder with the hold stage and the ECO's flop on the net of its
  arbiter's registers, which was the gate's own output, so the skew
  stayed. Run 29 ran the committed flow of
  f60458a in a scratch build folder, base, ECO and metal-only
  revision, with every own check passing. Overflow from run 26 on is
  that of the route kept after repair. See 2026-12-20_spares.rst.
- Run 30 ran `make THREADS=8 signoff SIGNOFF_ARGS=--record` in a clean
  clone at commit 32a7ad9 in 180 minutes: the three layouts of run 29
  again, every own check passing, and SIGNOFF PASS for lenc (28
  passed), lenc_eco (29 passed) and lenc_metal (29 passed), whose
  figures are in runs/signoff.csv. Its rows give the sign-off's slack.
  See 2026-12-20_release_1_1.rst.
- Run 31 ran `make THREADS=8 signoff SIGNOFF_ARGS=--release` in a clean
  clone at commit d0fb11d, the release 1.1 commit, in 172 minutes: the
  three layouts again with the figures of run 30, every own check
  passing, and SIGNOFF PASS with the release bars for lenc (29 passed),
  lenc_eco (30 passed) and lenc_metal (30 passed). See
  2026-12-20_release_1_1.rst, section 4.
- Run 32 ran `make THREADS=8 equiv-routed` at commit 57b7dfa on the
  layout of run 31: the routed base netlist proved equal to the placed
  netlist in 15 s. See 2026-12-20_release_1_1.rst, section 5.
- Run 33 ran make at 8 threads in the working copy on the RTL of commit
  0c149ba (the macro clock gates), with five trials of the clock tree
  stage's macro gate step (trees 1 to 5), each gate fed straight from
  a tree net, with the smallest gate cell and then ICGx2, and with up
  to seven and then at most four gates on a tree net. None kept the
  registers' spread at the tree stage under about 65 ps. See
  2026-12-21_release_2_0.rst, section 2.
- Run 34 ran make at 8 threads at commit a64925b (tree 6, feed
  buffers): base to the final layout with every own check passing but
  the spare-cell check (a spare flop 11.8 um from its cluster's
  centre), and the ECO revision on it (37.4 ps through the starved
  bits against 50). Its figures are the flow's own, on extracted wires.
- Run 35 ran make at 8 threads at commits c030303 to 1e42714 (spare
  flops held in place, trees 7 to 10): base, ECO and metal-only
  revisions to the final layouts, with every own check of the base
  passing, the ECO revision at 53.0 ps and the metal-only revision at
  58.6 ps through the starved bits, and the sign-off's power check on
  the base (81.8 mW at TT). The proof of the routed ECO netlist
  against its synthesized netlist ended without an answer. See
  2026-12-21_release_2_0.rst, sections 2 and 3.
- Run 36 ran `make THREADS=8 signoff SIGNOFF_ARGS=--record` in a clean
  clone at commit a17e9aa in 199 minutes: the three layouts of
  run 35 again (equal DEFs), every own check passing but the second
  step of the ECO and metal-only proofs (no answer), and SIGNOFF OPEN
  for lenc (27 passed, the mutant check open under its 'tool:' row),
  SIGNOFF PASS for lenc_eco (29 passed) and SIGNOFF PASS for lenc_metal (29 passed), whose
  figures are in runs/signoff.csv. Its rows give the sign-off's slack.
  See 2026-12-21_release_2_0.rst, section 6.

- Run 37 ran `make THREADS=8 signoff SIGNOFF_ARGS=--release` in a
  clean clone at commit b054547 in 224 minutes: the same three layouts
  and sign-off figures as run 36, SIGNOFF FAIL for lenc (28 passed; the
  mutant check of its 'tool:' row failed, since the release bars take
  no pending row), SIGNOFF PASS for lenc_eco (30 passed) and SIGNOFF
  PASS for lenc_metal (30 passed), and the second step of the ECO and
  metal-only proofs again without an answer. See
  2026-12-21_release_2_0.rst, section 9.
- Run 38 ran `make THREADS=8 -k signoff-eco-checks
  signoff-metal-checks` at commit dc289e1 on a copy of run 37's build
  folder: the second step of both proofs on copies with clock gates
  read as enables, equivalent, and every other own check of both
  revisions passing, in 2 minutes. See 2026-12-21_release_2_0.rst,
  section 10.
- Run 39 ran `signoff run signoff/lenc.toml --only mutants -j 8` with
  signoff 1.6d in a clean clone at commit 901e838 in 351 s: the same
  draw and survivors as runs 36 and 37, 25 of 30, the check open under
  its 'tool:' row. See 2026-12-21_release_2_0.rst, section 11.
- Run 40 ran `make THREADS=4 power-estimate` on run 37's clone and
  sign-off of the base, with the estimate's scripts copied in, in 2
  minutes: 89.14 mW at TT estimated with every tone reader at its full
  rate, against the sign-off's 81.77 mW on the workload. See
  2026-12-21_release_2_0.rst, section 12.
- Run 41 ran `make THREADS=4 power-estimate` with scripts/power.mk in
  the same clone, for each revision on its own sources and sign-off,
  in 7 minutes: 89.14 mW for the base and 89.15 mW for the ECO and
  metal-only revisions. See 2026-12-21_release_2_0.rst, section 12.
- Run 42 ran `signoff run signoff/lenc.toml --only mutants -j 8` with
  signoff 1.6d in a clean clone at commit 0efc3b2 in 317 s: the same
  draw and survivors as run 39, 25 of 30, the check open under its
  'tool:' row.
