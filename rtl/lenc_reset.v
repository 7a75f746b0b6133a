// ============================================================================
// lenc_reset.v : reset synchronizer of one clock domain
// ============================================================================
`default_nettype none

module lenc_reset (
  input  wire clk,
  input  wire rst_n,
  input  wire test_mode,
  output wire rst
);

  wire clear_n;
  wire released_sync;
  wire released;
  reg  rst_early;
  reg  rst_held;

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
  // Entry waits two edges after the asynchronous assertion and release follows
  // the synchronizer directly, so the third edge after the pin falls is the
  // first in reset and the third after it rises is the first out of it. rst
  // changes between edges only if the pin falls again in the cycle after a
  // release.
  always @(posedge clk) begin
    rst_early <= ~released;
    rst_held  <= rst_early & ~released;
  end

  assign rst = rst_held & ~released;

endmodule

`default_nettype wire
