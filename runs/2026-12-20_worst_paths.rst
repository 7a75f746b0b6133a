..
   ===========================================================================
   2026-12-20_worst_paths.rst : worst paths and port paths of the layouts
   ===========================================================================

=================================================
Run record: worst paths of the base layout
=================================================

The figures below come from the layout of run 14, which the flow at
commit 148326d builds: the AXI write ready outputs come from registers,
late and early clock branches are fed from better tree nets, and
clk_reg's delay chain is trimmed on extracted wires. The database was
build/flow/6_1_final.odb with the parasitics of build/flow/views/lenc.spef.
scripts/worst_paths.tcl ran four sessions under the router at 4
threads, each with one corner loaded: setup at SS and hold at FF, with
constraints/lenc_func.sdc and with constraints/lenc_shift.sdc.
scripts/port_paths.tcl ran one session at SS in functional mode. These
are the steps of `make worst-paths` and `make port-paths`. Run 10 ran
the same scripts on the layout of commit b64a32d, before the clock
changes, and on the layout of the RTL before that commit (commit
a517eed, the RTL of sign-off run 9). Section 6 compares them.

1. Input-to-output paths
========================

The interface specification names no path from an input port to an
output port, so the check fails on any. The table below gives what it
found on both layouts, with the worst setup and hold slack of each pair.

.. table:: Input-to-output paths in functional mode

   ================================ ==================== ============== ==============
   pair                             commit a517eed       commit b64a32d run 14
   ================================ ==================== ============== ==============
   axi_awvalid to axi_wready        +16.5 / +38.9 ps     none           none
   axi_awvalid to axi_awready       +19.3 / +36.5 ps     none           none
   axi_wvalid to axi_wready         +24.2 / +30.8 ps     none           none
   axi_wvalid to axi_awready        +27.0 / +28.5 ps     none           none
   result                           FAIL, 4 paths        pass           pass
   ================================ ==================== ============== ==============

On both layouts test_mode reaches the AXI ready and valid outputs,
din_ready, din_req_valid, desc_ready and the four streamN_valid through
the reset gating. Functional mode holds test_mode at 0, so the timer
times no such path, and the check lists these pairs as untimed. The
timer does not follow the clear-to-output arcs of the reset
synchronizers, so a path from rst_core_n or rst_reg_n through them is
neither timed nor listed.

2. Splitting a path
===================

Each path is split into its cell delay (logic, with a register's clock
to output), its wire delay, the clock to output of an SRAM, and the
skew of the capture clock over the launch clock. The skew includes the
reconvergence adjustment and the 5% derates, late launch against early
capture for setup, so a positive skew helps setup and costs hold. For
a port the launch clock is the register that the budget counts from.
The port column holds the input and output delays, with the modelled
driver of an input. The dominant stage is the largest of the four parts
by size. The wire delay is the delay from the driving pin to the load
pin, and the load of a long wire shows in the delay of its driving cell.
The split was checked by hand against the timer's full reports of a
register, an SRAM and a port path for setup and two paths for hold.
Names below drop the register suffix of synthesis.

3. Functional mode, setup at SS
===============================

The ten worst setup endpoints are given below. Times in ps.

.. table:: Worst setup endpoints, func, SS

   ====== ====== ===== ====== ====== ========= ========================================= ==========================================
   slack  logic  wire  skew   port   dominant  start                                     end
   ====== ====== ===== ====== ====== ========= ========================================= ==========================================
   29.0   454.8  4.2   -61.8  403.0  logic     desc_data[123]                            u_desc.u_check.entry_end[9]/D
   35.1   858.3  3.2   -36.5  0.0    logic     u_cwbuf.u_setup.offset[0]/QN              u_cwbuf.u_setup.u_divide_info.rest[9]/D
   36.1   452.8  1.9   -61.5  402.2  logic     desc_data[9]                              u_desc.u_check.field_fault[36]/D
   37.6   871.2  11.1  -27.3  0.0    logic     u_ingress.info_index[0]/QN                u_parity.lane_present[2]/D
   40.8   496.0  18.6  -14.6  400.0  logic     u_desc.u_schedule.codeword[6]/QN          din_req_codeword[6]
   41.0   867.1  11.3  -27.4  0.0    logic     u_ingress.info_index[0]/QN                u_parity.lane_shift[18]/D
   41.2   445.1  2.0   -61.4  402.2  logic     desc_data[9]                              u_desc.u_check.field_fault[35]/D
   43.8   427.7  4.1   -61.8  403.0  logic     desc_data[123]                            u_desc.u_check.entry_end[8]/D
   43.9   865.2  11.1  -27.3  0.0    logic     u_ingress.info_index[0]/QN                u_parity.lane_shift[17]/D
   44.3   844.3  6.2   -37.5  0.0    logic     u_cwbuf.u_setup.offset[6]/QN              u_cwbuf.u_setup.u_divide_parity.rest[9]/D
   ====== ====== ===== ====== ====== ========= ========================================= ==========================================

