// ============================================================================
// lenc_parser.v : stream and segment parser onto the lane bus
// ============================================================================
`default_nettype none

module lenc_parser (
  input  wire         clk,
  input  wire         rst,
  input  wire [415:0] user_table,
  input  wire         cb_valid,
  output wire         cb_ready,
  input  wire [47:0]  cb_data,
  input  wire [3:0]   cb_groups,
  input  wire [3:0]   cb_user,
  input  wire         cb_user_last,
  input  wire         cb_symbol_last,
  input  wire         cb_ppdu_last,
  input  wire [3:0]   lane_hold_all,
  input  wire         write_ready,
  output wire         symbol_begin,
  output wire         symbol_end_ppdu,
  output reg          bus_valid,
  output reg  [7:0]   bus_group_valid,
  output reg  [47:0]  bus_data,
  output reg  [15:0]  bus_stream,
  output reg  [15:0]  bus_subblock,
  output reg  [31:0]  bus_position,
  output reg  [7:0]   bus_parity,
  output reg  [7:0]   bus_word_end,
  output reg          bus_pair,
  output reg  [2:0]   bus_tail,
  output reg          bus_user_last,
  output reg          bus_symbol_last
);

  integer i;
  integer u;
  integer g;

  // ==========================================================================
  // Small modulo and quotient
  // ==========================================================================

  function [1:0] remainder_of_three;
    input [3:0] value;
    begin
      case (value)
        4'd0, 4'd3, 4'd6, 4'd9, 4'd12, 4'd15: remainder_of_three = 2'd0;
        4'd1, 4'd4, 4'd7, 4'd10, 4'd13:       remainder_of_three = 2'd1;
        default:                              remainder_of_three = 2'd2;
      endcase
    end
  endfunction

  function [1:0] remainder_of;
    input [3:0] value;
    input [1:0] divisor_m1;
    begin
      case (divisor_m1)
        2'd0:    remainder_of = 2'd0;
        2'd1:    remainder_of = {1'b0, value[0]};
        2'd2:    remainder_of = remainder_of_three(value);
        default: remainder_of = value[1:0];
      endcase
    end
  endfunction

  function [3:0] quotient_of;
    input [3:0] value;
    input [1:0] divisor_m1;
    begin
      case (divisor_m1)
        2'd0:    quotient_of = value;
        2'd1:    quotient_of = {1'b0, value[3:1]};
        2'd2:    quotient_of = value / 4'd3;
        default: quotient_of = {2'd0, value[3:2]};
      endcase
    end
  endfunction

  wire hold    = |lane_hold_all;
  wire advance = ~hold;

  // ==========================================================================
  // Input queue
  // ==========================================================================

  // Two entries, so cb_ready comes from a register.
  reg         head_valid;
  reg  [58:0] head_chunk;
  reg         second_valid;
  reg  [58:0] second_chunk;
  reg         in_symbol;

  wire [58:0] in_chunk = {cb_ppdu_last, cb_symbol_last, cb_user_last, cb_user, cb_groups, cb_data};
  wire        push     = cb_valid & cb_ready;
  wire        pop      = head_valid & advance & (in_symbol | write_ready);

  wire [47:0] head_data        = head_chunk[47:0];
  wire [3:0]  head_groups      = head_chunk[51:48];
  wire [3:0]  head_user        = head_chunk[55:52];
  wire        head_user_last   = head_chunk[56];
  wire        head_symbol_last = head_chunk[57];
  wire        head_ppdu_last   = head_chunk[58];

  assign cb_ready        = ~second_valid & ~rst;
  assign symbol_begin    = pop & ~in_symbol;
  assign symbol_end_ppdu = pop & head_symbol_last & head_ppdu_last;

  always @(posedge clk) begin
    if (rst) begin
      head_valid   <= 1'b0;
      second_valid <= 1'b0;
      in_symbol    <= 1'b0;
    end else begin
      if (pop) begin
        head_valid   <= second_valid | push;
        second_valid <= second_valid & push;
      end else if (push) begin
        head_valid   <= 1'b1;
        second_valid <= head_valid;
      end

      if (pop) begin
        in_symbol <= ~head_symbol_last;
      end
    end
  end

  always @(posedge clk) begin
    if (pop) begin
      head_chunk <= second_valid ? second_chunk : in_chunk;
    end else if (push && !head_valid) begin
      head_chunk <= in_chunk;
    end
    if (push && (pop ? second_valid : head_valid)) begin
      second_chunk <= in_chunk;
    end
  end

  // ==========================================================================
  // User lookup
  // ==========================================================================

  // bpt, streams and subblocks in bits 11:0, RU size in bits 14:12
  reg  [14:0] head_record;

  always @* begin
    head_record = 15'd0;
    for (u = 0; u < 16; u = u + 1) begin
      if (head_user == u[3:0]) begin
        head_record = {user_table[26*u + 22 +: 3], user_table[26*u +: 12]};
      end
    end
  end

  wire [3:0] record_bpt = head_record[3:0];
  wire [2:0] record_ru  = head_record[14:12];

  reg         stage_valid;
  reg  [47:0] stage_data;
  reg  [3:0]  stage_groups;
  reg         stage_user_last;
  reg         stage_symbol_last;
  reg  [2:0]  stage_size;
  reg         stage_pair;
  reg  [1:0]  stage_stream_first;
  reg  [1:0]  stage_stream_m1;
  reg  [1:0]  stage_sub_first;
  reg  [1:0]  stage_sub_m1;
  reg  [2:0]  stage_tail;
  reg  [2:0]  record_tail;

  // tones of the RU modulo 8, the filled slots of a region's last word
  always @* begin
    case (record_ru)
      3'd2:    record_tail = 3'd6;
      3'd3:    record_tail = 3'd2;
      3'd4:    record_tail = 3'd4;
      3'd5:    record_tail = 3'd4;
      default: record_tail = 3'd0;
    endcase
  end

  always @(posedge clk) begin
    if (rst) begin
      stage_valid <= 1'b0;
    end else if (advance) begin
      stage_valid <= pop;
    end
  end

  always @(posedge clk) begin
    if (pop) begin
      stage_data         <= head_data;
      stage_groups       <= head_groups;
      stage_user_last    <= head_user_last;
      stage_symbol_last  <= head_symbol_last;
      stage_size         <= (record_bpt == 4'd1) ? 3'd1 : record_bpt[3:1];
      stage_pair         <= (record_bpt != 4'd1);
      stage_stream_first <= head_record[5:4];
      stage_stream_m1    <= head_record[7:6];
      stage_sub_first    <= head_record[9:8];
      stage_sub_m1       <= head_record[11:10];
      stage_tail         <= record_tail;
    end
  end

  // ==========================================================================
  // Group destinations
  // ==========================================================================

  // Running position of the user's next group: its stream offset, its
  // subblock offset and its group count within the bank, modulo 32.
  reg  [1:0]  stream_offset;
  reg  [1:0]  sub_offset;
  reg  [4:0]  bank_group;

  reg  [3:0]  stream_sum;
  reg  [3:0]  stream_carry;
  reg  [3:0]  sub_sum;
  reg  [3:0]  sub_carry;
  reg  [1:0]  group_stream_offset [0:8];
  reg  [1:0]  group_sub_offset    [0:8];
  reg  [4:0]  group_bank_group    [0:8];
  reg  [47:0] spread_data;
  reg  [7:0]  group_valid;

  always @* begin
    for (i = 0; i <= 8; i = i + 1) begin
      stream_sum             = {2'd0, stream_offset} + i[3:0];
      group_stream_offset[i] = remainder_of(stream_sum, stage_stream_m1);
      stream_carry           = quotient_of(stream_sum, stage_stream_m1);
      sub_sum                = {2'd0, sub_offset} + stream_carry;
      group_sub_offset[i]    = remainder_of(sub_sum, stage_sub_m1);
      sub_carry              = quotient_of(sub_sum, stage_sub_m1);
      group_bank_group[i]    = bank_group + {1'b0, sub_carry};
    end

    // s-bit groups to 6-bit fields, zero above the group
    spread_data = 48'd0;
    for (i = 0; i < 8; i = i + 1) begin
      case (stage_size)
        3'd1:    spread_data[6*i +: 6] = {5'd0, stage_data[i]};
        3'd2:    spread_data[6*i +: 6] = {4'd0, stage_data[2*i +: 2]};
        3'd3:    spread_data[6*i +: 6] = {3'd0, stage_data[3*i +: 3]};
        3'd4:    spread_data[6*i +: 6] = {2'd0, stage_data[4*i +: 4]};
        3'd5:    spread_data[6*i +: 6] = {1'd0, stage_data[5*i +: 5]};
        default: spread_data[6*i +: 6] = stage_data[6*i +: 6];
      endcase
      group_valid[i] = (i[3:0] < stage_groups);
    end
  end

  always @(posedge clk) begin
    if (rst) begin
      stream_offset <= 2'd0;
      sub_offset    <= 2'd0;
      bank_group    <= 5'd0;
    end else if (advance && stage_valid) begin
      if (stage_user_last) begin
        stream_offset <= 2'd0;
        sub_offset    <= 2'd0;
        bank_group    <= 5'd0;
      end else begin
        stream_offset <= group_stream_offset[8];
        sub_offset    <= group_sub_offset[8];
        bank_group    <= group_bank_group[8];
      end
    end
  end

  // ==========================================================================
  // Bus register
  // ==========================================================================

  // A word holds 16 groups of paired tones or 8 single-group tones. The
  // single groups take the even positions so that every slot has the same
  // layout.
  always @(posedge clk) begin
    if (rst) begin
      bus_valid <= 1'b0;
    end else if (advance) begin
      bus_valid <= stage_valid;
    end
  end

  always @(posedge clk) begin
    if (advance && stage_valid) begin
      bus_group_valid <= group_valid;
      bus_data        <= spread_data;
      bus_pair        <= stage_pair;
      bus_tail        <= stage_tail;
      bus_user_last   <= stage_user_last;
      bus_symbol_last <= stage_symbol_last;
      for (g = 0; g < 8; g = g + 1) begin
        bus_stream[2*g +: 2]   <= stage_stream_first + group_stream_offset[g];
        bus_subblock[2*g +: 2] <= stage_sub_first + group_sub_offset[g];
        if (stage_pair) begin
          bus_position[4*g +: 4] <= group_bank_group[g][3:0];
          bus_parity[g]          <= group_bank_group[g][4];
          bus_word_end[g]        <= (group_bank_group[g][3:0] == 4'd15);
        end else begin
          bus_position[4*g +: 4] <= {group_bank_group[g][2:0], 1'b0};
          bus_parity[g]          <= group_bank_group[g][3];
          bus_word_end[g]        <= (group_bank_group[g][2:0] == 3'd7);
        end
      end
    end
  end

endmodule

`default_nettype wire
