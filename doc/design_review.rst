..
   ===========================================================================
   design_review.rst : findings of the plan reviews and their cover
   ===========================================================================

==========================
Moers-LENC design review
==========================

1. Scope
========

The plan was reviewed twice before design work, each time by reviewers
who had no part in it and were given only the requirements and the plan.
They worked concrete cases through the plan and reported the faults they
could show. The late change was reviewed in the same way before its ECO
script was written (section 4), and the change of release 1.1, spare
cells and a metal-only revision, before its layouts were built (section
5). The tables below keep each failing case, its severity, the fix
that the specification now carries, and the bench run or flow run that
covers it. A bench run named here is defined in doc/verification.rst.

2. First review
===============

The first review gave the findings below.

.. table:: First review

   ==== ========= ================================================ ================================================ ================================================
   id   severity  failing case                                     fix                                              cover
   ==== ========= ================================================ ================================================ ================================================
   R1   serious   A codeword that straddles two symbols is         Symbol-major schedule, straddling codewords      bench run ofdma checks every request against
                  encoded from the wrong information bits when     requested and encoded again, request ports       the model, with codewords spanning one and many
                  upstream sends each codeword once.               din_req_* (interface section 5).                 symbols
   R2   serious   Lanes sized to one stream's share starve a       One 48-bit parser bus, each lane takes up to     bench run single, with each symbol's interval
                  single-stream user (15,680 cycles against        48 bits per cycle.                               checked against 13,440 cycles
                  13,440).
   R3   serious   The last symbol of a PPDU never fills its bank   Post-FEC padding of every user's symbol to its   bench run ofdma, PPDUs whose last symbols are
                  halves, so a half never completes.               N_u bits, so every region is written in full.    filled to 1/4, 2/4, 3/4 and 4/4
   R4   serious   Handshake outputs stay live after the reset      Ports closed while the domain is in reset,       bench runs reset_core and reset_reg
                  pin falls.                                       assertion on clock edges (see S1).
   R5   serious   The ECO flop on a gated leaf breaks the          Each bank slice has its own arbiter leaf,        ECO equivalence proof and ECO bench run, which
                  one-cycle wait.                                  enabled by its write or read request.            come with the ECO revision
   R6   serious   One-cycle events across the 2:1 crossing are     Phase marker from a clk_reg toggle, events       bench run registers
                  lost or doubled.                                 held to an aligned edge, commands act once.
   R7   serious   A clock gate without a reset term blocks the     Every gate's enable includes its domain's        sign-off gatesim from random and all-ones
                  synchronous reset.                               reset.                                           starts, and make xcheck (four states), which
                                                                                                                    alone does not see a missing term
   R8   serious   The outline sized on synthesized area ends       First floorplan from the synthesized cells,      make check-routed (51.6%), and the outline
                  above 52% utilization.                           then recomputed from the first routed pass and   record runs/2026-12-20_outline.rst
                                                                   frozen.
   R9   serious   The throughput figure is capped by the           Workload at 12 bits per tone on four streams,    bench run workload
                  tone-order read-out at low modulation.           read-out limit stated (spec section 6.3).
   R10  serious   ROWS of 9 to 11 adds lanes that speed up no      ROWS is 8 or 12, chosen by the first             synthesis record in runs/
                  code.                                            synthesis.
   R11  minor     Ingress and re-encoding overheads were           Cycle formula with max(k_b, ceil(K / 64)), two   bench run workload (ofdma_bits_per_cycle)
                  understated.                                     extra codewords per user and symbol.
   ==== ========= ================================================ ================================================ ================================================

3. Second review
================

The second review gave the cases below. Each held for the plan, and
each is now settled in the specification.

