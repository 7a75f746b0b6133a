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
  input  wire [7:0]   beat_parity,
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

  reg         current_parity;
  reg  [1:0]  current_buffer;
  reg         active;
  reg  [2:0]  pending;
  reg  [1:0]  write_pointer;
  reg  [6:0]  write_count;

  // three word buffers of 16 groups, group p of buffer b at 96 b + 6 p
  reg  [287:0] buffers;
  reg  [2:0]   buffer_pair;
  reg  [2:0]   buffer_tail [0:2];

  wire [1:0]  next_buffer  = (current_buffer == 2'd2) ? 2'd0 : current_buffer + 2'd1;

  reg  [7:0]  match;
  reg  [7:0]  in_current;
  reg  [15:0] position_write;
  reg  [15:0] position_spill;
  reg  [95:0] position_data;

  always @* begin
    for (i = 0; i < 8; i = i + 1) begin
      match[i]      = beat_take & beat_hit[i] & (beat_subblock[2*i +: 2] == subblock_index);
      in_current[i] = beat_parity[i] == current_parity;
    end

    position_write = 16'd0;
    position_spill = 16'd0;
    position_data  = 96'd0;
    for (p = 0; p < 16; p = p + 1) begin
      for (i = 0; i < 8; i = i + 1) begin
        if (match[i] && beat_position[4*i +: 4] == p[3:0]) begin
          position_write[p]       = 1'b1;
          position_spill[p]       = position_spill[p] | ~in_current[i];
          position_data[6*p +: 6] = position_data[6*p +: 6] | beat_data[6*i +: 6];
        end
      end
    end
  end

  wire        word_complete = |(match & in_current & beat_word_end);
  wire        any_match     = |match;
  wire        user_end      = beat_take & beat_user_last;
  // The last chunk of a user never both fills a word of a bank and leaves
  // a part word there, so a flush always closes the current buffer.
  wire        flush         = user_end & (beat_tail != 3'd0) & (active | any_match);
  wire        write_grant;

  // buffer state
  reg  [2:0]  pending_next;
  reg  [1:0]  current_next;
  reg  [1:0]  current_next_plus;

  always @* begin
    pending_next = pending;
    if (write_grant) begin
      pending_next[write_pointer] = 1'b0;
    end
    if (word_complete || flush) begin
      pending_next[current_buffer] = 1'b1;
      current_next                 = next_buffer;
    end else begin
      current_next                 = current_buffer;
    end
    current_next_plus = (current_next == 2'd2) ? 2'd0 : current_next + 2'd1;
  end

  always @(posedge clk) begin
    if (rst) begin
      pending        <= 3'd0;
      current_buffer <= 2'd0;
      current_parity <= 1'b0;
      active         <= 1'b0;
      write_pointer  <= 2'd0;
      write_count    <= 7'd0;
      hold_request   <= 1'b0;
    end else begin
      pending        <= pending_next;
      current_buffer <= current_next;
      hold_request   <= pending_next[current_next] | pending_next[current_next_plus];

      if (user_end) begin
        current_parity <= 1'b0;
      end else if (word_complete) begin
        current_parity <= ~current_parity;
      end

      if (user_end) begin
        active <= 1'b0;
      end else if (any_match) begin
        active <= 1'b1;
      end

      if (write_grant) begin
        write_pointer <= (write_pointer == 2'd2) ? 2'd0 : write_pointer + 2'd1;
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
    for (b = 0; b < 3; b = b + 1) begin
      for (q = 0; q < 16; q = q + 1) begin
        if (position_write[q] && (position_spill[q] ? next_buffer : current_buffer) == b[1:0]) begin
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
  reg  [95:0]  write_groups;
  reg  [2:0]   write_tail;
  reg          write_pair;
  reg  [127:0] write_data;
  reg          slot_valid;

  always @* begin
    case (write_pointer)
      2'd0:    write_groups = buffers[95:0];
      2'd1:    write_groups = buffers[191:96];
      default: write_groups = buffers[287:192];
    endcase
    write_tail = buffer_tail[write_pointer];
    write_pair = buffer_pair[write_pointer];

    for (k = 0; k < 8; k = k + 1) begin
      slot_valid                = (write_tail == 3'd0) || (k[2:0] < write_tail);
      write_data[16*k +: 6]     = slot_valid ? write_groups[12*k +: 6] : 6'd0;
      write_data[16*k + 6 +: 6] = (slot_valid && write_pair) ? write_groups[12*k + 6 +: 6] : 6'd0;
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

  lenc_sram_tone u_bank (
    .clk     (clk),
    .ce_in   (macro_enable),
    .we_in   (macro_write),
    .addr_in (macro_address),
    .wd_in   (macro_data),
    .rd_out  (read_word)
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
