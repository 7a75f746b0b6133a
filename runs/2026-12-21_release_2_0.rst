..
   ===========================================================================
   2026-12-21_release_2_0.rst : power recovery of release 2.0
   ===========================================================================

=====================================================
Run record: power recovery of release 2.0
=====================================================

Release 2.0 gates the clock of every macro port and two register groups
(doc/spec.rst, section 13). This record gives the power of release 1.1
by unit and kind, the clock tree trials that placed the 20 macro clock
gates, and the layouts and sign-off of the three revisions. Runs 33 to
35 ran make at 8 threads in the working copy, each stage from the
database of the stage before.

1. Power of release 1.1
=======================

The table below is the output of ``python3 scripts/power_table.py
build/signoff/lenc signoff/lenc.limits.toml`` in the clone of run 31
(release 1.1, commit d0fb11d), from that run's base sign-off: its
instance power (power/instances.tsv), the activity of its workload run
(activity/activity.tcl) and its power_mw, to which the table adds up.
It is generated; doc/spec.rst, section 13.1, types in its figures.

Power in mW at the run's typical corner, from build/signoff/lenc

.. list-table::
   :header-rows: 1

   * - Unit
     - Macro fixed share
     - Macro clock pins
     - Other macro pins, macro leakage
     - Clock tree and gates
     - Registers
     - Logic
     - Cell leakage
     - Total
   * - Tone lanes (4)
     - 48.00
     - 43.05
     - 2.09
     - 0.01
     - 1.92
     - 0.00
     - 0.00
     - 95.07
   * - Codeword buffer and emitter
     - 2.00
     - 10.76
     - 0.27
     - 0.01
     - 1.89
     - 0.00
     - 0.00
     - 14.93
   * - Parity engine
     - 0.00
     - 0.00
     - 0.00
     - 0.02
     - 0.71
     - 0.00
     - 0.00
     - 0.72
   * - Descriptor table
     - 0.00
     - 0.00
     - 0.00
     - 0.00
     - 0.66
     - 0.00
     - 0.00
     - 0.66
   * - Stream parser
     - 0.00
     - 0.00
     - 0.00
     - 0.00
     - 0.41
     - 0.00
     - 0.00
     - 0.41
   * - Ingress
     - 0.00
     - 0.00
     - 0.00
     - 0.00
     - 0.32
     - 0.00
     - 0.00
     - 0.33
   * - Stream outputs (4)
     - 0.00
     - 0.00
     - 0.00
     - 0.00
     - 0.66
     - 0.00
     - 0.00
     - 0.66
   * - LLR pass-through
     - 0.00
     - 0.00
     - 0.00
     - 0.00
     - 1.17
     - 0.00
     - 0.00
     - 1.17
   * - Registers block
     - 0.00
     - 0.00
     - 0.00
     - 0.00
     - 0.12
     - 0.00
     - 0.00
     - 0.12
   * - Halves, resets
     - 0.00
     - 0.00
     - 0.00
     - 0.00
     - 0.04
     - 0.00
     - 0.00
     - 0.04
   * - Top level: tree, gates, port and repair buffers
     - 0.00
     - 0.00
     - 0.00
     - 8.86
     - 0.04
     - 4.54
     - 0.07
     - 13.51
   * - Total
     - 50.00
     - 53.81
     - 2.36
     - 8.91
     - 7.93
     - 4.54
     - 0.08
     - 127.63

Registers with a clock edge in every cycle: 4641, of which 3532
change in at most 10% of cycles. The ten groups of most power:

.. list-table::
   :header-rows: 1

   * - Register group
     - Flops
     - Holding
     - Power (mW)
   * - u_cwbuf.u_emitter.entry[][]
     - 882
     - 855
     - 1.08
   * - u_passthrough.llr_out[]
     - 256
     - 0
     - 0.62
   * - u_passthrough.llr_stage[]
     - 256
     - 0
     - 0.55
   * - u_desc.entry[].record[]
     - 416
     - 416
     - 0.49
   * - g_stream[].u_stream_out.out_data[]
     - 256
     - 256
     - 0.32
   * - g_stream[].u_stream_out.skid_data[]
     - 256
     - 256
     - 0.31
   * - g_stream[].u_lane.g_slice[].u_slice.head_tag[]
     - 176
     - 96
     - 0.23
   * - g_stream[].u_lane.g_slice[].u_slice.head_address[]
     - 128
     - 64
     - 0.17
   * - g_stream[].u_lane.g_slice[].u_slice.write_count[]
     - 112
     - 112
     - 0.13
   * - u_parity.lane_data[]
     - 81
     - 54
     - 0.11

Macro port activity: the share of cycles with an enable high, and
the share of cycles with a clock edge at each clock pin

