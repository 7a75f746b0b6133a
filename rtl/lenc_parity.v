`default_nettype none
// ============================================================================
// lenc_parity.v : LDPC parity engine with row accumulators
// ============================================================================

module lenc_parity #(
  parameter ROWS = 8
) (
  input  wire        clk,
  input  wire        rst,
  input  wire        scan_en,

  // information sub-blocks
  input  wire        info_valid,
  output wire        info_ready,
  input  wire [80:0] info_data,
  input  wire [4:0]  info_index,
  input  wire        info_last,
  input  wire [1:0]  info_length,
  input  wire [1:0]  info_rate,

  // codeword buffer
  output wire        cw_write_valid,
  output wire        cw_write_slot,
  output wire [4:0]  cw_write_index,
  output wire [80:0] cw_write_data,
  output wire        cw_write_last,
  output wire        cw_read_valid,
  output wire        cw_read_slot,
  output wire [4:0]  cw_read_index,
  input  wire [80:0] cw_read_data,
  input  wire [1:0]  cw_slot_full
);

  localparam [4:0] LANES        = ROWS[4:0];

  localparam [1:0] STATE_INFO   = 2'd0;
  localparam [1:0] STATE_READ   = 2'd1;
  localparam [1:0] STATE_DRAIN  = 2'd2;
  localparam [1:0] STATE_PARITY = 2'd3;

  // ==========================================================================
  // Code sizes
  // ==========================================================================
  function [4:0] info_blocks;
    input [1:0] rate;
    begin
      case (rate)
        2'd0:    info_blocks = 5'd12;
        2'd1:    info_blocks = 5'd16;
        2'd2:    info_blocks = 5'd18;
        default: info_blocks = 5'd20;
      endcase
    end
  endfunction

  function [3:0] parity_blocks;
    input [1:0] rate;
    begin
      case (rate)
        2'd0:    parity_blocks = 4'd12;
        2'd1:    parity_blocks = 4'd8;
        2'd2:    parity_blocks = 4'd6;
        default: parity_blocks = 4'd4;
      endcase
    end
  endfunction

  // ==========================================================================
  // Control
  // ==========================================================================
  reg  [1:0] state;
  reg        slot;
  reg  [1:0] length_q;
  reg  [1:0] rate_q;
  reg  [4:0] read_index;
  reg  [3:0] step;

  wire [4:0] code_info_blocks   = info_blocks(rate_q);
  wire [3:0] code_parity_blocks = parity_blocks(rate_q);
  wire       info_two_pass      = ({1'b0, parity_blocks(info_rate)} > LANES);
  wire       code_two_pass      = ({1'b0, code_parity_blocks} > LANES);

  assign info_ready = !rst && (state == STATE_INFO) && !cw_slot_full[slot];

  wire info_take  = info_valid && info_ready;
  wire read_first = info_take && info_last && info_two_pass;
  wire read_issue = read_first || (state == STATE_READ);

  reg  lane_valid;
  reg  lane_pass;
  reg  lane_last;
  wire lane_final = lane_valid && lane_last && (lane_pass == code_two_pass);

  always @(posedge clk) begin
    if (rst) begin
      state      <= STATE_INFO;
      slot       <= 1'b0;
      read_index <= 5'd0;
      step       <= 4'd0;
    end else begin
      case (state)
        STATE_INFO: begin
          read_index <= 5'd1;
          if (info_take && info_last)
            state <= info_two_pass ? STATE_READ : STATE_DRAIN;
        end
        STATE_READ: begin
          read_index <= read_index + 5'd1;
          if (read_index == code_info_blocks - 5'd1)
            state <= STATE_DRAIN;
        end
        STATE_DRAIN: begin
          step <= 4'd0;
          if (lane_final)
            state <= STATE_PARITY;
        end
        default: begin
          step <= step + 4'd1;
          if (step == code_parity_blocks - 4'd1) begin
            state <= STATE_INFO;
            slot  <= !slot;
          end
        end
      endcase
    end
  end

  always @(posedge clk) begin
    if (info_take) begin
      length_q <= info_length;
      rate_q   <= info_rate;
    end
  end

  // ==========================================================================
  // Second-pass reads
  // ==========================================================================
  // The codeword buffer returns the word two cycles after the request.
  reg       read_valid_1;
  reg       read_valid_2;
  reg [4:0] read_index_1;
  reg [4:0] read_index_2;
  reg       read_last_1;
  reg       read_last_2;

  wire [4:0] read_index_now = (state == STATE_READ) ? read_index : 5'd0;

  assign cw_read_valid = !rst && read_issue;
  assign cw_read_slot  = slot;
  assign cw_read_index = read_index_now;

  always @(posedge clk) begin
    if (rst) begin
      read_valid_1 <= 1'b0;
      read_valid_2 <= 1'b0;
    end else begin
      read_valid_1 <= read_issue;
      read_valid_2 <= read_valid_1;
    end
  end

  always @(posedge clk) begin
    read_index_1 <= read_index_now;
    read_index_2 <= read_index_1;
    read_last_1  <= (read_index_now == code_info_blocks - 5'd1);
    read_last_2  <= read_last_1;
  end

  // ==========================================================================
  // Shift lookup
  // ==========================================================================
  wire       lookup_pass   = read_valid_2;
  wire [4:0] lookup_column = read_valid_2 ? read_index_2 : info_index;
  wire [1:0] lookup_length = read_valid_2 ? length_q : info_length;
  wire [1:0] lookup_rate   = read_valid_2 ? rate_q : info_rate;
  wire       lane_load     = info_take || read_valid_2;

  wire [ROWS-1:0]   lookup_present;
  wire [ROWS*7-1:0] lookup_shift;

  genvar lane;
  generate
    for (lane = 0; lane < ROWS; lane = lane + 1) begin : lookups
      localparam [4:0] LANE_INDEX = lane;

      wire [4:0] lane_row = lookup_pass ? (LANES + LANE_INDEX) : LANE_INDEX;
      wire       entry_present;

      lenc_base_matrix u_matrix (
        .length  (lookup_length),
        .rate    (lookup_rate),
        .row     (lane_row[3:0]),
        .column  (lookup_column),
        .present (entry_present),
        .shift   (lookup_shift[lane*7 +: 7])
      );

      assign lookup_present[lane] = entry_present && (lane_row < 5'd12);
    end
  endgenerate

  // ==========================================================================
  // Lane stage
  // ==========================================================================
  reg              lane_clear;
  reg [80:0]       lane_data;
  reg [ROWS-1:0]   lane_present;
  reg [ROWS*7-1:0] lane_shift;

  always @(posedge clk) begin
    if (rst)
      lane_valid <= 1'b0;
    else
      lane_valid <= lane_load;
  end

  always @(posedge clk) begin
    if (lane_load) begin
      lane_pass    <= lookup_pass;
      lane_clear   <= (lookup_column == 5'd0);
      lane_last    <= read_valid_2 ? read_last_2 : info_last;
      lane_data    <= read_valid_2 ? cw_read_data : info_data;
      lane_present <= lookup_present;
      lane_shift   <= lookup_shift;
    end
  end

  wire [ROWS*81-1:0] lane_shifted;

  generate
    for (lane = 0; lane < ROWS; lane = lane + 1) begin : lanes
      lenc_parity_lane u_lane (
        .length  (length_q),
        .data    (lane_data),
        .present (lane_present[lane]),
        .shift   (lane_shift[lane*7 +: 7]),
        .shifted (lane_shifted[lane*81 +: 81])
      );
    end
  endgenerate

  // ==========================================================================
  // Row sums
  // ==========================================================================
  // Rows ROWS and up take lanes 0 and up in the second pass. In the first
  // pass their sums are cleared with the first sub-block, so rows beyond
  // m_b stay zero and the first parity sub-block can add all twelve.
  wire rows_clock;

  lenc_clock_gate u_gate_rows (
    .clk         (clk),
    .enable      (lane_valid | rst),
    .test_enable (scan_en),
    .gated_clk   (rows_clock)
  );

  reg [80:0] row_sum  [0:11];
  reg [80:0] row_next [0:11];
  reg [11:0] row_load;
  integer    row;
  integer    update;
  integer    total;

  always @* begin
    for (row = 0; row < 12; row = row + 1) begin
      if (row < ROWS) begin
        row_load[row] = lane_valid && !lane_pass;
        row_next[row] = (lane_clear ? 81'd0 : row_sum[row]) ^ lane_shifted[row*81 +: 81];
      end else if (lane_pass) begin
        row_load[row] = lane_valid;
        row_next[row] = (lane_clear ? 81'd0 : row_sum[row]) ^ lane_shifted[(row-ROWS)*81 +: 81];
      end else begin
        row_load[row] = lane_valid && lane_clear;
        row_next[row] = 81'd0;
      end
    end
  end

  always @(posedge rows_clock) begin
    for (update = 0; update < 12; update = update + 1) begin
      if (row_load[update])
        row_sum[update] <= row_next[update];
    end
  end

  // ==========================================================================
  // Parity recursion
  // ==========================================================================
  // Step 0 forms p0 as the sum of all row sums. Step s then forms
  // p(s) = row sum (s-1) + h(s-1) p0 + p(s-1), without p0 at step 1.
  reg  [80:0] parity;
  reg  [80:0] first;
  reg         column_present;
  reg  [6:0]  column_shift;
  reg  [80:0] all_rows;
  reg  [80:0] selected_row;
  wire [80:0] first_shifted;
  wire        entry_present;
  wire [6:0]  entry_shift;

  lenc_base_matrix u_first_column (
    .length  (length_q),
    .rate    (rate_q),
    .row     (step),
    .column  (code_info_blocks),
    .present (entry_present),
    .shift   (entry_shift)
  );

  lenc_parity_lane u_first_lane (
    .length  (length_q),
    .data    (first),
    .present (column_present),
    .shift   (column_shift),
    .shifted (first_shifted)
  );

  always @* begin
    all_rows     = 81'd0;
    selected_row = 81'd0;
    for (total = 0; total < 12; total = total + 1) begin
      all_rows = all_rows ^ row_sum[total];
      if (step == total[3:0] + 4'd1)
        selected_row = row_sum[total];
    end
  end

  wire [80:0] parity_prior = (step > 4'd1) ? parity : 81'd0;
  wire [80:0] parity_next  = selected_row ^ first_shifted ^ parity_prior;
  wire        parity_step  = (state == STATE_PARITY);

  always @(posedge clk) begin
    if (parity_step) begin
      column_present <= entry_present;
      column_shift   <= entry_shift;
    end
  end

  wire parity_clock;

  lenc_clock_gate u_gate_parity (
    .clk         (clk),
    .enable      (parity_step | rst),
    .test_enable (scan_en),
    .gated_clk   (parity_clock)
  );

  always @(posedge parity_clock) begin
    if (parity_step) begin
      if (step == 4'd0) begin
        first  <= all_rows;
        parity <= all_rows;
      end else begin
        parity <= parity_next;
      end
    end
  end

  // ==========================================================================
  // Codeword buffer writes
  // ==========================================================================
  reg       write_valid;
  reg       write_parity;
  reg       write_slot;
  reg [4:0] write_index;
  reg       write_last;

  always @(posedge clk) begin
    if (rst)
      write_valid <= 1'b0;
    else
      write_valid <= info_take || parity_step;
  end

  always @(posedge clk) begin
    write_parity <= parity_step;
    write_slot   <= slot;
    write_index  <= parity_step ? (code_info_blocks + {1'b0, step}) : info_index;
    write_last   <= parity_step && (step == code_parity_blocks - 4'd1);
  end

  assign cw_write_valid = write_valid && !rst;
  assign cw_write_slot  = write_slot;
  assign cw_write_index = write_index;
  assign cw_write_data  = write_parity ? parity : lane_data;
  assign cw_write_last  = write_last;

endmodule

`default_nettype wire
