`default_nettype none
// ============================================================================
// lenc_parity_lane.v : cyclic shift of one sub-block for Z = 27, 54, 81
// ============================================================================

module lenc_parity_lane (
  input  wire [1:0]  length,
  input  wire [80:0] data,
  input  wire        present,
  input  wire [6:0]  shift,
  output wire [80:0] shifted
);

  // ==========================================================================
  // Sub-block doubled at Z
  // ==========================================================================
  // Bits Z to 80 of data are zero, so the OR places a second copy of the
  // sub-block right above the first, and a plain right shift then wraps at Z.
  reg [161:0] doubled;

  always @* begin
    case (length)
      2'd0:    doubled = {81'd0, data} | {54'd0, data, 27'd0};
      2'd1:    doubled = {81'd0, data} | {27'd0, data, 54'd0};
      default: doubled = {data, data};
    endcase
  end

  // ==========================================================================
  // Shift and mask
  // ==========================================================================
  wire [207:0] reach = {46'd0, doubled};
  wire [80:0]  moved = reach[{1'b0, shift} +: 81];

  reg [80:0] mask;

  always @* begin
    case (length)
      2'd0:    mask = {54'd0, {27{1'b1}}};
      2'd1:    mask = {27'd0, {54{1'b1}}};
      default: mask = {81{1'b1}};
    endcase
  end

  assign shifted = present ? (moved & mask) : 81'd0;

endmodule

`default_nettype wire
