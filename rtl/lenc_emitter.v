`default_nettype none
// ============================================================================
// lenc_emitter.v : coded-bit walker, buffer reads and piece queue
// ============================================================================

module lenc_emitter (
  input  wire        clk,
  input  wire        rst,
  input  wire        scan_en,

  // prepared job
  input  wire        job_valid,
  output wire        job_ready,
  input  wire        job_padding,
  input  wire [17:0] job_count,
  input  wire [3:0]  job_user,
  input  wire [2:0]  job_group,
  input  wire        job_user_last,
  input  wire        job_symbol_last,
  input  wire        job_ppdu_last,
  input  wire [1:0]  job_length,
  input  wire        job_region,
  input  wire [4:0]  job_block,
  input  wire [6:0]  job_bit,
  input  wire        job_at_last,
  input  wire [6:0]  job_piece,
  input  wire [4:0]  job_info_last_block,
  input  wire [6:0]  job_info_last_size,
  input  wire        job_info_single,
  input  wire [4:0]  job_parity_first_block,
  input  wire [4:0]  job_parity_last_block,
  input  wire [6:0]  job_parity_last_size,
  input  wire        job_parity_single,
  input  wire        job_parity_empty,

  // codeword slots and read port
  input  wire [1:0]  slot_full,
  output wire        release_valid,
  output wire        release_slot,
  input  wire        read_busy,
  output wire        read_valid,
  output wire [5:0]  read_address,
  input  wire [80:0] read_data,

  // pieces
  output wire        piece_valid,
  input  wire        piece_taken,
  output wire [80:0] piece_data,
  output wire [6:0]  piece_size,
  output wire        piece_end,
  output wire [3:0]  piece_user,
  output wire [2:0]  piece_group,
  output wire        piece_symbol_last,
  output wire        piece_ppdu_last
);

  // Five pieces cover the round trip from the walker to the queue head. Four
  // more keep 48 bits per cycle flowing while the second pass of the parity
  // engine holds the read port for twelve cycles.
  localparam       DEPTH       = 9;
  localparam [3:0] DEPTH_COUNT = 4'd9;
  localparam       WIDTH       = 98;

  // ==========================================================================
  // Walker
  // ==========================================================================
  reg        active;
  reg        padding;
  reg [17:0] count_left;
  reg [3:0]  user;
  reg [2:0]  group;
  reg        user_last;
  reg        symbol_last;
  reg        ppdu_last;
  reg [1:0]  length;
  reg        region;
  reg [4:0]  block;
  reg [6:0]  bit_index;
  reg        at_last;
  reg [6:0]  piece;
  reg [4:0]  info_last_block;
  reg [6:0]  info_last_size;
  reg        info_single;
  reg [4:0]  parity_first_block;
  reg [4:0]  parity_last_block;
  reg [6:0]  parity_last_size;
  reg        parity_single;
  reg        parity_empty;
  reg        slot;
  reg [3:0]  outstanding;

  reg [6:0]  block_size;

  always @* begin
    case (length)
      2'd0:    block_size = 7'd27;
      2'd1:    block_size = 7'd54;
      default: block_size = 7'd81;
    endcase
  end

  wire slot_ready  = padding || (slot_full[slot] && !read_busy);
  wire issue       = active && (outstanding != DEPTH_COUNT) && slot_ready;
  wire final_piece = (count_left[17:7] == 11'd0) && (count_left[6:0] <= piece);
  wire job_done    = issue && final_piece;

  assign job_ready = !rst && (!active || job_done);

  wire job_load = job_valid && job_ready;

  // next block of the codeword
  wire       to_parity        = !region && !parity_empty;
  wire [4:0] region_last      = region ? parity_last_block : info_last_block;
  wire [6:0] region_last_size = region ? parity_last_size : info_last_size;
  wire [4:0] block_after      = block + 5'd1;
  wire       after_last       = (block_after == region_last);

  reg        next_region;
  reg [4:0]  next_block;
  reg        next_at_last;
  reg [6:0]  next_piece;

  always @* begin
    if (padding) begin
      next_region  = region;
      next_block   = block;
      next_at_last = at_last;
      next_piece   = piece;
    end else if (at_last) begin
      next_region  = to_parity;
      next_block   = to_parity ? parity_first_block : 5'd0;
      next_at_last = to_parity ? parity_single : info_single;
      if (to_parity)
        next_piece = parity_single ? parity_last_size : block_size;
      else
        next_piece = info_single ? info_last_size : block_size;
    end else begin
      next_region  = region;
      next_block   = block_after;
      next_at_last = after_last;
      next_piece   = after_last ? region_last_size : block_size;
    end
  end

  always @(posedge clk) begin
    if (rst) begin
      active      <= 1'b0;
      slot        <= 1'b0;
      outstanding <= 4'd0;
    end else begin
      if (job_load)
        active <= 1'b1;
      else if (job_done)
        active <= 1'b0;

      if (job_done && !padding)
        slot <= !slot;

      outstanding <= outstanding + {3'd0, issue} - {3'd0, piece_taken};
    end
  end

  always @(posedge clk) begin
    if (job_load) begin
      padding            <= job_padding;
      count_left         <= job_count;
      user               <= job_user;
      group              <= job_group;
      user_last          <= job_user_last;
      symbol_last        <= job_symbol_last;
      ppdu_last          <= job_ppdu_last;
      length             <= job_length;
      region             <= job_region;
      block              <= job_block;
      bit_index          <= job_bit;
      at_last            <= job_at_last;
      piece              <= job_piece;
      info_last_block    <= job_info_last_block;
      info_last_size     <= job_info_last_size;
      info_single        <= job_info_single;
      parity_first_block <= job_parity_first_block;
      parity_last_block  <= job_parity_last_block;
      parity_last_size   <= job_parity_last_size;
      parity_single      <= job_parity_single;
      parity_empty       <= job_parity_empty;
    end else if (issue) begin
      count_left <= count_left - {11'd0, piece};
      region     <= next_region;
      block      <= next_block;
      bit_index  <= 7'd0;
      at_last    <= next_at_last;
      piece      <= next_piece;
    end
  end

  assign release_valid = job_done && !padding;
  assign release_slot  = slot;
  assign read_valid    = issue && !padding;
  assign read_address  = {slot, block};

  // ==========================================================================
  // Read pipeline
  // ==========================================================================
  // A read issued in cycle t leaves the memory in cycle t + 2 and is aligned
  // in cycle t + 3.
  reg [2:0]  stage_valid;
  reg [2:0]  stage_padding;
  reg [20:0] stage_start;
  reg [20:0] stage_size;
  reg [2:0]  stage_end;
  reg [11:0] stage_user;
  reg [8:0]  stage_group;
  reg [2:0]  stage_symbol_last;
  reg [2:0]  stage_ppdu_last;
  reg [80:0] word;

  always @(posedge clk) begin
    if (rst)
      stage_valid <= 3'd0;
    else
      stage_valid <= {stage_valid[1:0], issue};
  end

  always @(posedge clk) begin
    stage_padding     <= {stage_padding[1:0], padding};
    stage_start       <= {stage_start[13:0], bit_index};
    stage_size        <= {stage_size[13:0], final_piece ? count_left[6:0] : piece};
    stage_end         <= {stage_end[1:0], final_piece && user_last};
    stage_user        <= {stage_user[7:0], user};
    stage_group       <= {stage_group[5:0], group};
    stage_symbol_last <= {stage_symbol_last[1:0], symbol_last};
    stage_ppdu_last   <= {stage_ppdu_last[1:0], ppdu_last};
  end

  always @(posedge clk) begin
    if (stage_valid[1] && !stage_padding[1])
      word <= read_data;
  end

  // ==========================================================================
  // Alignment
  // ==========================================================================
  wire [6:0]  align_start = stage_start[20:14];
  wire [6:0]  align_size  = stage_size[20:14];
  wire [80:0] align_mask  = ~({81{1'b1}} << align_size);
  wire [80:0] align_moved = word >> align_start;
  wire [80:0] align_data  = stage_padding[2] ? 81'd0 : (align_moved & align_mask);

  wire [WIDTH-1:0] push_entry = {
    align_data,
    align_size,
    stage_end[2],
    stage_user[11:8],
    stage_group[8:6],
    stage_symbol_last[2],
    stage_ppdu_last[2]
  };

  // ==========================================================================
  // Piece queue
  // ==========================================================================
  // The head stays in entry 0, so the packer sees it straight from a flop.
  wire       push = stage_valid[2];
  wire       pop  = piece_taken;
  reg  [3:0] fill;
  wire [3:0] push_index = pop ? (fill - 4'd1) : fill;

  wire [WIDTH-1:0] entry      [0:DEPTH-1];
  reg  [WIDTH-1:0] entry_next [0:DEPTH-1];
  reg  [DEPTH-1:0] entry_load;
  integer          index;

  always @* begin
    for (index = 0; index < DEPTH; index = index + 1) begin
      if (pop && (index[3:0] + 4'd1 < fill)) begin
        entry_load[index] = 1'b1;
        entry_next[index] = entry[(index + 1) % DEPTH];
      end else begin
        entry_load[index] = push && (index[3:0] == push_index);
        entry_next[index] = push_entry;
      end
    end
  end

  // Each entry has its own clock gate, on in the cycles that it loads: the
  // queue holds in most cycles of a workload.
  genvar place;

  generate
    for (place = 0; place < DEPTH; place = place + 1) begin : queue
      wire            entry_clk;
      reg [WIDTH-1:0] word;

      lenc_clock_gate u_gate_entry (
        .clk         (clk),
        .enable      (entry_load[place] | rst),
        .test_enable (scan_en),
        .gated_clk   (entry_clk)
      );

      always @(posedge entry_clk) begin
        word <= entry_next[place];
      end

      assign entry[place] = word;
    end
  endgenerate

  always @(posedge clk) begin
    if (rst)
      fill <= 4'd0;
    else
      fill <= fill + {3'd0, push} - {3'd0, pop};
  end

  assign piece_valid = (fill != 4'd0);
  assign {piece_data, piece_size, piece_end, piece_user, piece_group, piece_symbol_last, piece_ppdu_last} = entry[0];

endmodule

`default_nettype wire
