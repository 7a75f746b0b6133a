// ============================================================================
// scan_tb.sv : scan shift through all chains of a netlist
// ============================================================================
`timescale 1ns / 1ps

module scan_tb;

  localparam real PERIOD = 5.0;
  localparam int  DEPTH  = 1 << 16;

  logic        scan_clk;
  logic [15:0] scan_in;
  wire  [15:0] scan_out;
  logic [15:0] pattern [DEPTH];
  string       pattern_file;
  int          cycles;

  // ==========================================================================
  // Block in shift mode
  // ==========================================================================
  // Functional inputs are held at 0, and both clock ports carry the scan
  // clock.
  lenc dut (
    .clk_core         (scan_clk),
    .clk_reg          (scan_clk),
    .rst_core_n       (1'b1),
    .rst_reg_n        (1'b1),
    .scan_en          (1'b1),
    .test_mode        (1'b1),
    .scan_in          (scan_in),
    .scan_out         (scan_out),
    .din_req_valid    (),
    .din_req_ready    (1'b0),
    .din_req_user     (),
    .din_req_codeword (),
    .din_valid        (1'b0),
    .din_ready        (),
    .din_data         (64'd0),
    .din_user         (4'd0),
    .desc_valid       (1'b0),
    .desc_ready       (),
    .desc_data        (128'd0),
    .stream0_valid    (),
    .stream0_ready    (1'b0),
    .stream0_data     (),
    .stream1_valid    (),
    .stream1_ready    (1'b0),
    .stream1_data     (),
    .stream2_valid    (),
    .stream2_ready    (1'b0),
    .stream2_data     (),
    .stream3_valid    (),
    .stream3_ready    (1'b0),
    .stream3_data     (),
    .llr_in           (256'd0),
    .llr_out          (),
    .axi_awvalid      (1'b0),
    .axi_awready      (),
    .axi_awaddr       (8'd0),
    .axi_wvalid       (1'b0),
    .axi_wready       (),
    .axi_wdata        (32'd0),
    .axi_wstrb        (4'd0),
    .axi_bvalid       (),
    .axi_bready       (1'b0),
    .axi_bresp        (),
    .axi_arvalid      (1'b0),
    .axi_arready      (),
    .axi_araddr       (8'd0),
    .axi_rvalid       (),
    .axi_rready       (1'b0),
    .axi_rdata        (),
    .axi_rresp        ()
  );

  // ==========================================================================
  // Shift
  // ==========================================================================
  // Each cycle samples the scan outputs and then applies the next scan
  // inputs, half a period ahead of the rising edge.
  initial begin
    scan_clk = 1'b0;
    scan_in  = 16'd0;
    if (!$value$plusargs("patterns=%s", pattern_file) || !$value$plusargs("cycles=%d", cycles)
        || cycles > DEPTH) begin
      $error("scan_tb needs +patterns=FILE and +cycles=N of at most %0d", DEPTH);
      $finish;
    end
    $readmemh(pattern_file, pattern, 0, cycles - 1);

    for (int cycle = 0; cycle < cycles; cycle++) begin
      $display("SCAN %0d %b", cycle, scan_out);
      scan_in = pattern[cycle];
      #(PERIOD / 2) scan_clk = 1'b1;
      #(PERIOD / 2) scan_clk = 1'b0;
    end
    $display("SCAN DONE");
    $finish;
  end

endmodule