No SRAM starts any of them, and logic dominates every one. Two groups
make up the list. The descriptor checks (desc_data into u_desc.u_check)
lose about 62 ps to skew, because their registers are clocked early
against the mean arrival that the input budget counts from, of which
about 30 ps is the derate on some 300 ps of insertion. If margin were
needed, their clock branch would be fed from a later tree net, as the
tree stage already does for branches over 12 ps off the mean. The other
group is the carry chains of full adders at 840 to 870 ps of logic: the
emitter set-up's offset division in the codeword buffer and the
ingress's index into the parity lanes. These would first get SLVT
cells, since SLVT stands far below its limit of 35%, and then the sums
would be split over two cycles. The output din_req_codeword[6] spends
its logic in the descriptor's schedule mux, which a register before the
port would take out.

4. Functional mode, hold at FF
==============================

The five worst hold endpoints are given below. Times in ps.

.. table:: Worst hold endpoints, func, FF

   ====== ====== ===== ====== ====== ========== ========================================================= =========================================================
   slack  logic  wire  skew   port   dominant   start                                                     end
   ====== ====== ===== ====== ====== ========== ========================================================= =========================================================
   9.5    21.1   11.3  18.3   4.3    logic      llr_in[162]                                               u_passthrough.llr_stage[162]/D
   10.5   31.8   0.1   6.4    0.0    logic      u_desc.streams_used[0]/QN                                 u_desc.u_check.pair_end[64]/SI
   10.6   53.4   0.1   27.3   0.0    logic      g_stream[2].u_lane.g_slice[1].u_slice.buffers[67]/QN      g_stream[2].u_lane.g_slice[1].u_slice.buffers[22]/SI
   12.0   39.5   0.3   15.0   0.0    logic      g_stream[1].u_lane.g_slice[1].u_slice.buffers[27]/QN      g_stream[1].u_lane.g_slice[1].u_slice.buffers[161]/SI
   12.2   55.3   0.3   27.9   0.0    logic      g_stream[2].u_lane.g_slice[1].u_slice.buffers[117]/QN     g_stream[2].u_lane.g_slice[1].u_slice.buffers[152]/SI
   ====== ====== ===== ====== ====== ========== ========================================================= =========================================================

The pass-through's first stage is clocked 18 ps after the register that
the input budget counts from, and its input has a minimum delay of 0.
The other four are scan connections between neighbouring registers
with one flop's clock to output between them, where the capture flop
is clocked up to 28 ps after the launch flop. If margin were needed,
hold repair would run with a few ps more margin at FF, and the word
buffers' scan order in the bank slices would follow their clock
arrival.

5. Shift mode
=============

In shift mode setup at SS has over 2.3 ns of slack. The ten worst
endpoints are the register file's address decode, from axi_awaddr and
axi_araddr into error_desc and axi_rdata, with 489 to 498 ps of logic
against a 2.0 ns input budget (worst 2,386.1 ps, axi_awaddr[7] to
u_regs.error_desc/D). No margin is needed there. The five worst hold
endpoints at FF are the paths and slacks of the table in section 4,
because hold does not depend on the period and the scan enable selects
only which input a scan flop takes, not which of its checks are timed.
The remedies of section 4 apply.

6. Before and after
===================

The table below compares the worst endpoints of the three layouts.