.. list-table::
   :header-rows: 1

   * - Macro
     - Cycles with an enable
     - Cycles with a clock edge
     - Clock pin power (mW)
   * - g_stream[0].u_lane.g_slice[0].u_slice.u_bank.u_macro
     - ce_in 8.7%
     - clk 100.0%
     - 2.69
   * - g_stream[0].u_lane.g_slice[1].u_slice.u_bank.u_macro
     - ce_in 8.7%
     - clk 100.0%
     - 2.69
   * - g_stream[0].u_lane.g_slice[2].u_slice.u_bank.u_macro
     - ce_in 8.7%
     - clk 100.0%
     - 2.69
   * - g_stream[0].u_lane.g_slice[3].u_slice.u_bank.u_macro
     - ce_in 8.7%
     - clk 100.0%
     - 2.69
   * - g_stream[1].u_lane.g_slice[0].u_slice.u_bank.u_macro
     - ce_in 8.7%
     - clk 100.0%
     - 2.69
   * - g_stream[1].u_lane.g_slice[1].u_slice.u_bank.u_macro
     - ce_in 8.7%
     - clk 100.0%
     - 2.69
   * - g_stream[1].u_lane.g_slice[2].u_slice.u_bank.u_macro
     - ce_in 8.7%
     - clk 100.0%
     - 2.69
   * - g_stream[1].u_lane.g_slice[3].u_slice.u_bank.u_macro
     - ce_in 8.7%
     - clk 100.0%
     - 2.69
   * - g_stream[2].u_lane.g_slice[0].u_slice.u_bank.u_macro
     - ce_in 8.7%
     - clk 100.0%
     - 2.69
   * - g_stream[2].u_lane.g_slice[1].u_slice.u_bank.u_macro
     - ce_in 8.7%
     - clk 100.0%
     - 2.69
   * - g_stream[2].u_lane.g_slice[2].u_slice.u_bank.u_macro
     - ce_in 8.7%
     - clk 100.0%
     - 2.69
   * - g_stream[2].u_lane.g_slice[3].u_slice.u_bank.u_macro
     - ce_in 8.7%
     - clk 100.0%
     - 2.69
   * - g_stream[3].u_lane.g_slice[0].u_slice.u_bank.u_macro
     - ce_in 8.7%
     - clk 100.0%
     - 2.69
   * - g_stream[3].u_lane.g_slice[1].u_slice.u_bank.u_macro
     - ce_in 8.7%
     - clk 100.0%
     - 2.69
   * - g_stream[3].u_lane.g_slice[2].u_slice.u_bank.u_macro
     - ce_in 8.7%
     - clk 100.0%
     - 2.69
   * - g_stream[3].u_lane.g_slice[3].u_slice.u_bank.u_macro
     - ce_in 8.7%
     - clk 100.0%
     - 2.69
   * - u_cwbuf.u_sram.u_macro_high
     - ren_in 83.3%, wen_in 56.3%
     - rclk 100.0%, wclk 100.0%
     - 5.38
   * - u_cwbuf.u_sram.u_macro_low
     - ren_in 83.3%, wen_in 56.3%
     - rclk 100.0%, wclk 100.0%
     - 5.38

2. Clock tree trials
====================

The clock tree stage (flow/cts.tcl) takes the 20 macro clock gates off
the clock port before the tree is built and hangs each on a tree net
after it. Its trials, each judged at the tree stage on estimated wires
and the later ones on the routed layout, are listed below. "Macro
clocks" is each macro clock's arrival at SS against the target of 50 ps
before the registers' mean, at the tree stage; "spread" is that of the
clk_core registers' arrivals at SS after the stage's own corrections;
skew and lead are the own clock report's on the routed layout.

.. list-table:: Trials of the macro gate step
   :header-rows: 1

   * - tree
     - run
     - change
     - result
     - reading
   * - 1
     - 33
     - gates (ICGx1 of regular threshold, as synthesis maps) with a buffer at the macro pin, hung as the macro buffers of release 1.1
     - macro clocks 327 to 391 ps for 305, 4,250 hold buffers at the tree stage
     - the tree nets were ranked without the delay of gate and buffer, 70 to 80 ps at SS
   * - 2
     - 33
     - ranked with the measured delay; nets up to 300 um away
     - mean register arrival 404 ps against 355; the stage stopped
     - gates on level-1 and level-2 nets with long wires loaded the trunk
   * - 3
     - 33
     - ICGx2 of low threshold; no limit per net
     - gate and buffer 52 to 62 ps; stopped at global route
     - seven gates with their wires on one tree net slowed its registers
   * - 4
     - 33
     - at most four gates a net (three tried first)
     - spread 354 to 419 ps, own skew 62.5 ps at the tree stage
     - the banks of stream 3 left without an early net; arbiter gates shifted by two buffers
   * - 5
     - 33
     - gates with the fewest good nets first; gate shifts rounded down
     - spread 342 to 408 ps, own skew 72.5 ps at the tree stage
     - a net with four gates and 400 um of wire came out 15 to 20 ps late
   * - 6
     - 34
     - a feed buffer (size 4) beside the tree net's driver carries the wire
     - spread 348 to 369 ps; routed: skew 33.8 ps, lead 23.1 to 65.4 ps
     - kept: the tree net sees one buffer input per gate
   * - 7
     - 35
     - spare flops held in place (c030303)
     - routed: lead -1.8 ps at SS (one macro clock late)
     - seven gates found no net early enough within 160 um
   * - 8
     - 35
     - reach 200 um, eight gates a net
     - routed: lead -1.0 ps; 64 to 111 ps of slew at TT at eight gates' clock pins
     - long feed wires too slow at the gates' clock pins
   * - 9
     - 35
     - feed buffer of size 16; nets up to 320 um where none is early enough
     - routed: lead 32.7 to 101.3 ps; slew over 60 ps from 160 um of wire on
     - wires over 160 um still too slow
   * - 10
     - 35
     - repeaters every 110 um (1e42714)
     - routed: skew 28.1 ps, lead 14.7 to 87.3 ps, at most 28 ps of slew at TT at the gates
     - kept

