// ============================================================================
// lenc_desc.v : descriptor table, user progress and symbol schedule
// ============================================================================
`default_nettype none

module lenc_desc (
  input  wire         clk,
  input  wire         rst,
  input  wire         scan_en,
  input  wire         enable,

  input  wire         desc_valid,
  output wire         desc_ready,
  input  wire [127:0] desc_data,

  output wire         din_req_valid,
  input  wire         din_req_ready,
  output wire [3:0]   din_req_user,
  output wire [14:0]  din_req_codeword,

  output wire         enc_valid,
  input  wire         enc_ready,
  output wire [3:0]   enc_user,
  output wire [1:0]   enc_length,
  output wire [1:0]   enc_rate,
  output wire [10:0]  enc_shrt,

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
  output wire         emit_ppdu_last,

  output wire [415:0] user_table,
  output reg  [3:0]   streams_used,

  input  wire         evt_ppdu_done,
  output reg          evt_desc_error,
  output reg          busy
);

  // ==========================================================================
  // Descriptor intake
  // ==========================================================================
  wire         accept;
  wire         entry_valid;
  wire [3:0]   entry_user;
  wire [24:0]  entry_record;
  wire [95:0]  entry_parameters;
  wire         entry_open;
  wire [3:0]   entry_streams;
  wire         close_valid;
  wire         close_error;
  wire         schedule_done;
  reg          start;

  // desc_ready falls in the cycle after a valid PPDU closes, and rises in the
  // cycle of evt_ppdu_done, which follows the last word of the PPDU. Both
  // are taken combinationally, so no descriptor is refused while none is in
  // flight.
  assign desc_ready = ~rst & enable & ~close_valid & (~busy | (evt_ppdu_done & schedule_done));
  assign accept     = desc_valid & desc_ready;

  lenc_desc_check u_check (
    .clk              (clk),
    .rst              (rst),
    .load             (accept),
    .desc_data        (desc_data),
    .entry_valid      (entry_valid),
    .entry_user       (entry_user),
    .entry_record     (entry_record),
    .entry_parameters (entry_parameters),
    .entry_open       (entry_open),
    .entry_streams    (entry_streams),
    .close_valid      (close_valid),
    .close_error      (close_error)
  );

  always @(posedge clk) begin
    if (rst) begin
      busy           <= 1'b0;
      start          <= 1'b0;
      evt_desc_error <= 1'b0;
    end else begin
      busy           <= close_valid | (busy & ~(evt_ppdu_done & schedule_done));
      start          <= close_valid;
      evt_desc_error <= close_error;
    end
  end

  always @(posedge clk) begin
    if (rst) begin
      streams_used <= 4'd0;
    end else if (entry_valid) begin
      streams_used <= entry_streams | (streams_used & {4{~entry_open}});
    end
  end

  // ==========================================================================
  // User table
  // ==========================================================================
  // Records and members are reset so the lanes never see an unknown record.
  // Parameters and progress are guarded by the member bit.
  wire         table_clk;
  wire         progress_write;
  wire [27:0]  progress_data;
  wire [3:0]   schedule_user;
  wire [175:0] shape_all;
  wire [1535:0] parameters_all;
  wire [447:0] progress_all;
  wire [15:0]  member;
  reg  [15:0]  entry_select;
  reg  [15:0]  progress_select;

  lenc_clock_gate u_gate_table (
    .clk         (clk),
    .enable      (entry_valid | progress_write | rst),
    .test_enable (scan_en),
    .gated_clk   (table_clk)
  );

  // The records change only with a descriptor entry, so they have a gate of
  // their own beside the table's.
  wire record_clk;

  lenc_clock_gate u_gate_records (
    .clk         (clk),
    .enable      (entry_valid | rst),
    .test_enable (scan_en),
    .gated_clk   (record_clk)
  );

  integer u;

  always @(*) begin
    for (u = 0; u < 16; u = u + 1) begin
      entry_select[u]    = entry_valid & (entry_user == u[3:0]);
      progress_select[u] = progress_write & (schedule_user == u[3:0]);
    end
  end

  genvar k;

  generate
    for (k = 0; k < 16; k = k + 1) begin : entry
      reg [25:0] record;
      reg [95:0] parameters;
      reg [27:0] progress;

      always @(posedge record_clk) begin
        if (rst) begin
          record <= 26'd0;
        end else if (entry_select[k]) begin
          record <= {1'b1, entry_record};
        end else if (entry_valid & entry_open) begin
          record[25] <= 1'b0;
        end
      end

      always @(posedge table_clk) begin
        if (entry_select[k]) begin
          parameters <= entry_parameters;
        end
      end

      always @(posedge table_clk) begin
        if (entry_select[k]) begin
          progress <= 28'd0;
        end else if (progress_select[k]) begin
          progress <= progress_data;
        end
      end

      assign user_table[26*k +: 26]     = record;
      assign member[k]                  = record[25];
      assign shape_all[11*k +: 11]      = {record[24:22], record[11:10], record[7:6], record[3:0]};
      assign parameters_all[96*k +: 96] = parameters;
      assign progress_all[28*k +: 28]   = progress;
    end
  endgenerate

  // ==========================================================================
  // Symbol schedule
  // ==========================================================================
  lenc_schedule u_schedule (
    .clk              (clk),
    .rst              (rst),
    .start            (start),
    .evt_ppdu_done    (evt_ppdu_done),
    .done             (schedule_done),
    .member           (member),
    .user             (schedule_user),
    .shape            (shape_all[11*schedule_user +: 11]),
    .parameters       (parameters_all[96*schedule_user +: 96]),
    .progress         (progress_all[28*schedule_user +: 28]),
    .progress_write   (progress_write),
    .progress_data    (progress_data),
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
    .emit_ppdu_last   (emit_ppdu_last)
  );

endmodule

`default_nettype wire
