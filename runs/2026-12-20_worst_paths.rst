..
   ===========================================================================
   2026-12-20_worst_paths.rst : worst paths and port paths of the base layout
   ===========================================================================

=================================================
Run record: worst paths of the base layout
=================================================

Run 10 timed the routed layout that `make backend` built at commit
b64a32d, in which the AXI write ready outputs come from registers. The
database was build/flow/6_1_final.odb with the parasitics of
build/flow/views/lenc.spef. scripts/worst_paths.tcl ran four sessions
under the router at 4 threads, each with one corner loaded: setup at SS
and hold at FF, with constraints/lenc_func.sdc and with
constraints/lenc_shift.sdc. scripts/port_paths.tcl ran one session at SS
in functional mode. These are the steps of `make worst-paths` and
`make port-paths`. The same scripts also ran on the layout of the RTL
before that commit (commit a517eed, the RTL of sign-off run 9), rebuilt
with `make backend`.

1. Input-to-output paths
========================

The interface specification names no path from an input port to an
output port, so the check fails on any. The table below gives what it
found on both layouts, with the worst setup and hold slack of each pair.

.. table:: Input-to-output paths in functional mode

   ================================ ==================== ======================
   pair                             commit a517eed       commit b64a32d
   ================================ ==================== ======================
   axi_awvalid to axi_wready        +16.5 / +38.9 ps     none
   axi_awvalid to axi_awready       +19.3 / +36.5 ps     none
   axi_wvalid to axi_wready         +24.2 / +30.8 ps     none
   axi_wvalid to axi_awready        +27.0 / +28.5 ps     none
   result                           FAIL, 4 paths        pass
   ================================ ==================== ======================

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

   ====== ====== ===== ====== ====== ========= ================================ ===================================
   slack  logic  wire  skew   port   dominant  start                            end
   ====== ====== ===== ====== ====== ========= ================================ ===================================
   38.2   897.6  2.3   -0.4   0.0    logic     u_cwbuf.u_setup.offset[4]/QN     u_cwbuf.u_setup.offset[11]/D
   39.5   878.4  1.8   -19.2  0.0    logic     u_desc.u_schedule.enc_rate[0]/QN u_ingress.next_bits[9]/D
   40.1   319.1  25.6  -35.2  550.0  logic     u_passthrough.llr_out[228]/QN    llr_out[228]
   41.8   415.7  9.7   -63.0  402.9  logic     desc_data[115]                   u_desc.u_check.order_fault[14]/D
   43.6   441.3  3.2   -62.7  402.5  logic     desc_data[88]                    u_desc.u_check.field_fault[34]/D
   44.5   411.6  12.4  -63.0  402.9  logic     desc_data[115]                   u_desc.u_check.order_fault[13]/D
   47.1   438.3  1.2   -62.7  404.1  logic     desc_data[9]                     u_desc.u_check.field_fault[36]/D
   48.3   407.8  11.2  -63.0  402.9  logic     desc_data[115]                   u_desc.u_check.order_fault[12]/D
   50.7   405.6  6.2   -61.4  413.1  logic     desc_data[101]                   u_desc.u_check.shares_pair/D
   51.8   426.7  9.9   -47.0  402.7  logic     din_valid                        u_ingress.arrived[4]/D
   ====== ====== ===== ====== ====== ========= ================================ ===================================

No SRAM starts any of them. The first two are carry chains of full
adders at about 890 ps of logic: the offset reduction of the codeword
buffer's emitter set-up and the ingress's count of a codeword's
information bits less shortening. If margin were
needed, these chains would first be given SLVT cells, since SLVT stands
far below its limit of 35%, and then the offset sum would be split over
two cycles. The descriptor checks lose about 63 ps to skew, of which
about 30 ps is the derate on some 300 ps of insertion. Bringing the
clock leaf of u_desc.u_check to the mean arrival would be tried first.
The llr_out path spends its 319 ps in the register's clock to output
(127 ps), an inverter and a delay cell (HB1xp67) that drives the south
pin, and a plain buffer in place of the delay cell would be tried.

4. Functional mode, hold at FF
==============================

The five worst hold endpoints are given below. Times in ps.

.. table:: Worst hold endpoints, func, FF

   ====== ====== ===== ====== ====== ========== ======================================= =========================================================
   slack  logic  wire  skew   port   dominant   start                                   end
   ====== ====== ===== ====== ====== ========== ======================================= =========================================================
   8.7    25.8   13.3  27.9   7.1    clock skew llr_in[114]                             u_passthrough.llr_stage[114]/D
   11.4   42.9   0.3   18.7   0.0    logic      u_desc.u_schedule.length[0]/QN          u_desc.entry[2].parameters[28]/SI
   12.3   38.6   0.1   12.9   0.0    logic      u_passthrough.llr_stage[23]/QN          g_stream[0].u_lane.g_slice[2].u_slice.buffers[8]/SI
   12.5   32.0   0.1   6.2    0.0    logic      g_stream[1].u_stream_out.last_sent/QN   g_stream[2].u_lane.beat_hit[5]/SI
   12.5   43.7   0.1   18.9   0.0    logic      u_desc.evt_desc_error/QN                u_desc.entry[7].parameters[11]/SI
   ====== ====== ===== ====== ====== ========== ======================================= =========================================================

The pass-through's first stage is clocked 28 ps after the register that
the input budget counts from, and its input has a minimum delay of 0.
The other four are scan connections between neighbouring registers
with one flop's clock to output between them. If margin were needed,
hold repair would run with a few ps more margin at FF, and the
pass-through's first stage would be moved to a leaf nearer the mean
arrival.

5. Shift mode
=============

In shift mode setup at SS has over 2.3 ns of slack. The ten worst
endpoints are the register file's address decode, from axi_awaddr and
axi_araddr into error_desc and axi_rdata, with 530 to 554 ps of logic
against a 2.0 ns input budget (worst 2,328.8 ps, axi_awaddr[7] to
u_regs.error_desc/D). No margin is needed there. The five worst hold
endpoints at FF are the paths and slacks of the table in section 4,
because hold does not depend on the period and the scan enable selects
only which input a scan flop takes, not which of its checks are timed.
The remedies of section 4 apply.

6. Before and after
===================

The table below compares the worst endpoints of the two layouts.

.. table:: Worst endpoints of the two layouts

   ======================= ================================== ===================================
   check                   commit a517eed                     commit b64a32d
   ======================= ================================== ===================================
   func setup, SS          +16.5 ps, axi_awvalid to           +38.2 ps, codeword buffer offset
                           axi_wready                         chain
   func hold, FF           +5.8 ps, scan_in[7] to a           +8.7 ps, llr_in[114] to the
                           descriptor register                pass-through
   shift setup, SS         +816.5 ps, axi_awvalid to          +2,328.8 ps, axi_awaddr[7] to
                           axi_wready                         u_regs.error_desc
   shift hold, FF          as func                            as func
   ======================= ================================== ===================================

7. Not checked
==============

TT was not timed. The SPEF is the one that the SS session of the views
extracts, because the kit has one set of extraction rules for every
corner. The split leaves out the uncertainty and the setup or hold time
of the endpoint, so its parts do not add up to the slack. Figures of a
path through an SRAM rest on the kit's typical-only views and are
estimates, and none of the worst paths listed here has one.