Tree 10 is the clock tree of release 2.0. Its own clock report on the
routed base (run 35) read:

.. code-block:: text

   clock_report: 20 SRAM clock pins; 762 macro input pins driven by a hold buffer
   PASS   clk_core skew                          28.1 ps  limit 50 ps
   PASS   clk_core port registers off mean       18.4 ps  limit 30 ps
   PASS   clk_core SRAM clock lead, least        14.7 ps  least 0 ps     20 pins, 219.7 to 292.3 ps
   PASS   clk_core SRAM clock lead, most         87.3 ps  limit 120 ps

The same report on the routed base of release 1.1 (run 31's layout)
counts 769 macro input pins driven by a hold buffer and fails every
macro clock pin with "has no clock gate ahead of its buffer", which is
the new check seen to fail on a bad input.

3. Layouts of run 35
====================

Run 35 built the three revisions at 8 threads in the working copy. The
flow's own timing on extracted wires, and the own checks:

.. table:: Run 35 (flow figures)

   ============================= ============== ============== ==============
   figure                        base           ECO            metal-only
   ============================= ============== ============== ==============
   setup SS                      +42.8 ps       +42.7 ps       +42.4 ps
   hold SS / FF                  31.4 / 11.5 ps 31.5 / 11.5 ps 31.3 / 11.5 ps
   clk_core skew (own)           28.1 ps        36.5 ps        36.6 ps
   SRAM clock lead at SS         14.7 to 87.3   14.6 to 86.7   14.5 to 87.1
   hold-buffered macro inputs    762            766            766
   through the starved bits, SS  n/a            53.0 ps        58.6 ps
   cells of the change           n/a            215            none added,
                                                               moved, removed
                                                               or resized
   SLVT share                    3.3%           3.3%           3.3%
   ============================= ============== ============== ==============

In the ECO revision the worst path through lane 0's starved bit ends at
the enable pin of a macro clock gate (70.8 ps): the ECO's netlist
shares a gate between the bank's macro enable, which the grant drives,
and the gate's enable, so the starved bit reaches the gate's enable in
the netlist, although the enable's function is the requests alone.
Lane 2's worst path (53.0 ps) ends at a clock gate that synthesis
inserted for registers loaded by the grant.

The sign-off's power check alone on run 35's base (``signoff run
signoff/lenc.toml --only power``) gave 81.8 mW at TT. Its table, made
as in section 1:

Power in mW at the run's typical corner, from the power check on run 35's base

.. list-table::
   :header-rows: 1

   * - Unit
     - Macro fixed share
     - Macro clock pins
     - Other macro pins, macro leakage
     - Clock tree and gates
     - Registers
     - Logic
     - Cell leakage
     - Total
   * - Tone lanes (4)
     - 48.00
     - 3.78
     - 2.08
     - 0.03
     - 1.91
     - 0.00
     - 0.00
     - 55.82
   * - Codeword buffer and emitter
     - 2.00
     - 7.51
     - 0.28
     - 0.04
     - 0.91
     - 0.00
     - 0.00
     - 10.74
   * - Parity engine
     - 0.00
     - 0.00
     - 0.00
     - 0.01
     - 0.71
     - 0.00
     - 0.00
     - 0.72
   * - Descriptor table
     - 0.00
     - 0.00
     - 0.00
     - 0.00
     - 0.17
     - 0.00
     - 0.00
     - 0.18
   * - Stream parser
     - 0.00
     - 0.00
     - 0.00
     - 0.00
     - 0.41
     - 0.00
     - 0.00
     - 0.41
   * - Ingress
     - 0.00
     - 0.00
     - 0.00
     - 0.00
     - 0.32
     - 0.00
     - 0.00
     - 0.33
   * - Stream outputs (4)
     - 0.00
     - 0.00
     - 0.00
     - 0.00
     - 0.66
     - 0.00
     - 0.00
     - 0.66
   * - LLR pass-through
     - 0.00
     - 0.00
     - 0.00
     - 0.00
     - 1.12
     - 0.00
     - 0.00
     - 1.12
   * - Registers block
     - 0.00
     - 0.00
     - 0.00
     - 0.00
     - 0.12
     - 0.00
     - 0.00
     - 0.12
   * - Halves, resets
     - 0.00
     - 0.00
     - 0.00
     - 0.00
     - 0.04
     - 0.00
     - 0.00
     - 0.04
   * - Top level: tree, gates, port and repair buffers
     - 0.00
     - 0.00
     - 0.00
     - 7.11
     - 0.04
     - 4.45
     - 0.05
     - 11.64
   * - Total
     - 50.00
     - 11.30
     - 2.36
     - 7.19
     - 6.42
     - 4.45
     - 0.05
     - 81.77

Registers with a clock edge in every cycle: 3343, of which 2261
change in at most 10% of cycles. The ten groups of most power:

.. list-table::
   :header-rows: 1

   * - Register group
     - Flops
     - Holding
     - Power (mW)
   * - u_passthrough.llr_out[]
     - 256
     - 0
     - 0.58
   * - u_passthrough.llr_stage[]
     - 256
     - 0
     - 0.54
   * - g_stream[].u_stream_out.out_data[]
     - 256
     - 256
     - 0.32
   * - g_stream[].u_stream_out.skid_data[]
     - 256
     - 256
     - 0.31
   * - g_stream[].u_lane.g_slice[].u_slice.head_tag[]
     - 176
     - 96
     - 0.23
   * - g_stream[].u_lane.g_slice[].u_slice.head_address[]
     - 128
     - 64
     - 0.17
   * - g_stream[].u_lane.g_slice[].u_slice.write_count[]
     - 112
     - 112
     - 0.13
   * - u_parity.lane_data[]
     - 81
     - 54
     - 0.11
   * - u_cwbuf.write_data[]
     - 81
     - 54
     - 0.11
   * - u_ingress.info_data[]
     - 81
     - 54
     - 0.10

Macro port activity: the share of cycles with an enable high, and
the share of cycles with a clock edge at each clock pin

.. list-table::
   :header-rows: 1

   * - Macro
     - Cycles with an enable
     - Cycles with a clock edge
     - Clock pin power (mW)
   * - g_stream[0].u_lane.g_slice[0].u_slice.u_bank.u_macro
     - ce_in 8.7%
     - clk 8.8%
     - 0.24
   * - g_stream[0].u_lane.g_slice[1].u_slice.u_bank.u_macro
     - ce_in 8.7%
     - clk 8.8%
     - 0.24
   * - g_stream[0].u_lane.g_slice[2].u_slice.u_bank.u_macro
     - ce_in 8.7%
     - clk 8.8%
     - 0.24
   * - g_stream[0].u_lane.g_slice[3].u_slice.u_bank.u_macro
     - ce_in 8.7%
     - clk 8.8%
     - 0.24
   * - g_stream[1].u_lane.g_slice[0].u_slice.u_bank.u_macro
     - ce_in 8.7%
     - clk 8.8%
     - 0.24
   * - g_stream[1].u_lane.g_slice[1].u_slice.u_bank.u_macro
     - ce_in 8.7%
     - clk 8.8%
     - 0.24
   * - g_stream[1].u_lane.g_slice[2].u_slice.u_bank.u_macro
     - ce_in 8.7%
     - clk 8.8%
     - 0.24
   * - g_stream[1].u_lane.g_slice[3].u_slice.u_bank.u_macro
     - ce_in 8.7%
     - clk 8.8%
     - 0.24
   * - g_stream[2].u_lane.g_slice[0].u_slice.u_bank.u_macro
     - ce_in 8.7%
     - clk 8.8%
     - 0.24
   * - g_stream[2].u_lane.g_slice[1].u_slice.u_bank.u_macro
     - ce_in 8.7%
     - clk 8.8%
     - 0.24
   * - g_stream[2].u_lane.g_slice[2].u_slice.u_bank.u_macro
     - ce_in 8.7%
     - clk 8.8%
     - 0.24
   * - g_stream[2].u_lane.g_slice[3].u_slice.u_bank.u_macro
     - ce_in 8.7%
     - clk 8.8%
     - 0.24
   * - g_stream[3].u_lane.g_slice[0].u_slice.u_bank.u_macro
     - ce_in 8.7%
     - clk 8.8%
     - 0.24
   * - g_stream[3].u_lane.g_slice[1].u_slice.u_bank.u_macro
     - ce_in 8.7%
     - clk 8.8%
     - 0.24
   * - g_stream[3].u_lane.g_slice[2].u_slice.u_bank.u_macro
     - ce_in 8.7%
     - clk 8.8%
     - 0.24
   * - g_stream[3].u_lane.g_slice[3].u_slice.u_bank.u_macro
     - ce_in 8.7%
     - clk 8.8%
     - 0.24
   * - u_cwbuf.u_sram.u_macro_high
     - ren_in 83.3%, wen_in 56.3%
     - rclk 83.3%, wclk 56.3%
     - 3.76
   * - u_cwbuf.u_sram.u_macro_low
     - ren_in 83.3%, wen_in 56.3%
     - rclk 83.3%, wclk 56.3%
     - 3.76

4. Worst paths of the three layouts
===================================

`make worst-paths` ran on run 35's base, and scripts/worst_paths.tcl by
hand under the flow's stage hook on the ECO and metal-only revisions'
final databases with their extracted parasitics, in functional mode,
setup at SS and hold at FF, each in a session of its own. Times in ps;
"skew" is the capture clock's arrival less the launch clock's, and
"port" the input delay of a port path. The five worst of each are
below.

.. code-block:: text

   layout check     slack  logic  wire  skew   port   start -> end
   base   setup SS   41.7  454.4   0.9  -55.2  401.8  desc_data[123] -> u_desc.u_check.entry_end[9]/D
   base   setup SS   45.3  436.8   0.9  -55.2  401.8  desc_data[123] -> u_desc.u_check.entry_end[8]/D
   base   setup SS   45.9  422.9   6.0  -56.0  402.5  desc_data[115] -> u_desc.u_check.order_fault[4]/D
   base   setup SS   49.1  424.1   1.1  -53.6  401.9  desc_data[12] -> u_desc.u_check.field_fault[37]/D
   base   setup SS   52.1  441.8   0.8  -53.6  402.0  desc_data[35] -> u_desc.u_check.field_fault[36]/D
   base   hold FF    11.5   40.6   0.2   14.4    0.0  u_passthrough.llr_stage[41]/QN -> stream 0 slice 3 buffers[106]/SI
   base   hold FF    11.7   39.3   0.1   12.9    0.0  u_desc.u_check.field_fault[25]/QN -> u_desc.u_check.pair_end[43]/SI
   ECO    setup SS   42.4  454.5   0.9  -54.4  401.8  desc_data[123] -> u_desc.u_check.entry_end[9]/D
   ECO    setup SS   53.0  802.7  12.0  -45.2    0.0  stream 2 u_read_ahead.level[4]/QN -> clockgate$_1096/ENA
   ECO    hold FF    11.5   40.6   0.2   14.4    0.0  u_passthrough.llr_stage[41]/QN -> stream 0 slice 3 buffers[106]/SI
   metal  setup SS   42.7  454.5   0.9  -54.1  401.8  desc_data[123] -> u_desc.u_check.entry_end[9]/D
   metal  setup SS   54.8  418.8   8.0  -53.2  402.7  din_valid -> u_ingress.arrived[4]/D
   metal  hold FF    11.5   40.6   0.2   14.4    0.0  u_passthrough.llr_stage[41]/QN -> stream 0 slice 3 buffers[106]/SI

The descriptor checks from desc_data (0.4 ns of input budget, then
about 430 ps of compare logic) are the worst setup paths of all three
revisions, as in release 1.1's base, and they lose about 55 ps to skew
as the report counts it (about 40 ps in release 1.1). The starved bit
of lane 2 in the ECO revision is the next at 53.0 ps. Hold at FF is set
by scan shift paths whose capture clock is 11 to 14 ps late; the
input llr_in[245] of release 1.1 is no longer among the five worst.
What would be tried next: the descriptor checks' compare could take a
pipeline stage after the port register, which is an RTL change; the
scan paths take hold buffers if a later tree makes them tighter.

5. Power of release 2.0
=======================

Run 36's base sign-off gave 81.77 mW at TT, the figure of the power
check on run 35's equal layout, and scripts/power_table.py gives the
same table from it (doc/spec.rst, section 13.5, types it in). By kind,
against release 1.1 (section 1):

.. code-block:: text

   kind                              release 1.1   release 2.0
   macro fixed share                       50.00         50.00
   macro clock pins                        53.81         11.30
   other macro pins, macro leakage          2.36          2.36
   clock tree and gates                     8.91          7.19
   registers                                7.93          6.42
   logic                                    4.54          4.45
   cell leakage                             0.07          0.05
   total                                  127.62         81.77

What this analysis leaves out or estimates:

- The macros' power is what their typical-only Liberty views and the
  limits' fixed share state; the sign-off notes that power and IR drop
  are estimates for them.
- Glitches are not counted, and the activity is that of the locked
  workload run alone. The plan's bound with every tone reader at its
  full rate (about 94 mW) was not simulated.
- The netlist keeps unit names on registers and macros only, so logic,
  tree buffers and synthesis's clock gates stand in one row.
- The power of the ECO and metal-only revisions comes from their own
  sign-offs (section 6) and was not split by unit.

6. Sign-off run 36
==================

Run 36 was `make THREADS=8 signoff SIGNOFF_ARGS=--record` in a clean
clone at commit a17e9aa, with an empty build folder and the locked
limits beside the clone. It rebuilt the three revisions, whose final
DEFs equal those of run 35, ran the project's own checks of each, and
then the three sign-offs one after the other. The builds and own
checks took 32 minutes. The clone's tree was unchanged afterwards.

6.1 Own checks
--------------

.. code-block:: text

                        base                 ECO                  metal-only
   clock report         skew 28.1 ps,        skew 36.5 ps,        skew 36.6 ps,
                        SRAM lead 14.7-87.3  lead 14.6-86.7 ps    lead 14.5-87.1 ps
                        ps, 762 hold-        766 hold-buffered    766 hold-buffered
                        buffered macro pins  macro pins           macro pins
   starved bits, SS     n/a                  53.0 ps (goal 50)    58.6 ps
   SLVT share           3.3%                 3.3%                 3.3%
   spare cells          932, 1.19%, pass     pass                 pass, 4 used
   scan shift, xcheck   16 of 16, pass       16 of 16, pass       16 of 16, pass
   gate monitor         12 of 12 runs        12 of 12 runs        12 of 12 runs
   port paths           none                 none                 none
   equivalence          placed against RTL:  synthesized against  synthesized against
                        pass; routed against patched RTL: pass;   patched RTL: pass;
                        placed: pass         routed against       routed against
                                             synthesized: no      synthesized: no
                                             answer (exit 2)      answer (exit 2)

make signoff ended after 199 minutes with "make signoff: own checks
failed in: signoff-eco-checks signoff-metal-checks", for the two
proofs without an answer alone.

6.2 Verdicts
------------

.. code-block:: text

   SIGNOFF OPEN lenc (not signed off): 27 passed; open: mutants; not applicable: frozen, antenna, rebuilt, levels, faults, record
   SIGNOFF PASS lenc_eco: 29 passed; not applicable: antenna, rebuilt, levels, faults, record
   SIGNOFF PASS lenc_metal: 29 passed; not applicable: antenna, rebuilt, levels, faults, record

The base's open item is the 'tool:' row of signoff/pending: its
mutant check caught 25 of 30 (83.3%, 26 needed) and 19 of 20 in
control logic, with the survivor of doc/verification.rst, section 9.
Every other check of the three passed or had nothing to judge, the
power goal included. The record check is not applicable in a run that
writes the figures, and runs/signoff.csv now holds those of the three
revisions. The base's sign-off took 55 minutes, the ECO's
62 and the metal-only revision's 50.

.. code-block:: text

   figure                      base        ECO         metal-only
   setup SS / TT / FF (ps)     +41.5 /     +42.1 /     +41.9 /
                               +172.1 /    +172.2 /    +172.8 /
                               +232.9      +232.9      +234.0
   hold SS / TT / FF (ps)      +28.5 /     +28.9 /     +28.7 /
                               +19.3 /     +19.2 /     +19.7 /
                               +11.1       +11.0       +11.1
   port skew (ps)              18.1        17.8        17.8
   clock skew (ps)             29.9        36.2        36.3
   clock-pin slew at TT (ps)   36.2        36.2        36.2
   power at TT (mW)            81.77       81.78       81.78
   IR drop VDD                 2.13%       2.13%       2.13%
   cells synth. / placed       65,638 /    65,896 /    65,918 /
                               78,383      78,555      78,555
   ECO cells added / moved     n/a         215 / 0     n/a
   metal-only cells changed    n/a         n/a         0; 20 nets re-routed
   mutants all / control       83.3 / 95%  86.7 / 95%  86.7 / 95%

7. Checks seen to fail
======================

Each new own check was run once on a bad input:

- The own clock report on release 1.1's routed base (run 31's layout)
  failed at each of its 20 macro clock pins, which have no clock gate
  ahead of their buffers (section 2).
