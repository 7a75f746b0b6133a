// ============================================================================
// fakeram_256x128.v : simulation model of the 256x128 tone bank
// ============================================================================
`default_nettype none

module fakeram_256x128 (
  input  wire         clk,
  input  wire         ce_in,
  input  wire         we_in,
  input  wire [7:0]   addr_in,
  input  wire [127:0] wd_in,
  output reg  [127:0] rd_out
);

  reg [127:0] memory [0:255];

  // rd_out is defined only after a read, as on the macro
  always @(posedge clk) begin
    if (ce_in && we_in) begin
      memory[addr_in] <= wd_in;
      rd_out          <= {128{1'bx}};
    end else if (ce_in) begin
      rd_out          <= memory[addr_in];
    end else begin
      rd_out          <= {128{1'bx}};
    end
  end

endmodule

`default_nettype wire
