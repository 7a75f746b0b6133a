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
  output reg  [7:0]   bus_word_end,
  output reg          bus_pair,
  output reg  [2:0]   bus_tail,
  output reg          bus_user_last,
  output reg          bus_symbol_last
);

  integer i;
  integer j;
  integer u;
  integer g;
  integer h;

  // ==========================================================================
  // Small divisions
  // ==========================================================================

  // Divides a group offset below period + 8 by the period of the user's
  // banks, giving {quotient, remainder}. Both are below 16, so the
  // subtractions run on four bits.
  function [7:0] divide_by_period;
    input [4:0] value;
    input [4:0] period;
    reg   [3:0] low;
    begin
      low = value[3:0];
      case (period)
        5'd1:    divide_by_period = {low, 4'd0};
        5'd2:    divide_by_period = {value[4:1], 3'd0, value[0]};
        5'd3:    begin
                   if (value >= 5'd9)      divide_by_period = {4'd3, low - 4'd9};
                   else if (value >= 5'd6) divide_by_period = {4'd2, low - 4'd6};
                   else if (value >= 5'd3) divide_by_period = {4'd1, low - 4'd3};
                   else                    divide_by_period = {4'd0, low};
                 end
        5'd4:    divide_by_period = {1'b0, value[4:2], 2'd0, value[1:0]};
        5'd6:    begin
                   if (value >= 5'd12)     divide_by_period = {4'd2, low - 4'd12};
                   else if (value >= 5'd6) divide_by_period = {4'd1, low - 4'd6};
                   else                    divide_by_period = {4'd0, low};
                 end
        5'd8:    divide_by_period = {2'd0, value[4:3], 1'b0, value[2:0]};
        5'd9:    divide_by_period = (value >= 5'd9)  ? {4'd1, low - 4'd9}  : {4'd0, low};
        5'd12:   divide_by_period = (value >= 5'd12) ? {4'd1, low - 4'd12} : {4'd0, low};
        default: divide_by_period = {3'd0, value[4], low};
      endcase
    end
  endfunction

  // Splits a bank residue into {subblock offset, stream offset}.
  function [3:0] split_residue;
    input [3:0] residue;
    input [1:0] streams_m1;
    reg   [1:0] sub;
    begin
      case (streams_m1)
        2'd0:    split_residue = {residue[1:0], 2'd0};
        2'd1:    split_residue = {residue[2:1], 1'b0, residue[0]};
        2'd2:    begin
                   if (residue >= 4'd9)      sub = 2'd3;
                   else if (residue >= 4'd6) sub = 2'd2;
                   else if (residue >= 4'd3) sub = 2'd1;
                   else                      sub = 2'd0;
                   split_residue = {sub, residue[1:0] - {sub[0], 1'b0} - sub};
                 end
        default: split_residue = {residue[3:2], residue[1:0]};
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
  reg  [2:0] record_tail;
  reg  [4:0] record_period;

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

  // banks of the user, streams times subblocks
  always @* begin
    case ({head_record[7:6], head_record[11:10]})
      4'b0000:                   record_period = 5'd1;
      4'b0001, 4'b0100:          record_period = 5'd2;
      4'b0010, 4'b1000:          record_period = 5'd3;
      4'b0011, 4'b1100, 4'b0101: record_period = 5'd4;
      4'b0110, 4'b1001:          record_period = 5'd6;
      4'b0111, 4'b1101:          record_period = 5'd8;
      4'b1010:                   record_period = 5'd9;
      4'b1011, 4'b1110:          record_period = 5'd12;
      default:                   record_period = 5'd16;
    endcase
  end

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
  reg  [2:0]  stage_tail;
  reg  [4:0]  stage_period;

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
      stage_tail         <= record_tail;
      stage_period       <= record_period;
    end
  end

  // ==========================================================================
  // Bank of each group
  // ==========================================================================

  // Group G of a user goes to the bank of residue G mod P, P being the
  // user's streams times subblocks, as group G / P of that bank. The
  // running residue and bank group count belong to the user's next group.
  reg  [3:0]  residue;
  reg  [3:0]  bank_group;
  reg  [7:0]  group_division [0:8];
  reg  [7:0]  group_valid;

  always @* begin
    for (i = 0; i <= 8; i = i + 1) begin
      group_division[i] = divide_by_period({1'b0, residue} + i[4:0], stage_period);
    end
    for (i = 0; i < 8; i = i + 1) begin
      group_valid[i] = (i[3:0] < stage_groups);
    end
  end

  always @(posedge clk) begin
    if (rst) begin
      residue    <= 4'd0;
      bank_group <= 4'd0;
    end else if (advance && stage_valid) begin
      if (stage_user_last) begin
        residue    <= 4'd0;
        bank_group <= 4'd0;
      end else begin
        residue    <= group_division[8][3:0];
        bank_group <= bank_group + group_division[8][7:4];
      end
    end
  end

  reg         split_valid;
  reg  [47:0] split_data;
  reg  [7:0]  split_group_valid;
  reg  [31:0] split_residue_of;
  reg  [31:0] split_wrap;
  reg  [3:0]  split_bank_group;
  reg  [2:0]  split_size;
  reg         split_pair;
  reg  [1:0]  split_stream_first;
  reg  [1:0]  split_stream_m1;
  reg  [1:0]  split_sub_first;
  reg  [2:0]  split_tail;
  reg         split_user_last;
  reg         split_symbol_last;

  always @(posedge clk) begin
    if (rst) begin
      split_valid <= 1'b0;
    end else if (advance) begin
      split_valid <= stage_valid;
    end
  end

  always @(posedge clk) begin
    if (advance && stage_valid) begin
      split_data         <= stage_data;
      split_group_valid  <= group_valid;
      split_bank_group   <= bank_group;
      split_size         <= stage_size;
      split_pair         <= stage_pair;
      split_stream_first <= stage_stream_first;
      split_stream_m1    <= stage_stream_m1;
      split_sub_first    <= stage_sub_first;
      split_tail         <= stage_tail;
      split_user_last    <= stage_user_last;
      split_symbol_last  <= stage_symbol_last;
      for (h = 0; h < 8; h = h + 1) begin
        split_residue_of[4*h +: 4] <= group_division[h][3:0];
        split_wrap[4*h +: 4]       <= group_division[h][7:4];
      end
    end
  end

  // ==========================================================================
  // Bus register
  // ==========================================================================

  reg  [47:0] spread_data;
  reg  [3:0]  group_split [0:7];
  reg  [3:0]  group_bank_group [0:7];

  always @* begin
    for (j = 0; j < 8; j = j + 1) begin
      group_split[j]      = split_residue(split_residue_of[4*j +: 4], split_stream_m1);
      group_bank_group[j] = split_bank_group + split_wrap[4*j +: 4];
    end

    // s-bit groups to 6-bit fields, zero above the group
    spread_data = 48'd0;
    for (j = 0; j < 8; j = j + 1) begin
      case (split_size)
        3'd1:    spread_data[6*j +: 6] = {5'd0, split_data[j]};
        3'd2:    spread_data[6*j +: 6] = {4'd0, split_data[2*j +: 2]};
        3'd3:    spread_data[6*j +: 6] = {3'd0, split_data[3*j +: 3]};
        3'd4:    spread_data[6*j +: 6] = {2'd0, split_data[4*j +: 4]};
        3'd5:    spread_data[6*j +: 6] = {1'd0, split_data[5*j +: 5]};
        default: spread_data[6*j +: 6] = split_data[6*j +: 6];
      endcase
    end
  end

  always @(posedge clk) begin
    if (rst) begin
      bus_valid <= 1'b0;
    end else if (advance) begin
      bus_valid <= split_valid;
    end
  end

  // A word holds 16 groups of paired tones or 8 single-group tones. The
  // position is the group count in the word, less its top bit for single
  // groups.
  always @(posedge clk) begin
    if (advance && split_valid) begin
      bus_group_valid <= split_group_valid;
      bus_data        <= spread_data;
      bus_pair        <= split_pair;
      bus_tail        <= split_tail;
      bus_user_last   <= split_user_last;
      bus_symbol_last <= split_symbol_last;
      for (g = 0; g < 8; g = g + 1) begin
        bus_stream[2*g +: 2]   <= split_stream_first + group_split[g][1:0];
        bus_subblock[2*g +: 2] <= split_sub_first + group_split[g][3:2];
        bus_position[4*g +: 4] <= {split_pair & group_bank_group[g][3], group_bank_group[g][2:0]};
        if (split_pair) begin
          bus_word_end[g] <= (group_bank_group[g] == 4'd15);
        end else begin
          bus_word_end[g] <= (group_bank_group[g][2:0] == 3'd7);
        end
      end
    end
  end

endmodule

`default_nettype wire
