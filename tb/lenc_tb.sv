// ============================================================================
// lenc_tb.sv : self-checking top-level testbench of lenc
// ============================================================================

module lenc_tb;

  // ==========================================================================
  // Limits
  // ==========================================================================

  localparam int WORDS_PER_SYMBOL   = 980;
  localparam int MAX_DESCRIPTORS    = 1024;
  localparam int MAX_REQUESTS       = 16384;
  localparam int MAX_DIN_WORDS      = 65536;
  localparam int MAX_STREAM_WORDS   = 32768;
  localparam int MAX_SYMBOLS        = 1024;
  localparam int MAX_PPDUS          = 64;
  localparam int MAX_FAILURES       = 20;

  localparam int RELEASE_EDGE       = 3;
  localparam int DESC_READY_RISE    = 1;
  localparam int SYMBOL_BUDGET      = 13440;
  localparam int EVENT_WINDOW       = 32;
  localparam int ENABLE_WINDOW      = 12;
  localparam int STALL_LIMIT        = 60000;
  localparam int AXI_LIMIT          = 2000;
  localparam int ERROR_LIMIT        = 3000;
  localparam int HOLD_CYCLES        = 6000;
  localparam int SUSTAINED_PERMILLE = 990;
  localparam int READ_CYCLES        = 3920;
  localparam int READ_OUT_SLACK     = 20;
  localparam int PACE_SKIP          = 8;
  localparam int PACE_SLACK         = 12;

  // A reader may have fetched the last tones of a symbol from its bank while
  // they still wait at a stream output that is not ready: 16 tones of read-ahead
  // and the output stage, so up to 8 words of symbol t can be outstanding when
  // another stream starts symbol t + 2.
  localparam int READ_AHEAD_WORDS   = 8;

  localparam logic [31:0] ID_VALUE  = 32'h4C45_4E43;

  localparam logic [7:0] ADDR_ID           = 8'h00;
  localparam logic [7:0] ADDR_CTRL         = 8'h04;
  localparam logic [7:0] ADDR_STATUS       = 8'h08;
  localparam logic [7:0] ADDR_ERROR        = 8'h0C;
  localparam logic [7:0] ADDR_PPDU_COUNT   = 8'h10;
  localparam logic [7:0] ADDR_SYMBOL_COUNT = 8'h14;
  localparam logic [7:0] ADDR_COMMAND      = 8'h18;

  // ==========================================================================
  // Design under test
  // ==========================================================================

  logic         clk_core          = 1'b0;
  logic         clk_reg           = 1'b0;
  logic         rst_core_n        = 1'b1;
  logic         rst_reg_n         = 1'b1;

  wire          din_req_valid;
  logic         din_req_ready     = 1'b0;
  wire  [3:0]   din_req_user;
  wire  [14:0]  din_req_codeword;
  logic         din_valid         = 1'b0;
  wire          din_ready;
  logic [63:0]  din_data          = '0;
  logic [3:0]   din_user          = '0;

  logic         desc_valid        = 1'b0;
  wire          desc_ready;
  logic [127:0] desc_data         = '0;

  wire  [3:0]   stream_valid;
  logic [3:0]   stream_ready      = '0;
  wire  [63:0]  stream0_data;
  wire  [63:0]  stream1_data;
  wire  [63:0]  stream2_data;
  wire  [63:0]  stream3_data;

  logic [255:0] llr_in            = '0;
  wire  [255:0] llr_out;

  logic         axi_awvalid       = 1'b0;
  wire          axi_awready;
  logic [7:0]   axi_awaddr        = '0;
  logic         axi_wvalid        = 1'b0;
  wire          axi_wready;
  logic [31:0]  axi_wdata         = '0;
  logic [3:0]   axi_wstrb         = '0;
  wire          axi_bvalid;
  logic         axi_bready        = 1'b0;
  wire  [1:0]   axi_bresp;
  logic         axi_arvalid       = 1'b0;
  wire          axi_arready;
  logic [7:0]   axi_araddr        = '0;
  wire          axi_rvalid;
  logic         axi_rready        = 1'b0;
  wire  [31:0]  axi_rdata;
  wire  [1:0]   axi_rresp;

  logic         scan_en           = 1'b0;
  logic         test_mode         = 1'b0;
  logic [15:0]  scan_in           = '0;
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
    .stream0_data     (stream0_data),
    .stream1_valid    (stream_valid[1]),
    .stream1_ready    (stream_ready[1]),
    .stream1_data     (stream1_data),
    .stream2_valid    (stream_valid[2]),
    .stream2_ready    (stream_ready[2]),
    .stream2_data     (stream2_data),
    .stream3_valid    (stream_valid[3]),
    .stream3_ready    (stream_ready[3]),
    .stream3_data     (stream3_data),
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
    .scan_en          (scan_en),
    .test_mode        (test_mode),
    .scan_in          (scan_in),
    .scan_out         (scan_out)
  );

  function automatic logic [63:0] stream_data(int stream);
    case (stream)
      0:       return stream0_data;
      1:       return stream1_data;
      2:       return stream2_data;
      default: return stream3_data;
    endcase
  endfunction

  // ==========================================================================
  // Clocks
  // ==========================================================================

  // clk_reg toggles at every rising edge of clk_core, so it rises at the odd
  // core edges. Both change in the same step, which keeps the crossing free
  // of simulation races.
  real    period_ns  = 1.0;
  longint core_cycle = 0;

  initial begin : clock_generator
    if (!$value$plusargs("period_ns=%f", period_ns))
      period_ns = 1.0;
    forever begin
      #(period_ns / 2.0);
      core_cycle = core_cycle + 1;
      clk_reg    = ~clk_reg;
      clk_core   = 1'b1;
      #(period_ns / 2.0);
      clk_core   = 1'b0;
    end
  end

  // ==========================================================================
  // Random numbers
  // ==========================================================================

  localparam int SOURCE_DIN      = 0;
  localparam int SOURCE_REQUEST  = 1;
  localparam int SOURCE_DESC     = 2;
  localparam int SOURCE_STREAM   = 3;
  localparam int SOURCE_AXI      = 7;
  localparam int SOURCE_LLR      = 8;
  localparam int SOURCE_WRITE    = 9;
  localparam int RANDOM_SOURCES  = 10;

  longint unsigned random_state [RANDOM_SOURCES];

  function automatic void seed_random(int seed);
    for (int i = 0; i < RANDOM_SOURCES; i++)
      random_state[i] = 64'h9E37_79B9_7F4A_7C15 * longint'(seed * 64 + i + 1);
  endfunction

  function automatic logic [31:0] random32(int source);
    longint unsigned x;
    x = random_state[source];
    x = x ^ (x << 13);
    x = x ^ (x >> 7);
    x = x ^ (x << 17);
    random_state[source] = x;
    return x[63:32];
  endfunction

  function automatic bit chance(int source, int percent);
    return int'(random32(source) % 100) < percent;
  endfunction

  function automatic int random_range(int source, int low, int high);
    return low + int'(random32(source) % (high - low + 1));
  endfunction

  // ==========================================================================
  // Failures and end of run
  // ==========================================================================

  string test_name = "workload";
  int    failures  = 0;

  function automatic void fail(string message);
    failures++;
    if (failures <= MAX_FAILURES)
      $display("BENCH FAIL %s cycle %0d: %s", test_name, core_cycle, message);
  endfunction

  function automatic void finish_run();
    if (failures == 0) begin
      $display("BENCH INFO %s ended at cycle %0d", test_name, core_cycle);
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL %s: %0d failures", test_name, failures);
    end
    $finish;
  endfunction

  // ==========================================================================
  // Case data
  // ==========================================================================

  logic [127:0] desc_memory     [MAX_DESCRIPTORS];
  logic [31:0]  request_memory  [MAX_REQUESTS];
  logic [63:0]  din_memory      [MAX_DIN_WORDS];
  logic [63:0]  stream0_memory  [MAX_STREAM_WORDS];
  logic [63:0]  stream1_memory  [MAX_STREAM_WORDS];
  logic [63:0]  stream2_memory  [MAX_STREAM_WORDS];
  logic [63:0]  stream3_memory  [MAX_STREAM_WORDS];
  logic [63:0]  symbol_memory   [MAX_SYMBOLS];
  logic [31:0]  count_memory    [16];

  string      case_name;
  int         descriptors_total   = 0;
  int         requests_total      = 0;
  int         din_total           = 0;
  int         stream_total        [4] = '{0, 0, 0, 0};
  int         symbols_total       = 0;
  int         ppdus_total         = 0;

  int         symbol_ppdu         [MAX_SYMBOLS];
  logic [3:0] symbol_mask         [MAX_SYMBOLS];
  int         symbol_bits         [MAX_SYMBOLS];
  int         symbol_requests     [MAX_SYMBOLS];
  int         symbol_first_request[MAX_SYMBOLS];
  int         symbol_position     [MAX_SYMBOLS][4];
  int         stream_symbols      [4][MAX_SYMBOLS];
  int         stream_symbol_total [4];
  int         ppdu_first_symbol   [MAX_PPDUS];
  int         ppdu_last_symbol    [MAX_PPDUS];
  int         ppdu_users          [MAX_PPDUS];
  int         ppdu_first_desc     [MAX_PPDUS];

  function automatic logic [63:0] expected_word(int stream, int index);
    case (stream)
      0:       return stream0_memory[index];
      1:       return stream1_memory[index];
      2:       return stream2_memory[index];
      default: return stream3_memory[index];
    endcase
  endfunction

  function automatic void load_case(string name);
    string folder;
    int    ppdu;
    int    users;
    int    words;
    int    position;

    case_name = name;
    folder    = {"tests/cases/", name, "/"};

    // counts
    for (int i = 0; i < 16; i++)
      count_memory[i] = 32'hFFFF_FFFF;
    $readmemh({folder, "counts.hex"}, count_memory);
    for (int i = 0; i < 9; i++)
      if (count_memory[i] == 32'hFFFF_FFFF)
        fail($sformatf("case %s: counts.hex holds fewer than 9 counts", name));
    descriptors_total = count_memory[0];
    requests_total    = count_memory[1];
    din_total         = count_memory[2];
    for (int s = 0; s < 4; s++)
      stream_total[s] = count_memory[3 + s];
    symbols_total     = count_memory[7];
    ppdus_total       = count_memory[8];

    if (descriptors_total > MAX_DESCRIPTORS || requests_total > MAX_REQUESTS || din_total > MAX_DIN_WORDS
        || symbols_total > MAX_SYMBOLS || ppdus_total > MAX_PPDUS || stream_total[0] > MAX_STREAM_WORDS
        || stream_total[1] > MAX_STREAM_WORDS || stream_total[2] > MAX_STREAM_WORDS
        || stream_total[3] > MAX_STREAM_WORDS) begin
      fail($sformatf("case %s exceeds the bench's memories", name));
      descriptors_total = 0;
      return;
    end

    // expected data
    $readmemh({folder, "desc.hex"},    desc_memory);
    $readmemh({folder, "req.hex"},     request_memory);
    $readmemh({folder, "din.hex"},     din_memory);
    $readmemh({folder, "stream0.hex"}, stream0_memory);
    $readmemh({folder, "stream1.hex"}, stream1_memory);
    $readmemh({folder, "stream2.hex"}, stream2_memory);
    $readmemh({folder, "stream3.hex"}, stream3_memory);
    $readmemh({folder, "symbols.hex"}, symbol_memory);

    // symbols by PPDU and stream
    for (int s = 0; s < 4; s++)
      stream_symbol_total[s] = 0;
    for (int p = 0; p < MAX_PPDUS; p++) begin
      ppdu_first_symbol[p] = -1;
      ppdu_last_symbol[p]  = -1;
    end
    for (int j = 0; j < symbols_total; j++) begin
      symbol_ppdu[j] = int'(symbol_memory[j][63:48]);
      symbol_mask[j] = symbol_memory[j][47:44];
      symbol_bits[j] = int'(symbol_memory[j][31:0]);
      symbol_requests[j]      = int'(symbol_memory[j][43:32]);
      symbol_first_request[j] = j == 0 ? 0 : symbol_first_request[j - 1] + symbol_requests[j - 1];
      if (symbol_ppdu[j] >= ppdus_total || (j > 0 && symbol_ppdu[j] != symbol_ppdu[j - 1]
          && symbol_ppdu[j] != symbol_ppdu[j - 1] + 1) || (j == 0 && symbol_ppdu[j] != 0))
        fail($sformatf("case %s: symbol %0d has PPDU %0d out of order", name, j, symbol_ppdu[j]));
      if (symbol_mask[j] == 4'b0000)
        fail($sformatf("case %s: symbol %0d uses no stream", name, j));
      if (ppdu_first_symbol[symbol_ppdu[j]] < 0)
        ppdu_first_symbol[symbol_ppdu[j]] = j;
      ppdu_last_symbol[symbol_ppdu[j]] = j;
      for (int s = 0; s < 4; s++) begin
        symbol_position[j][s] = -1;
        if (symbol_mask[j][s]) begin
          position                      = stream_symbol_total[s];
          symbol_position[j][s]         = position;
          stream_symbols[s][position]   = j;
          stream_symbol_total[s]        = position + 1;
        end
      end
    end
    for (int s = 0; s < 4; s++)
      if (stream_symbol_total[s] * WORDS_PER_SYMBOL != stream_total[s])
        fail($sformatf("case %s: stream %0d holds %0d words for %0d symbols", name, s,
                       stream_total[s], stream_symbol_total[s]));

    // descriptors by PPDU
    ppdu  = 0;
    users = 0;
    for (int i = 0; i < descriptors_total; i++) begin
      if (users == 0 && ppdu < MAX_PPDUS)
        ppdu_first_desc[ppdu] = i;
      users++;
      if (desc_memory[i][4]) begin
        if (ppdu < MAX_PPDUS)
          ppdu_users[ppdu] = users;
        ppdu++;
        users = 0;
      end
    end
    if (ppdu != ppdus_total || users != 0)
      fail($sformatf("case %s: %0d closing descriptors for %0d PPDUs", name, ppdu, ppdus_total));
    for (int p = 0; p < ppdus_total; p++)
      if (ppdu_first_symbol[p] < 0)
        fail($sformatf("case %s: PPDU %0d has no symbol", name, p));

    // requests against information words
    words = 0;
    for (int i = 0; i < requests_total; i++) begin
      if (request_memory[i][7:0] == 8'd0)
        fail($sformatf("case %s: request %0d has no words", name, i));
      words += int'(request_memory[i][7:0]);
    end
    if (words != din_total)
      fail($sformatf("case %s: requests take %0d words, din.hex holds %0d", name, words, din_total));
    if (symbols_total > 0 && symbol_first_request[symbols_total - 1] + symbol_requests[symbols_total - 1]
                             != requests_total)
      fail($sformatf("case %s: symbols.hex counts other requests than req.hex's %0d", name, requests_total));

    $display("BENCH INFO case %s: %0d PPDUs, %0d symbols, %0d descriptors, %0d requests, %0d din words",
             name, ppdus_total, symbols_total, descriptors_total, requests_total, din_total);
  endfunction

  // ==========================================================================
  // Run state
  // ==========================================================================

  // upstream
  int           request_index;
  int           din_index;
  int           din_left;
  logic [3:0]   din_request_user;
  int           pending_user          [$];
  int           pending_words         [$];
  bit           din_word_bad          = 1'b0;
  bit           inject_user_error     = 1'b0;
  int           user_errors_sent      = 0;
  longint       last_user_error_cycle = 0;
  int           din_gap_percent       = 0;
  int           request_ready_percent = 100;

  // descriptors
  logic [127:0] desc_queue            [$];
  bit           desc_queue_bad        [$];
  int           desc_gap_percent      = 0;
  int           descriptors_accepted;
  longint       last_desc_accept_cycle       = 0;
  longint       first_desc_after_reset_cycle = -1;
  int           bad_ppdus_closed;

  // PPDUs and symbols
  bit           in_flight;
  longint       in_flight_end_cycle   = 0;
  int           ppdu_current;
  int           ppdus_started;
  int           ppdus_done;
  int           symbols_done;
  logic [3:0]   symbol_done           [MAX_SYMBOLS];
  longint       symbol_start          [MAX_SYMBOLS];
  longint       symbol_end            [MAX_SYMBOLS];
  longint       request_cycle         [MAX_REQUESTS];
  longint       word_first_cycle      [MAX_SYMBOLS][4];
  longint       word_last_cycle       [MAX_SYMBOLS][4];

  // streams
  int           stream_index          [4];
  int           stream_ready_percent  [4] = '{100, 100, 100, 100};
  int           stall_percent         = 0;
  int           stall_min             = 0;
  int           stall_max             = 0;
  int           stall_left            [4];
  int           hold_index            [4] = '{-1, -1, -1, -1};

  // events since the last core reset, by core cycle
  longint       symbol_events         [$];
  longint       ppdu_events           [$];
  longint       clear_cycles          [$];

  // progress
  bit           work_active           = 1'b0;
  longint       last_progress_cycle   = 0;
  longint       watchdog_limit        = 2_000_000;

  // register model for desc_ready
  bit           ctrl_enable           = 1'b1;
  longint       desc_ready_free_after = 0;

  function automatic void reset_case_progress();
    request_index          = 0;
    din_index              = 0;
    din_left               = 0;
    pending_user.delete();
    pending_words.delete();
    inject_user_error      = 1'b0;
    desc_queue.delete();
    desc_queue_bad.delete();
    descriptors_accepted   = 0;
    bad_ppdus_closed       = 0;
    in_flight              = 1'b0;
    ppdu_current           = -1;
    ppdus_started          = 0;
    ppdus_done             = 0;
    symbols_done           = 0;
    for (int j = 0; j < MAX_SYMBOLS; j++) begin
      symbol_done[j]  = 4'b0000;
      symbol_start[j] = -1;
      symbol_end[j]   = -1;
      for (int s = 0; s < 4; s++) begin
        word_first_cycle[j][s] = -1;
        word_last_cycle[j][s]  = -1;
      end
    end
    for (int s = 0; s < 4; s++) begin
      stream_index[s] = 0;
      stall_left[s]   = 0;
      hold_index[s]   = -1;
    end
  endfunction

  function automatic void reset_run_state();
    reset_case_progress();
    symbol_events.delete();
    ppdu_events.delete();
    clear_cycles.delete();
  endfunction

  function automatic bit case_finished();
    return ppdus_done == ppdus_total && request_index == requests_total && din_index == din_total
           && stream_index[0] == stream_total[0] && stream_index[1] == stream_total[1]
           && stream_index[2] == stream_total[2] && stream_index[3] == stream_total[3];
  endfunction

  function automatic string progress();
    return $sformatf("requests %0d/%0d, din words %0d/%0d, stream words %0d/%0d %0d/%0d %0d/%0d %0d/%0d, symbols %0d/%0d, PPDUs %0d/%0d",
                     request_index, requests_total, din_index, din_total,
                     stream_index[0], stream_total[0], stream_index[1], stream_total[1],
                     stream_index[2], stream_total[2], stream_index[3], stream_total[3],
                     symbols_done, symbols_total, ppdus_done, ppdus_total);
  endfunction

  // ==========================================================================
  // Core domain: reset tracking
  // ==========================================================================

  // A domain is in reset from the third rising edge of its clock after its pin
  // falls until the third rising edge after the pin rises, which is the first
  // edge out of reset.
  int     core_low_edges         = 0;
  int     core_high_edges        = 0;
  bit     core_in_reset          = 1'b0;
  bit     core_checking          = 1'b0;
  longint core_reset_entry_cycle = 0;
  longint core_reset_exit_cycle  = 0;

  int     reg_low_edges          = 0;
  int     reg_high_edges         = 0;
  bit     reg_in_reset           = 1'b0;
  bit     reg_checking           = 1'b0;
  longint reg_reset_exit_cycle   = 0;

  // ==========================================================================
  // Core domain: monitors, upstream, descriptor driver and stream sinks
  // ==========================================================================

  bit           previous_request_pending = 1'b0;
  logic [18:0]  previous_request         = '0;
  bit   [3:0]   previous_stream_pending  = '0;
  logic [63:0]  previous_stream_word     [4];
  logic [255:0] llr_sampled_1            = '0;
  logic [255:0] llr_sampled_2            = '0;
  int           llr_edges                = 0;

  always @(posedge clk_core) begin : core_domain
    bit           was_in_reset;
    bit           reset_entry;
    bit           reset_exit;
    bit           request_fire;
    bit           din_fire;
    bit           desc_fire;
    bit   [3:0]   stream_fire;
    bit           expected_desc_ready;
    logic [31:0]  request_expected;
    logic [63:0]  word;
    int           index;
    int           symbol;
    int           offset;
    int           older;
    logic [255:0] llr_next;

    // reset state at this edge
    was_in_reset = core_in_reset;
    if (!rst_core_n) begin
      core_low_edges++;
      core_high_edges = 0;
      core_in_reset   = was_in_reset || core_low_edges >= 3;
    end else begin
      core_high_edges++;
      core_low_edges  = 0;
      core_in_reset   = was_in_reset && core_high_edges < RELEASE_EDGE;
    end
    reset_entry = core_in_reset && !was_in_reset;
    reset_exit  = !core_in_reset && was_in_reset;
    if (reset_entry) begin
      core_checking          = 1'b1;
      core_reset_entry_cycle = core_cycle;
    end
    if (reset_exit) begin
      core_reset_exit_cycle        = core_cycle;
      first_desc_after_reset_cycle = -1;
    end

    // pass-through, exactly two cycles, no reset
    if (llr_edges >= 2 && llr_out !== llr_sampled_2)
      fail($sformatf("llr_out %h, expected llr_in of two cycles before %h", llr_out, llr_sampled_2));
    llr_sampled_2 = llr_sampled_1;
    llr_sampled_1 = llr_in;
    llr_edges++;
    for (int i = 0; i < 8; i++)
      llr_next[32 * i +: 32] = random32(SOURCE_LLR);
    llr_in <= llr_next;

    // transfers at this edge
    request_fire = core_checking && din_req_valid === 1'b1 && din_req_ready;
    din_fire     = core_checking && din_valid && din_ready === 1'b1;
    desc_fire    = core_checking && desc_valid && desc_ready === 1'b1;
    for (int s = 0; s < 4; s++)
      stream_fire[s] = core_checking && stream_valid[s] === 1'b1 && stream_ready[s];

    // ports closed in reset, known outside it
    if (core_checking && core_in_reset) begin
      if (din_req_valid !== 1'b0 || din_ready !== 1'b0 || desc_ready !== 1'b0 || stream_valid !== 4'b0000)
        fail($sformatf("core in reset (pin fell, entry at cycle %0d) but din_req_valid %b din_ready %b desc_ready %b stream_valid %b",
                       core_reset_entry_cycle, din_req_valid, din_ready, desc_ready, stream_valid));
    end
    if (core_checking && !core_in_reset) begin
      if ($isunknown({din_req_valid, din_ready, desc_ready, stream_valid}))
        fail($sformatf("unknown handshake output: din_req_valid %b din_ready %b desc_ready %b stream_valid %b",
                       din_req_valid, din_ready, desc_ready, stream_valid));
    end

    // request held stable until taken
    if (core_checking && !core_in_reset && previous_request_pending
        && (din_req_valid !== 1'b1 || {din_req_user, din_req_codeword} !== previous_request))
      fail($sformatf("din_req dropped or changed before din_req_ready: was user %0d codeword %0d, now valid %b user %0d codeword %0d",
                     previous_request[18:15], previous_request[14:0], din_req_valid, din_req_user, din_req_codeword));
    if (core_checking && !core_in_reset && din_req_valid === 1'b1 && !in_flight)
      fail($sformatf("din_req_valid with no PPDU in flight (user %0d codeword %0d)", din_req_user, din_req_codeword));

    // stream words held stable until taken
    for (int s = 0; s < 4; s++)
      if (core_checking && !core_in_reset && previous_stream_pending[s]
          && (stream_valid[s] !== 1'b1 || stream_data(s) !== previous_stream_word[s]))
        fail($sformatf("stream %0d word dropped or changed before ready: was %h, now valid %b data %h",
                       s, previous_stream_word[s], stream_valid[s], stream_data(s)));

    // desc_ready: low while a PPDU is in flight, high otherwise when enabled
    if (core_checking && !core_in_reset && core_cycle > desc_ready_free_after) begin
      expected_desc_ready = ctrl_enable && !in_flight && core_cycle >= in_flight_end_cycle + DESC_READY_RISE;
      if (desc_ready !== expected_desc_ready)
        fail($sformatf("desc_ready %b, expected %b (CTRL.ENABLE %b, PPDU in flight %b, last descriptor taken at cycle %0d, last PPDU ended at cycle %0d)",
                       desc_ready, expected_desc_ready, ctrl_enable, in_flight, last_desc_accept_cycle,
                       in_flight_end_cycle));
    end

    // requests
    if (request_fire) begin
      last_progress_cycle = core_cycle;
      if (request_index >= requests_total) begin
        fail($sformatf("request beyond the case: user %0d codeword %0d", din_req_user, din_req_codeword));
      end else begin
        request_expected = request_memory[request_index];
        if (din_req_user !== request_expected[31:28] || din_req_codeword !== request_expected[22:8])
          fail($sformatf("request %0d: expected user %0d codeword %0d, seen user %0d codeword %0d",
                         request_index, request_expected[31:28], request_expected[22:8],
                         din_req_user, din_req_codeword));
        request_cycle[request_index] = core_cycle;
        pending_user.push_back(int'(request_expected[31:28]));
        pending_words.push_back(int'(request_expected[7:0]));
        request_index++;
      end
    end

    // information words
    if (din_fire) begin
      last_progress_cycle = core_cycle;
      if (din_word_bad) begin
        user_errors_sent++;
        last_user_error_cycle = core_cycle;
        din_word_bad          = 1'b0;
      end
      din_index++;
      din_left--;
    end

    // descriptors
    if (desc_fire) begin
      last_progress_cycle = core_cycle;
      if (desc_queue.size() == 0) begin
        fail("descriptor accepted with none queued");
      end else begin
        descriptors_accepted++;
        last_desc_accept_cycle = core_cycle;
        if (first_desc_after_reset_cycle < 0)
          first_desc_after_reset_cycle = core_cycle;
        if (desc_queue[0][4]) begin
          if (desc_queue_bad[0]) begin
            bad_ppdus_closed++;
          end else if (in_flight) begin
            fail("descriptor closing a PPDU accepted while another PPDU is in flight");
          end else begin
            in_flight    = 1'b1;
            ppdu_current = ppdus_started;
            ppdus_started++;
            if (ppdus_started > ppdus_total)
              fail("more PPDUs started than the case holds");
          end
        end
        void'(desc_queue.pop_front());
        void'(desc_queue_bad.pop_front());
      end
    end

    // stream words: data, owner PPDU and bank-half order
    for (int s = 0; s < 4; s++) begin
      if (stream_fire[s]) begin
        index = stream_index[s];
        word  = stream_data(s);
        if (index >= stream_total[s]) begin
          fail($sformatf("stream %0d word %0d beyond the case's %0d words: %h", s, index, stream_total[s], word));
        end else begin
          symbol = stream_symbols[s][index / WORDS_PER_SYMBOL];
          offset = index % WORDS_PER_SYMBOL;
          if (word !== expected_word(s, index))
            fail($sformatf("stream %0d word %0d (symbol %0d word %0d): expected %h, seen %h",
                           s, index, symbol, offset, expected_word(s, index), word));
          if (!in_flight || symbol_ppdu[symbol] != ppdu_current)
            fail($sformatf("stream %0d word of symbol %0d (PPDU %0d) while PPDU %0d is %s",
                           s, symbol, symbol_ppdu[symbol], ppdu_current, in_flight ? "in flight" : "done"));
          older = symbol - 2;
          if (older >= 0 && symbol_ppdu[older] == symbol_ppdu[symbol])
            for (int t = 0; t < 4; t++)
              if (symbol_mask[older][t] && stream_index[t] < symbol_position[older][t] * WORDS_PER_SYMBOL
                                                            + WORDS_PER_SYMBOL - READ_AHEAD_WORDS)
                fail($sformatf("stream %0d starts symbol %0d while stream %0d still holds %0d words of symbol %0d",
                               s, symbol, t, (symbol_position[older][t] + 1) * WORDS_PER_SYMBOL - stream_index[t],
                               older));
        end
      end
    end
    for (int s = 0; s < 4; s++) begin
      if (stream_fire[s]) begin
        last_progress_cycle = core_cycle;
        index = stream_index[s];
        if (index < stream_total[s]) begin
          symbol = stream_symbols[s][index / WORDS_PER_SYMBOL];
          offset = index % WORDS_PER_SYMBOL;
          if (offset == 0 && symbol_start[symbol] < 0)
            symbol_start[symbol] = core_cycle;
          if (offset == 0)
            word_first_cycle[symbol][s] = core_cycle;
          if (offset == WORDS_PER_SYMBOL - 1) begin
            word_last_cycle[symbol][s] = core_cycle;
            symbol_done[symbol][s]     = 1'b1;
            if (symbol_done[symbol] == symbol_mask[symbol]) begin
              if (symbol != symbols_done)
                fail($sformatf("symbol %0d completed before symbol %0d", symbol, symbols_done));
              symbols_done++;
              symbol_end[symbol] = core_cycle;
              symbol_events.push_back(core_cycle);
              if (symbol == ppdu_last_symbol[symbol_ppdu[symbol]]) begin
                ppdus_done++;
                ppdu_events.push_back(core_cycle);
                in_flight           = 1'b0;
                in_flight_end_cycle = core_cycle;
              end
            end
          end
        end
        stream_index[s] = index + 1;
      end
    end

    // a core reset discards everything in flight
    if (reset_entry) begin
      reset_run_state();
      din_word_bad = 1'b0;
    end

    // stability state for the next edge
    previous_request_pending = core_checking && !core_in_reset && din_req_valid === 1'b1 && !request_fire;
    previous_request         = {din_req_user, din_req_codeword};
    for (int s = 0; s < 4; s++) begin
      previous_stream_pending[s] = core_checking && !core_in_reset && stream_valid[s] === 1'b1 && !stream_fire[s];
      previous_stream_word[s]    = stream_data(s);
    end

    // request ready
    din_req_ready <= core_in_reset || !core_checking ? 1'b1 : chance(SOURCE_REQUEST, request_ready_percent);

    // upstream words: a word is offered only after its request was taken
    if (core_in_reset || !core_checking) begin
      din_valid <= core_high_edges < 2;
    end else if (!(din_valid && !din_fire)) begin
      if (din_left <= 0 && pending_words.size() > 0) begin
        din_left         = pending_words.pop_front();
        din_request_user = 4'(pending_user.pop_front());
      end
      if (din_left > 0 && din_index < din_total && !chance(SOURCE_DIN, din_gap_percent)) begin
        din_valid <= 1'b1;
        din_data  <= din_memory[din_index];
        if (inject_user_error) begin
          din_user          <= din_request_user ^ 4'h1;
          din_word_bad      = 1'b1;
          inject_user_error = 1'b0;
        end else begin
          din_user     <= din_request_user;
          din_word_bad = 1'b0;
        end
      end else begin
        din_valid <= 1'b0;
      end
    end

    // descriptor driver
    if (!(desc_valid && !desc_fire) || reset_entry) begin
      if (desc_queue.size() > 0 && !chance(SOURCE_DESC, desc_gap_percent)) begin
        desc_valid <= 1'b1;
        desc_data  <= desc_queue[0];
      end else begin
        desc_valid <= 1'b0;
      end
    end

    // stream ready
    for (int s = 0; s < 4; s++) begin
      if (core_in_reset || !core_checking) begin
        stream_ready[s] <= 1'b1;
      end else if (hold_index[s] >= 0 && stream_index[s] == hold_index[s]) begin
        stream_ready[s] <= 1'b0;
      end else if (stall_left[s] > 0) begin
        stall_left[s]--;
        stream_ready[s] <= 1'b0;
      end else if (stall_percent > 0 && int'(random32(SOURCE_STREAM + s) % 10000) < stall_percent) begin
        stall_left[s]   = random_range(SOURCE_STREAM + s, stall_min, stall_max);
        stream_ready[s] <= 1'b0;
      end else begin
        stream_ready[s] <= chance(SOURCE_STREAM + s, stream_ready_percent[s]);
      end
    end

    // watchdogs
    if (work_active && core_cycle - last_progress_cycle > STALL_LIMIT) begin
      fail($sformatf("watchdog: no transfer for %0d cycles, %s", STALL_LIMIT, progress()));
      finish_run();
    end
    if (core_cycle > watchdog_limit) begin
      fail($sformatf("watchdog: run exceeds %0d cycles, %s", watchdog_limit, progress()));
      finish_run();
    end
    if (failures > MAX_FAILURES)
      finish_run();
  end

  // ==========================================================================
  // Register domain: AXI4-Lite master, write channel model and monitor
  // ==========================================================================

  // A write as the master presents it. Each beat is raised its delay in
  // clk_reg cycles after the master takes up the write.
  typedef struct {
    logic [7:0]  address;
    logic [31:0] data;
    logic [3:0]  strobe;
    int          address_delay;
    int          data_delay;
  } write_job;

  localparam int BEAT_WAITING  = 0;
  localparam int BEAT_VALID    = 1;
  localparam int BEAT_ACCEPTED = 2;

  // write master
  write_job    write_queue            [$];
  write_job    write_current;
  bit          write_active           = 1'b0;
  int          address_state          = BEAT_WAITING;
  int          data_state             = BEAT_WAITING;
  int          address_wait           = 0;
  int          data_wait              = 0;
  int          responses_awaited      = 0;
  int          writes_queued          = 0;
  int          writes_done            = 0;
  int          writes_aborted         = 0;
  int          write_gap_max          = 4;
  int          bready_percent         = 100;
  longint      write_start_cycle;
  longint      address_accept_cycle;
  longint      data_accept_cycle;
  longint      write_accept_cycle;
  longint      write_accept_cycles    [$];
  longint      response_cycles        [$];

  // read master
  bit          read_request           = 1'b0;
  logic [7:0]  read_request_address;
  int          read_request_delay     = 0;
  bit          read_waiting           = 1'b0;
  int          read_wait              = 0;
  bit          read_outstanding       = 1'b0;
  bit          read_aborted;
  int          reads_done             = 0;
  int          rready_percent         = 100;
  longint      read_accept_cycle;
  logic [31:0] read_result;

  // write channels as specified: held beats and the waiting response
  bit          model_address_held     = 1'b0;
  bit          model_data_held        = 1'b0;
  bit          model_response         = 1'b0;
  logic [7:0]  model_address;
  logic [31:0] model_data;
  logic [3:0]  model_strobe;

  // read data that the bench knows, fixed when the read is accepted
  bit          read_known             = 1'b0;
  logic [7:0]  read_known_address;
  logic [31:0] read_expected;

  longint      axi_idle_cycle         = 0;
  bit          previous_read_accept   = 1'b0;
  bit          previous_b_pending     = 1'b0;
  bit          previous_r_pending     = 1'b0;
  logic [1:0]  previous_bresp;
  logic [33:0] previous_read_response;

  always @(posedge clk_reg) begin : register_domain
    bit was_in_reset;
    bit reset_entry;
    bit aw_fire;
    bit w_fire;
    bit ar_fire;
    bit b_fire;
    bit r_fire;
    bit expect_awready;
    bit expect_wready;
    bit expect_read;
    bit write_complete;

    // reset state at this edge
    was_in_reset = reg_in_reset;
    if (!rst_reg_n) begin
      reg_low_edges++;
      reg_high_edges = 0;
      reg_in_reset   = was_in_reset || reg_low_edges >= 3;
    end else begin
      reg_high_edges++;
      reg_low_edges  = 0;
      reg_in_reset   = was_in_reset && reg_high_edges < RELEASE_EDGE;
    end
    reset_entry = reg_in_reset && !was_in_reset;
    if (reset_entry)
      reg_checking = 1'b1;
    if (!reg_in_reset && was_in_reset)
      reg_reset_exit_cycle = core_cycle;

    // the core takes CTRL.ENABLE as 1 while this domain is in reset
    if (!rst_reg_n || reg_in_reset)
      desc_ready_free_after = core_cycle + ENABLE_WINDOW;
    if (reset_entry)
      ctrl_enable = 1'b1;

    aw_fire = reg_checking && axi_awvalid && axi_awready === 1'b1;
    w_fire  = reg_checking && axi_wvalid && axi_wready === 1'b1;
    ar_fire = reg_checking && axi_arvalid && axi_arready === 1'b1;
    b_fire  = reg_checking && axi_bvalid === 1'b1 && axi_bready;
    r_fire  = reg_checking && axi_rvalid === 1'b1 && axi_rready;

    // channel rules
    if (reg_checking && reg_in_reset) begin
      if ({axi_awready, axi_wready, axi_arready, axi_bvalid, axi_rvalid} !== 5'b00000)
        fail($sformatf("register domain in reset but awready %b wready %b arready %b bvalid %b rvalid %b",
                       axi_awready, axi_wready, axi_arready, axi_bvalid, axi_rvalid));
    end
    if (reg_checking && !reg_in_reset) begin
      if ($isunknown({axi_awready, axi_wready, axi_arready, axi_bvalid, axi_rvalid}))
        fail($sformatf("unknown AXI output: awready %b wready %b arready %b bvalid %b rvalid %b",
                       axi_awready, axi_wready, axi_arready, axi_bvalid, axi_rvalid));
      expect_awready = !model_address_held && !model_response;
      expect_wready  = !model_data_held && !model_response;
      if (axi_awready !== expect_awready || axi_wready !== expect_wready)
        fail($sformatf("awready %b wready %b, expected %b %b (address held %b, data held %b, response waiting %b, awvalid %b wvalid %b)",
                       axi_awready, axi_wready, expect_awready, expect_wready, model_address_held,
                       model_data_held, model_response, axi_awvalid, axi_wvalid));
      if (axi_bvalid !== model_response)
        fail($sformatf("axi_bvalid %b, expected %b (%s)", axi_bvalid, model_response,
                       model_response ? "response not yet taken" : "no write completed since the last response"));
      if (previous_b_pending && axi_bresp !== previous_bresp)
        fail("write response changed before axi_bready");
      if (axi_bvalid === 1'b1 && axi_bresp !== 2'b00)
        fail($sformatf("axi_bresp %b, expected OKAY", axi_bresp));
      expect_read = axi_arvalid && axi_rvalid !== 1'b1;
      if (ar_fire != expect_read)
        fail($sformatf("read address %h: arvalid %b rvalid %b, arready %b",
                       axi_araddr, axi_arvalid, axi_rvalid, axi_arready));
      if (previous_read_accept && axi_rvalid !== 1'b1)
        fail("axi_rvalid not high in the cycle after the read was accepted");
      if (axi_rvalid === 1'b1 && !previous_read_accept && !previous_r_pending)
        fail("axi_rvalid without an accepted read");
      if (previous_r_pending && (axi_rvalid !== 1'b1 || {axi_rresp, axi_rdata} !== previous_read_response))
        fail("read response dropped or changed before axi_rready");
      if (axi_rvalid === 1'b1 && axi_rresp !== 2'b00)
        fail($sformatf("axi_rresp %b, expected OKAY", axi_rresp));
    end

    // read data of ID, CTRL, COMMAND and unlisted addresses
    if (r_fire && read_outstanding && read_known && axi_rdata !== read_expected)
      fail($sformatf("read of %h returns %h, expected %h", read_known_address, axi_rdata, read_expected));
    if (ar_fire) begin
      read_known         = 1'b1;
      read_known_address = axi_araddr;
      case (axi_araddr)
        ADDR_ID:           read_expected = ID_VALUE;
        ADDR_CTRL:         read_expected = {31'h0, ctrl_enable};
        ADDR_STATUS,
        ADDR_ERROR,
        ADDR_PPDU_COUNT,
        ADDR_SYMBOL_COUNT: read_known    = 1'b0;
        default:           read_expected = 32'h0;
      endcase
    end

    // write channels: a beat is held until its partner arrives, and the
    // write acts on the edge of the second handshake
    write_complete = 1'b0;
    if (!reg_checking || reg_in_reset) begin
      model_address_held = 1'b0;
      model_data_held    = 1'b0;
      model_response     = 1'b0;
    end else begin
      if (aw_fire)
        model_address = axi_awaddr;
      if (w_fire) begin
        model_data   = axi_wdata;
        model_strobe = axi_wstrb;
      end
      write_complete     = (model_address_held || aw_fire) && (model_data_held || w_fire);
      model_address_held = (model_address_held || aw_fire) && !write_complete;
      model_data_held    = (model_data_held || w_fire) && !write_complete;
      model_response     = write_complete || (model_response && !axi_bready);
    end
    if (write_complete) begin
      if (model_address == ADDR_CTRL && model_strobe[0] && model_data[0] != ctrl_enable) begin
        ctrl_enable           = model_data[0];
        desc_ready_free_after = core_cycle + ENABLE_WINDOW;
      end
      if (model_address == ADDR_COMMAND && model_strobe[0] && model_data[0])
        clear_cycles.push_back(core_cycle);
    end

    // master: a reset ends the transactions that it has touched
    if (reset_entry) begin
      if (write_active && (address_state == BEAT_ACCEPTED || data_state == BEAT_ACCEPTED)) begin
        write_active = 1'b0;
        axi_awvalid <= 1'b0;
        axi_wvalid  <= 1'b0;
        writes_done++;
        writes_aborted++;
      end
      writes_done       += responses_awaited;
      writes_aborted    += responses_awaited;
      responses_awaited  = 0;
      if (read_outstanding) begin
        read_outstanding = 1'b0;
        read_aborted     = 1'b1;
        reads_done++;
      end
      read_known = 1'b0;
    end

    // master: handshakes at this edge. The payload of a taken beat is
    // replaced by random values, so that a slave which reads it again fails.
    if (aw_fire) begin
      address_state         = BEAT_ACCEPTED;
      address_accept_cycle  = core_cycle;
      axi_awvalid          <= 1'b0;
      axi_awaddr           <= 8'(random32(SOURCE_WRITE));
    end
    if (w_fire) begin
      data_state         = BEAT_ACCEPTED;
      data_accept_cycle  = core_cycle;
      axi_wvalid        <= 1'b0;
      axi_wdata         <= random32(SOURCE_WRITE);
      axi_wstrb         <= 4'(random32(SOURCE_WRITE));
    end
    if (write_complete) begin
      write_active       = 1'b0;
      write_accept_cycle = core_cycle;
      write_accept_cycles.push_back(core_cycle);
      responses_awaited++;
    end
    if (b_fire && responses_awaited > 0) begin
      responses_awaited--;
      writes_done++;
      response_cycles.push_back(core_cycle);
    end
    if (ar_fire) begin
      read_outstanding  = 1'b1;
      read_accept_cycle = core_cycle;
      axi_arvalid      <= 1'b0;
      axi_araddr       <= 8'(random32(SOURCE_WRITE));
    end
    if (r_fire && read_outstanding) begin
      read_outstanding = 1'b0;
      read_result      = axi_rdata;
      reads_done++;
    end

    previous_read_accept   = !reg_in_reset && ar_fire;
    previous_b_pending     = !reg_in_reset && axi_bvalid === 1'b1 && !b_fire;
    previous_r_pending     = !reg_in_reset && axi_rvalid === 1'b1 && !r_fire;
    previous_bresp         = axi_bresp;
    previous_read_response = {axi_rresp, axi_rdata};

    // master: the next write, taken up once the previous one has completed
    if (!write_active && write_queue.size() > 0) begin
      write_current     = write_queue.pop_front();
      write_active      = 1'b1;
      write_start_cycle = core_cycle;
      address_state     = BEAT_WAITING;
      data_state        = BEAT_WAITING;
      address_wait      = write_current.address_delay;
      data_wait         = write_current.data_delay;
    end

    // master: beats whose delay has passed
    if (write_active && address_state == BEAT_WAITING) begin
      if (address_wait > 0) begin
        address_wait--;
      end else begin
        axi_awvalid   <= 1'b1;
        axi_awaddr    <= write_current.address;
        address_state  = BEAT_VALID;
      end
    end
    if (write_active && data_state == BEAT_WAITING) begin
      if (data_wait > 0) begin
        data_wait--;
      end else begin
        axi_wvalid <= 1'b1;
        axi_wdata  <= write_current.data;
        axi_wstrb  <= write_current.strobe;
        data_state  = BEAT_VALID;
      end
    end

    // master: reads
    if (read_request) begin
      read_request       = 1'b0;
      read_aborted       = 1'b0;
      read_waiting       = 1'b1;
      read_wait          = read_request_delay;
      read_request_delay = 0;
    end
    if (read_waiting) begin
      if (read_wait > 0) begin
        read_wait--;
      end else begin
        axi_arvalid  <= 1'b1;
        axi_araddr   <= read_request_address;
        read_waiting  = 1'b0;
      end
    end
    axi_bready <= chance(SOURCE_AXI, bready_percent);
    axi_rready <= chance(SOURCE_AXI, rready_percent);

    // AXI watchdog, outside reset
    if (reg_in_reset || aw_fire || w_fire || ar_fire || b_fire || r_fire
        || !(axi_awvalid || axi_arvalid || write_active || write_queue.size() > 0 || responses_awaited > 0
             || read_waiting || read_outstanding))
      axi_idle_cycle = core_cycle;
    if (core_cycle - axi_idle_cycle > AXI_LIMIT) begin
      fail($sformatf("watchdog: no AXI handshake for %0d cycles with a transaction open (awvalid %b wvalid %b arvalid %b, responses awaited %0d %b)",
                     AXI_LIMIT, axi_awvalid, axi_wvalid, axi_arvalid, responses_awaited, read_outstanding));
      finish_run();
    end
  end

  // ==========================================================================
  // Sequence helpers
  // ==========================================================================

  task automatic wait_core(int cycles);
    repeat (cycles) @(negedge clk_core);
  endtask

  // Waits for a rising edge of clk_reg, then a quarter of the register
  // period plus quarter x half a register period, so a pin never moves on an edge.
  task automatic wait_reg_phase(int quarter);
    @(posedge clk_reg);
    #(period_ns * (0.25 + 0.5 * quarter));
  endtask

  task automatic wait_until_cycle(longint cycle);
    @(negedge clk_core);
    while (core_cycle < cycle)
      @(negedge clk_core);
  endtask

  // No gap half of the time, else 1 to write_gap_max clk_reg cycles
  function automatic int write_gap();
    if (write_gap_max <= 0 || chance(SOURCE_WRITE, 50))
      return 0;
    return random_range(SOURCE_WRITE, 1, write_gap_max);
  endfunction

  // Queues a write for the master and returns the count of writes that
  // must be done when it is.
  function automatic int queue_write(logic [7:0] address, logic [31:0] data, logic [3:0] strobe,
                                     int address_delay, int data_delay);
    write_job job;
    job.address       = address;
    job.data          = data;
    job.strobe        = strobe;
    job.address_delay = address_delay;
    job.data_delay    = data_delay;
    write_queue.push_back(job);
    writes_queued++;
    return writes_queued;
  endfunction

  // Address and data beats with independent random gaps
  task automatic reg_write(logic [7:0] address, logic [31:0] data, logic [3:0] strobe = 4'hF);
    int ticket;
    int aborted_before;
    @(negedge clk_core);
    aborted_before = writes_aborted;
    ticket         = queue_write(address, data, strobe, write_gap(), write_gap());
    wait (writes_done >= ticket);
    if (writes_aborted != aborted_before)
      fail($sformatf("write of %h lost in a reset", address));
  endtask

  // A write on idle channels with its beats raised after the given delays.
  // Each beat must be taken at once, and the write completes with the
  // later one.
  task automatic reg_write_split(logic [7:0] address, logic [31:0] data, logic [3:0] strobe,
                                 int address_delay, int data_delay);
    int     ticket;
    longint address_due;
    longint data_due;
    @(negedge clk_core);
    ticket = queue_write(address, data, strobe, address_delay, data_delay);
    wait (writes_done >= ticket);
    address_due = write_start_cycle + 2 * address_delay + 2;
    data_due    = write_start_cycle + 2 * data_delay + 2;
    if (address_accept_cycle != address_due || data_accept_cycle != data_due
        || write_accept_cycle != (address_due > data_due ? address_due : data_due))
      fail($sformatf("write of %h, address raised for cycle %0d and data for %0d: address taken at %0d, data at %0d, write completed at %0d",
                     address, address_due, data_due, address_accept_cycle, data_accept_cycle,
                     write_accept_cycle));
  endtask

  task automatic reg_read(logic [7:0] address, output logic [31:0] data);
    int done_before;
    @(negedge clk_core);
    done_before          = reads_done;
    read_request_address = address;
    read_request         = 1'b1;
    wait (reads_done != done_before);
    data = read_result;
  endtask

  task automatic reg_expect(logic [7:0] address, logic [31:0] expected, string what);
    logic [31:0] value;
    reg_read(address, value);
    if (read_aborted)
      fail($sformatf("%s: read of %h lost in a reset", what, address));
    else if (value !== expected)
      fail($sformatf("%s: register %h reads %h, expected %h", what, address, value, expected));
  endtask

  // The delay from a wrong din_user word to ERROR.DIN_USER is not fixed at
  // the ports, because the word may wait in the ingress, so the bit is polled.
  task automatic wait_user_error(longint event_cycle, string what);
    logic [31:0] value;
    longint      deadline;
    deadline = core_cycle + ERROR_LIMIT;
    value    = 32'h0;
    while (!value[0] && core_cycle < deadline)
      reg_read(ADDR_ERROR, value);
    if (!value[0])
      fail($sformatf("%s: ERROR.DIN_USER not set within %0d cycles of the word at cycle %0d", what, ERROR_LIMIT,
                     event_cycle));
    else
      $display("BENCH INFO %s: ERROR.DIN_USER read set %0d cycles after the word", what,
               read_accept_cycle - event_cycle);
  endtask

  // A write completed at the given core cycle, which must be a clk_reg edge
  // (odd). One beat arrives in that cycle, the other up to three clk_reg
  // cycles before it.
  task automatic reg_write_at(logic [7:0] address, logic [31:0] data, longint cycle);
    int ticket;
    int lead;
    lead = write_gap();
    if (lead > 3)
      lead = 3;
    if (cycle % 2 == 0 || cycle < core_cycle + 4 + 2 * lead)
      fail($sformatf("bench: write planned for cycle %0d at cycle %0d", cycle, core_cycle));
    wait_until_cycle(cycle - 3 - 2 * lead);
    if (chance(SOURCE_WRITE, 50))
      ticket = queue_write(address, data, 4'hF, lead, 0);
    else
      ticket = queue_write(address, data, 4'hF, 0, lead);
    wait (writes_done >= ticket);
    if (write_accept_cycle != cycle)
      fail($sformatf("write of %h completed at cycle %0d, expected %0d", address, write_accept_cycle, cycle));
  endtask

  // A write and a read of one register, the write's beats and the read
  // raised after their own delays. Returns the value read.
  task automatic reg_write_beside_read(logic [7:0] address, logic [31:0] data, int address_delay,
                                       int data_delay, int read_delay, output logic [31:0] value);
    int ticket;
    int reads_before;
    @(negedge clk_core);
    reads_before         = reads_done;
    ticket               = queue_write(address, data, 4'hF, address_delay, data_delay);
    read_request_address = address;
    read_request_delay   = read_delay;
    read_request         = 1'b1;
    wait (writes_done >= ticket && reads_done != reads_before);
    value = read_result;
  endtask

  // A write and a read of one register completed in the same cycle, the
  // read arriving with the later beat.
  task automatic reg_write_and_read(logic [7:0] address, logic [31:0] data, output logic [31:0] value);
    int lead;
    lead = write_gap();
    if (chance(SOURCE_WRITE, 50))
      reg_write_beside_read(address, data, 0, lead, lead, value);
    else
      reg_write_beside_read(address, data, lead, 0, lead, value);
    if (write_accept_cycle != read_accept_cycle)
      fail($sformatf("write completed at cycle %0d and read accepted at cycle %0d of %h, expected together",
                     write_accept_cycle, read_accept_cycle, address));
  endtask

  function automatic void queue_ppdus(int first, int count);
    int stop;
    stop = first + count < ppdus_total ? ppdu_first_desc[first + count] : descriptors_total;
    for (int i = ppdu_first_desc[first]; i < stop; i++) begin
      desc_queue.push_back(desc_memory[i]);
      desc_queue_bad.push_back(1'b0);
    end
  endfunction

  task automatic start_case();
    @(negedge clk_core);
    queue_ppdus(0, ppdus_total);
    work_active         = 1'b1;
    last_progress_cycle = core_cycle;
  endtask

  task automatic wait_case_done(longint limit);
    longint deadline;
    deadline = core_cycle + limit;
    while (!case_finished()) begin
      @(negedge clk_core);
      if (core_cycle > deadline) begin
        fail($sformatf("case %s not finished within %0d cycles: %s", case_name, limit, progress()));
        finish_run();
      end
    end
    work_active = 1'b0;
  endtask

  // Counts events that lie clearly between the last clear and the read, and
  // those that might, given the crossing latencies on both sides.
  function automatic void check_count(string name, logic [31:0] value, longint read_cycle, bit ppdu);
    longint clear_base;
    longint event_cycle;
    int     low;
    int     high;
    int     total;

    clear_base = -1;
    foreach (clear_cycles[i])
      if (clear_cycles[i] < read_cycle)
        clear_base = clear_cycles[i];
    if (clear_base >= 0 && read_cycle - clear_base < EVENT_WINDOW)
      fail($sformatf("bench: %s read at cycle %0d too close to the clear at %0d", name, read_cycle, clear_base));
    low   = 0;
    high  = 0;
    total = ppdu ? ppdu_events.size() : symbol_events.size();
    for (int i = 0; i < total; i++) begin
      event_cycle = ppdu ? ppdu_events[i] : symbol_events[i];
      if (event_cycle < read_cycle - EVENT_WINDOW && (clear_base < 0 || event_cycle > clear_base + EVENT_WINDOW))
        low++;
      if (event_cycle <= read_cycle + EVENT_WINDOW && (clear_base < 0 || event_cycle > clear_base - EVENT_WINDOW))
        high++;
    end
    if (int'(value) < low || int'(value) > high)
      fail($sformatf("%s reads %0d at cycle %0d, expected %0d%s", name, value, read_cycle, low,
                     high > low ? $sformatf(" to %0d", high) : ""));
  endfunction

  task automatic read_counters(output logic [31:0] ppdu_value, output logic [31:0] symbol_value);
    longint ppdu_cycle;
    longint symbol_cycle;
    reg_read(ADDR_PPDU_COUNT, ppdu_value);
    ppdu_cycle = read_accept_cycle;
    reg_read(ADDR_SYMBOL_COUNT, symbol_value);
    symbol_cycle = read_accept_cycle;
    wait_core(EVENT_WINDOW + 2);
    check_count("PPDU_COUNT", ppdu_value, ppdu_cycle, 1'b1);
    check_count("SYMBOL_COUNT", symbol_value, symbol_cycle, 1'b0);
  endtask

  task automatic check_case_complete();
    logic [31:0] ppdu_value;
    logic [31:0] symbol_value;
    logic [31:0] status;
    if (!case_finished())
      fail($sformatf("case %s incomplete: %s", case_name, progress()));
    if (desc_queue.size() != 0)
      fail($sformatf("%0d descriptors never accepted", desc_queue.size()));
    if (pending_words.size() != 0 || din_left > 0)
      fail("information words of taken requests never sent");
    read_counters(ppdu_value, symbol_value);
    reg_read(ADDR_STATUS, status);
    if (status !== 32'h0)
      fail($sformatf("STATUS %h after the case ended", status));
    $display("BENCH INFO case %s done at cycle %0d: PPDU_COUNT %0d, SYMBOL_COUNT %0d",
             case_name, core_cycle, ppdu_value, symbol_value);
  endtask

  task automatic set_traffic(int din_gap, int request_ready, int desc_gap, int ready, int stall);
    @(negedge clk_core);
    din_gap_percent       = din_gap;
    request_ready_percent = request_ready;
    desc_gap_percent      = desc_gap;
    for (int s = 0; s < 4; s++)
      stream_ready_percent[s] = ready;
    stall_percent         = stall;
    stall_min             = 200;
    stall_max             = 2000;
  endtask

  task automatic wait_out_of_reset();
    wait (core_checking && !core_in_reset && reg_checking && !reg_in_reset);
    @(negedge clk_core);
  endtask

  // Both pins fall before the first clock edge, so the asynchronous set of
  // the synchronizers sees an edge in four-state simulation too. A read of
  // ID waits on the channel through the reset and must be accepted in the
  // first cycle after it.
  task automatic power_up();
    int done_before;
    reset_run_state();
    #(period_ns * 0.2);
    rst_core_n = 1'b0;
    rst_reg_n  = 1'b0;
    wait_core(4);
    done_before               = reads_done;
    read_request_address = ADDR_ID;
    read_request         = 1'b1;
    wait_core(16);
    wait_reg_phase(0);
    rst_reg_n = 1'b1;
    wait_reg_phase(1);
    rst_core_n = 1'b1;
    wait (reads_done != done_before);
    if (read_accept_cycle != reg_reset_exit_cycle)
      fail($sformatf("read waiting through the power-up reset accepted at cycle %0d, first cycle out of reset %0d",
                     read_accept_cycle, reg_reset_exit_cycle));
    if (read_result !== ID_VALUE)
      fail($sformatf("ID reads %h in the first cycle after reset", read_result));
    wait_out_of_reset();
  endtask

  // ==========================================================================
  // Symbol timing
  // ==========================================================================

  // A symbol's rate is its coded bits over the cycles between the start of
  // the previous symbol and its own start at the stream outputs. The first
  // symbol of a PPDU has no previous start, and a last symbol counts only
  // when it is full, so both ends are left out unless they are sustained.
  function automatic real lowest_rate(int ppdu, output int samples);
    real    lowest;
    real    rate;
    int     full;
    longint interval;
    lowest  = 1.0e9;
    samples = 0;
    full    = 0;
    for (int j = ppdu_first_symbol[ppdu]; j <= ppdu_last_symbol[ppdu]; j++)
      if (symbol_bits[j] > full)
        full = symbol_bits[j];
    for (int j = ppdu_first_symbol[ppdu] + 1; j <= ppdu_last_symbol[ppdu]; j++) begin
      if (j == ppdu_last_symbol[ppdu] && longint'(symbol_bits[j]) * 1000 < longint'(full) * SUSTAINED_PERMILLE)
        continue;
      interval = symbol_start[j] - symbol_start[j - 1];
      if (symbol_start[j] < 0 || symbol_start[j - 1] < 0 || interval <= 0) begin
        fail($sformatf("symbol %0d has no start time", j));
        continue;
      end
      rate = real'(symbol_bits[j]) / real'(interval);
      $display("BENCH INFO PPDU %0d symbol %0d: %0d coded bits in %0d cycles, %0.2f bits per cycle",
               ppdu, j, symbol_bits[j], interval, rate);
      if (rate < lowest)
        lowest = rate;
      samples++;
    end
    return lowest;
  endfunction

  function automatic void check_symbol_budget();
    longint interval;
    longint worst;
    worst = 0;
    for (int p = 0; p < ppdus_total; p++)
      for (int j = ppdu_first_symbol[p] + 1; j <= ppdu_last_symbol[p]; j++) begin
        interval = symbol_start[j] - symbol_start[j - 1];
        if (interval > worst)
          worst = interval;
        if (interval > SYMBOL_BUDGET)
          fail($sformatf("PPDU %0d symbol %0d starts %0d cycles after the previous one, budget %0d",
                         p, j, interval, SYMBOL_BUDGET));
      end
    $display("BENCH INFO longest symbol interval %0d cycles against %0d", worst, SYMBOL_BUDGET);
  endfunction

  // The last symbol of a PPDU is read while no write takes its banks, so
  // every stream in use sends it at the reader's one tone per cycle.
  function automatic void check_read_out();
    longint span;
    longint worst;
    int     symbol;
    worst = 0;
    for (int p = 0; p < ppdus_total; p++) begin
      symbol = ppdu_last_symbol[p];
      for (int s = 0; s < 4; s++) begin
        if (!symbol_mask[symbol][s])
          continue;
        span = word_last_cycle[symbol][s] - word_first_cycle[symbol][s];
        if (word_first_cycle[symbol][s] < 0 || word_last_cycle[symbol][s] < 0) begin
          fail($sformatf("PPDU %0d symbol %0d has no first or last word on stream %0d", p, symbol, s));
        end else begin
          if (span > worst)
            worst = span;
          if (span > READ_CYCLES + READ_OUT_SLACK)
            fail($sformatf("PPDU %0d last symbol %0d takes %0d cycles from its first to its last word on stream %0d, at most %0d",
                           p, symbol, span, s, READ_CYCLES + READ_OUT_SLACK));
        end
      end
    end
    $display("BENCH INFO longest read-out of a last symbol %0d cycles against %0d", worst,
             READ_CYCLES + READ_OUT_SLACK);
  endfunction

  // Sub-block reads of one codeword's coded bits: the blocks holding sent
  // information and parity bits, then the repeated bits, which start again
  // at the first coded bit.
  function automatic int codeword_reads(int size, int information, int parity, int repeated);
    int reads;
    int left;
    int piece;
    reads = (information + size - 1) / size + (parity + size - 1) / size;
    left  = repeated;
    while (left > 0) begin
      for (int region = 0; region < 2 && left > 0; region++)
        for (int sent = region == 0 ? information : parity; sent > 0 && left > 0; sent -= size) begin
          piece = sent < size ? sent : size;
          piece = piece < left ? piece : left;
          left  = left - piece;
          reads++;
        end
    end
    return reads;
  endfunction

  // Cycles of one codeword, the longest of the engine's cycles of one pass,
  // one sub-block read per cycle from the codeword buffer, and the coded
  // bits at eight groups of s bits per cycle.
  function automatic real codeword_time(logic [127:0] descriptor, int codeword);
    int  parity_blocks;
    int  size;
    int  engine;
    int  shortened;
    int  punctured;
    int  repeated;
    int  bits;
    int  group;
    int  reads;
    real pace;
    case (descriptor[8:7])
      2'd0:    parity_blocks = 12;
      2'd1:    parity_blocks = 8;
      2'd2:    parity_blocks = 6;
      default: parity_blocks = 4;
    endcase
    size      = code_length(descriptor) / 24;
    engine    = (information_length(descriptor) + 63) / 64;
    if (engine < 24 - parity_blocks)
      engine = 24 - parity_blocks;
    engine    = engine + parity_blocks + 2;
    shortened = int'(descriptor[34:24]) + (codeword < int'(descriptor[49:35]) ? 1 : 0);
    punctured = int'(descriptor[59:50]) + (codeword < int'(descriptor[74:60]) ? 1 : 0);
    repeated  = int'(descriptor[85:75]) + (codeword < int'(descriptor[100:86]) ? 1 : 0);
    bits      = code_length(descriptor) - shortened - punctured + repeated;
    group     = descriptor[108:105] == 4'd1 ? 1 : int'(descriptor[108:105]) / 2;
    reads     = codeword_reads(size, information_length(descriptor) - shortened,
                               code_length(descriptor) - information_length(descriptor) - punctured, repeated);
    pace      = real'(engine > reads ? engine : reads);
    if (real'(bits) / real'(8 * group) > pace)
      pace = real'(bits) / real'(8 * group);
    return pace;
  endfunction

  // Both bank halves are free for the first two symbols of a PPDU, so the
  // requests of a lone user follow the pace of its codewords once the queues
  // have filled. Rate 1/2 is left out, because its engine time depends on
  // ROWS.
  function automatic void check_codeword_pace();
    logic [127:0] descriptor;
    int           symbol;
    int           first;
    int           last;
    real          allowed;
    longint       taken;
    for (int p = 0; p < ppdus_total; p++) begin
      descriptor = desc_memory[ppdu_first_desc[p]];
      if (ppdu_users[p] != 1 || descriptor[8:7] == 2'd0)
        continue;
      symbol = ppdu_first_symbol[p];
      first  = symbol_first_request[symbol] + PACE_SKIP;
      last   = symbol_first_request[symbol] + symbol_requests[symbol] - 1;
      if (symbol < ppdu_last_symbol[p])
        last = last + symbol_requests[symbol + 1];
      if (last - first < 8)
        continue;
      allowed = 0.0;
      for (int r = first; r < last; r++)
        allowed += codeword_time(descriptor, int'(request_memory[r][22:8]));
      taken = request_cycle[last] - request_cycle[first];
      $display("BENCH INFO PPDU %0d: requests %0d to %0d take %0d cycles, the codeword pace %0.1f",
               p, first, last, taken, allowed);
      if (real'(taken) > allowed + real'(PACE_SLACK))
        fail($sformatf("PPDU %0d: requests %0d to %0d take %0d cycles, the codeword pace allows %0.1f",
                       p, first, last, taken, allowed + real'(PACE_SLACK)));
    end
  endfunction

  // ==========================================================================
  // Tests
  // ==========================================================================

  // ---- plain cases ----------------------------------------------------------

  task automatic test_case(string name, int din_gap, int request_ready, int desc_gap, int ready,
                           longint limit);
    load_case(name);
    set_traffic(din_gap, request_ready, desc_gap, ready, 0);
    start_case();
    wait_case_done(limit);
    check_case_complete();
  endtask

  // Four streams in use with random ready and long stalls on each, so the
  // writer waits for bank halves and every lane holds its parser groups.
  task automatic test_stalls();
    load_case("single");
    set_traffic(30, 60, 10, 60, 6);
    stall_min = 200;
    stall_max = 1500;
    start_case();
    wait_case_done(300_000);
    set_traffic(0, 100, 0, 100, 0);
    check_case_complete();
  endtask

  task automatic test_single();
    test_case("single", 0, 100, 0, 100, 200_000);
    check_symbol_budget();
    check_read_out();
    check_codeword_pace();
  endtask

  // Users spread over 1 to 16 banks, single-group tones in every bank,
  // codeword indices above 255, and a PPDU paced by its sub-block reads.
  task automatic test_banks();
    test_case("banks", 0, 100, 0, 100, 300_000);
    check_read_out();
    check_codeword_pace();
  endtask

  task automatic test_workload();
    real single_rate;
    real ofdma_rate;
    real rate;
    int  samples;
    bit  single_seen;
    bit  ofdma_seen;
    test_case("workload", 0, 100, 0, 100, 400_000);
    check_read_out();
    check_codeword_pace();
    single_rate = 0.0;
    ofdma_rate  = 0.0;
    single_seen = 1'b0;
    ofdma_seen  = 1'b0;
    for (int p = 0; p < ppdus_total; p++) begin
      rate = lowest_rate(p, samples);
      if (samples == 0) begin
        fail($sformatf("PPDU %0d of the workload has no sustained symbol", p));
      end else if (ppdu_users[p] == 1 && !single_seen) begin
        single_rate = rate;
        single_seen = 1'b1;
      end else if (ppdu_users[p] == 16 && !ofdma_seen) begin
        ofdma_rate = rate;
        ofdma_seen = 1'b1;
      end
    end
    if (!single_seen || !ofdma_seen)
      fail("the workload lacks a one-user or a 16-user PPDU");
    $display("FIGURE worst_code_bits_per_cycle %0.2f", single_rate);
    $display("FIGURE ofdma_bits_per_cycle %0.2f", ofdma_rate);
    if (single_rate < 16.0)
      fail($sformatf("worst code gives %0.2f coded bits per cycle, at least 16 required", single_rate));
    if (ofdma_rate < 14.0)
      fail($sformatf("16 users give %0.2f coded bits per cycle, at least 14 required", ofdma_rate));
  endtask

  // ---- backpressure -----------------------------------------------------------

  // One stream is held at the first word of a symbol that has a successor. The
  // other streams in use must still deliver that whole symbol, and may run at
  // most one symbol ahead (checked on every word by the core monitor).
  task automatic test_backpressure();
    int     symbol;
    int     held;
    longint deadline;
    bit     done;

    load_case("ofdma");
    set_traffic(10, 80, 0, 60, 0);

    // first symbol on two or more streams with a successor in its PPDU
    symbol = -1;
    for (int j = 0; j + 1 < symbols_total && symbol < 0; j++)
      if (symbol_ppdu[j + 1] == symbol_ppdu[j] && $countones(symbol_mask[j]) >= 2)
        symbol = j;
    if (symbol < 0) begin
      fail("case ofdma has no symbol on two streams with a successor");
      return;
    end
    held = 0;
    while (!symbol_mask[symbol][held])
      held++;

    start_case();
    @(negedge clk_core);
    hold_index[held] = symbol_position[symbol][held] * WORDS_PER_SYMBOL;
    wait (stream_index[held] == hold_index[held] && stream_valid[held] === 1'b1);
    @(negedge clk_core);
    for (int s = 0; s < 4; s++)
      if (s != held)
        stream_ready_percent[s] = 100;
    $display("BENCH INFO stream %0d held at the start of symbol %0d from cycle %0d", held, symbol, core_cycle);

    // the others finish the symbol while the held stream stays not ready
    deadline = core_cycle + 4 * WORDS_PER_SYMBOL + 4000;
    done     = 1'b0;
    while (!done && core_cycle < deadline) begin
      @(negedge clk_core);
      done = 1'b1;
      for (int s = 0; s < 4; s++)
        if (s != held && symbol_mask[symbol][s]
            && stream_index[s] < (symbol_position[symbol][s] + 1) * WORDS_PER_SYMBOL)
          done = 1'b0;
    end
    if (!done)
      fail($sformatf("streams other than %0d did not finish symbol %0d while stream %0d was held: %s",
                     held, symbol, held, progress()));

    // hold on past the next symbol's writing, then release and add long stalls
    wait_core(HOLD_CYCLES);
    @(negedge clk_core);
    hold_index[held] = -1;
    for (int s = 0; s < 4; s++)
      stream_ready_percent[s] = 50;
    stall_percent = 4;
    stall_min     = 300;
    stall_max     = 2000;
    wait_case_done(600_000);
    set_traffic(0, 100, 0, 100, 0);
    check_case_complete();
  endtask

  // ---- resets of each domain and of both ------------------------------------------

  // Resets alone and overlapping, with the pass-through checked throughout
  task automatic domain_resets();
    wait_core(50);
    wait_reg_phase(0);
    rst_core_n = 1'b0;
    wait_core(9);
    wait_reg_phase(3);
    rst_core_n = 1'b1;
    wait_core(20);
    wait_reg_phase(1);
    rst_reg_n = 1'b0;
    wait_core(12);
    wait_reg_phase(2);
    rst_reg_n = 1'b1;
    wait_core(20);
    wait_reg_phase(2);
    rst_reg_n  = 1'b0;
    #(period_ns * 0.5);
    rst_core_n = 1'b0;
    wait_core(15);
    wait_reg_phase(1);
    rst_core_n = 1'b1;
    wait_core(3);
    wait_reg_phase(0);
    rst_reg_n  = 1'b1;
    wait_out_of_reset();
    reg_expect(ADDR_ID, ID_VALUE, "ID after both resets");
    wait_core(100);
  endtask

  // ---- core reset alone -----------------------------------------------------------

  task automatic core_reset_trial(int trial, int fall_quarter, int rise_quarter, int low_cycles,
                                  bit reads, bit enable_after);
    $display("BENCH INFO core reset %0d at cycle %0d: %s", trial, core_cycle, progress());
    wait_reg_phase(fall_quarter);
    rst_core_n = 1'b0;
    wait (core_in_reset);
    @(negedge clk_core);

    // the case runs again from its first descriptor, offered through the reset
    queue_ppdus(0, ppdus_total);
    last_progress_cycle = core_cycle;
    if (reads) begin
      wait_core(4);
      reg_expect(ADDR_STATUS, 32'h2, "STATUS in core reset");
      reg_expect(ADDR_PPDU_COUNT, 32'h0, "PPDU_COUNT in core reset");
      reg_expect(ADDR_SYMBOL_COUNT, 32'h0, "SYMBOL_COUNT in core reset");
      reg_expect(ADDR_ERROR, 32'h1, "ERROR kept in core reset");
      reg_expect(ADDR_CTRL, {31'h0, enable_after}, "CTRL kept in core reset");
    end
    wait_core(low_cycles);
    if (!core_in_reset)
      fail("bench: core reset ended during its reads");
    wait_reg_phase(rise_quarter);
    rst_core_n = 1'b1;
    wait (!core_in_reset);
    @(negedge clk_core);
    if (enable_after) begin
      wait (descriptors_accepted > 0);
      if (first_desc_after_reset_cycle != core_reset_exit_cycle)
        fail($sformatf("first descriptor after the core reset accepted at cycle %0d, first cycle out of reset %0d",
                       first_desc_after_reset_cycle, core_reset_exit_cycle));
    end else begin
      wait_core(200);
      if (descriptors_accepted != 0)
        fail("descriptor accepted after a core reset with CTRL.ENABLE 0");
      reg_expect(ADDR_CTRL, 32'h0, "CTRL kept through core reset");
      reg_expect(ADDR_SYMBOL_COUNT, 32'h0, "SYMBOL_COUNT after core reset");
      reg_write(ADDR_CTRL, 32'h1);
      wait (descriptors_accepted > 0);
    end
  endtask

  task automatic test_reset_core();
    logic [31:0] ppdu_value;
    logic [31:0] symbol_value;
    load_case("small");
    set_traffic(20, 70, 0, 80, 0);
    start_case();

    // ERROR.DIN_USER must survive the core resets
    @(negedge clk_core);
    inject_user_error = 1'b1;
    wait (user_errors_sent > 0);
    wait_user_error(last_user_error_cycle, "wrong din_user");

    // while requests are answered
    wait (din_left > 0 || pending_words.size() > 0);
    core_reset_trial(0, 0, 2, 6, 1'b0, 1'b1);

    // in the middle of the first symbol's output
    wait (stream_index[0] >= 300);
    core_reset_trial(1, 1, 3, 20, 1'b1, 1'b1);

    // after a symbol was counted, with CTRL.ENABLE cleared
    wait (symbols_done >= 1);
    wait_core(EVENT_WINDOW + 4);
    read_counters(ppdu_value, symbol_value);
    if (symbol_value == 0)
      fail("SYMBOL_COUNT 0 after a completed symbol");
    reg_write(ADDR_CTRL, 32'h0);
    core_reset_trial(2, 2, 0, 8, 1'b1, 1'b0);

    // in the second PPDU
    wait (ppdus_done >= 1 && stream_index[0] >= symbol_position[ppdu_first_symbol[1]][0] * WORDS_PER_SYMBOL + 100);
    core_reset_trial(3, 3, 1, 30, 1'b1, 1'b1);

    // the whole case after the last reset
    wait_case_done(300_000);
    check_case_complete();
    reg_expect(ADDR_ERROR, 32'h1, "ERROR at the end");
    reg_write(ADDR_ERROR, 32'h1);
    reg_expect(ADDR_ERROR, 32'h0, "ERROR after write-one-to-clear");
    domain_resets();
  endtask

  // ---- register reset alone ---------------------------------------------------------

  task automatic test_reset_reg();
    int     done_before;
    int     ticket;
    int     errors_before;
    longint deadline;
    load_case("small");
    set_traffic(20, 70, 0, 80, 0);
    bready_percent = 70;
    rready_percent = 70;
    start_case();

    // an error recorded before the reset
    @(negedge clk_core);
    inject_user_error = 1'b1;
    wait (user_errors_sent > 0);
    wait_user_error(last_user_error_cycle, "wrong din_user");

    // reset 0: a read waits through it, and a core error inside it is not recorded
    wait (request_index >= 1 && (din_left > 0 || pending_words.size() > 0));
    $display("BENCH INFO register reset 0 at cycle %0d: %s", core_cycle, progress());
    wait_reg_phase(1);
    rst_reg_n = 1'b0;
    wait (reg_in_reset);
    @(negedge clk_core);
    done_before               = reads_done;
    read_request_address = ADDR_ERROR;
    read_request         = 1'b1;
    errors_before        = user_errors_sent;
    inject_user_error    = 1'b1;
    deadline             = core_cycle + 4000;
    wait (user_errors_sent != errors_before || core_cycle > deadline);
    if (user_errors_sent == errors_before)
      fail("bench: no information word taken during the register reset");
    wait_core(ERROR_LIMIT);
    wait_reg_phase(3);
    rst_reg_n = 1'b1;
    wait (reads_done != done_before);
    if (read_accept_cycle != reg_reset_exit_cycle)
      fail($sformatf("read waiting through the register reset accepted at cycle %0d, first cycle out of reset %0d",
                     read_accept_cycle, reg_reset_exit_cycle));
    if (read_result !== 32'h0)
      fail($sformatf("ERROR reads %h in the first cycle after the register reset", read_result));
    wait_core(EVENT_WINDOW);
    reg_expect(ADDR_ERROR, 32'h0, "ERROR after an event inside the register reset");
    reg_expect(ADDR_CTRL, 32'h1, "CTRL after register reset");

    // reset 1: CTRL.ENABLE 0 holds the second PPDU until the register reset
    reg_write(ADDR_CTRL, 32'h0);
    wait (ppdus_done >= 1);
    wait_core(300);
    if (descriptors_accepted != ppdu_users[0])
      fail($sformatf("%0d descriptors accepted with CTRL.ENABLE 0", descriptors_accepted - ppdu_users[0]));
    $display("BENCH INFO register reset 1 at cycle %0d: %s", core_cycle, progress());
    wait_reg_phase(2);
    rst_reg_n = 1'b0;
    wait (reg_in_reset);
    @(negedge clk_core);
    ticket   = queue_write(ADDR_CTRL, 32'h0, 4'hF, 0, 0);
    deadline = core_cycle + 200;
    wait (descriptors_accepted > ppdu_users[0] || core_cycle > deadline);
    if (descriptors_accepted == ppdu_users[0])
      fail("no descriptor accepted while the register domain was in reset");
    wait_core(6);
    wait_reg_phase(0);
    rst_reg_n = 1'b1;
    wait (writes_done >= ticket);
    if (write_accept_cycle != reg_reset_exit_cycle)
      fail($sformatf("write waiting through the register reset accepted at cycle %0d, first cycle out of reset %0d",
                     write_accept_cycle, reg_reset_exit_cycle));
    reg_expect(ADDR_CTRL, 32'h0, "CTRL written in the first cycle after register reset");
    wait_core(200);
    reg_write(ADDR_CTRL, 32'h1);

    // reset 2: CTRL returns to its reset value while the core streams
    wait (in_flight && stream_index[0] >= symbol_position[ppdu_first_symbol[1]][0] * WORDS_PER_SYMBOL + 200);
    reg_write(ADDR_CTRL, 32'h0);
    $display("BENCH INFO register reset 2 at cycle %0d: %s", core_cycle, progress());
    wait_reg_phase(3);
    rst_reg_n = 1'b0;
    wait (reg_in_reset);
    @(negedge clk_core);
    done_before               = reads_done;
    read_request_address = ADDR_CTRL;
    read_request         = 1'b1;
    wait_core(8);
    wait_reg_phase(1);
    rst_reg_n = 1'b1;
    wait (reads_done != done_before);
    if (read_accept_cycle != reg_reset_exit_cycle || read_result !== 32'h1)
      fail($sformatf("CTRL read through the register reset: accepted at cycle %0d (exit %0d), reads %h, expected 1",
                     read_accept_cycle, reg_reset_exit_cycle, read_result));

    wait_case_done(300_000);
    bready_percent = 100;
    rready_percent = 100;
    check_case_complete();
    reg_expect(ADDR_ERROR, 32'h0, "ERROR at the end");
  endtask

  // ---- registers ---------------------------------------------------------------------

  function automatic int code_length(logic [127:0] descriptor);
    return 648 * (int'(descriptor[6:5]) + 1);
  endfunction

  function automatic int information_length(logic [127:0] descriptor);
    case (descriptor[8:7])
      2'd0:    return code_length(descriptor) / 2;
      2'd1:    return code_length(descriptor) * 2 / 3;
      2'd2:    return code_length(descriptor) * 3 / 4;
      default: return code_length(descriptor) * 5 / 6;
    endcase
  endfunction

  // One broken rule of PPDU validity per variant, on a PPDU of two users
  // that is valid as given. The limits of shortening and puncturing are
  // broken in each of the twelve codes (code -1 keeps the given one).
  localparam int INVALID_VARIANTS = 17;

  function automatic logic [127:0] invalid_descriptor(logic [127:0] first, logic [127:0] descriptor, int index,
                                                       int variant, int code);
    logic [127:0] bad;
    int           k;
    int           n;
    bad = descriptor;
    if (index == 0 && code >= 0) begin
      bad[6:5] = 2'(code / 4);
      bad[8:7] = 2'(code % 4);
    end
    k = information_length(bad);
    n = code_length(bad);
    if (index == 0)
      case (variant)
        0:  bad[6:5]     = 2'd3;
        1:  bad[127]     = 1'b1;
        2:  bad[108:105] = 4'd3;
        3:  bad[23:9]    = 15'd0;
        4:  bad[125:123] = 3'd6;
        5:  begin bad[34:24] = 11'(k);     bad[49:35] = 15'd0; end
        6:  begin bad[34:24] = 11'(k - 1); bad[49:35] = 15'd1; end
        7:  begin bad[59:50] = 10'(n - k + 1); bad[74:60] = 15'd0; end
        8:  bad[49:35]   = bad[23:9] + 15'd1;
        9:  bad[74:60]   = bad[23:9] + 15'd1;
        10: bad[100:86]  = bad[23:9] + 15'd1;
        11: begin bad[102:101] = 2'd3; bad[104:103] = 2'd1; end
        12: begin bad[110:109] = 2'd3; bad[112:111] = 2'd1; end
        13: begin bad[112:111] = 2'd1; bad[125:123] = 3'd4; end
        14: bad[122:113]  = 10'd979;
        default: ;
      endcase
    else
      case (variant)
        15: bad[3:0] = first[3:0];
        16: begin
          bad[102:101] = first[102:101];
          bad[104:103] = 2'd0;
          bad[110:109] = first[110:109];
          bad[112:111] = 2'd0;
          bad[125:123] = first[125:123];
          bad[122:113] = first[122:113] + 10'd1;
        end
        default: ;
      endcase
    return bad;
  endfunction

  // The next symbol whose last words are all still ahead on its streams.
  function automatic int next_clean_symbol();
    bit clean;
    for (int j = symbols_done; j < symbols_total; j++) begin
      clean = 1'b1;
      for (int s = 0; s < 4; s++)
        if (symbol_mask[j][s] && stream_index[s] >= (symbol_position[j][s] + 1) * WORDS_PER_SYMBOL - 1)
          clean = 1'b0;
      if (clean)
        return j;
    end
    return -1;
  endfunction

  // Closes symbol j with its last word on one stream at core cycle event_cycle.
  // The other streams in use give their last words earlier.
  task automatic hold_symbol_end(int symbol, output int last_stream);
    bit ready_all;
    last_stream = 0;
    for (int s = 0; s < 4; s++)
      if (symbol_mask[symbol][s]) begin
        hold_index[s] = (symbol_position[symbol][s] + 1) * WORDS_PER_SYMBOL - 1;
        last_stream   = s;
      end
    ready_all = 1'b0;
    while (!ready_all) begin
      @(negedge clk_core);
      ready_all = 1'b1;
      for (int s = 0; s < 4; s++)
        if (symbol_mask[symbol][s] && !(stream_index[s] == hold_index[s] && stream_valid[s] === 1'b1))
          ready_all = 1'b0;
    end
    for (int s = 0; s < 4; s++)
      if (s != last_stream)
        hold_index[s] = -1;
  endtask

  task automatic release_at(int stream, longint cycle);
    wait_until_cycle(cycle - 2);
    hold_index[stream] = -1;
  endtask

  // The clear is written at cycle write_cycle and symbol j ends at
  // write_cycle + offset. SYMBOL_COUNT then reads 0 or 1.
  task automatic clear_trial(int symbol, int offset, output int outcome);
    int          last_stream;
    longint      write_cycle;
    longint      base;
    logic [31:0] ppdu_value;
    logic [31:0] symbol_value;

    hold_symbol_end(symbol, last_stream);
    base = core_cycle + 12;
    if (symbol_events.size() > 0 && symbol_events[$] + 3 * EVENT_WINDOW > base)
      base = symbol_events[$] + 3 * EVENT_WINDOW;
    if (offset < 0)
      base = base - offset;
    write_cycle = base | 1;
    fork
      reg_write_at(ADDR_COMMAND, 32'h1, write_cycle);
      release_at(last_stream, write_cycle + offset);
    join
    wait (symbols_done > symbol);
    if (symbol_end[symbol] != write_cycle + offset)
      fail($sformatf("bench: symbol %0d ended at cycle %0d, planned %0d", symbol, symbol_end[symbol],
                     write_cycle + offset));
    wait_core(EVENT_WINDOW);
    read_counters(ppdu_value, symbol_value);
    outcome = int'(symbol_value);
    $display("BENCH INFO clear at cycle %0d, symbol %0d ends %0d cycles later: SYMBOL_COUNT %0d",
             write_cycle, symbol, offset, symbol_value);
  endtask

  // A wrong din_user word, ERROR.DIN_USER polled until set, then cleared.
  task automatic error_trial(output int parity);
    int done_before;
    @(negedge clk_core);
    done_before       = user_errors_sent;
    inject_user_error = 1'b1;
    wait (user_errors_sent != done_before);
    parity = int'(last_user_error_cycle % 2);
    wait_user_error(last_user_error_cycle, $sformatf("wrong din_user at cycle %0d", last_user_error_cycle));
    reg_write(ADDR_ERROR, 32'h1, 4'b1110);
    reg_expect(ADDR_ERROR, 32'h1, "ERROR after a clear without byte 0");
    reg_write(ADDR_ERROR, 32'h2);
    reg_expect(ADDR_ERROR, 32'h1, "ERROR after clearing the other bit");
    reg_write(ADDR_ERROR, 32'h1);
    reg_expect(ADDR_ERROR, 32'h0, "ERROR after write-one-to-clear");
  endtask

  task automatic test_registers();
    logic [31:0] value;
    int          parity;
    int          offsets     [6] = '{40, 41, -2, 0, 1, 3};
    int          results     [6];
    bit          parity_seen [2];
    int          symbol;
    int          trial;
    int          accepted;
    int          invalid;

    load_case("small");
    set_traffic(20, 80, 0, 100, 0);
    bready_percent = 60;
    rready_percent = 60;

    // reset values and unlisted addresses
    reg_expect(ADDR_ID, ID_VALUE, "ID");
    reg_expect(ADDR_CTRL, 32'h1, "CTRL reset value");
    reg_expect(ADDR_STATUS, 32'h0, "STATUS reset value");
    reg_expect(ADDR_ERROR, 32'h0, "ERROR reset value");
    reg_expect(ADDR_PPDU_COUNT, 32'h0, "PPDU_COUNT reset value");
    reg_expect(ADDR_SYMBOL_COUNT, 32'h0, "SYMBOL_COUNT reset value");
    reg_expect(ADDR_COMMAND, 32'h0, "COMMAND reads");
    reg_expect(8'h1C, 32'h0, "unlisted address 1C");
    reg_expect(8'hFC, 32'h0, "unlisted address FC");

    // read-only and unlisted addresses ignore writes
    reg_write(ADDR_ID, 32'h0);
    reg_write(ADDR_STATUS, 32'hFFFF_FFFF);
    reg_write(ADDR_PPDU_COUNT, 32'h1234_5678);
    reg_write(ADDR_SYMBOL_COUNT, 32'h8765_4321);
    reg_write(8'h1C, 32'hFFFF_FFFF);
    reg_write(8'h80, 32'hFFFF_FFFF);
    reg_expect(ADDR_ID, ID_VALUE, "ID after a write");
    reg_expect(ADDR_STATUS, 32'h0, "STATUS after a write");
    reg_expect(ADDR_PPDU_COUNT, 32'h0, "PPDU_COUNT after a write");
    reg_expect(ADDR_SYMBOL_COUNT, 32'h0, "SYMBOL_COUNT after a write");
    reg_expect(8'h1C, 32'h0, "unlisted address 1C after a write");
    reg_expect(8'h80, 32'h0, "unlisted address 80 after a write");
    reg_expect(ADDR_CTRL, 32'h1, "CTRL after writes elsewhere");

    // byte strobes
    reg_write(ADDR_CTRL, 32'h0, 4'b1110);
    reg_expect(ADDR_CTRL, 32'h1, "CTRL after a write without byte 0");
    reg_write(ADDR_CTRL, 32'h0, 4'b0001);
    reg_expect(ADDR_CTRL, 32'h0, "CTRL after a write of byte 0");
    reg_write(ADDR_CTRL, 32'hFFFF_FFFF);
    reg_expect(ADDR_CTRL, 32'h1, "CTRL after writing all ones");

    // write and read of one register in the same cycle
    reg_write_and_read(ADDR_CTRL, 32'h0, value);
    if (value !== 32'h1)
      fail($sformatf("CTRL read together with a write of 0 returns %h, expected the old value 1", value));
    reg_expect(ADDR_CTRL, 32'h0, "CTRL after the joint write");
    reg_write_and_read(ADDR_CTRL, 32'h1, value);
    if (value !== 32'h0)
      fail($sformatf("CTRL read together with a write of 1 returns %h, expected the old value 0", value));
    reg_expect(ADDR_CTRL, 32'h1, "CTRL after the joint write");

    // invalid PPDUs are discarded with ERROR.DESC
    if (ppdu_users[0] != 2)
      fail("bench: the invalid PPDUs are built on a first PPDU of two users");
    invalid = 0;
    for (int variant = 0; variant < INVALID_VARIANTS; variant++)
      for (int code = -1; code < 12; code++) begin
        if ((variant >= 5 && variant <= 7) == (code < 0))
          continue;
        @(negedge clk_core);
        for (int i = 0; i < 2; i++) begin
          desc_queue.push_back(invalid_descriptor(desc_memory[0], desc_memory[i], i, variant, code));
          desc_queue_bad.push_back(1'b1);
        end
        invalid++;
        wait (bad_ppdus_closed == invalid);
        wait_core(EVENT_WINDOW + 60);
        if (request_index != 0)
          fail($sformatf("request made for invalid PPDU %0d (code %0d)", variant, code));
        reg_expect(ADDR_ERROR, 32'h2, $sformatf("ERROR after invalid PPDU %0d (code %0d)", variant, code));
        if (invalid == 1) begin
          reg_write(ADDR_ERROR, 32'h2, 4'b1110);
          reg_expect(ADDR_ERROR, 32'h2, "ERROR after a clear without byte 0");
          reg_write(ADDR_ERROR, 32'h1);
          reg_expect(ADDR_ERROR, 32'h2, "ERROR after clearing the other bit");
        end
        reg_write(ADDR_ERROR, 32'h2);
        reg_expect(ADDR_ERROR, 32'h0, "ERROR after write-one-to-clear");
      end
    accepted = descriptors_accepted;

    // CTRL.ENABLE 0 holds the descriptors
    reg_write(ADDR_CTRL, 32'h0);
    start_case();
    wait_core(300);
    if (descriptors_accepted != accepted)
      fail("descriptor accepted with CTRL.ENABLE 0");
    reg_expect(ADDR_STATUS, 32'h0, "STATUS with descriptors held");
    reg_write(ADDR_CTRL, 32'h1);
    wait_core(ENABLE_WINDOW + 20);
    if (descriptors_accepted == accepted)
      fail("no descriptor accepted after CTRL.ENABLE returned to 1");

    // wrong din_user words on both core phases, and clears near them
    din_gap_percent = 90;
    parity_seen     = '{1'b0, 1'b0};
    for (int i = 0; i < 10 && (i < 4 || !(parity_seen[0] && parity_seen[1])); i++) begin
      error_trial(parity);
      parity_seen[parity] = 1'b1;
    end
    if (!(parity_seen[0] && parity_seen[1]))
      fail("bench: wrong din_user words taken on one core phase only");
    din_gap_percent = 20;

    // STATUS.BUSY with a PPDU in flight, far from a symbol end
    wait (in_flight && stream_index[0] % WORDS_PER_SYMBOL >= 100 && stream_index[0] % WORDS_PER_SYMBOL < 900);
    reg_read(ADDR_STATUS, value);
    if (value !== 32'h1)
      fail($sformatf("STATUS %h with a PPDU in flight, expected 1", value));

    // counter clears near symbol ends, on both phases
    trial = 0;
    while (trial < 6) begin
      @(negedge clk_core);
      symbol = next_clean_symbol();
      if (symbol < 0) begin
        wait_case_done(200_000);
        check_case_complete();
        @(negedge clk_core);
        reset_case_progress();
        start_case();
        continue;
      end
      clear_trial(symbol, offsets[trial], results[trial]);
      trial++;
    end
    for (int i = 0; i < 6; i++)
      for (int k = 0; k < 6; k++)
        if (offsets[i] < offsets[k] && results[i] > results[k])
          fail($sformatf("symbol ending %0d cycles after a clear is counted, one ending %0d cycles after is not",
                         offsets[i], offsets[k]));
    if (results[0] != 1 || results[1] != 1)
      fail("symbol ending long after a clear not counted once");

    wait_case_done(200_000);
    check_case_complete();
  endtask

  // ---- AXI4-Lite write channels -------------------------------------------------------

  // A write of CTRL and a read of it, raised after the given delays
  task automatic beside_trial(logic [31:0] data, int address_delay, int data_delay, int read_delay,
                              logic [31:0] expected);
    logic [31:0] value;
    int          write_delay;
    reg_write_beside_read(ADDR_CTRL, data, address_delay, data_delay, read_delay, value);
    write_delay = address_delay > data_delay ? address_delay : data_delay;
    if (read_accept_cycle - write_accept_cycle != 2 * (read_delay - write_delay))
      fail($sformatf("bench: read at cycle %0d, write completed at cycle %0d", read_accept_cycle,
                     write_accept_cycle));
    if (value !== expected)
      fail($sformatf("CTRL read %0d clk_reg cycles after a write of %h completed returns %h, expected %h",
                     read_delay - write_delay, data, value, expected));
  endtask

  // Writes queued at once, so each one's beats wait while the previous
  // response does. Each must be accepted in the cycle after the previous
  // response was taken.
  task automatic back_to_back(int count, int ready_percent, string what);
    int ticket;
    @(negedge clk_core);
    bready_percent = ready_percent;
    write_accept_cycles.delete();
    response_cycles.delete();
    for (int i = 0; i < count; i++)
      ticket = queue_write(ADDR_CTRL, 32'(i % 2), 4'hF, 0, 0);
    wait (writes_done >= ticket);
    bready_percent = 100;
    for (int i = 1; i < count; i++)
      if (write_accept_cycles[i] != response_cycles[i - 1] + 2)
        fail($sformatf("%s: write %0d completed at cycle %0d, the previous response was taken at cycle %0d",
                       what, i, write_accept_cycles[i], response_cycles[i - 1]));
    $display("BENCH INFO %s: %0d writes from cycle %0d to %0d", what, count, write_accept_cycles[0],
             write_accept_cycles[count - 1]);
    reg_expect(ADDR_CTRL, 32'((count - 1) % 2), what);
  endtask

  task automatic reg_reset_pulse(int fall_quarter, int low_cycles, int rise_quarter);
    wait_reg_phase(fall_quarter);
    rst_reg_n = 1'b0;
    wait (reg_in_reset);
    wait_core(low_cycles);
    wait_reg_phase(rise_quarter);
    rst_reg_n = 1'b1;
    wait (!reg_in_reset);
    @(negedge clk_core);
  endtask

  // A write whose beat was taken when the reset fell ends in the reset, and
  // the beat must not meet a later partner.
  task automatic held_beat_trial(bit address_first, int fall_quarter, int rise_quarter);
    int ticket;
    int aborted_before;
    @(negedge clk_core);
    aborted_before = writes_aborted;
    if (address_first)
      ticket = queue_write(ADDR_CTRL, 32'h0, 4'hF, 0, 200);
    else
      ticket = queue_write(ADDR_CTRL, 32'h1, 4'hF, 200, 0);
    wait (write_active && (address_state == BEAT_ACCEPTED || data_state == BEAT_ACCEPTED));
    wait_core(5);
    reg_reset_pulse(fall_quarter, 6, rise_quarter);
    if (writes_done < ticket || writes_aborted != aborted_before + 1)
      fail("bench: the write held across the register reset did not end in it");
    reg_expect(ADDR_CTRL, 32'h1, "CTRL after a write held across the register reset");
    if (address_first) begin
      reg_write_split(8'h1C, 32'h0, 4'hF, 6, 0);
      reg_expect(ADDR_CTRL, 32'h1, "CTRL after data alone followed a held address into reset");
    end else begin
      reg_write_split(ADDR_CTRL, 32'h0, 4'hF, 0, 6);
      reg_expect(ADDR_CTRL, 32'h0, "CTRL after an address alone followed held data into reset");
      reg_write_split(ADDR_CTRL, 32'h1, 4'hF, 0, 0);
    end
  endtask

  // Beats raised after the second edge from the release, so that they are
  // first seen at the first edge out of reset. A read of CTRL raised with
  // them returns the reset value.
  task automatic first_cycle_trial(int fall_quarter, int rise_quarter, int address_delay, int data_delay);
    int ticket;
    int reads_before;
    wait_reg_phase(fall_quarter);
    rst_reg_n = 1'b0;
    wait (reg_in_reset);
    wait_core(8);
    wait_reg_phase(rise_quarter);
    rst_reg_n = 1'b1;
    wait (reg_high_edges == RELEASE_EDGE - 2);
    @(negedge clk_core);
    reads_before         = reads_done;
    ticket               = queue_write(ADDR_CTRL, 32'h0, 4'hF, address_delay, data_delay);
    read_request_address = ADDR_CTRL;
    read_request         = 1'b1;
    wait (writes_done >= ticket && reads_done != reads_before);
    if (write_start_cycle != reg_reset_exit_cycle - 2)
      fail($sformatf("bench: write taken up at cycle %0d, reset left at %0d", write_start_cycle,
                     reg_reset_exit_cycle));
    if (read_accept_cycle != reg_reset_exit_cycle || read_result !== 32'h1)
      fail($sformatf("CTRL read raised in the first cycle out of reset: accepted at cycle %0d (exit %0d), reads %h, expected 1",
                     read_accept_cycle, reg_reset_exit_cycle, read_result));
    if (address_delay == 0 && address_accept_cycle != reg_reset_exit_cycle)
      fail($sformatf("address raised in the first cycle out of reset taken at cycle %0d, exit %0d",
                     address_accept_cycle, reg_reset_exit_cycle));
    if (data_delay == 0 && data_accept_cycle != reg_reset_exit_cycle)
      fail($sformatf("data raised in the first cycle out of reset taken at cycle %0d, exit %0d",
                     data_accept_cycle, reg_reset_exit_cycle));
    reg_expect(ADDR_CTRL, 32'h0, "CTRL written in the first cycles out of reset");
    reg_write(ADDR_CTRL, 32'h1);
  endtask

  // A write of CTRL left with its response waiting when the reset falls
  task automatic response_reset_trial();
    int ticket;
    int aborted_before;
    @(negedge clk_core);
    aborted_before = writes_aborted;
    bready_percent = 0;
    ticket         = queue_write(ADDR_CTRL, 32'h0, 4'hF, 1, 0);
    wait (responses_awaited > 0);
    wait_core(6);
    reg_reset_pulse(2, 4, 3);
    bready_percent = 100;
    if (writes_done < ticket || writes_aborted != aborted_before + 1)
      fail("bench: the write whose response waited did not end in the register reset");
    reg_expect(ADDR_CTRL, 32'h1, "CTRL after a register reset with a response waiting");
  endtask

  task automatic test_axi();
    logic [31:0] value;
    logic [31:0] ppdu_value;
    logic [31:0] symbol_value;
    logic [7:0]  write_addresses [8] = '{ADDR_CTRL, ADDR_CTRL, ADDR_CTRL, ADDR_ERROR, ADDR_COMMAND, ADDR_ID,
                                         ADDR_STATUS, 8'h1C};
    logic [7:0]  read_addresses  [6] = '{ADDR_CTRL, ADDR_CTRL, ADDR_ID, ADDR_COMMAND, 8'h1C, 8'hF0};
    int          ticket;

    load_case("small");
    set_traffic(20, 80, 0, 100, 0);
    start_case();

    // beat orders, with the case running
    reg_write_split(ADDR_CTRL, 32'h0, 4'hF, 0, 5);
    reg_expect(ADDR_CTRL, 32'h0, "CTRL written address first");
    reg_write_split(ADDR_CTRL, 32'h1, 4'hF, 4, 0);
    reg_expect(ADDR_CTRL, 32'h1, "CTRL written data first");
    reg_write_split(ADDR_CTRL, 32'h0, 4'hF, 0, 0);
    reg_expect(ADDR_CTRL, 32'h0, "CTRL written in one cycle");
    reg_write_split(ADDR_CTRL, 32'h1, 4'hF, 1, 0);
    reg_expect(ADDR_CTRL, 32'h1, "CTRL written data one cycle first");
    reg_write_split(ADDR_ID, 32'h0, 4'hF, 0, 3);
    reg_write_split(8'h1C, 32'h0, 4'hF, 3, 0);
    reg_write_split(ADDR_STATUS, 32'h0, 4'hF, 2, 2);
    reg_expect(ADDR_CTRL, 32'h1, "CTRL after held beats to other addresses");
    reg_expect(ADDR_ID, ID_VALUE, "ID after a write with a held address");

    // the edge of the second handshake: a read there returns the old value,
    // a read one clk_reg cycle later the new one
    beside_trial(32'h0, 0, 3, 3, 32'h1);
    beside_trial(32'h1, 3, 0, 3, 32'h0);
    beside_trial(32'h0, 0, 0, 0, 32'h1);
    beside_trial(32'h1, 0, 3, 0, 32'h0);
    beside_trial(32'h0, 2, 0, 3, 32'h0);
    beside_trial(32'h1, 0, 2, 3, 32'h1);

    // back-to-back writes
    back_to_back(8, 100, "back-to-back writes, bready high");
    back_to_back(8, 30, "back-to-back writes, bready random");

    // register resets with held beats, a waiting response and writes in the
    // first cycle out of reset, with the case running
    held_beat_trial(1'b1, 1, 2);
    held_beat_trial(1'b0, 3, 0);
    response_reset_trial();
    first_cycle_trial(0, 1, 0, 0);
    first_cycle_trial(2, 3, 0, 2);
    first_cycle_trial(1, 0, 3, 0);

    // the case again with a wrong din_user word, then an invalid PPDU, so
    // that both ERROR bits and both counters are set
    wait_case_done(300_000);
    check_case_complete();
    @(negedge clk_core);
    reset_case_progress();
    start_case();
    @(negedge clk_core);
    inject_user_error = 1'b1;
    wait (user_errors_sent > 0);
    wait_user_error(last_user_error_cycle, "wrong din_user");
    wait_case_done(300_000);
    check_case_complete();
    @(negedge clk_core);
    for (int i = 0; i < 2; i++) begin
      desc_queue.push_back(invalid_descriptor(desc_memory[0], desc_memory[i], i, 0, -1));
      desc_queue_bad.push_back(1'b1);
    end
    wait (bad_ppdus_closed == 1);
    wait_core(EVENT_WINDOW + 60);
    reg_expect(ADDR_ERROR, 32'h3, "ERROR with both events");

    // strobe 0 writes nothing, in either order
    reg_write_split(ADDR_ERROR, 32'h3, 4'h0, 0, 4);
    reg_write_split(ADDR_ERROR, 32'h3, 4'h0, 4, 0);
    reg_expect(ADDR_ERROR, 32'h3, "ERROR after strobe-0 writes");
    reg_write_split(ADDR_CTRL, 32'h0, 4'h0, 0, 3);
    reg_write_split(ADDR_CTRL, 32'h0, 4'h0, 3, 0);
    reg_expect(ADDR_CTRL, 32'h1, "CTRL after strobe-0 writes");
    reg_write_split(ADDR_COMMAND, 32'h1, 4'h0, 0, 3);
    reg_write_split(ADDR_COMMAND, 32'h1, 4'h0, 3, 0);
    wait_core(EVENT_WINDOW + 2);
    read_counters(ppdu_value, symbol_value);
    if (ppdu_value == 0 || symbol_value == 0)
      fail("counters cleared by a strobe-0 COMMAND write");

    // write-one-to-clear and CLEAR_COUNTS from held beats
    reg_write_split(ADDR_ERROR, 32'h2, 4'hF, 5, 0);
    reg_expect(ADDR_ERROR, 32'h1, "ERROR after clearing DESC, data first");
    reg_write_split(ADDR_ERROR, 32'h1, 4'hF, 0, 5);
    reg_expect(ADDR_ERROR, 32'h0, "ERROR after clearing DIN_USER, address first");
    reg_write_split(ADDR_COMMAND, 32'h1, 4'hF, 0, 4);
    wait_core(EVENT_WINDOW + 2);
    read_counters(ppdu_value, symbol_value);
    if (ppdu_value != 0 || symbol_value != 0)
      fail("counters not cleared by a COMMAND write with its address held");

    // random traffic on all channels, up to three writes queued
    bready_percent = 50;
    rready_percent = 50;
    write_gap_max  = 6;
    fork
      for (int i = 0; i < 300; i++) begin
        wait (writes_queued - writes_done < 3);
        @(negedge clk_core);
        ticket = queue_write(write_addresses[random_range(SOURCE_WRITE, 0, 7)], random32(SOURCE_WRITE),
                             4'(random32(SOURCE_WRITE)), write_gap(), write_gap());
      end
      for (int i = 0; i < 300; i++) begin
        reg_read(read_addresses[random_range(SOURCE_AXI, 0, 5)], value);
        wait_core(random_range(SOURCE_AXI, 0, 6));
      end
    join
    wait (writes_done >= ticket);
    bready_percent = 100;
    rready_percent = 100;
    reg_write(ADDR_CTRL, 32'h1);
    reg_expect(ADDR_CTRL, 32'h1, "CTRL after random traffic");
    reg_expect(ADDR_ERROR, 32'h0, "ERROR after random traffic");
  endtask

  // ==========================================================================
  // Run
  // ==========================================================================

  initial begin : run
    int seed;
    if (!$value$plusargs("period_ns=%f", period_ns))
      period_ns = 1.0;
    if (!$value$plusargs("test=%s", test_name))
      test_name = "workload";
    if (!$value$plusargs("seed=%d", seed))
      seed = 1;
    for (int i = 0; i < test_name.len(); i++)
      seed = seed * 31 + int'(test_name[i]);
    seed_random(seed);

    power_up();
    case (test_name)
      "codes":        test_case("codes", 10, 75, 20, 85, 400_000);
      "ofdma":        test_case("ofdma", 30, 50, 30, 70, 400_000);
      "single":       test_single();
      "reset_core":   test_reset_core();
      "reset_reg":    test_reset_reg();
      "registers":    test_registers();
      "backpressure": test_backpressure();
      "stalls":       test_stalls();
      "axi":          test_axi();
      "workload":     test_workload();
      "banks":        test_banks();
      default:        fail($sformatf("unknown test %s", test_name));
    endcase
    finish_run();
  end

endmodule