.. table:: Second review

   ==== ========= ================================================ ================================================ ================================================
   id   severity  failing case                                     fix                                              cover
   ==== ========= ================================================ ================================================ ================================================
   S1   serious   A reset asserted asynchronously changes          Two plain flops after each synchronizer, so      bench runs reset_core and reset_reg, with the
                  outputs and neighbours between clock edges.      each domain enters reset on an edge (interface   pin falling at several phases
                                                                   section 10). This replaces the immediate
                                                                   closing of R4.
   S2   serious   din_req has no handshake, and one codeword can   din_req_ready added. Each handshake asks for     bench runs ofdma and workload, whose cases
                  be requested twice in a row.                     one copy of one codeword.                        hold a codeword requested in two consecutive
                                                                                                                    handshakes
   S3   serious   The next PPDU's descriptors replace the RU       desc_ready stays low until the last symbol of    bench runs ofdma and registers, PPDUs back to
                  allocation that the reader still needs.          the PPDU has left every stream in use.           back with different allocations
   S4   serious   Crossings are signed off with no skew between    A maximum skew between the clock ports is        constraints and sign-off timing, with the
                  the two clock ports.                             specified and added to the uncertainty of the    skew handed off in the integration notes
                                                                   paths between the clocks.
   S5   serious   Streams that no user holds block the bank        Completion per stream in use, a stream that no   bench run ofdma, with a PPDU that leaves
                  halves for ever.                                 user holds sends nothing, and a user that        stream 3 unused and a user that lacks a stream
                                                                   lacks a stream gets zero tones.                  its neighbours use
   ==== ========= ================================================ ================================================ ================================================

4. Review of the late change
============================

The late change was reviewed by one reviewer who had no part in it and
was given the requirements, the plan, the specification's late-change
section and the RTL of the base revision's arbiter, bank slice, lane,
read-ahead FIFO, tone reader, parser and stream output. The hold logic,
the one-cycle wait, the arbiter leaf's enable and the read-ahead level
were found sound. The cases below were not, and the specification's section 12 and
the interface specification now carry each fix.

.. table:: Review of the late change

   ==== ========= ================================================ ================================================ ================================================
   id   severity  failing case                                     fix                                              cover
   ==== ========= ================================================ ================================================ ================================================
   E1   serious   The new flops join the nearest scan chain. The   Each new flop joins its nearest chain, and the   the chain check and the scan shift simulation
                  15 clk_core chains are bands of 1,010 or 1,011   band boundaries are then moved by rewiring the   on the ECO database
                  flops cut from south to north, so the north      scan connection of boundary flops, adding no
                  banks' flops land in the top one or two chains   instance, until the 15 clk_core chains are
                  (chain 14 at 1,015 or more) and the check of     within one flop of each other.
                  equal chains fails.
   E2   serious   The base's write grant equals the write          Every cone that reads a grant is edited, and     the equivalence proof of the ECO netlist against
                  request, so synthesis folds it into the          the new write-grant net gets a driver of its     the patched RTL, the ECO bench, and the
                  slice's pending, pointer, counter, hold and      own. The level compare is made once per lane     disturbance goal of the ECO's sign-off
                  read-queue cones. With only the arbiter          and carried to the four arbiters with counted
                  edited, a read granted while pending[0] = 1      repeaters. The budget is restated from the
                  and write_pointer = 0 still clears pending[0]    base netlists at 152 to 208 instances before
                  and moves the pointer, the word is never         hold repair, against 300 (specification section
                  written, the stream sends stale tones, and       12.4).
                  equivalence fails in all 16 slices. The
                  budget also left out the level, one register
                  per lane, which must reach four banks that
                  stand in two groups 136 um apart.
   E3   minor     The interface row on the ECO arbitration         A write that lost is granted in the next cycle   an ECO bench case in which a write loses and is
                  granted both requests for consecutive reads.     whatever the level, and the level counts the     granted one cycle later while its stream stays
                  Read R1 beats write A at a level of 5 tones,     reads in flight (interface section 9).           starved
                  and in the next cycle R2 meets A at 6 tones,
                  below 8, while A is also due.
   ==== ========= ================================================ ================================================ ================================================

