// ============================================================================
// lenc_schedule.v : symbol schedule, codeword requests and job queues
// ============================================================================
`default_nettype none

module lenc_schedule (
  input  wire         clk,
  input  wire         rst,

  input  wire         start,
  input  wire         evt_ppdu_done,
  output wire         done,

  input  wire [15:0]  member,
  output reg  [3:0]   user,
  input  wire [10:0]  shape,
  input  wire [95:0]  parameters,
  input  wire [27:0]  progress,
  output wire         progress_write,
  output wire [27:0]  progress_data,

  output wire         din_req_valid,
  input  wire         din_req_ready,
  output wire [3:0]   din_req_user,
  output wire [14:0]  din_req_codeword,

  output wire         enc_valid,
  input  wire         enc_ready,
  output reg  [3:0]   enc_user,
  output reg  [1:0]   enc_length,
  output reg  [1:0]   enc_rate,
  output reg  [10:0]  enc_shrt,

  output wire         emit_valid,
  input  wire         emit_ready,
  output wire         emit_kind,
  output wire [3:0]   emit_user,
  output wire [1:0]   emit_length,
  output wire [1:0]   emit_rate,
  output wire [10:0]  emit_shrt,
  output wire [9:0]   emit_punc,
  output wire [10:0]  emit_rep,
  output wire [11:0]  emit_offset,
  output wire [17:0]  emit_count,
  output wire [2:0]   emit_group,
  output wire         emit_user_last,
  output wire         emit_symbol_last,
  output wire         emit_ppdu_last
);

  // ==========================================================================
  // States
  // ==========================================================================
  localparam [3:0] IDLE    = 4'd0;
  localparam [3:0] FIRST   = 4'd1;
  localparam [3:0] LOAD    = 4'd2;
  localparam [3:0] SETUP_1 = 4'd3;
  localparam [3:0] SETUP_2 = 4'd4;
  localparam [3:0] SETUP_3 = 4'd5;
  localparam [3:0] STEP_1  = 4'd6;
  localparam [3:0] STEP_2  = 4'd7;
  localparam [3:0] STEP_3  = 4'd8;
  localparam [3:0] REQUEST = 4'd9;
  localparam [3:0] PAD     = 4'd10;
  localparam [3:0] FINISH  = 4'd11;
  localparam [3:0] WAIT    = 4'd12;

  reg [3:0] state;

  // ==========================================================================
  // Members
  // ==========================================================================
  reg  [3:0]  member_first;
  reg  [3:0]  member_next;
  reg  [3:0]  member_final;
  wire [15:0] member_above;

  integer m;

  assign member_above = member & (16'hFFFE << user);

  always @(*) begin
    member_first = 4'd0;
    member_next  = 4'd0;
    member_final = 4'd0;
    for (m = 15; m >= 0; m = m - 1) begin
      if (member[m]) begin
        member_first = m[3:0];
      end
      if (member_above[m]) begin
        member_next = m[3:0];
      end
    end
    for (m = 0; m < 16; m = m + 1) begin
      if (member[m]) begin
        member_final = m[3:0];
      end
    end
  end

  // ==========================================================================
  // User context
  // ==========================================================================
  reg [3:0]  bpt;
  reg [1:0]  stream_count;
  reg [1:0]  sub_count;
  reg [2:0]  ru_size;
  reg [1:0]  length;
  reg [1:0]  rate;
  reg [14:0] codewords;
  reg [10:0] shrt;
  reg [14:0] shrt_extra;
  reg [9:0]  punc;
  reg [14:0] punc_extra;
  reg [10:0] rep;
  reg [14:0] rep_extra;
  reg        exhausted;
  reg [14:0] codeword;
  reg [11:0] offset;
  reg        user_final;
  reg        all_exhausted;

  always @(posedge clk) begin
    if (state == LOAD) begin
      bpt          <= shape[3:0];
      stream_count <= shape[5:4];
      sub_count    <= shape[7:6];
      ru_size      <= shape[10:8];
      length       <= parameters[1:0];
      rate         <= parameters[3:2];
      codewords    <= parameters[18:4];
      shrt         <= parameters[29:19];
      shrt_extra   <= parameters[44:30];
      punc         <= parameters[54:45];
      punc_extra   <= parameters[69:55];
      rep          <= parameters[80:70];
      rep_extra    <= parameters[95:81];
      user_final   <= (user == member_final);
    end
  end

  // ==========================================================================
  // Bits of the symbol and codeword size
  // ==========================================================================
  reg  [17:0] need;
  reg  [11:0] codeword_base;
  reg  [2:0]  group;
  reg  [11:0] user_tones;
  reg  [11:0] code_bits;
  reg  [17:0] stream_scaled;
  reg  [17:0] tone_scaled;

  always @(*) begin
    case ({ru_size, sub_count})
      5'b000_00: user_tones = 12'd24;
      5'b001_00: user_tones = 12'd48;
      5'b010_00: user_tones = 12'd102;
      5'b011_00: user_tones = 12'd234;
      5'b100_00: user_tones = 12'd468;
      5'b101_01: user_tones = 12'd1960;
      5'b101_10: user_tones = 12'd2940;
      5'b101_11: user_tones = 12'd3920;
      default:   user_tones = 12'd980;
    endcase
  end

  always @(*) begin
    case (length)
      2'd0:    code_bits = 12'd648;
      2'd1:    code_bits = 12'd1296;
      default: code_bits = 12'd1944;
    endcase
  end

  always @(*) begin
    case (stream_count)
      2'd0:    stream_scaled = need;
      2'd1:    stream_scaled = need << 1;
      2'd2:    stream_scaled = need + (need << 1);
      default: stream_scaled = need << 2;
    endcase
  end

  always @(*) begin
    case (bpt)
      4'd2:    tone_scaled = need << 1;
      4'd4:    tone_scaled = need << 2;
      4'd6:    tone_scaled = (need << 2) + (need << 1);
      4'd8:    tone_scaled = need << 3;
      4'd10:   tone_scaled = (need << 3) + (need << 1);
      4'd12:   tone_scaled = (need << 3) + (need << 2);
      default: tone_scaled = need;
    endcase
  end

  // ==========================================================================
  // Codeword step
  // ==========================================================================
  reg        shrt_more;
  reg        punc_more;
  reg        rep_more;
  reg [14:0] codeword_next;
  reg [11:0] room;
  reg        codeword_final;
  reg [11:0] available;
  reg [10:0] shrt_current;
  reg [9:0]  punc_current;
  reg [10:0] rep_current;
  reg        full;
  reg        user_done;
  reg [17:0] take;
  reg [17:0] need_left;
  wire       exhausted_after;

  always @(posedge clk) begin
    if (state == STEP_1) begin
      shrt_more     <= codeword < shrt_extra;
      punc_more     <= codeword < punc_extra;
      rep_more      <= codeword < rep_extra;
      codeword_next <= codeword + 15'd1;
      room          <= codeword_base - offset;
    end
  end

  always @(posedge clk) begin
    if (state == STEP_2) begin
      codeword_final <= codeword_next == codewords;
      available      <= room + {11'd0, rep_more} - {11'd0, shrt_more} - {11'd0, punc_more};
      shrt_current   <= shrt + {10'd0, shrt_more};
      punc_current   <= punc + {9'd0, punc_more};
      rep_current    <= rep + {10'd0, rep_more};
    end
  end

  always @(posedge clk) begin
    if (state == STEP_3) begin
      full      <= need >= {6'd0, available};
      user_done <= need <= {6'd0, available};
      take      <= (need >= {6'd0, available}) ? {6'd0, available} : need;
      need_left <= need - {6'd0, available};
    end
  end

  assign exhausted_after = full & codeword_final;

  // ==========================================================================
  // Queues
  // ==========================================================================
  // One encode job waits ahead of the ingress, which holds one more, so
  // requests run up to two codewords ahead of the codeword in the ingress.
  reg         request_valid;
  reg         encode_valid;
  reg  [76:0] emit_entry [0:3];
  reg  [1:0]  emit_write;
  reg  [1:0]  emit_read;
  reg  [2:0]  emit_level;
  wire        request_done;
  wire        queue_room;
  wire        emit_push;
  wire        emit_pop;
  wire [76:0] emit_job;
  wire [76:0] codeword_job;
  wire [76:0] padding_job;

  assign request_done = request_valid & din_req_ready;
  assign queue_room   = ~encode_valid & ~emit_level[2];
  assign emit_pop     = emit_valid & emit_ready;
  assign emit_push    = request_done | ((state == PAD) & ~emit_level[2]);

  assign codeword_job = {1'b0, user, length, rate, shrt_current, punc_current, rep_current,
                         offset, take, group, user_done, user_done & user_final,
                         user_done & user_final & all_exhausted & exhausted_after};
  assign padding_job  = {1'b1, user, length, rate, shrt_current, punc_current, rep_current,
                         offset, need, group, 1'b1, user_final, user_final & all_exhausted};
  assign emit_job     = request_valid ? codeword_job : padding_job;

  always @(posedge clk) begin
    if (rst) begin
      request_valid <= 1'b0;
    end else if (request_done) begin
      request_valid <= 1'b0;
    end else if ((state == REQUEST) & queue_room) begin
      request_valid <= 1'b1;
    end
  end

  always @(posedge clk) begin
    if (rst) begin
      encode_valid <= 1'b0;
    end else if (request_done) begin
      encode_valid <= 1'b1;
    end else if (enc_ready) begin
      encode_valid <= 1'b0;
    end
  end

  always @(posedge clk) begin
    if (request_done) begin
      enc_user   <= user;
      enc_length <= length;
      enc_rate   <= rate;
      enc_shrt   <= shrt_current;
    end
  end

  always @(posedge clk) begin
    if (emit_push) begin
      emit_entry[emit_write] <= emit_job;
    end
  end

  always @(posedge clk) begin
    if (rst) begin
      emit_write <= 2'd0;
      emit_read  <= 2'd0;
      emit_level <= 3'd0;
    end else begin
      emit_write <= emit_write + {1'b0, emit_push};
      emit_read  <= emit_read + {1'b0, emit_pop};
      emit_level <= emit_level + {2'd0, emit_push} - {2'd0, emit_pop};
    end
  end

  assign din_req_valid    = request_valid & ~rst;
  assign din_req_user     = user;
  assign din_req_codeword = codeword;
  assign enc_valid        = encode_valid & ~rst;
  assign emit_valid       = (emit_level != 3'd0) & ~rst;

  assign {emit_kind, emit_user, emit_length, emit_rate, emit_shrt, emit_punc, emit_rep,
          emit_offset, emit_count, emit_group, emit_user_last, emit_symbol_last,
          emit_ppdu_last} = emit_entry[emit_read];

  // ==========================================================================
  // Sequence
  // ==========================================================================
  always @(posedge clk) begin
    if (rst) begin
      state <= IDLE;
    end else begin
      case (state)
        IDLE:    state <= start ? FIRST : IDLE;
        FIRST:   state <= LOAD;
        LOAD:    state <= SETUP_1;
        SETUP_1: state <= SETUP_2;
        SETUP_2: state <= SETUP_3;
        SETUP_3: state <= exhausted ? PAD : STEP_1;
        STEP_1:  state <= STEP_2;
        STEP_2:  state <= STEP_3;
        STEP_3:  state <= REQUEST;
        REQUEST: begin
          if (request_done) begin
            if (user_done) begin
              state <= FINISH;
            end else if (exhausted_after) begin
              state <= PAD;
            end else begin
              state <= STEP_1;
            end
          end
        end
        PAD:     state <= emit_level[2] ? PAD : FINISH;
        FINISH:  state <= (user_final & all_exhausted & exhausted) ? WAIT : LOAD;
        WAIT:    state <= evt_ppdu_done ? IDLE : WAIT;
        default: state <= IDLE;
      endcase
    end
  end

  assign done = (state == WAIT);

  // Current user and symbol
  always @(posedge clk) begin
    if (rst) begin
      user <= 4'd0;
    end else if ((state == FIRST) | ((state == FINISH) & user_final)) begin
      user <= member_first;
    end else if (state == FINISH) begin
      user <= member_next;
    end
  end

  always @(posedge clk) begin
    if ((state == FIRST) | ((state == FINISH) & user_final)) begin
      all_exhausted <= 1'b1;
    end else if (state == FINISH) begin
      all_exhausted <= all_exhausted & exhausted;
    end
  end

  // Bits of the symbol, then bits still to place
  always @(posedge clk) begin
    case (state)
      SETUP_1: need <= {6'd0, user_tones};
      SETUP_2: need <= stream_scaled;
      SETUP_3: need <= tone_scaled;
      REQUEST: begin
        if (request_done) begin
          need <= full ? need_left : 18'd0;
        end
      end
      default: need <= need;
    endcase
  end

  always @(posedge clk) begin
    if (state == SETUP_1) begin
      codeword_base <= code_bits + {1'b0, rep} - {1'b0, shrt} - {2'd0, punc};
      group         <= (bpt == 4'd1) ? 3'd1 : bpt[3:1];
    end
  end

  // Progress
  always @(posedge clk) begin
    if (state == LOAD) begin
      exhausted <= progress[27];
      codeword  <= progress[26:12];
      offset    <= progress[11:0];
    end else if (request_done) begin
      exhausted <= exhausted_after;
      codeword  <= full ? codeword_next : codeword;
      offset    <= full ? 12'd0 : offset + take[11:0];
    end
  end

  assign progress_write = (state == FINISH);
  assign progress_data  = {exhausted, codeword, offset};

endmodule

`default_nettype wire
