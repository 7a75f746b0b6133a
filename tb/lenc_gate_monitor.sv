// ============================================================================
// lenc_gate_monitor.sv : macro clock gate assertions
// ============================================================================
// Runs the bench as sign-off does, inside a wrapper that watches the 20
// macro clock pins through the design's hierarchy, which the sign-off
// bench must not reach, so it is run on its own. From the first core
// reset on, while scan_en is low:
//   - every rising edge at a macro clock pin comes in a core cycle with
//     the pin's port enable high or the core reset active;
//   - every core cycle with a port enable high has its edge.
// The share of cycles with an edge at each pin is printed at the end.

module lenc_gate_monitor;

  localparam int MAX_FAILURES = 20;

  lenc_tb tb ();

  string   run_name;
  int      failures = 0;
  longint  cycles   = 0;

  initial begin
    if (!$value$plusargs("test=%s", run_name))
      run_name = "workload";
  end

  function automatic void fail(string message);
    failures++;
    if (failures <= MAX_FAILURES)
      $display("BENCH FAIL gate monitor cycle %0d: %s", tb.core_cycle, message);
  endfunction

  always @(posedge tb.clk_core) begin
    if (tb.scan_en === 1'b0)
      cycles++;
  end

  // ==========================================================================
  // One macro clock pin
  // ==========================================================================
  // At the rising edge of clk_core the enable still holds the value that
  // the macro samples, since the gated edge comes in the same time step
  // before any register of the design is updated.
  `define LENC_GATE_PIN(NAME, CLOCK, ENABLE, RESET)                               \
    if (1) begin : NAME                                                          \
      bit     armed    = 1'b0;                                                   \
      bit     expected = 1'b0;                                                   \
      bit     seen     = 1'b0;                                                   \
      longint edges    = 0;                                                      \
      always @(posedge tb.clk_core) begin                                        \
        if (RESET === 1'b1)                                                      \
          armed = 1'b1;                                                          \
        expected = armed && (tb.scan_en === 1'b0) && (ENABLE === 1'b1);          \
      end                                                                        \
      always @(posedge CLOCK) begin                                              \
        if (armed && tb.scan_en === 1'b0) begin                                  \
          seen = 1'b1;                                                           \
          edges++;                                                               \
          if (ENABLE !== 1'b1 && RESET !== 1'b1)                                 \
            fail($sformatf("%m: clock edge with the enable low outside reset")); \
        end                                                                      \
      end                                                                        \
      always @(negedge tb.clk_core) begin                                        \
        if (expected && !seen)                                                   \
          fail($sformatf("%m: enable high without a clock edge"));               \
        expected = 1'b0;                                                         \
        seen     = 1'b0;                                                         \
      end                                                                        \
      final                                                                      \
        $display("MONITOR %s: %m has an edge in %0d of %0d cycles (%.1f%%)",     \
                 run_name, edges, cycles, cycles ? 100.0 * edges / cycles : 0.0); \
    end

  // ==========================================================================
  // Tone banks
  // ==========================================================================
  for (genvar s = 0; s < 4; s++) begin : g_stream
    for (genvar b = 0; b < 4; b++) begin : g_bank
      `LENC_GATE_PIN(bank_clk,
                     tb.dut.g_stream[s].u_lane.g_slice[b].u_slice.u_bank.u_macro.clk,
                     tb.dut.g_stream[s].u_lane.g_slice[b].u_slice.u_bank.u_macro.ce_in,
                     tb.dut.g_stream[s].u_lane.g_slice[b].u_slice.rst)
    end
  end

  // ==========================================================================
  // Codeword buffer
  // ==========================================================================
  `LENC_GATE_PIN(low_rclk,  tb.dut.u_cwbuf.u_sram.u_macro_low.rclk,
                 tb.dut.u_cwbuf.u_sram.u_macro_low.ren_in,  tb.dut.u_cwbuf.rst)
  `LENC_GATE_PIN(low_wclk,  tb.dut.u_cwbuf.u_sram.u_macro_low.wclk,
                 tb.dut.u_cwbuf.u_sram.u_macro_low.wen_in,  tb.dut.u_cwbuf.rst)
  `LENC_GATE_PIN(high_rclk, tb.dut.u_cwbuf.u_sram.u_macro_high.rclk,
                 tb.dut.u_cwbuf.u_sram.u_macro_high.ren_in, tb.dut.u_cwbuf.rst)
  `LENC_GATE_PIN(high_wclk, tb.dut.u_cwbuf.u_sram.u_macro_high.wclk,
                 tb.dut.u_cwbuf.u_sram.u_macro_high.wen_in, tb.dut.u_cwbuf.rst)

  `undef LENC_GATE_PIN

  final begin
    if (failures > MAX_FAILURES)
      $display("BENCH FAIL gate monitor: %0d failures, the first %0d printed", failures, MAX_FAILURES);
    else if (failures > 0)
      $display("BENCH FAIL gate monitor: %0d failures", failures);
    else
      $display("MONITOR %s: every macro clock edge in a cycle with its enable or the core reset, and every enable with its edge",
               run_name);
  end

endmodule