- The macro clock gate monitor failed a copy with the test enable of
  the codeword buffer's upper write-clock gate tied to 1 (32,374
  failures in the workload run, doc/verification.rst, section 13.2).
- scripts/power_table.py failed on a copy of run 31's report with its
  power_mw raised by 1 mW ("the table adds up to 127.63 mW, the run
  reports 128.63 mW").
- The clock tree stage (flow/cts.tcl at commit a17e9aa) stopped with
  "cts: 19 SRAM clock gates found, expected 20" on a copy of run 35's
  placed database with one bank's macro clock pin disconnected, and
  with "macro pin ... u_bank.u_macro/clk is on a clock port's net" on
  release 1.1's placed database (run 31's clone), whose macro clocks
  have no gates.

8. Not run or open
==================

- The release bars (`--release`) were not applied in run 36; run 37
  applied them (section 9).
- The second step of the ECO and metal-only two-step proofs ended
  without an answer in runs 35 and 36. Tried by hand on run 35's ECO
  netlists, in scratch job folders: naming the resets, letting a clock
  gate stand for its enables, allowing cloned gates, the settled mode,
  a search budget of 2,000 s, and renaming the routed netlist's
  synthesis clock gates after the golden's; each ended without an
  answer, with the lanes' input registers on clock gates that the two
  syntheses share differently. Section 10 gives the step that passes.
