// ============================================================================
// lenc_bank_arbiter.v : port arbiter of one tone bank
// ============================================================================
`default_nettype none

module lenc_bank_arbiter (
  input  wire         clk,
  input  wire         rst,
  input  wire         scan_en,
  input  wire         write_request,
  input  wire [7:0]   write_address,
  input  wire [127:0] write_data,
  input  wire         read_request,
  input  wire [7:0]   read_address,
  input  wire [10:0]  read_tag,
  // The base revision grants by request alone. The read-ahead level is
  // wired here for the revision that favours reads of a starving stream.
  /* verilator lint_off UNUSEDSIGNAL */
  input  wire [4:0]   read_level,
  /* verilator lint_on UNUSEDSIGNAL */
  output wire         write_grant,
  output wire         read_grant,
  output reg  [10:0]  granted_tag,
  output wire         macro_enable,
  output wire         macro_write,
  output wire [7:0]   macro_address,
  output wire [127:0] macro_data
);

  wire arbiter_clk;

  // arbiter leaf
  lenc_clock_gate u_gate_arbiter (
    .clk         (clk),
    .enable      (write_request | read_request | rst),
    .test_enable (scan_en),
    .gated_clk   (arbiter_clk)
  );

  // grant
  assign write_grant = write_request;
  assign read_grant  = read_request & ~write_request;

  // macro port
  assign macro_enable  = write_grant | read_grant;
  assign macro_write   = write_grant;
  assign macro_address = write_grant ? write_address : read_address;
  assign macro_data    = write_data;

  // tag of the granted read
  always @(posedge arbiter_clk) begin
    if (read_grant) begin
      granted_tag <= read_tag;
    end
  end

endmodule

`default_nettype wire