.. table:: Worst endpoints of the three layouts

   ================ ========================== =========================== ===========================
   check            commit a517eed             commit b64a32d (run 10)     run 14
   ================ ========================== =========================== ===========================
   func setup, SS   +16.5 ps, axi_awvalid to   +38.2 ps, codeword buffer   +29.0 ps, desc_data[123]
                    axi_wready                 offset chain                to the descriptor check
   func hold, FF    +5.8 ps, scan_in[7] to a   +8.7 ps, llr_in[114] to     +9.5 ps, llr_in[162] to
                    descriptor register        the pass-through            the pass-through
   shift setup, SS  +816.5 ps, axi_awvalid to  +2,328.8 ps, axi_awaddr[7]  +2,386.1 ps, axi_awaddr[7]
                    axi_wready                 to u_regs.error_desc        to u_regs.error_desc
   shift hold, FF   as func                    as func                     as func
   ================ ========================== =========================== ===========================

7. Release 1.1 layouts
======================

The same sessions ran on the three layouts of run 29 (spare cells in
the base, the ECO revision closed with room on the starved bits, and
the metal-only revision): `make worst-paths` on the base, and
scripts/worst_paths.tcl by hand with each revision's final database
and parasitics for the ECO and metal-only revisions, functional mode
only. Times in ps, names without the register suffix.

.. table:: Worst endpoints of the release 1.1 layouts, func

   ======= ========== ====== ====== ===== ======= ============================================= ===========================================
   layout  check      slack  logic  wire  skew    start                                         end
   ======= ========== ====== ====== ===== ======= ============================================= ===========================================
   base    setup, SS  35.5   864.8  4.0   -28.4   u_cwbuf.u_setup.offset[6]/QN                  u_cwbuf.u_setup.u_divide_info.rest[9]/D
   base    setup, SS  43.8   461.8  2.3   -40.0   desc_data[86]                                 u_desc.u_check.field_fault[34]/D
   base    hold, FF   11.7   34.9   0.1   9.7     stream 2 slice 1 tone_raw[9]/QN               stream 2 slice 1 tone_raw[3]/SI
   ECO     setup, SS  35.5   864.8  4.0   -28.4   u_cwbuf.u_setup.offset[6]/QN                  u_cwbuf.u_setup.u_divide_info.rest[9]/D
   ECO     setup, SS  46.4   799.4  27.1  -45.0   stream 1 slice 0 write_pointer/QN             clockgate$_592/ENA
   ECO     hold, FF   11.6   41.8   0.1   18.2    stream 1 slice 0 head_tag[5]/QN               stream 1 slice 0 u_arbiter.granted_tag[5]/D
   metal   setup, SS  34.6   842.1  40.1  -24.8   stream 0 u_read_ahead.level[4]/QN             stream 0 slice 0 hold_request/D
   metal   setup, SS  35.5   864.8  4.0   -28.4   u_cwbuf.u_setup.offset[6]/QN                  u_cwbuf.u_setup.u_divide_info.rest[9]/D
   metal   setup, SS  38.2   725.9  44.9  -111.0  stream 0 u_read_ahead.level[4]/QN             stream 0 slice 3 u_macro/addr_in[1]
   metal   hold, FF   11.6   41.8   0.1   18.2    stream 1 slice 0 head_tag[5]/QN               stream 1 slice 0 u_arbiter.granted_tag[5]/D
   ======= ========== ====== ====== ===== ======= ============================================= ===========================================

The groups of section 3 remain. The carry chain of the codeword
buffer's set-up (offset division) is now the base's worst path at 865
ps of logic. The descriptor checks lose about 40 ps to skew against 62
in run 14, because their branch now arrives later, and sit at 44 to 49
ps. The ingress index chain no longer appears in the ten worst. In the
ECO revision the next paths are the slices' write pointer through the
new write grant into the arbiter clock gates' enables, at 46 to 48 ps.
In the metal-only revision lane 0's starved bit through the OA21 spare
is the worst path, to a slice's hold_request (34.6 ps) and to a bank's
address pins, whose clock arrives 111 ps before the level register's
(38.2 ps). The hold figures after the hold stage lie at 11.6 to 13 ps,
on scan connections and on the arbiter's tag register.

8. Not checked
==============

TT was not timed. The SPEF is the one that the SS session of the views
extracts, because the kit has one set of extraction rules for every
corner. The split leaves out the uncertainty and the setup or hold time
of the endpoint, so its parts do not add up to the slack. Figures of a
path through an SRAM rest on the kit's typical-only views and are
estimates, and none of the worst paths listed here has one.