5. Review of release 1.1
========================

Release 1.1 adds spare cells to the base layout and a third revision
that is made in the metal layers alone. One reviewer was given the
requirements, the plan's section on this change and the design of
release 1.0 (specification sections 6 and 10 to 12, the ECO patches,
the scan, clock tree, ECO, route and finish stages, the sign-off
configurations and the run records), and backed some cases with small
placement tests on the kit's cells. The plan was then corrected, and
the specification's sections 10 to 12 now carry each fix.

.. table:: Review of release 1.1

   ==== ========= ================================================ ================================================ ================================================
   id   severity  failing case                                     fix                                              cover
   ==== ========= ================================================ ================================================ ================================================
   F1   serious   Spare flops made dont_touch at insertion stop    Only spare gates and tie cells are dont_touch.   the base flow through the clock tree and hold
                  three stages. The tree builder must move each    Spare flops stay free through the clock tree and repair with spares in, the spare-cell check on
                  spare flop's clock pin onto a leaf. A scan       hold repair, and each later stage checks them    the routed base (count and places unchanged),
                  connection into a dont_touch spare that misses   against a list of spare names and places. The    and the ECO stage on the base with spares
                  hold at FF (-40.7 ps in a placement test of the  ECO and metal-only stages clear dont_touch on
                  review) stops hold repair on a failed buffer     exactly the cells whose pins they reconnect
                  insertion, where the same case without           (specification section 11).
                  dont_touch met hold with four buffers. The ECO
                  stage's scan rewiring beside an arbiter
                  cluster's spare flop stops on disconnecting a
                  pin of a dont_touch instance, and the metal-only
                  change would stop in the same way at every spare
                  it connects.
   F2   serious   Level below 12 is not level[4] and not both      An AND-OR spare at the compare's drive in each   the worst paths through read_starved on the ECO
                  level[3] and level[2]. An OR2 spare ahead of the level-register cluster (OA21, AO21 or AOI21)     and metal-only layouts (setup at SS, hold at
                  ECO's AND2 compare adds a stage of 25 to 40 ps   takes the place of the compare's gate, so no     FF), and the metal-only sign-off
                  at SS before wiring. The starved bit runs 12 to  stage is added. The ECO revision of release 1.1
                  118 um to the four arbiters and through the      is closed with at least 50 ps of setup slack at
                  write grant to the macro's enable and address    SS on every path through read_starved, which is
                  pins, whose clock arrives 35 to 65 ps early, and stated before the metal-only change is designed
                  the ECO revision closed this logic by repair     (specification sections 12.6 and 12.7).
                  alone (run 17: -515.6 ps after the first round,
                  +17.4 ps after the second; run 21: +20.4 ps). If
                  the ECO's worst path runs through read_starved,
                  the metal-only revision misses setup at SS, and
                  no cell may be sized or buffered to mend it.
   F3   minor     Two spares of each gate per cluster exceed the   One gate of each kind per cluster, about 1% of   the share figure of the spare-cell check
                  2% limit. A 35 um grid gives about 49 clusters   the placed cells (specification section 10.2).
                  and some 25 more stand where changes are likely.
                  Two of each of ten gates and a tie cell in 74
                  clusters, with 32 spare flops, make 1,586 cells,
                  2.06% of the 76,863 cells placed in release 1.0.
   F4   minor     The ECO bench's arbiter monitor holds the        The threshold is a parameter of the bench that   the level 8 to 12 requirements of the eco run,
                  starved threshold at 8 tones. On a metal-only    eco/metal.patch sets. The monitor requires, in   and the arbiter monitor on both patched copies
                  copy of the sources it reports every read that   the bench's eco run, a write and a starved read
                  wins at a level of 8 to 11 as an error, while    meeting at each level from 8 to 12 tones, each
                  the sign-off bench cannot tell 8 from 12 at the  won as the threshold gives.
                  ports, so equivalence alone would guard the
                  change.
   F5   minor     The ECO edit stage removes the fillers and the   The metal-only stage keeps every filler in place the frozen check (base_layers) of the metal-only
                  finish stage places them again. Reused for the   and changes connections only (specification      sign-off
                  metal-only revision, these stages fail the       section 12.6).
                  frozen check of its base layers, which compares
                  fill too.
   F6   minor     The plan put each lane's four arbiters in two    The plan now follows the routed layout, and      the cluster list of the spare-cell check
                  groups 136 um apart, as finding E2 did, so spare spare clusters stand beside each lane's arbiters
                  clusters placed by it would miss them. In the    and beside its level register (specification
                  routed layout the four arbiters of a lane stand  section 10.2).
                  within 27 um of each other in the middle band,
                  12 to 118 um from the level register
                  (specification section 12.3).
   ==== ========= ================================================ ================================================ ================================================

