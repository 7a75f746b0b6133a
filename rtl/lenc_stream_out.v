// ============================================================================
// lenc_stream_out.v : output register and skid buffer of one stream
// ============================================================================
`default_nettype none

module lenc_stream_out (
  input  wire        clk,
  input  wire        rst,
  input  wire        in_valid,
  output wire        in_ready,
  input  wire [63:0] in_data,
  input  wire        in_last,
  output wire        out_valid,
  input  wire        out_ready,
  output reg  [63:0] out_data,
  output reg         last_sent
);

  reg        output_valid;
  reg        output_last;
  reg        skid_valid;
  reg [63:0] skid_data;
  reg        skid_last;
  reg        input_ready;

  wire out_take = output_valid & out_ready;
  wire in_take  = in_valid & input_ready;
  wire load     = ~output_valid | out_take;

  assign out_valid = output_valid & ~rst;
  assign in_ready  = input_ready & ~rst;

  always @(posedge clk) begin
    if (rst) begin
      output_valid <= 1'b0;
      skid_valid   <= 1'b0;
      input_ready  <= 1'b0;
      last_sent    <= 1'b0;
    end else begin
      last_sent <= out_take & output_last;
      if (load) begin
        output_valid <= skid_valid | in_take;
        skid_valid   <= 1'b0;
        input_ready  <= 1'b1;
      end else if (in_take) begin
        skid_valid   <= 1'b1;
        input_ready  <= 1'b0;
      end
    end
  end

  always @(posedge clk) begin
    if (load) begin
      out_data    <= skid_valid ? skid_data : in_data;
      output_last <= skid_valid ? skid_last : in_last;
    end
    if (!load && in_take) begin
      skid_data <= in_data;
      skid_last <= in_last;
    end
  end

endmodule

`default_nettype wire
