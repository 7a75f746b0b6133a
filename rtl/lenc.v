// ============================================================================
// lenc.v : LDPC encoder, stream parser and tone mapper
// ============================================================================
`default_nettype none

module lenc #(
  parameter ROWS = 8
) (
  input  wire         clk_core,
  input  wire         clk_reg,
  input  wire         rst_core_n,
  input  wire         rst_reg_n,

  output wire         din_req_valid,
  input  wire         din_req_ready,
  output wire [3:0]   din_req_user,
  output wire [14:0]  din_req_codeword,
  input  wire         din_valid,
  output wire         din_ready,
  input  wire [63:0]  din_data,
  input  wire [3:0]   din_user,

  input  wire         desc_valid,
  output wire         desc_ready,
  input  wire [127:0] desc_data,

  output wire         stream0_valid,
  input  wire         stream0_ready,
  output wire [63:0]  stream0_data,
  output wire         stream1_valid,
  input  wire         stream1_ready,
  output wire [63:0]  stream1_data,
  output wire         stream2_valid,
  input  wire         stream2_ready,
  output wire [63:0]  stream2_data,
  output wire         stream3_valid,
  input  wire         stream3_ready,
  output wire [63:0]  stream3_data,

  input  wire [255:0] llr_in,
  output wire [255:0] llr_out,

  input  wire         axi_awvalid,
  output wire         axi_awready,
  input  wire [7:0]   axi_awaddr,
  input  wire         axi_wvalid,
  output wire         axi_wready,
  input  wire [31:0]  axi_wdata,
  input  wire [3:0]   axi_wstrb,
  output wire         axi_bvalid,
  input  wire         axi_bready,
  output wire [1:0]   axi_bresp,
  input  wire         axi_arvalid,
  output wire         axi_arready,
  input  wire [7:0]   axi_araddr,
  output wire         axi_rvalid,
  input  wire         axi_rready,
  output wire [31:0]  axi_rdata,
  output wire [1:0]   axi_rresp,

  input  wire         scan_en,
  input  wire         test_mode,
  /* verilator lint_off UNUSEDSIGNAL */
  // The scan chains are stitched in the layout.
  input  wire [15:0]  scan_in,
  /* verilator lint_on UNUSEDSIGNAL */
  output wire [15:0]  scan_out
);

  genvar s;

  assign scan_out = 16'd0;

  // ==========================================================================
  // Resets
  // ==========================================================================
  wire rst_core;
  wire rst_reg;

  lenc_reset u_reset_core (
    .clk       (clk_core),
    .rst_n     (rst_core_n),
    .test_mode (test_mode),
    .rst       (rst_core)
  );

  lenc_reset u_reset_reg (
    .clk       (clk_reg),
    .rst_n     (rst_reg_n),
    .test_mode (test_mode),
    .rst       (rst_reg)
  );

  // ==========================================================================
  // Registers
  // ==========================================================================
  wire enable;
  wire evt_din_user;
  wire evt_desc_error;
  wire evt_symbol_done;
  wire evt_ppdu_done;
  wire busy;

  lenc_regs u_regs (
    .clk_core        (clk_core),
    .clk_reg         (clk_reg),
    .rst_core        (rst_core),
    .rst_reg         (rst_reg),
    .axi_awvalid     (axi_awvalid),
    .axi_awready     (axi_awready),
    .axi_awaddr      (axi_awaddr),
    .axi_wvalid      (axi_wvalid),
    .axi_wready      (axi_wready),
    .axi_wdata       (axi_wdata),
    .axi_wstrb       (axi_wstrb),
    .axi_bvalid      (axi_bvalid),
    .axi_bready      (axi_bready),
    .axi_bresp       (axi_bresp),
    .axi_arvalid     (axi_arvalid),
    .axi_arready     (axi_arready),
    .axi_araddr      (axi_araddr),
    .axi_rvalid      (axi_rvalid),
    .axi_rready      (axi_rready),
    .axi_rdata       (axi_rdata),
    .axi_rresp       (axi_rresp),
    .enable          (enable),
    .evt_din_user    (evt_din_user),
    .evt_desc_error  (evt_desc_error),
    .evt_symbol_done (evt_symbol_done),
    .evt_ppdu_done   (evt_ppdu_done),
    .busy            (busy)
  );

  // ==========================================================================
  // Descriptors and schedule
  // ==========================================================================
  wire         enc_valid;
  wire         enc_ready;
  wire [3:0]   enc_user;
  wire [1:0]   enc_length;
  wire [1:0]   enc_rate;
  wire [10:0]  enc_shrt;

  wire         emit_valid;
  wire         emit_ready;
  wire         emit_kind;
  wire [3:0]   emit_user;
  wire [1:0]   emit_length;
  wire [1:0]   emit_rate;
  wire [10:0]  emit_shrt;
  wire [9:0]   emit_punc;
  wire [10:0]  emit_rep;
  wire [11:0]  emit_offset;
  wire [17:0]  emit_count;
  wire [2:0]   emit_group;
  wire         emit_user_last;
  wire         emit_symbol_last;
  wire         emit_ppdu_last;

  wire [415:0] user_table;
  wire [3:0]   streams_used;

  lenc_desc u_desc (
    .clk              (clk_core),
    .rst              (rst_core),
    .scan_en          (scan_en),
    .enable           (enable),
    .desc_valid       (desc_valid),
    .desc_ready       (desc_ready),
    .desc_data        (desc_data),
    .din_req_valid    (din_req_valid),
    .din_req_ready    (din_req_ready),
    .din_req_user     (din_req_user),
    .din_req_codeword (din_req_codeword),
    .enc_valid        (enc_valid),
    .enc_ready        (enc_ready),
    .enc_user         (enc_user),
    .enc_length       (enc_length),
    .enc_rate         (enc_rate),
    .enc_shrt         (enc_shrt),
    .emit_valid       (emit_valid),
    .emit_ready       (emit_ready),
    .emit_kind        (emit_kind),
    .emit_user        (emit_user),
    .emit_length      (emit_length),
    .emit_rate        (emit_rate),
    .emit_shrt        (emit_shrt),
    .emit_punc        (emit_punc),
    .emit_rep         (emit_rep),
    .emit_offset      (emit_offset),
    .emit_count       (emit_count),
    .emit_group       (emit_group),
    .emit_user_last   (emit_user_last),
    .emit_symbol_last (emit_symbol_last),
    .emit_ppdu_last   (emit_ppdu_last),
    .user_table       (user_table),
    .streams_used     (streams_used),
    .evt_ppdu_done    (evt_ppdu_done),
    .evt_desc_error   (evt_desc_error),
    .busy             (busy)
  );

  // ==========================================================================
  // Ingress
  // ==========================================================================
  wire         info_valid;
  wire         info_ready;
  wire [80:0]  info_data;
  wire [4:0]   info_index;
  wire         info_last;
  wire [1:0]   info_length;
  wire [1:0]   info_rate;

  lenc_ingress u_ingress (
    .clk          (clk_core),
    .rst          (rst_core),
    .scan_en      (scan_en),
    .din_valid    (din_valid),
    .din_ready    (din_ready),
    .din_data     (din_data),
    .din_user     (din_user),
    .enc_valid    (enc_valid),
    .enc_ready    (enc_ready),
    .enc_user     (enc_user),
    .enc_length   (enc_length),
    .enc_rate     (enc_rate),
    .enc_shrt     (enc_shrt),
    .info_valid   (info_valid),
    .info_ready   (info_ready),
    .info_data    (info_data),
    .info_index   (info_index),
    .info_last    (info_last),
    .info_length  (info_length),
    .info_rate    (info_rate),
    .evt_din_user (evt_din_user)
  );

  // ==========================================================================
  // Parity engine and codeword buffer
  // ==========================================================================
  wire         cw_write_valid;
  wire         cw_write_slot;
  wire [4:0]   cw_write_index;
  wire [80:0]  cw_write_data;
  wire         cw_write_last;
  wire         cw_read_valid;
  wire         cw_read_slot;
  wire [4:0]   cw_read_index;
  wire [80:0]  cw_read_data;
  wire [1:0]   cw_slot_full;

  wire         cb_valid;
  wire         cb_ready;
  wire [47:0]  cb_data;
  wire [3:0]   cb_groups;
  wire [3:0]   cb_user;
  wire         cb_user_last;
  wire         cb_symbol_last;
  wire         cb_ppdu_last;

  lenc_parity #(
    .ROWS (ROWS)
  ) u_parity (
    .clk            (clk_core),
    .rst            (rst_core),
    .scan_en        (scan_en),
    .info_valid     (info_valid),
    .info_ready     (info_ready),
    .info_data      (info_data),
    .info_index     (info_index),
    .info_last      (info_last),
    .info_length    (info_length),
    .info_rate      (info_rate),
    .cw_write_valid (cw_write_valid),
    .cw_write_slot  (cw_write_slot),
    .cw_write_index (cw_write_index),
    .cw_write_data  (cw_write_data),
    .cw_write_last  (cw_write_last),
    .cw_read_valid  (cw_read_valid),
    .cw_read_slot   (cw_read_slot),
    .cw_read_index  (cw_read_index),
    .cw_read_data   (cw_read_data),
    .cw_slot_full   (cw_slot_full)
  );

  lenc_cwbuf u_cwbuf (
    .clk              (clk_core),
    .rst              (rst_core),
    .scan_en          (scan_en),
    .cw_write_valid   (cw_write_valid),
    .cw_write_slot    (cw_write_slot),
    .cw_write_index   (cw_write_index),
    .cw_write_data    (cw_write_data),
    .cw_write_last    (cw_write_last),
    .cw_read_valid    (cw_read_valid),
    .cw_read_slot     (cw_read_slot),
    .cw_read_index    (cw_read_index),
    .cw_read_data     (cw_read_data),
    .cw_slot_full     (cw_slot_full),
    .emit_valid       (emit_valid),
    .emit_ready       (emit_ready),
    .emit_kind        (emit_kind),
    .emit_user        (emit_user),
    .emit_length      (emit_length),
    .emit_rate        (emit_rate),
    .emit_shrt        (emit_shrt),
    .emit_punc        (emit_punc),
    .emit_rep         (emit_rep),
    .emit_offset      (emit_offset),
    .emit_count       (emit_count),
    .emit_group       (emit_group),
    .emit_user_last   (emit_user_last),
    .emit_symbol_last (emit_symbol_last),
    .emit_ppdu_last   (emit_ppdu_last),
    .cb_valid         (cb_valid),
    .cb_ready         (cb_ready),
    .cb_data          (cb_data),
    .cb_groups        (cb_groups),
    .cb_user          (cb_user),
    .cb_user_last     (cb_user_last),
    .cb_symbol_last   (cb_symbol_last),
    .cb_ppdu_last     (cb_ppdu_last)
  );

  // ==========================================================================
  // Parser
  // ==========================================================================
  wire         bus_valid;
  wire [7:0]   bus_group_valid;
  wire [47:0]  bus_data;
  wire [15:0]  bus_stream;
  wire [15:0]  bus_subblock;
  wire [31:0]  bus_position;
  wire [7:0]   bus_word_end;
  wire         bus_pair;
  wire [2:0]   bus_tail;
  wire         bus_user_last;
  wire         bus_symbol_last;

  wire [3:0]   lane_hold_all;
  wire         write_ready;
  wire         symbol_begin;
  wire         symbol_end_ppdu;

  lenc_parser u_parser (
    .clk             (clk_core),
    .rst             (rst_core),
    .user_table      (user_table),
    .cb_valid        (cb_valid),
    .cb_ready        (cb_ready),
    .cb_data         (cb_data),
    .cb_groups       (cb_groups),
    .cb_user         (cb_user),
    .cb_user_last    (cb_user_last),
    .cb_symbol_last  (cb_symbol_last),
    .cb_ppdu_last    (cb_ppdu_last),
    .lane_hold_all   (lane_hold_all),
    .write_ready     (write_ready),
    .symbol_begin    (symbol_begin),
    .symbol_end_ppdu (symbol_end_ppdu),
    .bus_valid       (bus_valid),
    .bus_group_valid (bus_group_valid),
    .bus_data        (bus_data),
    .bus_stream      (bus_stream),
    .bus_subblock    (bus_subblock),
    .bus_position    (bus_position),
    .bus_word_end    (bus_word_end),
    .bus_pair        (bus_pair),
    .bus_tail        (bus_tail),
    .bus_user_last   (bus_user_last),
    .bus_symbol_last (bus_symbol_last)
  );

  // ==========================================================================
  // Bank halves
  // ==========================================================================
  wire         write_half;
  wire [3:0]   lane_write_done;
  wire [3:0]   lane_read_done;
  wire [3:0]   read_enable;
  wire [3:0]   read_half;
  wire [3:0]   stream_last_sent;

  lenc_halves u_halves (
    .clk              (clk_core),
    .rst              (rst_core),
    .streams_used     (streams_used),
    .symbol_begin     (symbol_begin),
    .symbol_end_ppdu  (symbol_end_ppdu),
    .lane_write_done  (lane_write_done),
    .write_ready      (write_ready),
    .write_half       (write_half),
    .lane_read_done   (lane_read_done),
    .read_enable      (read_enable),
    .read_half        (read_half),
    .stream_last_sent (stream_last_sent),
    .evt_symbol_done  (evt_symbol_done),
    .evt_ppdu_done    (evt_ppdu_done)
  );

  // ==========================================================================
  // Lanes and stream outputs
  // ==========================================================================
  wire [3:0]   word_valid;
  wire [3:0]   word_ready;
  wire [255:0] word_data;
  wire [3:0]   word_last;
  wire [3:0]   stream_valid;
  wire [3:0]   stream_ready;
  wire [255:0] stream_data;

  generate
    for (s = 0; s < 4; s = s + 1) begin : g_stream
      localparam [1:0] STREAM = s;

      lenc_lane u_lane (
        .clk             (clk_core),
        .rst             (rst_core),
        .scan_en         (scan_en),
        .stream_index    (STREAM),
        .user_table      (user_table),
        .bus_valid       (bus_valid),
        .bus_group_valid (bus_group_valid),
        .bus_data        (bus_data),
        .bus_stream      (bus_stream),
        .bus_subblock    (bus_subblock),
        .bus_position    (bus_position),
        .bus_word_end    (bus_word_end),
        .bus_pair        (bus_pair),
        .bus_tail        (bus_tail),
        .bus_user_last   (bus_user_last),
        .bus_symbol_last (bus_symbol_last),
        .lane_hold_all   (lane_hold_all),
        .lane_hold       (lane_hold_all[s]),
        .write_half      (write_half),
        .write_done      (lane_write_done[s]),
        .read_enable     (read_enable[s]),
        .read_half       (read_half[s]),
        .read_done       (lane_read_done[s]),
        .word_valid      (word_valid[s]),
        .word_ready      (word_ready[s]),
        .word_data       (word_data[64*s +: 64]),
        .word_last       (word_last[s])
      );

      lenc_stream_out u_stream_out (
        .clk       (clk_core),
        .rst       (rst_core),
        .in_valid  (word_valid[s]),
        .in_ready  (word_ready[s]),
        .in_data   (word_data[64*s +: 64]),
        .in_last   (word_last[s]),
        .out_valid (stream_valid[s]),
        .out_ready (stream_ready[s]),
        .out_data  (stream_data[64*s +: 64]),
        .last_sent (stream_last_sent[s])
      );
    end
  endgenerate

  assign stream0_valid = stream_valid[0];
  assign stream1_valid = stream_valid[1];
  assign stream2_valid = stream_valid[2];
  assign stream3_valid = stream_valid[3];
  assign stream0_data  = stream_data[63:0];
  assign stream1_data  = stream_data[127:64];
  assign stream2_data  = stream_data[191:128];
  assign stream3_data  = stream_data[255:192];
  assign stream_ready  = {stream3_ready, stream2_ready, stream1_ready, stream0_ready};

  // ==========================================================================
  // LLR pass-through
  // ==========================================================================
  lenc_passthrough u_passthrough (
    .clk     (clk_core),
    .llr_in  (llr_in),
    .llr_out (llr_out)
  );

endmodule

`default_nettype wire