- The power with every tone reader at its full rate was not simulated
  at gate level; section 12 gives an estimate from RTL activity
  (runs 40 and 41).

9. Sign-off run 37, release bars
================================

Run 37 was `make THREADS=8 signoff SIGNOFF_ARGS=--release` in a clean
clone at commit b054547, with an empty build folder and the locked
limits beside the clone. It took 224 minutes, with the trials of
section 10 running beside it at 4 threads each. Before it, `signoff run
signoff/lenc.toml --only mutants` with signoff 1.6d, in the working
copy at the same commit (12 minutes at 8 cores), drew the same 30
mutants as run 36 and again left mutant 22 a survivor: 25 of 30.

It rebuilt the three layouts; their sign-off figures equal run 36's to
the last digit given (setup at SS +41.5, +42.1 and +41.9 ps; hold at FF
+11.1, +11.0 and +11.1 ps; 81.77, 81.78 and 81.78 mW; IR drop 2.13%),
and the record check passed in each. The own checks passed but the
second step of the ECO and metal-only proofs, which ended without an
answer as in runs 35 and 36 (exit 2 after 97 s and 106 s); make signoff
ended with "make signoff: own checks failed in: signoff-eco-checks
signoff-metal-checks".

.. code-block:: text

   SIGNOFF FAIL lenc (not signed off): 28 passed; failed: mutants; not applicable: frozen, antenna, rebuilt, levels, faults
   SIGNOFF PASS lenc_eco: 30 passed; not applicable: antenna, rebuilt, levels, faults
   SIGNOFF PASS lenc_metal: 30 passed; not applicable: antenna, rebuilt, levels, faults

   FAIL  mutants      1 of 2 items passed, 1180 s
           fail all: 83.333 % (at least 85), 25 of 30 caught (0 others proved equivalent)

