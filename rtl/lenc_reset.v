// ============================================================================
// lenc_reset.v : reset synchronizer of one clock domain
// ============================================================================
`default_nettype none

module lenc_reset (
  input  wire clk,
  input  wire rst_n,
  input  wire test_mode,
  output reg  rst
);

  wire clear_n;
  wire released_sync;
  wire released;
  reg  rst_early;

  // Synchronizer
  assign clear_n = rst_n | test_mode;

  lenc_sync u_sync (
    .clk     (clk),
    .clear_n (clear_n),
    .d       (1'b1),
    .q       (released_sync)
  );

  assign released = released_sync | test_mode;

  // Domain reset
  // Entry takes both flops after the asynchronous assertion, and release only
  // the last one after the synchronizer, so the domain is in reset from the
  // third clock edge after the pin falls to the third after it rises.
  always @(posedge clk) begin
    rst_early <= ~released;
    rst       <= rst_early & ~released;
  end

endmodule

`default_nettype wire
