// ============================================================================
// lenc_bank_slice.v : word assembly, port and read return of one bank
// ============================================================================
`default_nettype none

module lenc_bank_slice (
  input  wire         clk,
  input  wire         rst,
  input  wire         scan_en,
  input  wire [1:0]   subblock_index,
  input  wire         beat_take,
  input  wire [7:0]   beat_hit,
  input  wire [15:0]  beat_subblock,
  input  wire [31:0]  beat_position,
  input  wire [7:0]   beat_word_end,
  input  wire [47:0]  beat_data,
  input  wire         beat_pair,
  input  wire [2:0]   beat_tail,
  input  wire         beat_user_last,
  input  wire         write_half,
  input  wire         write_restart,
  output reg          hold_request,
  output wire         write_idle,
  input  wire         offer_take,
  input  wire [7:0]   offer_address,
  input  wire [10:0]  offer_tag,
  input  wire [4:0]   read_level,
  output reg          read_ready,
  output wire         read_idle,
  output reg          tone_valid,
  output reg  [11:0]  tone_raw,
  output reg  [7:0]   tone_tag
);

  integer i;
  integer p;
  integer b;
  integer q;
  integer k;

  // ==========================================================================
  // Group placement
  // ==========================================================================

  reg         current_buffer;
  reg         active;
  reg  [1:0]  pending;
  reg         write_pointer;
  reg  [6:0]  write_count;

  // two word buffers of 16 groups, group p of buffer b at 96 b + 6 p
  reg  [191:0] buffers;
  reg  [1:0]   buffer_pair;
  reg  [2:0]   buffer_tail [0:1];

  reg  [7:0]  match;
  reg  [7:0]  column_write;
  reg  [7:0]  column_upper;
  reg  [47:0] column_data;
  reg  [15:0] position_write;
  reg  [95:0] position_data;

  // The groups that one chunk gives a bank run over at most 8 consecutive
  // columns (group count modulo 8), so each column gets at most one. Paired
  // groups fill positions 0 to 15, single groups the even positions.
  always @* begin
    for (i = 0; i < 8; i = i + 1) begin
      match[i] = beat_take & beat_hit[i] & (beat_subblock[2*i +: 2] == subblock_index);
    end

    column_write = 8'd0;
    column_upper = 8'd0;
    column_data  = 48'd0;
    for (p = 0; p < 8; p = p + 1) begin
      for (i = 0; i < 8; i = i + 1) begin
        if (match[i] && beat_position[4*i +: 3] == p[2:0]) begin
          column_write[p]       = 1'b1;
          column_upper[p]       = column_upper[p] | beat_position[4*i + 3];
          column_data[6*p +: 6] = column_data[6*p +: 6] | beat_data[6*i +: 6];
        end
      end
    end

    for (p = 0; p < 16; p = p + 1) begin
      if (beat_pair) begin
        position_write[p]       = column_write[p % 8] & (column_upper[p % 8] == p[3]);
        position_data[6*p +: 6] = column_data[6*(p % 8) +: 6];
      end else begin
        position_write[p]       = column_write[p / 2] & ~p[0];
        position_data[6*p +: 6] = column_data[6*(p / 2) +: 6];
      end
    end
  end

  // A word of a bank ends after 8 or 16 of its groups, that is after a
  // multiple of 8 groups of the user, so no chunk runs past a word's end.
  wire        word_complete = |(match & beat_word_end);
  wire        any_match     = |match;
  wire        user_end      = beat_take & beat_user_last;
  wire        flush         = user_end & (beat_tail != 3'd0) & (active | any_match);
  wire        write_grant;

  // buffer state
  reg  [1:0]  pending_next;
  wire        current_next = current_buffer ^ (word_complete | flush);

  always @* begin
    pending_next = pending;
    if (write_grant) begin
      pending_next[write_pointer] = 1'b0;
    end
    if (word_complete || flush) begin
      pending_next[current_buffer] = 1'b1;
    end
  end

  always @(posedge clk) begin
    if (rst) begin
      pending        <= 2'd0;
      current_buffer <= 1'b0;
      active         <= 1'b0;
      write_pointer  <= 1'b0;
      write_count    <= 7'd0;
      hold_request   <= 1'b0;
    end else begin
      pending        <= pending_next;
      current_buffer <= current_next;
      // A write can wait for the port, so the bus holds while the buffer
      // that the next chunk fills is still waiting for its write.
      hold_request   <= pending_next[current_next];

      if (user_end) begin
        active <= 1'b0;
      end else if (any_match) begin
        active <= 1'b1;
      end

      if (write_grant) begin
        write_pointer <= ~write_pointer;
      end

      if (write_restart) begin
        write_count <= 7'd0;
      end else if (write_grant) begin
        write_count <= write_count + 7'd1;
      end
    end
  end

  // group storage
  always @(posedge clk) begin
    for (b = 0; b < 2; b = b + 1) begin
      for (q = 0; q < 16; q = q + 1) begin
        if (position_write[q] && current_buffer == b[0]) begin
          buffers[96*b + 6*q +: 6] <= position_data[6*q +: 6];
        end
      end
    end
  end

  // word format of each finished buffer
  always @(posedge clk) begin
    if (word_complete || flush) begin
      buffer_pair[current_buffer] <= beat_pair;
      buffer_tail[current_buffer] <= flush ? beat_tail : 3'd0;
    end
  end

  assign write_idle = ~|pending;

  // ==========================================================================
  // Write word
  // ==========================================================================

  // A slot holds the even group in bits 5:0 and the odd group in bits 11:6.
  // The reader joins them by the group size of the tone.
  wire [95:0]  write_groups = write_pointer ? buffers[191:96] : buffers[95:0];
  wire [2:0]   write_tail   = buffer_tail[write_pointer];
  wire         write_pair   = buffer_pair[write_pointer];
  reg  [127:0] write_data;
  reg          slot_valid;

  always @* begin
    for (k = 0; k < 8; k = k + 1) begin
      slot_valid                 = (write_tail == 3'd0) || (k[2:0] < write_tail);
      write_data[16*k +: 6]      = slot_valid ? write_groups[12*k +: 6] : 6'd0;
      write_data[16*k + 6 +: 6]  = (slot_valid && write_pair) ? write_groups[12*k + 6 +: 6] : 6'd0;
      write_data[16*k + 12 +: 4] = 4'd0;
    end
  end

  // ==========================================================================
  // Read requests
  // ==========================================================================

  reg         head_valid;
  reg  [7:0]  head_address;
  reg  [10:0] head_tag;
  reg         second_valid;
  reg  [7:0]  second_address;
  reg  [10:0] second_tag;
  wire        read_grant;
  wire        head_free = ~head_valid | read_grant;
  reg         head_valid_next;
  reg         second_valid_next;

  always @* begin
    if (head_free) begin
      head_valid_next   = second_valid | offer_take;
      second_valid_next = second_valid & offer_take;
    end else begin
      head_valid_next   = head_valid;
      second_valid_next = second_valid | offer_take;
    end
  end

  always @(posedge clk) begin
    if (rst) begin
      head_valid   <= 1'b0;
      second_valid <= 1'b0;
      read_ready   <= 1'b0;
    end else begin
      head_valid   <= head_valid_next;
      second_valid <= second_valid_next;
      read_ready   <= ~(head_valid_next & second_valid_next);
    end
  end

  always @(posedge clk) begin
    if (head_free) begin
      if (second_valid) begin
        head_address <= second_address;
        head_tag     <= second_tag;
      end else begin
        head_address <= offer_address;
        head_tag     <= offer_tag;
      end
    end
    if (offer_take && (second_valid || !head_free)) begin
      second_address <= offer_address;
      second_tag     <= offer_tag;
    end
  end

  assign read_idle = ~head_valid;

  // ==========================================================================
  // Bank port
  // ==========================================================================

  wire         macro_enable;
  wire         macro_write;
  wire [7:0]   macro_address;
  wire [127:0] macro_data;
  wire [127:0] read_word;
  wire [10:0]  granted_tag;

  lenc_bank_arbiter u_arbiter (
    .clk           (clk),
    .rst           (rst),
    .scan_en       (scan_en),
    .write_request (pending[write_pointer]),
    .write_address ({write_half, write_count}),
    .write_data    (write_data),
    .read_request  (head_valid),
    .read_address  (head_address),
    .read_tag      (head_tag),
    .read_level    (read_level),
    .write_grant   (write_grant),
    .read_grant    (read_grant),
    .granted_tag   (granted_tag),
    .macro_enable  (macro_enable),
    .macro_write   (macro_write),
    .macro_address (macro_address),
    .macro_data    (macro_data)
  );

  // The macro clock runs when the write or the read is requested, before
  // arbitration, so every grant (a read that waits included) has its edge;
  // and during the core reset, as every gate of the block.
  wire bank_clock_enable = pending[write_pointer] | head_valid | rst;

  lenc_sram_tone u_bank (
    .clk          (clk),
    .clock_enable (bank_clock_enable),
    .test_enable  (scan_en),
    .ce_in        (macro_enable),
    .we_in        (macro_write),
    .addr_in      (macro_address),
    .wd_in        (macro_data),
    .rd_out       (read_word)
  );

  // ==========================================================================
  // Read return
  // ==========================================================================

  reg return_valid;

  always @(posedge clk) begin
    if (rst) begin
      return_valid <= 1'b0;
      tone_valid   <= 1'b0;
    end else begin
      return_valid <= read_grant;
      tone_valid   <= return_valid;
    end
  end

  // slot selection
  always @(posedge clk) begin
    if (return_valid) begin
      tone_raw <= read_word[16*granted_tag[2:0] +: 12];
      tone_tag <= granted_tag[10:3];
    end
  end

endmodule

`default_nettype wire