The base's only failed check is the mutant check of its 'tool:' row,
which the release bars do not take as pending. The ECO and metal-only
revisions pass every check under the release bars. Commit b054547 is
therefore release 2.0's candidate and not a signed-off release.

10. Second proof step with clock gates read as enables
======================================================

Trials by hand in scratch job folders, on run 37's netlists, at 4
threads each, beside run 37's sign-off:

.. code-block:: text

   trial                                             ECO                 metal-only
   job as make ran it, unread spare registers        refused: needs the  not run
   allowed                                           resets named
   ... with resets and plain controls                refused: 15,233,
                                                     then 1,443 (test
                                                     mode held), then
                                                     128 registers with
                                                     no reset pin
   resets named (8 cycles), test_mode held           no answer, search
                                                     share 823 s used up
   ... and gates as enables, cloned gates, 3,600 s   no answer at 2,246 s
   middle netlist: the ECO patch applied to the      routed against it:  routed against it:
   placed base (flow/eco_patch.py, 181 added,        equivalent in 11 s  equivalent
   43 removed, 205 pins moved)                       it against the      it against the
                                                     patched RTL, both   twice-patched RTL:
                                                     syntheses' hints:   no answer
                                                     no answer
   both netlists copied with clock gates read as     equivalent          equivalent
   enables (scripts/gates_as_enables.py)             in under a minute   in under a minute

