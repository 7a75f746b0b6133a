`default_nettype none
// ============================================================================
// lenc_sram_cw.v : codeword buffer memory of two 64x64 register files
// ============================================================================

module lenc_sram_cw (
  input  wire         clk,
  input  wire         read_enable,
  input  wire [5:0]   read_address,
  output wire [127:0] read_data,
  input  wire         write_enable,
  input  wire [5:0]   write_address,
  input  wire [127:0] write_data
);

  // bits 63 to 0
  fakeregfile_64x64 u_macro_low (
    .rclk      (clk),
    .ren_in    (read_enable),
    .raddr_in  (read_address),
    .rdata_out (read_data[63:0]),
    .wclk      (clk),
    .wen_in    (write_enable),
    .waddr_in  (write_address),
    .wdata_in  (write_data[63:0]),
    .wmask_in  ({64{1'b1}})
  );

  // bits 127 to 64
  fakeregfile_64x64 u_macro_high (
    .rclk      (clk),
    .ren_in    (read_enable),
    .raddr_in  (read_address),
    .rdata_out (read_data[127:64]),
    .wclk      (clk),
    .wen_in    (write_enable),
    .waddr_in  (write_address),
    .wdata_in  (write_data[127:64]),
    .wmask_in  ({64{1'b1}})
  );

endmodule

`default_nettype wire
