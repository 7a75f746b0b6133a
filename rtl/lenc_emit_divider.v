`default_nettype none
// ============================================================================
// lenc_emit_divider.v : bit-serial division of a bit position by Z
// ============================================================================

module lenc_emit_divider (
  input  wire        clk,
  input  wire        load,
  input  wire        advance,
  input  wire [2:0]  position,
  input  wire [10:0] dividend,
  input  wire [6:0]  divisor,
  output reg  [6:0]  quotient,
  output wire [6:0]  remainder
);

  reg  [10:0] rest;
  wire [12:0] scaled = {6'd0, divisor} << position;
  wire        fits   = ({2'b00, rest} >= scaled);

  always @(posedge clk) begin
    if (load) begin
      rest     <= dividend;
      quotient <= 7'd0;
    end else if (advance && fits) begin
      rest               <= rest - scaled[10:0];
      quotient[position] <= 1'b1;
    end
  end

  assign remainder = rest[6:0];

endmodule

`default_nettype wire