The diagnosis of the named-reset trial pointed at the clock pins of
the lanes' beat_tail registers (224 points): in the ECO's synthesis one
gate drives those of streams 2 and 3, in the base's one drives those of
streams 0 and 3, with enables of the same function. The copies of the
last trial move each flip-flop behind a clock gate that drives
flip-flops alone to the gate's clock and give it (ENA | SE) ? D : Q, and
its scan input the same choice (specification, section 12.5): 1,904
gates read as the enables of 12,586 flip-flops in both netlists, 39
gates kept (the 20 macro clock gates among them). Two middle-netlist
trials with resets named were stopped without an answer when the last
trial passed. The same proof on a copy of the routed ECO netlist with
one gate's ENA pin tied to scan_en ended without an answer (exit 2).

Run 38 was `make THREADS=8 -k signoff-eco-checks signoff-metal-checks`
at commit dc289e1, in a clean clone holding a copy of run 37's build
folder. It rebuilt no layout, reran the second step of both proofs and
the new test of doc/verification.rst, section 14, and ended with exit 0
in 2 minutes:

.. code-block:: text

   step                         ECO                    metal-only
   gates read as enables        1,904 gates, 12,586    1,904 gates, 12,586
                                flip-flops, 39 kept    flip-flops, 39 kept
   routed against synthesized   EQUIVALENT (exit 0),   EQUIVALENT (exit 0),
                                36 s, 39,394 points    30 s, 39,394 points
   gates-as-enables test        BENCH PASS, 4,000 cycles

