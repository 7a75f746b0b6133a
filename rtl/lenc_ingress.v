// ============================================================================
// lenc_ingress.v : information words to Z-bit sub-blocks
// ============================================================================
`default_nettype none

module lenc_ingress (
  input  wire        clk,
  input  wire        rst,
  input  wire        scan_en,

  input  wire        din_valid,
  output wire        din_ready,
  input  wire [63:0] din_data,
  input  wire [3:0]  din_user,

  input  wire        enc_valid,
  output wire        enc_ready,
  input  wire [3:0]  enc_user,
  input  wire [1:0]  enc_length,
  input  wire [1:0]  enc_rate,
  input  wire [10:0] enc_shrt,

  output wire        info_valid,
  input  wire        info_ready,
  output reg  [80:0] info_data,
  output reg  [4:0]  info_index,
  output reg         info_last,
  output reg  [1:0]  info_length,
  output reg  [1:0]  info_rate,

  output reg         evt_din_user
);

  // ==========================================================================
  // Word buffer
  // ==========================================================================
  // Four 64-bit slots in a ring, read as one 256-bit circle. A sub-block of
  // up to 81 bits spans at most three words, so one slot stays free for the
  // word that arrives in the same cycle.
  reg  [255:0] buffer_data;
  reg  [15:0]  buffer_user;
  reg  [1:0]   head;
  reg  [2:0]   level;
  reg          space;
  wire         buffer_clk;
  wire         write;
  wire [1:0]   write_slot;
  wire [2:0]   release_words;
  wire [1:0]   head_next;
  wire [2:0]   level_next;

  assign din_ready  = space & ~rst;
  assign write      = din_valid & din_ready;
  assign write_slot = head + level[1:0];
  assign head_next  = head + release_words[1:0];
  assign level_next = level + {2'd0, write} - release_words;

  lenc_clock_gate u_gate_buffer (
    .clk         (clk),
    .enable      (write | rst),
    .test_enable (scan_en),
    .gated_clk   (buffer_clk)
  );

  genvar w;

  generate
    for (w = 0; w < 4; w = w + 1) begin : slot
      always @(posedge buffer_clk) begin
        if (write & (write_slot == w)) begin
          buffer_data[64*w +: 64] <= din_data;
          buffer_user[4*w +: 4]   <= din_user;
        end
      end
    end
  endgenerate

  always @(posedge clk) begin
    if (rst) begin
      head  <= 2'd0;
      level <= 3'd0;
      space <= 1'b1;
    end else begin
      head  <= head_next;
      level <= level_next;
      space <= ~level_next[2];
    end
  end

  // ==========================================================================
  // Next job
  // ==========================================================================
  reg         next_valid;
  reg  [3:0]  next_user;
  reg  [1:0]  next_length;
  reg  [1:0]  next_rate;
  reg  [10:0] next_bits;
  reg  [11:0] next_beyond;
  reg  [10:0] code_information;
  wire [6:0]  enc_lifting;
  wire        take_job;
  wire        promote;

  assign enc_ready = ~next_valid & ~rst;
  assign take_job  = enc_valid & enc_ready;

  always @(*) begin
    case ({enc_length, enc_rate})
      4'b00_00: code_information = 11'd324;
      4'b00_01: code_information = 11'd432;
      4'b00_10: code_information = 11'd486;
      4'b00_11: code_information = 11'd540;
      4'b01_00: code_information = 11'd648;
      4'b01_01: code_information = 11'd864;
      4'b01_10: code_information = 11'd972;
      4'b01_11: code_information = 11'd1080;
      4'b10_00: code_information = 11'd972;
      4'b10_01: code_information = 11'd1296;
      4'b10_10: code_information = 11'd1458;
      default:  code_information = 11'd1620;
    endcase
  end

  assign enc_lifting = lifting_of(enc_length);

  always @(posedge clk) begin
    if (rst) begin
      next_valid <= 1'b0;
    end else if (take_job) begin
      next_valid <= 1'b1;
    end else if (promote) begin
      next_valid <= 1'b0;
    end
  end

  // Information bits sent, and those left after the first sub-block
  always @(posedge clk) begin
    if (take_job) begin
      next_user   <= enc_user;
      next_length <= enc_length;
      next_rate   <= enc_rate;
      next_bits   <= code_information - enc_shrt;
      next_beyond <= {1'b0, code_information} - {1'b0, enc_shrt} - {5'd0, enc_lifting};
    end
  end

  // ==========================================================================
  // Active codeword
  // ==========================================================================
  reg         active_valid;
  reg  [3:0]  active_user;
  reg  [1:0]  active_length;
  reg  [1:0]  active_rate;
  reg  [4:0]  active_words;
  reg  [4:0]  active_final;
  reg  [4:0]  index;
  reg  [7:0]  read_position;
  reg  [6:0]  valid_bits;
  reg  [11:0] beyond;
  reg  [10:0] span_end;
  reg  [4:0]  need_words;
  reg  [2:0]  free_words;
  reg  [2:0]  freed;
  reg  [4:0]  arrived;
  reg  [4:0]  next_final;
  wire [6:0]  lifting;
  wire [6:0]  next_lifting;
  wire [4:0]  next_words;
  wire [4:0]  span_words;
  wire [2:0]  free_target;
  wire [2:0]  release_count;
  wire        slot_open;
  wire        fire;
  wire        final_fire;

  assign lifting      = lifting_of(active_length);
  assign next_lifting = lifting_of(next_length);
  assign next_words   = next_bits[10:6] + {4'd0, |next_bits[5:0]};
  assign span_words   = span_end[10:6] + {4'd0, |span_end[5:0]};

  // Last sub-block index, k_b - 1
  always @(*) begin
    case (next_rate)
      2'd0:    next_final = 5'd11;
      2'd1:    next_final = 5'd15;
      2'd2:    next_final = 5'd17;
      default: next_final = 5'd19;
    endcase
  end

  assign slot_open  = ~info_valid | info_ready;
  assign fire       = active_valid & (arrived >= need_words) & slot_open;
  assign final_fire = fire & (index == active_final);
  assign promote    = next_valid & (~active_valid | final_fire);

  // Released words are counted modulo 8, because a sub-block releases at
  // most four words.
  assign free_target   = ((index + 5'd1 == active_final) | (span_end[10:6] > active_words)) ? active_words[2:0]
                                                                                          : span_end[8:6];
  assign release_count = free_words - freed;
  assign release_words = fire ? release_count : 3'd0;

  always @(posedge clk) begin
    if (rst) begin
      active_valid <= 1'b0;
    end else if (promote) begin
      active_valid <= 1'b1;
    end else if (final_fire) begin
      active_valid <= 1'b0;
    end
  end

  // Words of the codeword that have arrived, counted from its first word
  always @(posedge clk) begin
    if (rst) begin
      arrived <= 5'd0;
    end else if (final_fire) begin
      arrived <= arrived + {4'd0, write} - active_words;
    end else begin
      arrived <= arrived + {4'd0, write};
    end
  end

  always @(posedge clk) begin
    if (promote) begin
      active_user   <= next_user;
      active_length <= next_length;
      active_rate   <= next_rate;
      active_words  <= next_words;
      active_final  <= next_final;
      index         <= 5'd0;
      read_position <= {head_next, 6'd0};
      valid_bits    <= next_beyond[11] ? next_bits[6:0] : next_lifting;
      beyond        <= next_beyond;
      span_end      <= {3'd0, next_lifting, 1'b0};
      need_words    <= ((next_length == 2'd2) & (next_words != 5'd1)) ? 5'd2 : 5'd1;
      free_words    <= (next_length == 2'd2) ? 3'd1 : 3'd0;
      freed         <= 3'd0;
    end else if (fire) begin
      index         <= index + 5'd1;
      read_position <= read_position + {1'b0, lifting};
      valid_bits    <= beyond[11] ? 7'd0 : ((beyond >= {5'd0, lifting}) ? lifting : beyond[6:0]);
      beyond        <= beyond - {5'd0, lifting};
      span_end      <= span_end + {4'd0, lifting};
      need_words    <= (span_words < active_words) ? span_words : active_words;
      free_words    <= free_target;
      freed         <= free_words;
    end
  end

  function [6:0] lifting_of;
    input [1:0] code_length;
    begin
      case (code_length)
        2'd0:    lifting_of = 7'd27;
        2'd1:    lifting_of = 7'd54;
        default: lifting_of = 7'd81;
      endcase
    end
  endfunction

  // ==========================================================================
  // Sub-block
  // ==========================================================================
  reg          info_valid_q;
  wire [335:0] buffer_circle;
  wire [80:0]  window;
  reg  [80:0]  valid_mask;

  integer b;

  assign buffer_circle = {buffer_data[79:0], buffer_data};
  assign window        = buffer_circle[{1'b0, read_position} +: 81];

  always @(*) begin
    for (b = 0; b < 81; b = b + 1) begin
      valid_mask[b] = b < valid_bits;
    end
  end

  always @(posedge clk) begin
    if (rst) begin
      info_valid_q <= 1'b0;
    end else if (fire) begin
      info_valid_q <= 1'b1;
    end else if (info_ready) begin
      info_valid_q <= 1'b0;
    end
  end

  always @(posedge clk) begin
    if (fire) begin
      info_data   <= window & valid_mask;
      info_index  <= index;
      info_last   <= index == active_final;
      info_length <= active_length;
      info_rate   <= active_rate;
    end
  end

  assign info_valid = info_valid_q & ~rst;

  // ==========================================================================
  // User check
  // ==========================================================================
  // Each word is checked against the job's user when the job releases it.
  reg [3:0] released_mismatch;

  integer r;

  always @(*) begin
    for (r = 0; r < 4; r = r + 1) begin
      released_mismatch[r] = ({1'b0, r[1:0] - head} < release_words) & (buffer_user[4*r +: 4] != active_user);
    end
  end

  always @(posedge clk) begin
    if (rst) begin
      evt_din_user <= 1'b0;
    end else begin
      evt_din_user <= |released_mismatch;
    end
  end

endmodule

`default_nettype wire
