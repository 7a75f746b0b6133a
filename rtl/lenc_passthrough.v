// ============================================================================
// lenc_passthrough.v : two register stages of the LLR bus
// ============================================================================
`default_nettype none

module lenc_passthrough (
  input  wire         clk,
  input  wire [255:0] llr_in,
  output reg  [255:0] llr_out
);

  reg [255:0] llr_stage;

  always @(posedge clk) begin
    llr_stage <= llr_in;
    llr_out   <= llr_stage;
  end

endmodule

`default_nettype wire
