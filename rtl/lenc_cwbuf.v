`default_nettype none
// ============================================================================
// lenc_cwbuf.v : codeword buffer of two slots and coded-bit emitter
// ============================================================================

module lenc_cwbuf (
  input  wire        clk,
  input  wire        rst,
  input  wire        scan_en,

  // parity engine
  input  wire        cw_write_valid,
  input  wire        cw_write_slot,
  input  wire [4:0]  cw_write_index,
  input  wire [80:0] cw_write_data,
  input  wire        cw_write_last,
  input  wire        cw_read_valid,
  input  wire        cw_read_slot,
  input  wire [4:0]  cw_read_index,
  output wire [80:0] cw_read_data,
  output wire [1:0]  cw_slot_full,

  // emit jobs
  input  wire        emit_valid,
  output wire        emit_ready,
  input  wire        emit_kind,
  input  wire [3:0]  emit_user,
  input  wire [1:0]  emit_length,
  input  wire [1:0]  emit_rate,
  input  wire [10:0] emit_shrt,
  input  wire [9:0]  emit_punc,
  /* verilator lint_off UNUSEDSIGNAL */
  // Repeated bits follow from the offset and count of the job alone.
  input  wire [10:0] emit_rep,
  /* verilator lint_on UNUSEDSIGNAL */
  input  wire [11:0] emit_offset,
  input  wire [17:0] emit_count,
  input  wire [2:0]  emit_group,
  input  wire        emit_user_last,
  input  wire        emit_symbol_last,
  input  wire        emit_ppdu_last,

  // coded chunks
  output wire        cb_valid,
  input  wire        cb_ready,
  output wire [47:0] cb_data,
  output wire [3:0]  cb_groups,
  output wire [3:0]  cb_user,
  output wire        cb_user_last,
  output wire        cb_symbol_last,
  output wire        cb_ppdu_last
);

  // ==========================================================================
  // Slots
  // ==========================================================================
  // A slot is full from the last write of its codeword until the emitter has
  // issued the last read of its codeword job.
  reg  [1:0] slot_full;
  wire       release_valid;
  wire       release_slot;

  always @(posedge clk) begin
    if (rst) begin
      slot_full <= 2'b00;
    end else begin
      if (cw_write_valid && cw_write_last)
        slot_full[cw_write_slot] <= 1'b1;
      if (release_valid)
        slot_full[release_slot] <= 1'b0;
    end
  end

  assign cw_slot_full = slot_full;

  // ==========================================================================
  // Memory ports
  // ==========================================================================
  // The engine's second pass takes the read port ahead of the emitter.
  wire         emit_read_valid;
  wire [5:0]   emit_read_address;
  reg          read_enable;
  reg  [5:0]   read_address;
  reg          write_enable;
  reg  [5:0]   write_address;
  reg  [80:0]  write_data;
  /* verilator lint_off UNUSEDSIGNAL */
  // Bits 81 and up of a word are written as zero and never read.
  wire [127:0] read_data;
  /* verilator lint_on UNUSEDSIGNAL */

  always @(posedge clk) begin
    if (rst) begin
      read_enable  <= 1'b0;
      write_enable <= 1'b0;
    end else begin
      read_enable  <= cw_read_valid || emit_read_valid;
      write_enable <= cw_write_valid;
    end
  end

  always @(posedge clk) begin
    read_address <= cw_read_valid ? {cw_read_slot, cw_read_index} : emit_read_address;

    if (cw_write_valid) begin
      write_address <= {cw_write_slot, cw_write_index};
      write_data    <= cw_write_data;
    end
  end

  // Each macro clock runs in the cycles of its port's registered enable,
  // and during the core reset.
  lenc_sram_cw u_sram (
    .clk                (clk),
    .read_clock_enable  (read_enable | rst),
    .write_clock_enable (write_enable | rst),
    .test_enable        (scan_en),
    .read_enable        (read_enable),
    .read_address       (read_address),
    .read_data          (read_data),
    .write_enable       (write_enable),
    .write_address      (write_address),
    .write_data         ({47'd0, write_data})
  );

  assign cw_read_data = read_data[80:0];

  // ==========================================================================
  // Job setup
  // ==========================================================================
  wire        job_valid;
  wire        job_ready;
  wire        job_padding;
  wire [17:0] job_count;
  wire [3:0]  job_user;
  wire [2:0]  job_group;
  wire        job_user_last;
  wire        job_symbol_last;
  wire        job_ppdu_last;
  wire [1:0]  job_length;
  wire        job_region;
  wire [4:0]  job_block;
  wire [6:0]  job_bit;
  wire        job_at_last;
  wire [6:0]  job_piece;
  wire [4:0]  job_info_last_block;
  wire [6:0]  job_info_last_size;
  wire        job_info_single;
  wire [4:0]  job_parity_first_block;
  wire [4:0]  job_parity_last_block;
  wire [6:0]  job_parity_last_size;
  wire        job_parity_single;
  wire        job_parity_empty;

  lenc_emit_setup u_setup (
    .clk                    (clk),
    .rst                    (rst),
    .emit_valid             (emit_valid),
    .emit_ready             (emit_ready),
    .emit_kind              (emit_kind),
    .emit_user              (emit_user),
    .emit_length            (emit_length),
    .emit_rate              (emit_rate),
    .emit_shrt              (emit_shrt),
    .emit_punc              (emit_punc),
    .emit_offset            (emit_offset),
    .emit_count             (emit_count),
    .emit_group             (emit_group),
    .emit_user_last         (emit_user_last),
    .emit_symbol_last       (emit_symbol_last),
    .emit_ppdu_last         (emit_ppdu_last),
    .job_valid              (job_valid),
    .job_ready              (job_ready),
    .job_padding            (job_padding),
    .job_count              (job_count),
    .job_user               (job_user),
    .job_group              (job_group),
    .job_user_last          (job_user_last),
    .job_symbol_last        (job_symbol_last),
    .job_ppdu_last          (job_ppdu_last),
    .job_length             (job_length),
    .job_region             (job_region),
    .job_block              (job_block),
    .job_bit                (job_bit),
    .job_at_last            (job_at_last),
    .job_piece              (job_piece),
    .job_info_last_block    (job_info_last_block),
    .job_info_last_size     (job_info_last_size),
    .job_info_single        (job_info_single),
    .job_parity_first_block (job_parity_first_block),
    .job_parity_last_block  (job_parity_last_block),
    .job_parity_last_size   (job_parity_last_size),
    .job_parity_single      (job_parity_single),
    .job_parity_empty       (job_parity_empty)
  );

  // ==========================================================================
  // Walker and piece queue
  // ==========================================================================
  wire        piece_valid;
  wire        piece_taken;
  wire [80:0] piece_data;
  wire [6:0]  piece_size;
  wire        piece_end;
  wire [3:0]  piece_user;
  wire [2:0]  piece_group;
  wire        piece_symbol_last;
  wire        piece_ppdu_last;

  lenc_emitter u_emitter (
    .clk                    (clk),
    .rst                    (rst),
    .scan_en                (scan_en),
    .job_valid              (job_valid),
    .job_ready              (job_ready),
    .job_padding            (job_padding),
    .job_count              (job_count),
    .job_user               (job_user),
    .job_group              (job_group),
    .job_user_last          (job_user_last),
    .job_symbol_last        (job_symbol_last),
    .job_ppdu_last          (job_ppdu_last),
    .job_length             (job_length),
    .job_region             (job_region),
    .job_block              (job_block),
    .job_bit                (job_bit),
    .job_at_last            (job_at_last),
    .job_piece              (job_piece),
    .job_info_last_block    (job_info_last_block),
    .job_info_last_size     (job_info_last_size),
    .job_info_single        (job_info_single),
    .job_parity_first_block (job_parity_first_block),
    .job_parity_last_block  (job_parity_last_block),
    .job_parity_last_size   (job_parity_last_size),
    .job_parity_single      (job_parity_single),
    .job_parity_empty       (job_parity_empty),
    .slot_full              (slot_full),
    .release_valid          (release_valid),
    .release_slot           (release_slot),
    .read_busy              (cw_read_valid),
    .read_valid             (emit_read_valid),
    .read_address           (emit_read_address),
    .read_data              (read_data[80:0]),
    .piece_valid            (piece_valid),
    .piece_taken            (piece_taken),
    .piece_data             (piece_data),
    .piece_size             (piece_size),
    .piece_end              (piece_end),
    .piece_user             (piece_user),
    .piece_group            (piece_group),
    .piece_symbol_last      (piece_symbol_last),
    .piece_ppdu_last        (piece_ppdu_last)
  );

  // ==========================================================================
  // Packer
  // ==========================================================================
  lenc_emit_packer u_packer (
    .clk               (clk),
    .rst               (rst),
    .scan_en           (scan_en),
    .piece_valid       (piece_valid),
    .piece_taken       (piece_taken),
    .piece_data        (piece_data),
    .piece_size        (piece_size),
    .piece_end         (piece_end),
    .piece_user        (piece_user),
    .piece_group       (piece_group),
    .piece_symbol_last (piece_symbol_last),
    .piece_ppdu_last   (piece_ppdu_last),
    .cb_valid          (cb_valid),
    .cb_ready          (cb_ready),
    .cb_data           (cb_data),
    .cb_groups         (cb_groups),
    .cb_user           (cb_user),
    .cb_user_last      (cb_user_last),
    .cb_symbol_last    (cb_symbol_last),
    .cb_ppdu_last      (cb_ppdu_last)
  );

endmodule

`default_nettype wire
