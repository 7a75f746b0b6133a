`default_nettype none
// ============================================================================
// lenc_sram_cw.v : codeword buffer memory of two 64x64 register files
// ============================================================================

module lenc_sram_cw (
  input  wire         clk,
  input  wire         read_clock_enable,
  input  wire         write_clock_enable,
  input  wire         test_enable,
  input  wire         read_enable,
  input  wire [5:0]   read_address,
  output wire [127:0] read_data,
  input  wire         write_enable,
  input  wire [5:0]   write_address,
  input  wire [127:0] write_data
);

  // One gate for each macro clock pin, so that each gate drives one pin.
  wire read_clk_low;
  wire write_clk_low;
  wire read_clk_high;
  wire write_clk_high;

  lenc_clock_gate u_gate_read_low (
    .clk         (clk),
    .enable      (read_clock_enable),
    .test_enable (test_enable),
    .gated_clk   (read_clk_low)
  );

  lenc_clock_gate u_gate_write_low (
    .clk         (clk),
    .enable      (write_clock_enable),
    .test_enable (test_enable),
    .gated_clk   (write_clk_low)
  );

  lenc_clock_gate u_gate_read_high (
    .clk         (clk),
    .enable      (read_clock_enable),
    .test_enable (test_enable),
    .gated_clk   (read_clk_high)
  );

  lenc_clock_gate u_gate_write_high (
    .clk         (clk),
    .enable      (write_clock_enable),
    .test_enable (test_enable),
    .gated_clk   (write_clk_high)
  );

  // bits 63 to 0
  fakeregfile_64x64 u_macro_low (
    .rclk      (read_clk_low),
    .ren_in    (read_enable),
    .raddr_in  (read_address),
    .rdata_out (read_data[63:0]),
    .wclk      (write_clk_low),
    .wen_in    (write_enable),
    .waddr_in  (write_address),
    .wdata_in  (write_data[63:0]),
    .wmask_in  ({64{1'b1}})
  );

  // bits 127 to 64
  fakeregfile_64x64 u_macro_high (
    .rclk      (read_clk_high),
    .ren_in    (read_enable),
    .raddr_in  (read_address),
    .rdata_out (read_data[127:64]),
    .wclk      (write_clk_high),
    .wen_in    (write_enable),
    .waddr_in  (write_address),
    .wdata_in  (write_data[127:64]),
    .wmask_in  ({64{1'b1}})
  );

endmodule

`default_nettype wire
