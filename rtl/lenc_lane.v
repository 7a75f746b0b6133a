// ============================================================================
// lenc_lane.v : bank slices, tone reader and read-ahead of one stream
// ============================================================================
`default_nettype none

module lenc_lane (
  input  wire         clk,
  input  wire         rst,
  input  wire         scan_en,
  input  wire [1:0]   stream_index,
  input  wire [415:0] user_table,
  input  wire         bus_valid,
  input  wire [7:0]   bus_group_valid,
  input  wire [47:0]  bus_data,
  input  wire [15:0]  bus_stream,
  input  wire [15:0]  bus_subblock,
  input  wire [31:0]  bus_position,
  input  wire [7:0]   bus_word_end,
  input  wire         bus_pair,
  input  wire [2:0]   bus_tail,
  input  wire         bus_user_last,
  input  wire         bus_symbol_last,
  input  wire [3:0]   lane_hold_all,
  output wire         lane_hold,
  input  wire         write_half,
  output reg          write_done,
  input  wire         read_enable,
  input  wire         read_half,
  output wire         read_done,
  output wire         word_valid,
  input  wire         word_ready,
  output wire [63:0]  word_data,
  output wire         word_last
);

  integer i;
  integer b;
  genvar  s;

  wire hold = |lane_hold_all;

  // ==========================================================================
  // Bus stage
  // ==========================================================================

  reg         beat_valid;
  reg  [7:0]  beat_hit;
  reg  [15:0] beat_subblock;
  reg  [31:0] beat_position;
  reg  [7:0]  beat_word_end;
  reg  [47:0] beat_data;
  reg         beat_pair;
  reg  [2:0]  beat_tail;
  reg         beat_user_last;
  reg         beat_symbol_last;
  reg  [7:0]  stream_hit;

  always @* begin
    for (i = 0; i < 8; i = i + 1) begin
      stream_hit[i] = bus_group_valid[i] & (bus_stream[2*i +: 2] == stream_index);
    end
  end

  always @(posedge clk) begin
    if (rst) begin
      beat_valid <= 1'b0;
    end else if (!hold) begin
      beat_valid <= bus_valid;
    end
  end

  always @(posedge clk) begin
    if (!hold && bus_valid) begin
      beat_hit         <= stream_hit;
      beat_subblock    <= bus_subblock;
      beat_position    <= bus_position;
      beat_word_end    <= bus_word_end;
      beat_data        <= bus_data;
      beat_pair        <= bus_pair;
      beat_tail        <= bus_tail;
      beat_user_last   <= bus_user_last;
      beat_symbol_last <= bus_symbol_last;
    end
  end

  wire beat_take = beat_valid & ~hold;

  // ==========================================================================
  // Read offers
  // ==========================================================================

  wire        offer_valid;
  wire        offer_zero;
  wire [1:0]  offer_subblock;
  wire [7:0]  offer_address;
  wire [2:0]  offer_slot;
  wire [2:0]  offer_size;
  wire        offer_pair;
  wire [3:0]  allocate_index;
  wire [4:0]  level;
  wire [3:0]  slice_read_ready;
  wire [3:0]  slice_read_idle;
  wire [3:0]  slice_write_idle;
  wire [3:0]  slice_hold;
  wire [3:0]  tone_valid;
  wire [47:0] tone_raw;
  wire [31:0] tone_tag;
  reg  [1:0]  last_subblock;

  // Reads move to the next bank only after the last one drained, so at most
  // one bank returns data in any cycle.
  wire target_ready = slice_read_ready[offer_subblock]
                    & ((offer_subblock == last_subblock) | slice_read_idle[last_subblock]);
  wire offer_accept = offer_valid & ~level[4] & (offer_zero | target_ready);
  wire [10:0] offer_tag = {offer_pair, offer_size, allocate_index, offer_slot};

  always @(posedge clk) begin
    if (rst) begin
      last_subblock <= 2'd0;
    end else if (offer_accept && !offer_zero) begin
      last_subblock <= offer_subblock;
    end
  end

  lenc_tone_reader u_reader (
    .clk            (clk),
    .rst            (rst),
    .stream_index   (stream_index),
    .user_table     (user_table),
    .read_enable    (read_enable),
    .read_half      (read_half),
    .reads_idle     (&slice_read_idle),
    .read_done      (read_done),
    .offer_valid    (offer_valid),
    .offer_zero     (offer_zero),
    .offer_subblock (offer_subblock),
    .offer_address  (offer_address),
    .offer_slot     (offer_slot),
    .offer_size     (offer_size),
    .offer_pair     (offer_pair),
    .offer_accept   (offer_accept)
  );

  // ==========================================================================
  // Bank slices
  // ==========================================================================

  reg  closing;
  wire write_restart = closing & (&slice_write_idle);

  generate
    for (s = 0; s < 4; s = s + 1) begin : g_slice
      lenc_bank_slice u_slice (
        .clk            (clk),
        .rst            (rst),
        .scan_en        (scan_en),
        .subblock_index (s[1:0]),
        .beat_take      (beat_take),
        .beat_hit       (beat_hit),
        .beat_subblock  (beat_subblock),
        .beat_position  (beat_position),
        .beat_word_end  (beat_word_end),
        .beat_data      (beat_data),
        .beat_pair      (beat_pair),
        .beat_tail      (beat_tail),
        .beat_user_last (beat_user_last),
        .write_half     (write_half),
        .write_restart  (write_restart),
        .hold_request   (slice_hold[s]),
        .write_idle     (slice_write_idle[s]),
        .offer_take     (offer_accept & ~offer_zero & (offer_subblock == s[1:0])),
        .offer_address  (offer_address),
        .offer_tag      (offer_tag),
        .read_level     (level),
        .read_ready     (slice_read_ready[s]),
        .read_idle      (slice_read_idle[s]),
        .tone_valid     (tone_valid[s]),
        .tone_raw       (tone_raw[12*s +: 12]),
        .tone_tag       (tone_tag[8*s +: 8])
      );
    end
  endgenerate

  assign lane_hold = |slice_hold;

  // symbol written
  always @(posedge clk) begin
    if (rst) begin
      closing    <= 1'b0;
      write_done <= 1'b0;
    end else begin
      write_done <= write_restart;
      if (beat_take && beat_symbol_last) begin
        closing <= 1'b1;
      end else if (write_restart) begin
        closing <= 1'b0;
      end
    end
  end

  // ==========================================================================
  // Read return
  // ==========================================================================

  reg  [11:0] return_raw;
  reg  [7:0]  return_tag;

  always @* begin
    return_raw = 12'd0;
    return_tag = 8'd0;
    for (b = 0; b < 4; b = b + 1) begin
      if (tone_valid[b]) begin
        return_raw = return_raw | tone_raw[12*b +: 12];
        return_tag = return_tag | tone_tag[8*b +: 8];
      end
    end
  end

  // join the two groups of the tone
  wire [11:0] odd_shifted = {6'd0, return_raw[11:6]} << return_tag[6:4];
  wire [11:0] return_tone = {6'd0, return_raw[5:0]} | (return_tag[7] ? odd_shifted : 12'd0);

  lenc_read_ahead u_read_ahead (
    .clk            (clk),
    .rst            (rst),
    .allocate       (offer_accept),
    .allocate_zero  (offer_zero),
    .allocate_index (allocate_index),
    .level          (level),
    .return_valid   (|tone_valid),
    .return_index   (return_tag[3:0]),
    .return_tone    (return_tone),
    .word_valid     (word_valid),
    .word_ready     (word_ready),
    .word_data      (word_data),
    .word_last      (word_last)
  );

endmodule

`default_nettype wire
