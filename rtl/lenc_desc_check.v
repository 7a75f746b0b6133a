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

  // The code is decoded and the extra counts are tested on capture, so that
  // the checks behind the register fit one cycle together with the close.
  reg [127:0] entry_data;
  reg [11:0]  code_select;
  reg         has_shrt_extra;
  reg         has_punc_extra;

  integer c;

  always @(posedge clk) begin
    if (load) begin
      entry_data     <= desc_data;
      has_shrt_extra <= |desc_data[49:35];
      has_punc_extra <= |desc_data[74:60];
      for (c = 0; c < 12; c = c + 1) begin
        code_select[c] <= ({desc_data[6:5], desc_data[8:7]} == c[3:0]);
      end
    end
  end

  // ==========================================================================
  // Fields
  // ==========================================================================
  wire [3:0]  user;
  wire        last;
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
  // Each limit is compared with all twelve codes at once, and the code
  // selects the outcome.
  reg shrt_legal;
  reg punc_legal;

  integer i;

  function [10:0] information_limit;
    input [3:0] code;
    begin
      case (code)
        4'd0:    information_limit = 11'd324;
        4'd1:    information_limit = 11'd432;
        4'd2:    information_limit = 11'd486;
        4'd3:    information_limit = 11'd540;
        4'd4:    information_limit = 11'd648;
        4'd5:    information_limit = 11'd864;
        4'd6:    information_limit = 11'd972;
        4'd7:    information_limit = 11'd1080;
        4'd8:    information_limit = 11'd972;
        4'd9:    information_limit = 11'd1296;
        4'd10:   information_limit = 11'd1458;
        default: information_limit = 11'd1620;
      endcase
    end
  endfunction

  function [9:0] parity_limit;
    input [3:0] code;
    begin
      case (code)
        4'd0:    parity_limit = 10'd324;
        4'd1:    parity_limit = 10'd216;
        4'd2:    parity_limit = 10'd162;
        4'd3:    parity_limit = 10'd108;
        4'd4:    parity_limit = 10'd648;
        4'd5:    parity_limit = 10'd432;
        4'd6:    parity_limit = 10'd324;
        4'd7:    parity_limit = 10'd216;
        4'd8:    parity_limit = 10'd972;
        4'd9:    parity_limit = 10'd648;
        4'd10:   parity_limit = 10'd486;
        default: parity_limit = 10'd324;
      endcase
    end
  endfunction

  // Largest shortening below K, largest puncturing at most n - K. A length
  // code of 3 selects no code and fails both.
  always @(*) begin
    shrt_legal = 1'b0;
    punc_legal = 1'b0;
    for (i = 0; i < 12; i = i + 1) begin
      if (code_select[i]) begin
        shrt_legal = has_shrt_extra ? (shrt < information_limit(i[3:0]) - 11'd1) : (shrt < information_limit(i[3:0]));
        punc_legal = has_punc_extra ? (punc < parity_limit(i[3:0])) : (punc <= parity_limit(i[3:0]));
      end
    end
  end

  // ==========================================================================
  // Field checks
  // ==========================================================================
  reg        bpt_legal;
  reg [9:0]  ru_tones;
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

  assign stream_last = {1'b0, stream_first} + {1'b0, stream_count};
  assign sub_last    = {1'b0, sub_first} + {1'b0, sub_count};
  assign tone_end    = {1'b0, tone_start} + {1'b0, ru_tones};

  assign field_error = ~bpt_legal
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
