`default_nettype none
// ============================================================================
// lenc_emit_setup.v : emit job intake and start position in the codeword
// ============================================================================

module lenc_emit_setup (
  input  wire        clk,
  input  wire        rst,

  // emit jobs
  input  wire        emit_valid,
  output wire        emit_ready,
  input  wire        emit_kind,
  input  wire [3:0]  emit_user,
  input  wire [1:0]  emit_length,
  input  wire [1:0]  emit_rate,
  input  wire [10:0] emit_shrt,
  input  wire [9:0]  emit_punc,
  input  wire [11:0] emit_offset,
  input  wire [17:0] emit_count,
  input  wire [2:0]  emit_group,
  input  wire        emit_user_last,
  input  wire        emit_symbol_last,
  input  wire        emit_ppdu_last,

  // prepared job
  output wire        job_valid,
  input  wire        job_ready,
  output reg         job_padding,
  output reg  [17:0] job_count,
  output reg  [3:0]  job_user,
  output reg  [2:0]  job_group,
  output reg         job_user_last,
  output reg         job_symbol_last,
  output reg         job_ppdu_last,
  output reg  [1:0]  job_length,
  output reg         job_region,
  output reg  [4:0]  job_block,
  output reg  [6:0]  job_bit,
  output reg         job_at_last,
  output reg  [6:0]  job_piece,
  output reg  [4:0]  job_info_last_block,
  output reg  [6:0]  job_info_last_size,
  output reg         job_info_single,
  output reg  [4:0]  job_parity_first_block,
  output reg  [4:0]  job_parity_last_block,
  output reg  [6:0]  job_parity_last_size,
  output reg         job_parity_single,
  output reg         job_parity_empty
);

  localparam [2:0] STATE_IDLE   = 3'd0;
  localparam [2:0] STATE_SIZES  = 3'd1;
  localparam [2:0] STATE_REDUCE = 3'd2;
  localparam [2:0] STATE_DIVIDE = 3'd3;
  localparam [2:0] STATE_FINISH = 3'd4;
  localparam [2:0] STATE_HOLD   = 3'd5;

  localparam [6:0] PADDING_PIECE = 7'd81;

  reg [1:0] job_rate;

  // ==========================================================================
  // Code sizes
  // ==========================================================================
  reg [6:0]  block_size;
  reg [10:0] code_bits;
  reg [10:0] code_info_bits;
  reg [9:0]  code_parity_bits;
  reg [4:0]  code_info_blocks;

  always @* begin
    case (job_length)
      2'd0:    block_size = 7'd27;
      2'd1:    block_size = 7'd54;
      default: block_size = 7'd81;
    endcase

    case (job_length)
      2'd0:    code_bits = 11'd648;
      2'd1:    code_bits = 11'd1296;
      default: code_bits = 11'd1944;
    endcase

    case (job_rate)
      2'd0:    code_info_blocks = 5'd12;
      2'd1:    code_info_blocks = 5'd16;
      2'd2:    code_info_blocks = 5'd18;
      default: code_info_blocks = 5'd20;
    endcase

    case ({job_length, job_rate})
      4'b00_00: code_info_bits = 11'd324;
      4'b00_01: code_info_bits = 11'd432;
      4'b00_10: code_info_bits = 11'd486;
      4'b00_11: code_info_bits = 11'd540;
      4'b01_00: code_info_bits = 11'd648;
      4'b01_01: code_info_bits = 11'd864;
      4'b01_10: code_info_bits = 11'd972;
      4'b01_11: code_info_bits = 11'd1080;
      4'b10_00: code_info_bits = 11'd972;
      4'b10_01: code_info_bits = 11'd1296;
      4'b10_10: code_info_bits = 11'd1458;
      default:  code_info_bits = 11'd1620;
    endcase

    code_parity_bits = code_bits[9:0] - code_info_bits[9:0];
  end

  // ==========================================================================
  // Control
  // ==========================================================================
  reg  [2:0]  state;
  reg  [2:0]  position;
  reg  [10:0] shortened;
  reg  [9:0]  punctured;
  reg  [11:0] offset;
  reg  [10:0] info_bits;
  reg  [9:0]  parity_bits;
  reg  [11:0] sent_bits;

  assign emit_ready = !rst && (state == STATE_IDLE);
  assign job_valid  = !rst && (state == STATE_HOLD);

  wire emit_take    = emit_valid && emit_ready;
  wire offset_wraps = (offset >= sent_bits);
  wire in_parity    = (offset[10:0] >= info_bits);

  always @(posedge clk) begin
    if (rst) begin
      state    <= STATE_IDLE;
      position <= 3'd0;
    end else begin
      case (state)
        STATE_IDLE: begin
          if (emit_take)
            state <= emit_kind ? STATE_HOLD : STATE_SIZES;
        end
        STATE_SIZES: begin
          state <= STATE_REDUCE;
        end
        STATE_REDUCE: begin
          position <= 3'd6;
          if (!offset_wraps)
            state <= STATE_DIVIDE;
        end
        STATE_DIVIDE: begin
          position <= position - 3'd1;
          if (position == 3'd0)
            state <= STATE_FINISH;
        end
        STATE_FINISH: begin
          state <= STATE_HOLD;
        end
        default: begin
          if (job_ready)
            state <= STATE_IDLE;
        end
      endcase
    end
  end

  always @(posedge clk) begin
    if (state == STATE_SIZES) begin
      info_bits   <= code_info_bits - shortened;
      parity_bits <= code_parity_bits - punctured;
      sent_bits   <= {1'b0, code_bits} - {1'b0, shortened} - {2'b00, punctured};
    end
  end

  // ==========================================================================
  // Division by Z
  // ==========================================================================
  // Three positions are divided at once: the start bit of the job within its
  // region, the last information bit and the last parity bit.
  wire        divide_load    = (state == STATE_REDUCE) && !offset_wraps;
  wire        divide_advance = (state == STATE_DIVIDE);
  wire [10:0] start_bit      = in_parity ? (offset[10:0] - info_bits) : offset[10:0];
  wire [6:0]  start_block;
  wire [6:0]  start_remainder;
  wire [6:0]  info_block;
  wire [6:0]  info_remainder;
  wire [6:0]  parity_block;
  wire [6:0]  parity_remainder;

  lenc_emit_divider u_divide_start (
    .clk       (clk),
    .load      (divide_load),
    .advance   (divide_advance),
    .position  (position),
    .dividend  (start_bit),
    .divisor   (block_size),
    .quotient  (start_block),
    .remainder (start_remainder)
  );

  lenc_emit_divider u_divide_info (
    .clk       (clk),
    .load      (divide_load),
    .advance   (divide_advance),
    .position  (position),
    .dividend  (info_bits - 11'd1),
    .divisor   (block_size),
    .quotient  (info_block),
    .remainder (info_remainder)
  );

  lenc_emit_divider u_divide_parity (
    .clk       (clk),
    .load      (divide_load),
    .advance   (divide_advance),
    .position  (position),
    .dividend  ({1'b0, parity_bits} - 11'd1),
    .divisor   (block_size),
    .quotient  (parity_block),
    .remainder (parity_remainder)
  );

  reg region;

  always @(posedge clk) begin
    if (divide_load)
      region <= in_parity;
  end

  // ==========================================================================
  // Walker fields
  // ==========================================================================
  wire       at_last     = region ? (start_block == parity_block) : (start_block == info_block);
  wire [6:0] info_size   = info_remainder + 7'd1;
  wire [6:0] parity_size = parity_remainder + 7'd1;
  wire [6:0] last_size   = region ? parity_size : info_size;

  always @(posedge clk) begin
    if (state == STATE_FINISH) begin
      job_region             <= region;
      job_block              <= region ? (code_info_blocks + start_block[4:0]) : start_block[4:0];
      job_bit                <= start_remainder;
      job_at_last            <= at_last;
      job_info_last_block    <= info_block[4:0];
      job_info_last_size     <= info_size;
      job_info_single        <= (info_block == 7'd0);
      job_parity_first_block <= code_info_blocks;
      job_parity_last_block  <= code_info_blocks + parity_block[4:0];
      job_parity_last_size   <= parity_size;
      job_parity_single      <= (parity_block == 7'd0);
      job_parity_empty       <= (parity_bits == 10'd0);
    end
  end

  // ==========================================================================
  // Job fields
  // ==========================================================================
  always @(posedge clk) begin
    if (emit_take) begin
      job_padding     <= emit_kind;
      job_count       <= emit_count;
      job_user        <= emit_user;
      job_group       <= emit_group;
      job_user_last   <= emit_user_last;
      job_symbol_last <= emit_symbol_last;
      job_ppdu_last   <= emit_ppdu_last;
      job_length      <= emit_length;
      job_rate        <= emit_rate;
      job_piece       <= PADDING_PIECE;
      shortened       <= emit_shrt;
      punctured       <= emit_punc;
      offset          <= emit_offset;
    end else if (state == STATE_REDUCE && offset_wraps) begin
      offset <= offset - sent_bits;
    end else if (state == STATE_FINISH) begin
      job_piece <= (at_last ? last_size : block_size) - start_remainder;
    end
  end

endmodule

`default_nettype wire
