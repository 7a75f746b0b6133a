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
  output wire         close_valid,
  output wire         close_error
);

  // ==========================================================================
  // Fields on the port
  // ==========================================================================
  wire [3:0]  user;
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

  assign user         = desc_data[3:0];
  assign length       = desc_data[6:5];
  assign rate         = desc_data[8:7];
  assign codewords    = desc_data[23:9];
  assign shrt         = desc_data[34:24];
  assign shrt_extra   = desc_data[49:35];
  assign punc         = desc_data[59:50];
  assign punc_extra   = desc_data[74:60];
  assign rep_extra    = desc_data[100:86];
  assign stream_first = desc_data[102:101];
  assign stream_count = desc_data[104:103];
  assign bpt          = desc_data[108:105];
  assign sub_first    = desc_data[110:109];
  assign sub_count    = desc_data[112:111];
  assign tone_start   = desc_data[122:113];
  assign ru_size      = desc_data[125:123];
  assign reserved     = desc_data[127:126];

  // ==========================================================================
  // Code limits
  // ==========================================================================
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

  function [9:0] tones_of;
    input [2:0] size;
    begin
      case (size)
        3'd0:    tones_of = 10'd24;
        3'd1:    tones_of = 10'd48;
        3'd2:    tones_of = 10'd102;
        3'd3:    tones_of = 10'd234;
        3'd4:    tones_of = 10'd468;
        default: tones_of = 10'd980;
      endcase
    end
  endfunction

  // ==========================================================================
  // Checks on capture
  // ==========================================================================
  // Every comparison is made on the descriptor as it arrives, and only the
  // faults are registered. The verdict of a closing descriptor is then a
  // wide OR in the next cycle, where it drives desc_ready.
  reg  [125:0] entry_data;
  reg  [15:0]  entry_held;
  reg  [10:0]  entry_end;
  reg  [40:0]  field_fault;
  reg  [16:0]  order_fault;
  reg          shares_pair;
  reg          starts_inside;
  reg          bpt_illegal;
  reg  [3:0]   stream_mask;
  reg  [3:0]   sub_mask;
  reg  [11:0]  shrt_fault;
  reg  [11:0]  punc_fault;
  reg  [5:0]   tone_fault;
  reg  [159:0] pair_end;
  reg          open;
  wire [15:0]  held;
  wire [15:0]  overlap;
  wire [2:0]   stream_last;
  wire [2:0]   sub_last;
  wire         has_shrt_extra;
  wire         has_punc_extra;
  wire         opening;

  integer c;
  integer s;

  always @(*) begin
    case (bpt)
      4'd1, 4'd2, 4'd4, 4'd6, 4'd8, 4'd10, 4'd12: bpt_illegal = 1'b0;
      default:                                    bpt_illegal = 1'b1;
    endcase
  end

  // Largest shortening below K, largest puncturing at most n - K
  assign has_shrt_extra = |shrt_extra;
  assign has_punc_extra = |punc_extra;

  always @(*) begin
    for (c = 0; c < 12; c = c + 1) begin
      shrt_fault[c] = ({length, rate} == c[3:0])
                    & (has_shrt_extra ? (shrt >= information_limit(c[3:0]) - 11'd1)
                                      : (shrt >= information_limit(c[3:0])));
      punc_fault[c] = ({length, rate} == c[3:0])
                    & (has_punc_extra ? (punc >= parity_limit(c[3:0]))
                                      : (punc > parity_limit(c[3:0])));
    end
  end

  // Resource unit beyond tone 979
  always @(*) begin
    for (c = 0; c < 6; c = c + 1) begin
      tone_fault[c] = (ru_size == c[2:0]) & ({1'b0, tone_start} + {1'b0, tones_of(c[2:0])} > 11'd980);
    end
  end

  assign stream_last = {1'b0, stream_first} + {1'b0, stream_count};
  assign sub_last    = {1'b0, sub_first} + {1'b0, sub_count};

  always @(*) begin
    for (s = 0; s < 4; s = s + 1) begin
      stream_mask[s] = (s[2:0] >= {1'b0, stream_first}) & (s[2:0] <= stream_last);
      sub_mask[s]    = (s[2:0] >= {1'b0, sub_first}) & (s[2:0] <= sub_last);
    end
  end

  // Tone ranges of each stream and subblock
  // Pair 4 x stream + subblock keeps the end of the last range placed on it.
  // The descriptor still in the check stage has not yet written its ends, so
  // its own end is compared directly, and the ends it is about to clear are
  // ignored.
  assign opening = entry_valid & ~open;

  genvar p;

  generate
    for (p = 0; p < 16; p = p + 1) begin : pair
      assign held[p]    = stream_mask[p / 4] & sub_mask[p % 4];
      assign overlap[p] = held[p] & ~entry_held[p] & ~opening & (tone_start < pair_end[10*p +: 10]);

      always @(posedge clk) begin
        if (entry_valid) begin
          if (entry_held[p]) begin
            pair_end[10*p +: 10] <= entry_end[9:0];
          end else if (~open) begin
            pair_end[10*p +: 10] <= 10'd0;
          end
        end
      end
    end
  endgenerate

  // Capture
  always @(posedge clk) begin
    if (rst) begin
      entry_valid <= 1'b0;
    end else begin
      entry_valid <= load;
    end
  end

  always @(posedge clk) begin
    if (load) begin
      entry_data    <= desc_data[125:0];
      entry_held    <= held;
      entry_end     <= {1'b0, tone_start} + {1'b0, tones_of(ru_size)};
      field_fault   <= {bpt_illegal,
                        ru_size > 3'd5,
                        |reserved,
                        codewords == 15'd0,
                        shrt_extra > codewords,
                        punc_extra > codewords,
                        rep_extra > codewords,
                        length == 2'd3,
                        stream_last[2],
                        sub_last[2],
                        (sub_count != 2'd0) & ((ru_size != 3'd5) | (tone_start != 10'd0)),
                        tone_fault,
                        shrt_fault,
                        punc_fault};
      order_fault   <= {user <= entry_data[3:0], overlap};
      shares_pair   <= |(held & entry_held);
      starts_inside <= {1'b0, tone_start} < entry_end;
    end
  end

  // ==========================================================================
  // Check stage
  // ==========================================================================
  reg  error_seen;
  wire last;
  wire error_total;

  assign last        = entry_data[4];
  assign error_total = (|field_fault) | (open & ((|order_fault) | (shares_pair & starts_inside) | error_seen));

  always @(posedge clk) begin
    if (rst) begin
      open       <= 1'b0;
      error_seen <= 1'b0;
    end else if (entry_valid) begin
      open       <= ~last;
      error_seen <= ~last & error_total;
    end
  end

  // ==========================================================================
  // Outcome
  // ==========================================================================
  assign entry_user       = entry_data[3:0];
  assign entry_record     = {entry_data[125:109], entry_data[104:101], entry_data[108:105]};
  assign entry_parameters = entry_data[100:5];
  assign entry_open       = ~open;
  assign entry_streams    = {|entry_held[15:12], |entry_held[11:8], |entry_held[7:4], |entry_held[3:0]};
  assign close_valid      = entry_valid & last & ~error_total;
  assign close_error      = entry_valid & last & error_total;

endmodule

`default_nettype wire
