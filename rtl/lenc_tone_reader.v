// ============================================================================
// lenc_tone_reader.v : tone-order address walk of one stream
// ============================================================================
`default_nettype none

module lenc_tone_reader (
  input  wire         clk,
  input  wire         rst,
  input  wire [1:0]   stream_index,
  input  wire [415:0] user_table,
  input  wire         read_enable,
  input  wire         read_half,
  input  wire         reads_idle,
  output wire         read_done,
  output reg          offer_valid,
  output reg          offer_zero,
  output reg  [1:0]   offer_subblock,
  output reg  [7:0]   offer_address,
  output reg  [2:0]   offer_slot,
  output reg  [2:0]   offer_size,
  output reg          offer_pair,
  input  wire         offer_accept
);

  localparam [1:0] STATE_IDLE  = 2'd0;
  localparam [1:0] STATE_WALK  = 2'd1;
  localparam [1:0] STATE_DRAIN = 2'd2;

  localparam [9:0] TONE_END = 10'd980;

  integer u;

  reg  [1:0]  state;
  wire        walk_start = (state == STATE_IDLE) & read_enable;

  // ==========================================================================
  // Member scan
  // ==========================================================================

  // One user record per cycle is fetched for the subblock being scanned,
  // step 16 marking the end of the subblock.
  reg         scan_active;
  reg  [1:0]  scan_subblock;
  reg  [4:0]  scan_step;
  reg         fetch_valid;
  reg         fetch_end;
  reg  [1:0]  fetch_subblock;
  reg  [25:0] fetch_record;
  reg         next_valid;
  reg         next_end;
  reg  [9:0]  next_tone_start;
  reg  [2:0]  next_ru;
  reg  [3:0]  next_bpt;
  reg  [25:0] scan_record;

  always @* begin
    scan_record = 26'd0;
    for (u = 0; u < 16; u = u + 1) begin
      if (scan_step[3:0] == u[3:0]) begin
        scan_record = user_table[26*u +: 26];
      end
    end
  end

  wire [2:0] stream_low  = {1'b0, fetch_record[5:4]};
  wire [2:0] stream_high = {1'b0, fetch_record[5:4]} + {1'b0, fetch_record[7:6]};
  wire [2:0] sub_low     = {1'b0, fetch_record[9:8]};
  wire [2:0] sub_high    = {1'b0, fetch_record[9:8]} + {1'b0, fetch_record[11:10]};
  wire       fetch_member = fetch_record[25]
                          & ({1'b0, stream_index} >= stream_low)
                          & ({1'b0, stream_index} <= stream_high)
                          & ({1'b0, fetch_subblock} >= sub_low)
                          & ({1'b0, fetch_subblock} <= sub_high);
  wire       fetch_useful = fetch_end | fetch_member;
  wire       next_load    = fetch_valid & fetch_useful & ~next_valid;
  wire       fetch_free   = ~fetch_valid | next_load | ~fetch_useful;
  wire       next_consume;

  always @(posedge clk) begin
    if (rst) begin
      scan_active   <= 1'b0;
      scan_subblock <= 2'd0;
      scan_step     <= 5'd0;
      fetch_valid   <= 1'b0;
      next_valid    <= 1'b0;
    end else if (walk_start) begin
      scan_active   <= 1'b1;
      scan_subblock <= 2'd0;
      scan_step     <= 5'd0;
      fetch_valid   <= 1'b0;
      next_valid    <= 1'b0;
    end else begin
      if (fetch_free) begin
        fetch_valid <= scan_active;
      end
      if (scan_active && fetch_free) begin
        if (scan_step[4]) begin
          scan_step <= 5'd0;
          if (scan_subblock == 2'd3) begin
            scan_active <= 1'b0;
          end
          scan_subblock <= scan_subblock + 2'd1;
        end else begin
          scan_step <= scan_step + 5'd1;
        end
      end

      if (next_consume) begin
        next_valid <= 1'b0;
      end else if (next_load) begin
        next_valid <= 1'b1;
      end
    end
  end

  always @(posedge clk) begin
    if (scan_active && fetch_free) begin
      fetch_record   <= scan_record;
      fetch_end      <= scan_step[4];
      fetch_subblock <= scan_subblock;
    end
    if (next_load) begin
      next_end        <= fetch_end;
      next_tone_start <= fetch_record[21:12];
      next_ru         <= fetch_record[24:22];
      next_bpt        <= fetch_record[3:0];
    end
  end

  // ==========================================================================
  // Tone walk
  // ==========================================================================

  reg  [1:0]  walk_subblock;
  reg  [9:0]  tone;
  reg         in_member;
  reg  [9:0]  remaining;
  reg  [9:0]  index;
  reg  [4:0]  residue;
  reg  [5:0]  quotient;
  reg  [4:0]  distance_m1;
  reg  [5:0]  stride;
  reg  [6:0]  member_base;
  reg  [6:0]  base_accum;
  reg  [2:0]  member_size;
  reg         member_pair;

  reg         y_valid;
  reg         y_zero;
  reg  [1:0]  y_subblock;
  reg  [6:0]  y_base;
  reg  [9:0]  y_index;
  reg  [2:0]  y_size;
  reg         y_pair;

  wire        advance = ~offer_valid | offer_accept;
  wire        walking = (state == STATE_WALK) & advance;
  wire        at_end  = (tone == TONE_END);
  wire        at_start = next_valid & ~next_end & (tone == next_tone_start);
  wire        step_end    = walking & at_end & next_valid & next_end;
  wire        step_member = walking & ~at_end & in_member;
  wire        step_enter  = walking & ~at_end & ~in_member & at_start;
  wire        step_zero   = walking & ~at_end & ~in_member & next_valid & ~at_start;
  wire        emit        = step_member | step_enter | step_zero;

  assign next_consume = step_end | step_enter;

  // RU of the next member
  reg  [9:0]  ru_tones;
  reg  [4:0]  ru_distance_m1;
  reg  [5:0]  ru_stride;
  reg  [6:0]  ru_words;

  always @* begin
    case (next_ru)
      3'd0:    begin ru_tones = 10'd24;  ru_distance_m1 = 5'd0;  ru_stride = 6'd24; ru_words = 7'd3;   end
      3'd1:    begin ru_tones = 10'd48;  ru_distance_m1 = 5'd2;  ru_stride = 6'd16; ru_words = 7'd6;   end
      3'd2:    begin ru_tones = 10'd102; ru_distance_m1 = 5'd5;  ru_stride = 6'd17; ru_words = 7'd13;  end
      3'd3:    begin ru_tones = 10'd234; ru_distance_m1 = 5'd8;  ru_stride = 6'd26; ru_words = 7'd30;  end
      3'd4:    begin ru_tones = 10'd468; ru_distance_m1 = 5'd11; ru_stride = 6'd39; ru_words = 7'd59;  end
      default: begin ru_tones = 10'd980; ru_distance_m1 = 5'd19; ru_stride = 6'd49; ru_words = 7'd123; end
    endcase
  end

  wire [2:0] next_size = (next_bpt == 4'd1) ? 3'd1 : next_bpt[3:1];
  wire       next_pair = (next_bpt != 4'd1);

  // walk state
  always @(posedge clk) begin
    if (rst) begin
      state <= STATE_IDLE;
    end else begin
      case (state)
        STATE_IDLE: begin
          if (read_enable) begin
            state <= STATE_WALK;
          end
        end
        STATE_WALK: begin
          if (step_end && walk_subblock == 2'd3) begin
            state <= STATE_DRAIN;
          end
        end
        default: begin
          if (read_done) begin
            state <= STATE_IDLE;
          end
        end
      endcase
    end
  end

  assign read_done = (state == STATE_DRAIN) & ~y_valid & ~offer_valid & reads_idle;

  // tone counters
  always @(posedge clk) begin
    if (rst) begin
      walk_subblock <= 2'd0;
      tone          <= 10'd0;
      in_member     <= 1'b0;
      base_accum    <= 7'd0;
    end else if (walk_start) begin
      walk_subblock <= 2'd0;
      tone          <= 10'd0;
      in_member     <= 1'b0;
      base_accum    <= 7'd0;
    end else begin
      if (step_end) begin
        walk_subblock <= walk_subblock + 2'd1;
        tone          <= 10'd0;
        base_accum    <= 7'd0;
      end
      if (emit) begin
        tone <= tone + 10'd1;
      end
      if (step_enter) begin
        in_member  <= 1'b1;
        base_accum <= base_accum + ru_words;
      end
      if (step_member && remaining == 10'd1) begin
        in_member <= 1'b0;
      end
    end
  end

  // parser index of the next tone
  always @(posedge clk) begin
    if (step_enter) begin
      remaining   <= ru_tones - 10'd1;
      distance_m1 <= ru_distance_m1;
      stride      <= ru_stride;
      member_base <= base_accum;
      member_size <= next_size;
      member_pair <= next_pair;
      if (ru_distance_m1 == 5'd0) begin
        residue  <= 5'd0;
        quotient <= 6'd1;
        index    <= 10'd1;
      end else begin
        residue  <= 5'd1;
        quotient <= 6'd0;
        index    <= {4'd0, ru_stride};
      end
    end else if (step_member) begin
      remaining <= remaining - 10'd1;
      if (residue == distance_m1) begin
        residue  <= 5'd0;
        quotient <= quotient + 6'd1;
        index    <= {4'd0, quotient} + 10'd1;
      end else begin
        residue  <= residue + 5'd1;
        index    <= index + {4'd0, stride};
      end
    end
  end

  // ==========================================================================
  // Offer pipeline
  // ==========================================================================

  always @(posedge clk) begin
    if (rst) begin
      y_valid     <= 1'b0;
      offer_valid <= 1'b0;
    end else if (advance) begin
      y_valid     <= emit;
      offer_valid <= y_valid;
    end
  end

  always @(posedge clk) begin
    if (advance) begin
      y_zero     <= step_zero;
      y_subblock <= walk_subblock;
      y_base     <= step_enter ? base_accum : member_base;
      y_index    <= step_enter ? 10'd0 : index;
      y_size     <= step_enter ? next_size : member_size;
      y_pair     <= step_enter ? next_pair : member_pair;

      offer_zero     <= y_zero;
      offer_subblock <= y_subblock;
      offer_address  <= {read_half, y_base + y_index[9:3]};
      offer_slot     <= y_index[2:0];
      offer_size     <= y_size;
      offer_pair     <= y_pair;
    end
  end

endmodule

`default_nettype wire
