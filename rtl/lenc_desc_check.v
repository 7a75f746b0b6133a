// ============================================================================
// lenc_desc_check.v : descriptor capture and PPDU validity checks
// ============================================================================
`default_nettype none

module lenc_desc_check (
  input  wire         clk,
  input  wire         rst,

  input  wire         load,
  input  wire [127:0] desc_data,

  output reg          entry_valid,
  output wire [3:0]   entry_user,
  output wire [24:0]  entry_record,
  output wire [95:0]  entry_parameters,
  output wire         entry_open,
  output wire [3:0]   entry_streams,
  output wire         pending_close,
  output wire         close_valid,
  output wire         close_error
);

  // ==========================================================================
  // Descriptor register
  // ==========================================================================
  always @(posedge clk) begin
    if (rst) begin
      entry_valid <= 1'b0;
    end else begin
      entry_valid <= load;
    end
  end

  reg [127:0] entry_data;

  always @(posedge clk) begin
    if (load) begin
      entry_data <= desc_data;
    end
  end

  // ==========================================================================
  // Fields
  // ==========================================================================
  wire [3:0]  user;
  wire        last;
  wire [1:0]  length;
  wire [1:0]  rate;
  wire [14:0] codewords;
  wire [10:0] shrt;
  wire [14:0] shrt_extra;
  wire [9:0]  punc;
  wire [14:0] punc_extra;
  wire [14:0] rep_extra;
  wire [1:0]  stream_first;
  wire [1:0]  stream_count;
  wire [3:0]  bpt;
  wire [1:0]  sub_first;
  wire [1:0]  sub_count;
  wire [9:0]  tone_start;
  wire [2:0]  ru_size;
  wire [1:0]  reserved;

  assign user         = entry_data[3:0];
  assign last         = entry_data[4];
  assign length       = entry_data[6:5];
  assign rate         = entry_data[8:7];
  assign codewords    = entry_data[23:9];
  assign shrt         = entry_data[34:24];
  assign shrt_extra   = entry_data[49:35];
  assign punc         = entry_data[59:50];
  assign punc_extra   = entry_data[74:60];
  assign rep_extra    = entry_data[100:86];
  assign stream_first = entry_data[102:101];
  assign stream_count = entry_data[104:103];
  assign bpt          = entry_data[108:105];
  assign sub_first    = entry_data[110:109];
  assign sub_count    = entry_data[112:111];
  assign tone_start   = entry_data[122:113];
  assign ru_size      = entry_data[125:123];
  assign reserved     = entry_data[127:126];

  // ==========================================================================
  // Code limits
  // ==========================================================================
  // Information bits K, and K - 1 for a codeword with one extra shortened bit
  reg [10:0] information_bits;
  reg [10:0] information_bits_less;
  reg [9:0]  parity_bits;

  always @(*) begin
    case ({length, rate})
      4'b00_00: information_bits = 11'd324;
      4'b00_01: information_bits = 11'd432;
      4'b00_10: information_bits = 11'd486;
      4'b00_11: information_bits = 11'd540;
      4'b01_00: information_bits = 11'd648;
      4'b01_01: information_bits = 11'd864;
      4'b01_10: information_bits = 11'd972;
      4'b01_11: information_bits = 11'd1080;
      4'b10_00: information_bits = 11'd972;
      4'b10_01: information_bits = 11'd1296;
      4'b10_10: information_bits = 11'd1458;
      4'b10_11: information_bits = 11'd1620;
      default:  information_bits = 11'd0;
    endcase
  end

  always @(*) begin
    case ({length, rate})
      4'b00_00: information_bits_less = 11'd323;
      4'b00_01: information_bits_less = 11'd431;
      4'b00_10: information_bits_less = 11'd485;
      4'b00_11: information_bits_less = 11'd539;
      4'b01_00: information_bits_less = 11'd647;
      4'b01_01: information_bits_less = 11'd863;
      4'b01_10: information_bits_less = 11'd971;
      4'b01_11: information_bits_less = 11'd1079;
      4'b10_00: information_bits_less = 11'd971;
      4'b10_01: information_bits_less = 11'd1295;
      4'b10_10: information_bits_less = 11'd1457;
      4'b10_11: information_bits_less = 11'd1619;
      default:  information_bits_less = 11'd0;
    endcase
  end

  always @(*) begin
    case ({length, rate})
      4'b00_00: parity_bits = 10'd324;
      4'b00_01: parity_bits = 10'd216;
      4'b00_10: parity_bits = 10'd162;
      4'b00_11: parity_bits = 10'd108;
      4'b01_00: parity_bits = 10'd648;
      4'b01_01: parity_bits = 10'd432;
      4'b01_10: parity_bits = 10'd324;
      4'b01_11: parity_bits = 10'd216;
      4'b10_00: parity_bits = 10'd972;
      4'b10_01: parity_bits = 10'd648;
      4'b10_10: parity_bits = 10'd486;
      4'b10_11: parity_bits = 10'd324;
      default:  parity_bits = 10'd0;
    endcase
  end

  // ==========================================================================
  // Field checks
  // ==========================================================================
  reg        bpt_legal;
  reg [9:0]  ru_tones;
  wire       has_shrt_extra;
  wire       has_punc_extra;
  wire       shrt_legal;
  wire       punc_legal;
  wire [2:0] stream_last;
  wire [2:0] sub_last;
  wire [10:0] tone_end;
  wire       field_error;

  always @(*) begin
    case (bpt)
      4'd1, 4'd2, 4'd4, 4'd6, 4'd8, 4'd10, 4'd12: bpt_legal = 1'b1;
      default:                                    bpt_legal = 1'b0;
    endcase
  end

  always @(*) begin
    case (ru_size)
      3'd0:    ru_tones = 10'd24;
      3'd1:    ru_tones = 10'd48;
      3'd2:    ru_tones = 10'd102;
      3'd3:    ru_tones = 10'd234;
      3'd4:    ru_tones = 10'd468;
      default: ru_tones = 10'd980;
    endcase
  end

  assign has_shrt_extra = |shrt_extra;
  assign has_punc_extra = |punc_extra;

  assign shrt_legal = has_shrt_extra ? (shrt < information_bits_less) : (shrt < information_bits);
  assign punc_legal = has_punc_extra ? (punc < parity_bits) : (punc <= parity_bits);

  assign stream_last = {1'b0, stream_first} + {1'b0, stream_count};
  assign sub_last    = {1'b0, sub_first} + {1'b0, sub_count};
  assign tone_end    = {1'b0, tone_start} + {1'b0, ru_tones};

  assign field_error = (length == 2'd3)
                     | ~bpt_legal
                     | (ru_size > 3'd5)
                     | (|reserved)
                     | (codewords == 15'd0)
                     | (shrt_extra > codewords)
                     | (punc_extra > codewords)
                     | (rep_extra > codewords)
                     | ~shrt_legal
                     | ~punc_legal
                     | stream_last[2]
                     | sub_last[2]
                     | ((sub_count != 2'd0) & ((ru_size != 3'd5) | (tone_start != 10'd0)))
                     | (tone_end > 11'd980);

  // ==========================================================================
  // Resource units of each stream and subblock
  // ==========================================================================
  // Pair 4 x stream + subblock keeps the end of the last tone range placed on
  // it, so each later user must start at or above that end.
  reg  [3:0]   stream_mask;
  reg  [3:0]   sub_mask;
  wire [15:0]  pair_held;
  reg  [159:0] pair_end;
  wire [15:0]  pair_overlap;
  reg          open;
  reg  [3:0]   previous_user;
  reg          error_seen;
  wire         order_error;
  wire         error_total;

  integer s;

  always @(*) begin
    for (s = 0; s < 4; s = s + 1) begin
      stream_mask[s] = (s >= stream_first) & (s <= stream_last);
      sub_mask[s]    = (s >= sub_first) & (s <= sub_last);
    end
  end

  genvar p;

  generate
    for (p = 0; p < 16; p = p + 1) begin : pair
      assign pair_held[p]    = stream_mask[p / 4] & sub_mask[p % 4];
      assign pair_overlap[p] = pair_held[p] & (tone_start < pair_end[10*p +: 10]);

      always @(posedge clk) begin
        if (entry_valid) begin
          if (pair_held[p]) begin
            pair_end[10*p +: 10] <= tone_end[9:0];
          end else if (~open) begin
            pair_end[10*p +: 10] <= 10'd0;
          end
        end
      end
    end
  endgenerate

  assign order_error = open & ((user <= previous_user) | (|pair_overlap));
  assign error_total = field_error | order_error | (open & error_seen);

  always @(posedge clk) begin
    if (rst) begin
      open       <= 1'b0;
      error_seen <= 1'b0;
    end else if (entry_valid) begin
      open       <= ~last;
      error_seen <= ~last & error_total;
    end
  end

  always @(posedge clk) begin
    if (entry_valid) begin
      previous_user <= user;
    end
  end

  // ==========================================================================
  // Outcome
  // ==========================================================================
  assign entry_user       = user;
  assign entry_record     = {ru_size, tone_start, sub_count, sub_first, stream_count, stream_first, bpt};
  assign entry_parameters = entry_data[100:5];
  assign entry_open       = ~open;
  assign entry_streams    = stream_mask;
  assign pending_close    = entry_valid & last;
  assign close_valid      = entry_valid & last & ~error_total;
  assign close_error      = entry_valid & last & error_total;

endmodule

`default_nettype wire
