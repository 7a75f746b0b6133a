// ============================================================================
// lenc_sram_tone.v : wrapper of one 256x128 tone bank
// ============================================================================
`default_nettype none

module lenc_sram_tone (
  input  wire         clk,
  input  wire         clock_enable,
  input  wire         test_enable,
  input  wire         ce_in,
  input  wire         we_in,
  input  wire [7:0]   addr_in,
  input  wire [127:0] wd_in,
  output wire [127:0] rd_out
);

  wire macro_clk;

  // macro clock, on in the cycles that the port is requested
  lenc_clock_gate u_gate_macro (
    .clk         (clk),
    .enable      (clock_enable),
    .test_enable (test_enable),
    .gated_clk   (macro_clk)
  );

  fakeram_256x128 u_macro (
    .clk     (macro_clk),
    .ce_in   (ce_in),
    .we_in   (we_in),
    .addr_in (addr_in),
    .wd_in   (wd_in),
    .rd_out  (rd_out)
  );

endmodule

`default_nettype wire