6. Review of release 2.0
========================

Release 2.0 gates the macro clocks to recover power (specification
section 13). One reviewer was given the requirements, the plan's
section on power recovery and the landed design of release 1.1, and
read for failures of the macro clock gates across operation, resets,
modes and budgets. The reviewer recomputed the power estimate (50 mW of
fixed macro share, 2.69 mW per macro clock pin, about 9.5% of cycles
with a request per bank, so about 87 mW after gating) and found that
the request enables cover every edge that each macro needs in both
revisions. The findings and what covers each are below.

.. table:: Review of release 2.0

   ==== ========= ================================================ ================================================ ================================================
   id   severity  failing case                                     fix                                              cover
   ==== ========= ================================================ ================================================ ================================================
   P1   serious   With gates in the RTL each macro clock pin sits  The clock tree stage takes each macro gate's     the own clock report on the routed base (each
                  on a gate output. The tree stage took off only   clock input off before the tree is built, fails  macro clock pin behind a gate and a buffer, the
                  macro pins on clock-port nets, would find none   unless it finds all 20, and hangs each on a tree lead bound of 0 to 120 ps at every corner, the
                  and go on, and the tree builder would take the   net after it, so that the macro clock, gate      count of hold-buffered macro inputs against
                  20 gates as sinks at the bank ends, as it took   included, arrives about 50 ps before its         release 1.1), and the starved-path report of the
                  the spare flops in release 1.1's first trial     registers (specification section 13.4).          ECO revision on the new tree
                  (skew 64.4 ps). Each macro clock would arrive a
                  gate delay late, hold repair would buffer the
                  2,492 macro inputs, and the starved path into
                  the macro address would lose its early capture.
   P2   serious   An ICGx1 cannot drive a macro clock pin: at 25   Each gate drives its macro pin through a buffer  the sign-off's slew check (electrical) and clock
                  fF it gives about 225 ps of rising slew at TT    of the tree's kind, and the 20 gates are ICGx2   check on the three layouts, and the own clock
                  and 365 ps at SS, against 60 ps allowed at a     of low threshold, set by the tree stage for      report, which fails unless a buffer drives each
                  clock pin, and the flow repairs no clock net     these instances alone (specification section     macro clock pin
                  after the tree.                                  13.4).
   P3   minor     The specification has every clock gate's enable  Each macro gate's enable includes the core       the reset runs of the bench (reset_core,
                  include its domain's reset; the 20 new enables   reset (specification section 13.2).              reset_reg), the four-state reset simulation, and
                  left it out.                                                                                      the gate monitor, which allows an edge without
                                                                                                                    the port's enable only during the core reset
   P4   minor     The power goal joins the locked limits, so a     Release 1.1 stays buildable at its commit, and   the README's release section
                  clean clone of release 1.1 fails the lock check, the README says that its sign-off stands in
                  and with its limits renewed it fails the goal at runs 30 and 31 under the limits of its time and
                  127.6 mW.                                        that a sign-off of it against today's limits
                                                                   fails these two checks.
   ==== ========= ================================================ ================================================ ================================================
