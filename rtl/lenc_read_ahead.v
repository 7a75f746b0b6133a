// ============================================================================
// lenc_read_ahead.v : read-ahead FIFO of 16 tones and word packing
// ============================================================================
`default_nettype none

module lenc_read_ahead (
  input  wire        clk,
  input  wire        rst,
  input  wire        allocate,
  input  wire        allocate_zero,
  output reg  [3:0]  allocate_index,
  output reg  [4:0]  level,
  input  wire        return_valid,
  input  wire [3:0]  return_index,
  input  wire [11:0] return_tone,
  output wire        word_valid,
  input  wire        word_ready,
  output wire [63:0] word_data,
  output wire        word_last
);

  localparam [9:0] LAST_WORD = 10'd979;

  integer e;
  integer f;

  // Entries are allocated in tone order when a tone is offered and filled
  // when its data returns, so reads that finish late keep their place.
  reg  [15:0]  entry_valid;
  reg  [191:0] entry_tone;
  reg  [1:0]   read_group;
  reg  [9:0]   word_count;

  wire [3:0]   group_valid = entry_valid[4*read_group +: 4];
  wire [47:0]  group_tone  = entry_tone[48*read_group +: 48];
  wire         pop         = word_valid & word_ready;

  assign word_valid = &group_valid & ~rst;
  assign word_last  = (word_count == LAST_WORD);
  assign word_data  = {4'd0, group_tone[47:36],
                       4'd0, group_tone[35:24],
                       4'd0, group_tone[23:12],
                       4'd0, group_tone[11:0]};

  always @(posedge clk) begin
    if (rst) begin
      entry_valid    <= 16'd0;
      allocate_index <= 4'd0;
      level          <= 5'd0;
      read_group     <= 2'd0;
      word_count     <= 10'd0;
    end else begin
      for (e = 0; e < 16; e = e + 1) begin
        if (pop && e[3:2] == read_group) begin
          entry_valid[e] <= 1'b0;
        end
        if (allocate && allocate_zero && allocate_index == e[3:0]) begin
          entry_valid[e] <= 1'b1;
        end
        if (return_valid && return_index == e[3:0]) begin
          entry_valid[e] <= 1'b1;
        end
      end

      if (allocate) begin
        allocate_index <= allocate_index + 4'd1;
      end

      case ({allocate, pop})
        2'b10:   level <= level + 5'd1;
        2'b01:   level <= level - 5'd4;
        2'b11:   level <= level - 5'd3;
        default: level <= level;
      endcase

      if (pop) begin
        read_group <= read_group + 2'd1;
        word_count <= word_last ? 10'd0 : word_count + 10'd1;
      end
    end
  end

  // tone data
  always @(posedge clk) begin
    for (f = 0; f < 16; f = f + 1) begin
      if (allocate && allocate_zero && allocate_index == f[3:0]) begin
        entry_tone[12*f +: 12] <= 12'd0;
      end
      if (return_valid && return_index == f[3:0]) begin
        entry_tone[12*f +: 12] <= return_tone;
      end
    end
  end

endmodule

`default_nettype wire
