// ============================================================================
// lenc_sync.v : two-stage synchronizer with asynchronous clear
// ============================================================================
`default_nettype none

module lenc_sync (
  input  wire clk,
  input  wire clear_n,
  input  wire d,
  output wire q
);

  reg stage_first;
  reg stage_second;

  always @(posedge clk or negedge clear_n) begin
    if (!clear_n) begin
      stage_first  <= 1'b0;
      stage_second <= 1'b0;
    end else begin
      stage_first  <= d;
      stage_second <= stage_first;
    end
  end

  assign q = stage_second;

endmodule

`default_nettype wire