Both steps of both proofs now pass. Run 37's verdicts stand for the
layouts: the change adds an own check and a test, rewords the pending
row, and touches no RTL, bench, constraint or layout script.

11. Mutant check tried again, run 39
====================================

Run 39 was `signoff run signoff/lenc.toml --only mutants -j 8 --out
DIR` with signoff 1.6d, in a clean clone at commit 901e838 (351 s). It
drew the same 30 mutants and 20 control mutants as runs 36 and 37 and
left the same survivors: 25 of 30 over all modules, mutant 22 (the test
enable of u_cwbuf.u_sram.u_gate_write_high held at 1) among them, and
SIGNOFF PARTIAL with the check open under its 'tool:' row. The row
stays.

.. code-block:: text

   OPEN  mutants      1 of 2 items passed, 351 s
           fail all: 83.333 % (at least 85), 25 of 30 caught (0 others proved equivalent)

12. Power with every tone reader at its full rate, runs 40 and 41
==================================================================

The sign-off measures power on the locked workload, in which each tone
bank has a clock edge in 8.8% of cycles. The plan's figure for every
tone reader at its full rate, about 94 mW, was arithmetic. Run 40 was
`make THREADS=4 power-estimate` with the scripts of the commit that
adds this section, in the clean clone of run 37 (commit b054547 with
those scripts copied in), whose build folder holds run 37's sign-off of
the base (81.77 mW). It took 2 minutes 12 seconds.

The estimate (scripts/power_estimate.py, specification section 13.6)
runs the bench's workload test twice in the four-state simulator,
inside the macro clock gate monitor and with a VCD dump: once on the
locked workload and once on the case fullrate of model/make_cases.py,
the workload's two PPDUs with tones of four bits in place of twelve, so
that each of the four streams' readers has to read a tone in every
cycle. It scales the sign-off's instance power of the base by what the
two runs show: the macros' internal power by each macro's clock edges,
the registers of each unit by the unit's RTL bit toggles per cycle, and
the logic by the toggles of the whole design; the clock tree, the cell
leakage and the fixed share stay. The result is an estimate from RTL
activity, not a sign-off figure.

.. code-block:: text

   run        cycles   coded bits per cycle    bank clock   codeword buffer clocks
                       one user   16 users     edges        read / write
   workload   74,087   16.98      16.39        8.8%         83.3% / 56.3%
   fullrate   83,251   15.45      13.61        23.4%        75.8% / 53.0%

   kind, mW at TT                      workload (sign-off)   full rate (estimate)
   macro fixed share                   50.00                 50.00
   macro clock pins                    11.30                 17.01
   other macro pins, macro leakage      2.36                  2.39
   clock tree and gates                 7.19                  7.19
   registers                            6.42                  7.46
   logic                                4.45                  5.04
   cell leakage                         0.05                  0.05
   total                               81.77                 89.14

   RTL bit toggles per cycle, full rate against workload: tone lanes
   1.41, codeword buffer and emitter 1.27, whole design 1.13

In the full-rate case the readers hold the encoder to 15.45 and 13.61
coded bits per cycle, so the bench's workload test fails its two
throughput bars, which are set for tones of 12 bits (16 and 14 bits per
cycle); the needed rate falls with the bits per tone. Every output word
matched the model and the gate monitor passed. The codeword buffer's
clocks run less than in the workload for the same reason, which takes
0.58 mW off the banks' rise of 6.30 mW.

What the estimate leaves out or overstates:

- Register power holds the clock pins' share, which does not grow
  with the data, so scaling it by the toggle ratio overstates it.
- The clock tree is taken as unchanged; the synthesis clock gates'
  branches clock more where more registers load.
- Other bits per tone were not run. At more than four bits a reader
  needs a tone in fewer than every cycle; at fewer, the readers slow
  the encoder further.
- A gate-level activity run of the routed netlist was tried first and
  not used: the simulator's compiled mode did not end the workload run
  within 30 minutes, and Verilator took 48 minutes to build it and
  failed the workload run at cycle 11,154 with the kit's cell models
  (tools/README.rst). The cause of that mismatch was not sought.

The estimate was seen to fail on four bad inputs, each a copy of run
40's logs or dumps (doc/verification.rst, section 15).

Run 41 was `make THREADS=4 power-estimate` in the same clone with the
rules of scripts/power.mk, which run the estimate for each revision on
its own sources (the patched copies for the ECO and metal-only
revisions) and from its own sign-off of run 37. It took 7 minutes. The
base gave run 40's figures again; the ECO and metal-only revisions gave
the same clock shares, cycles and toggle ratios as the base:

.. code-block:: text

   base:  power_estimate: workload 81.77 mW (sign-off 81.77 mW), full rate 89.14 mW
   eco:   power_estimate: workload 81.78 mW (sign-off 81.78 mW), full rate 89.15 mW
   metal: power_estimate: workload 81.78 mW (sign-off 81.78 mW), full rate 89.15 mW
