// ============================================================================
// xcheck_tb.sv : no unknown control output after reset
// ============================================================================
`timescale 1ns / 1ps

module xcheck_tb;

  localparam real PERIOD        = 1.0;
  localparam int  RESET_CYCLES  = 16;
  localparam int  ACTED_EDGE    = 3;
  localparam int  CYCLE_LIMIT   = 20000;
  localparam int  POLL_INTERVAL = 64;
  localparam int  REPORT_LIMIT  = 20;

  localparam logic [7:0] ADDR_ID           = 8'h00;
  localparam logic [7:0] ADDR_CTRL         = 8'h04;
  localparam logic [7:0] ADDR_STATUS       = 8'h08;
  localparam logic [7:0] ADDR_ERROR        = 8'h0C;
  localparam logic [7:0] ADDR_PPDU_COUNT   = 8'h10;
  localparam logic [7:0] ADDR_SYMBOL_COUNT = 8'h14;

  // ==========================================================================
  // Ports
  // ==========================================================================
  logic         clk_core = 1'b0;
  logic         clk_reg  = 1'b0;
  logic         rst_core_n;
  logic         rst_reg_n;
  wire          din_req_valid;
  logic         din_req_ready;
  wire  [3:0]   din_req_user;
  wire  [14:0]  din_req_codeword;
  logic         din_valid;
  wire          din_ready;
  logic [63:0]  din_data;
  logic [3:0]   din_user;
  logic         desc_valid;
  wire          desc_ready;
  logic [127:0] desc_data;
  wire  [3:0]   stream_valid;
  logic [3:0]   stream_ready;
  wire  [63:0]  stream_data [4];
  logic [255:0] llr_in;
  wire  [255:0] llr_out;
  logic         axi_awvalid;
  wire          axi_awready;
  logic [7:0]   axi_awaddr;
  logic         axi_wvalid;
  wire          axi_wready;
  logic [31:0]  axi_wdata;
  logic [3:0]   axi_wstrb;
  wire          axi_bvalid;
  logic         axi_bready;
  wire  [1:0]   axi_bresp;
  logic         axi_arvalid;
  wire          axi_arready;
  logic [7:0]   axi_araddr;
  wire          axi_rvalid;
  logic         axi_rready;
  wire  [31:0]  axi_rdata;
  wire  [1:0]   axi_rresp;
  wire  [15:0]  scan_out;

  lenc dut (
    .clk_core         (clk_core),
    .clk_reg          (clk_reg),
    .rst_core_n       (rst_core_n),
    .rst_reg_n        (rst_reg_n),
    .din_req_valid    (din_req_valid),
    .din_req_ready    (din_req_ready),
    .din_req_user     (din_req_user),
    .din_req_codeword (din_req_codeword),
    .din_valid        (din_valid),
    .din_ready        (din_ready),
    .din_data         (din_data),
    .din_user         (din_user),
    .desc_valid       (desc_valid),
    .desc_ready       (desc_ready),
    .desc_data        (desc_data),
    .stream0_valid    (stream_valid[0]),
    .stream0_ready    (stream_ready[0]),
    .stream0_data     (stream_data[0]),
    .stream1_valid    (stream_valid[1]),
    .stream1_ready    (stream_ready[1]),
    .stream1_data     (stream_data[1]),
    .stream2_valid    (stream_valid[2]),
    .stream2_ready    (stream_ready[2]),
    .stream2_data     (stream_data[2]),
    .stream3_valid    (stream_valid[3]),
    .stream3_ready    (stream_ready[3]),
    .stream3_data     (stream_data[3]),
    .llr_in           (llr_in),
    .llr_out          (llr_out),
    .axi_awvalid      (axi_awvalid),
    .axi_awready      (axi_awready),
    .axi_awaddr       (axi_awaddr),
    .axi_wvalid       (axi_wvalid),
    .axi_wready       (axi_wready),
    .axi_wdata        (axi_wdata),
    .axi_wstrb        (axi_wstrb),
    .axi_bvalid       (axi_bvalid),
    .axi_bready       (axi_bready),
    .axi_bresp        (axi_bresp),
    .axi_arvalid      (axi_arvalid),
    .axi_arready      (axi_arready),
    .axi_araddr       (axi_araddr),
    .axi_rvalid       (axi_rvalid),
    .axi_rready       (axi_rready),
    .axi_rdata        (axi_rdata),
    .axi_rresp        (axi_rresp),
    .scan_en          (1'b0),
    .test_mode        (1'b0),
    .scan_in          (16'd0),
    .scan_out         (scan_out)
  );

  // ==========================================================================
  // Clocks
  // ==========================================================================
  // clk_reg toggles at every rising edge of clk_core, in the same step.
  int core_edges = 0;
  int reg_edges  = 0;

  initial begin
    forever begin
      #(PERIOD / 2);
      clk_reg  = ~clk_reg;
      clk_core = 1'b1;
      core_edges++;
      if (clk_reg)
        reg_edges++;
      #(PERIOD / 2);
      clk_core = 1'b0;
    end
  end

  // ==========================================================================
  // Case
  // ==========================================================================
  logic [31:0]  counts       [16];
  logic [127:0] descriptors  [1024];
  logic [31:0]  requests     [1024];
  logic [63:0]  words        [65536];
  string        folder;

  initial begin
    if (!$value$plusargs("case=%s", folder))
      folder = "tests/cases/small";
    $readmemh({folder, "/counts.hex"}, counts);
    $readmemh({folder, "/desc.hex"}, descriptors);
    $readmemh({folder, "/req.hex"}, requests);
    $readmemh({folder, "/din.hex"}, words);
  end

  // ==========================================================================
  // Reset
  // ==========================================================================
  // Both pins are low from the start with every input driven, and rise
  // between edges.
  initial begin
    rst_core_n = 1'b0;
    rst_reg_n  = 1'b0;
    repeat (RESET_CYCLES) @(negedge clk_core);
    rst_core_n = 1'b1;
    rst_reg_n  = 1'b1;
  end

  // ==========================================================================
  // Upstream, descriptors and stream sinks
  // ==========================================================================
  // Inputs change in the middle of a core cycle, and handshakes are taken
  // just ahead of the rising edge that completes them.
  int request_index = 0;
  int word_index    = 0;
  int desc_index    = 0;
  int owed_users [$];
  int owed_words [$];
  int stream_words [4] = '{0, 0, 0, 0};

  initial begin
    din_req_ready = 1'b1;
    din_valid     = 1'b0;
    din_data      = 64'd0;
    din_user      = 4'd0;
    desc_valid    = 1'b0;
    desc_data     = 128'd0;
    stream_ready  = 4'b1111;
    llr_in        = 256'd0;

    forever begin
      @(negedge clk_core);
      din_valid  = owed_words.size() > 0;
      din_user   = owed_users.size() > 0 ? owed_users[0][3:0] : 4'd0;
      din_data   = words[word_index];
      desc_valid = desc_index < int'(counts[0]);
      desc_data  = descriptors[desc_index];
      llr_in     = {$urandom, $urandom, $urandom, $urandom, $urandom, $urandom, $urandom, $urandom};

      #(PERIOD * 0.4);
      if (din_req_valid === 1'b1 && din_req_ready) begin
        owed_users.push_back(int'(din_req_user));
        owed_words.push_back(int'(requests[request_index][7:0]));
        request_index++;
      end
      if (din_valid && din_ready === 1'b1) begin
        word_index++;
        owed_words[0]--;
        if (owed_words[0] == 0) begin
          void'(owed_users.pop_front());
          void'(owed_words.pop_front());
        end
      end
      if (desc_valid && desc_ready === 1'b1)
        desc_index++;
      for (int s = 0; s < 4; s++)
        if (stream_valid[s] === 1'b1 && stream_ready[s])
          stream_words[s]++;
    end
  end

  function automatic logic case_done();
    for (int s = 0; s < 4; s++)
      if (stream_words[s] < int'(counts[3 + s]))
        return 1'b0;
    return 1'b1;
  endfunction

  // ==========================================================================
  // AXI4-Lite master
  // ==========================================================================
  logic [31:0] read_data;

  initial begin
    axi_awvalid = 1'b0;
    axi_awaddr  = 8'd0;
    axi_wvalid  = 1'b0;
    axi_wdata   = 32'd0;
    axi_wstrb   = 4'd0;
    axi_bready  = 1'b1;
    axi_arvalid = 1'b0;
    axi_araddr  = 8'd0;
    axi_rready  = 1'b1;
  end

  // Waits until just ahead of the next rising edge of clk_reg
  task automatic before_reg_edge();
    @(negedge clk_core iff clk_reg === 1'b0);
    #(PERIOD * 0.4);
  endtask

  task automatic axi_write(input logic [7:0] address, input logic [31:0] data);
    axi_awvalid = 1'b1;
    axi_awaddr  = address;
    axi_wvalid  = 1'b1;
    axi_wdata   = data;
    axi_wstrb   = 4'hF;
    do
      before_reg_edge();
    while (!(axi_awready === 1'b1 && axi_wready === 1'b1) && core_edges < CYCLE_LIMIT);
    #(PERIOD * 0.2);
    axi_awvalid = 1'b0;
    axi_wvalid  = 1'b0;
    do
      before_reg_edge();
    while (axi_bvalid !== 1'b1 && core_edges < CYCLE_LIMIT);
    #(PERIOD * 0.2);
  endtask

  task automatic axi_read(input logic [7:0] address);
    axi_arvalid = 1'b1;
    axi_araddr  = address;
    do
      before_reg_edge();
    while (axi_arready !== 1'b1 && core_edges < CYCLE_LIMIT);
    #(PERIOD * 0.2);
    axi_arvalid = 1'b0;
    do
      before_reg_edge();
    while (axi_rvalid !== 1'b1 && core_edges < CYCLE_LIMIT);
    read_data = axi_rdata;
    #(PERIOD * 0.2);
  endtask

  // ==========================================================================
  // Unknown control outputs
  // ==========================================================================
  // Judged in the middle of each core cycle from the third edge of each
  // domain on, by which its reset has acted. Payloads are judged while
  // their valid is high.
  int unknowns = 0;

  task automatic judge(input string name, input logic [31:0] value);
    if (^value === 1'bx) begin
      unknowns++;
      if (unknowns <= REPORT_LIMIT)
        $display("XCHECK unknown %s = %b at core cycle %0d", name, value, core_edges);
    end
  endtask

  always @(negedge clk_core) begin
    if (core_edges >= ACTED_EDGE) begin
      judge("din_req_valid", din_req_valid);
      judge("din_ready", din_ready);
      judge("desc_ready", desc_ready);
      for (int s = 0; s < 4; s++)
        judge($sformatf("stream%0d_valid", s), stream_valid[s]);
      if (din_req_valid === 1'b1) begin
        judge("din_req_user", din_req_user);
        judge("din_req_codeword", din_req_codeword);
      end
    end
    if (reg_edges >= ACTED_EDGE) begin
      judge("axi_awready", axi_awready);
      judge("axi_wready", axi_wready);
      judge("axi_bvalid", axi_bvalid);
      judge("axi_arready", axi_arready);
      judge("axi_rvalid", axi_rvalid);
      if (axi_bvalid === 1'b1)
        judge("axi_bresp", axi_bresp);
      if (axi_rvalid === 1'b1) begin
        judge("axi_rresp", axi_rresp);
        judge($sformatf("axi_rdata of address %h", axi_araddr), axi_rdata);
      end
    end
  end

  // ==========================================================================
  // Run
  // ==========================================================================
  // The registers are polled through the case, and the counters must show
  // it complete at the end.
  initial begin
    wait (rst_reg_n);
    axi_read(ADDR_ID);
    axi_write(ADDR_CTRL, 32'h1);

    while (!case_done() && core_edges < CYCLE_LIMIT) begin
      axi_read(ADDR_STATUS);
      axi_read(ADDR_PPDU_COUNT);
      axi_read(ADDR_SYMBOL_COUNT);
      axi_read(ADDR_ERROR);
      axi_read(ADDR_CTRL);
      repeat (POLL_INTERVAL) @(posedge clk_reg);
      #(PERIOD * 0.2);
    end
    repeat (16) @(posedge clk_reg);
    #(PERIOD * 0.2);

    axi_read(ADDR_SYMBOL_COUNT);
    if (read_data !== counts[7]) begin
      unknowns++;
      $display("XCHECK SYMBOL_COUNT reads %h after the case, expected %0d", read_data, counts[7]);
    end
    axi_read(ADDR_PPDU_COUNT);
    if (read_data !== counts[8]) begin
      unknowns++;
      $display("XCHECK PPDU_COUNT reads %h after the case, expected %0d", read_data, counts[8]);
    end
    axi_read(ADDR_STATUS);
    axi_read(ADDR_ERROR);

    $display("XCHECK %0d core cycles, %0d requests, %0d information words, %0d descriptors",
             core_edges, request_index, word_index, desc_index);
    if (!case_done())
      $display("XCHECK the case did not complete within %0d core cycles", CYCLE_LIMIT);
    if (unknowns == 0 && case_done()) begin
      $display("XCHECK PASS");
    end else begin
      $display("XCHECK FAIL: %0d unknown or wrong values", unknowns);
      $error("unknown control outputs after reset");
    end
    $finish;
  end

endmodule
