`default_nettype none
// ============================================================================
// lenc_emit_packer.v : packs coded-bit pieces into chunks of eight groups
// ============================================================================

module lenc_emit_packer (
  input  wire        clk,
  input  wire        rst,
  input  wire        scan_en,

  // pieces
  input  wire        piece_valid,
  output wire        piece_taken,
  input  wire [80:0] piece_data,
  input  wire [6:0]  piece_size,
  input  wire        piece_end,
  input  wire [3:0]  piece_user,
  input  wire [2:0]  piece_group,
  input  wire        piece_symbol_last,
  input  wire        piece_ppdu_last,

  // coded chunks
  output wire        cb_valid,
  input  wire        cb_ready,
  output reg  [47:0] cb_data,
  output reg  [3:0]  cb_groups,
  output reg  [3:0]  cb_user,
  output reg         cb_user_last,
  output reg         cb_symbol_last,
  output reg         cb_ppdu_last
);

  // A piece of up to 81 bits is taken while at most 47 bits wait, so the
  // buffer never holds more than 128.
  localparam [7:0] ROOM = 8'd47;

  // ==========================================================================
  // State
  // ==========================================================================
  // Bits of the buffer at and above fill are always zero.
  reg [127:0] buffer;
  reg [7:0]   fill;
  reg [7:0]   fill_beyond;
  reg [5:0]   chunk_bits;
  reg [2:0]   group;
  reg [3:0]   user;
  reg         symbol_last;
  reg         ppdu_last;
  reg         flush;
  reg         chunk_full;
  reg         chunk_fits;
  reg         has_bits;
  reg         room_now;
  reg         room_after;
  reg         output_valid;

  // ==========================================================================
  // Chunk out
  // ==========================================================================
  wire output_free  = !output_valid || cb_ready;
  wire chunk_ready  = chunk_full || (flush && has_bits);
  wire chunk_out    = output_free && chunk_ready;
  wire chunk_final  = flush && chunk_fits;
  wire flush_done   = (chunk_out && chunk_final) || (flush && !has_bits);

  wire [7:0] fill_out = chunk_out ? (chunk_final ? 8'd0 : fill_beyond) : fill;
  wire       room     = chunk_out ? (chunk_final || room_after) : room_now;

  assign piece_taken = !rst && piece_valid && (!flush || flush_done) && room;

  // ==========================================================================
  // Piece in
  // ==========================================================================
  wire [127:0] buffer_out   = chunk_out ? (buffer >> chunk_bits) : buffer;
  wire [127:0] piece_placed = {47'd0, piece_data} << fill_out[5:0];
  wire [127:0] buffer_next  = piece_taken ? (buffer_out | piece_placed) : buffer_out;
  wire [7:0]   fill_next    = piece_taken ? (fill_out + {1'b0, piece_size}) : fill_out;
  wire [5:0]   chunk_next   = piece_taken ? {piece_group, 3'b000} : chunk_bits;
  wire [7:0]   chunk_wide   = {2'b00, chunk_next};

  wire packer_clock;

  lenc_clock_gate u_gate_buffer (
    .clk         (clk),
    .enable      (chunk_out | piece_taken | rst),
    .test_enable (scan_en),
    .gated_clk   (packer_clock)
  );

  always @(posedge packer_clock) begin
    if (rst)
      buffer <= 128'd0;
    else
      buffer <= buffer_next;
  end

  always @(posedge clk) begin
    if (rst) begin
      fill        <= 8'd0;
      fill_beyond <= 8'd0;
      chunk_bits  <= 6'd8;
      group       <= 3'd1;
      flush       <= 1'b0;
      chunk_full  <= 1'b0;
      chunk_fits  <= 1'b1;
      has_bits    <= 1'b0;
      room_now    <= 1'b1;
      room_after  <= 1'b1;
    end else begin
      fill        <= fill_next;
      fill_beyond <= fill_next - chunk_wide;
      chunk_bits  <= chunk_next;
      chunk_full  <= (fill_next >= chunk_wide);
      chunk_fits  <= (fill_next <= chunk_wide);
      has_bits    <= (fill_next != 8'd0);
      room_now    <= (fill_next <= ROOM);
      room_after  <= (fill_next <= ROOM + chunk_wide);

      if (piece_taken) begin
        group <= piece_group;
        flush <= piece_end;
      end else if (flush_done) begin
        flush <= 1'b0;
      end
    end
  end

  always @(posedge clk) begin
    if (piece_taken) begin
      user        <= piece_user;
      symbol_last <= piece_symbol_last;
      ppdu_last   <= piece_ppdu_last;
    end
  end

  // ==========================================================================
  // Output register
  // ==========================================================================
  reg [47:0] chunk_mask;
  reg [3:0]  partial_groups;
  integer    count;

  always @* begin
    chunk_mask = ~({48{1'b1}} << chunk_bits);

    partial_groups = 4'd0;
    for (count = 1; count < 8; count = count + 1) begin
      if (fill >= count[4:0] * group)
        partial_groups = count[3:0];
    end
  end

  always @(posedge clk) begin
    if (rst)
      output_valid <= 1'b0;
    else if (output_free)
      output_valid <= chunk_ready;
  end

  always @(posedge clk) begin
    if (chunk_out) begin
      cb_data        <= buffer[47:0] & chunk_mask;
      cb_groups      <= chunk_full ? 4'd8 : partial_groups;
      cb_user        <= user;
      cb_user_last   <= chunk_final;
      cb_symbol_last <= chunk_final && symbol_last;
      cb_ppdu_last   <= chunk_final && ppdu_last;
    end
  end

  assign cb_valid = output_valid && !rst;

endmodule

`default_nettype wire
