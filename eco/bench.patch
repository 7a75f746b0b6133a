# ============================================================================
# bench.patch : ECO revision of the testbench and its runs
# ============================================================================
diff -ruN a/design.json b/design.json
--- a/design.json
+++ b/design.json
@@ -44,7 +44,7 @@
     "data": ["tests/cases"],
     "seconds": 40,
     "plusargs": ["+test=codes", "+test=ofdma", "+test=ofdma +seed=2", "+test=single", "+test=reset_core",
-                 "+test=reset_reg", "+test=registers", "+test=backpressure", "+test=stalls",
+                 "+test=reset_reg +eco", "+test=registers", "+test=backpressure", "+test=stalls",
                  "+test=axi", "+test=workload", "+test=banks"]
   },
   "spec": "doc/spec.rst",
diff -ruN a/tb/lenc_eco_monitor.sv b/tb/lenc_eco_monitor.sv
--- /dev/null
+++ b/tb/lenc_eco_monitor.sv
@@ -0,0 +1,282 @@
+// ============================================================================
+// lenc_eco_monitor.sv : bank port assertions of the ECO revision
+// ============================================================================
+
+module lenc_eco_monitor #(
+  parameter int STARVED_BELOW = 8
+);
+
+  // ==========================================================================
+  // Limits
+  // ==========================================================================
+
+  localparam int READ_CYCLES   = 4;
+  localparam int LEVELS        = 17;
+  localparam int MAX_FAILURES  = 20;
+
+  // The run with +eco must meet a write at every level from the ECO
+  // revision's threshold to the metal-only revision's, so that each
+  // revision's monitor fails on the other revision's RTL.
+  localparam int THRESHOLD_LOW  = 8;
+  localparam int THRESHOLD_HIGH = 12;
+
+  // ==========================================================================
+  // Bench
+  // ==========================================================================
+
+  // The bench runs as in sign-off. This wrapper reaches inside the design,
+  // which the sign-off bench must not, so it is run on its own.
+  lenc_tb tb ();
+
+  string run_name;
+  int    failures = 0;
+
+  initial begin
+    if (!$value$plusargs("test=%s", run_name))
+      run_name = "workload";
+  end
+
+  function automatic void fail(string message);
+    failures++;
+    if (failures <= MAX_FAILURES)
+      $display("BENCH FAIL monitor cycle %0d: %s", tb.core_cycle, message);
+  endfunction
+
+  // ==========================================================================
+  // Events
+  // ==========================================================================
+
+  int lost_writes;
+  int lost_idle;
+  int lost_starved;
+  int lost_starved_read;
+  int conflicts_at       [LEVELS];
+  int waited_at          [LEVELS];
+  int reads_won_at       [LEVELS];
+  int starved_wins       [4][4];
+  int all_banks_starved  [4];
+  int core_reset_waiting;
+  int reg_reset_waiting;
+  int holds              [4][4];
+  int paired_holds;
+  int parser_held;
+  int worst_read_cycles;
+
+  // ==========================================================================
+  // Bank ports
+  // ==========================================================================
+
+  for (genvar s = 0; s < 4; s++) begin : g_lane
+    wire       rst   = tb.dut.g_stream[s].u_lane.rst;
+    wire [4:0] level = tb.dut.g_stream[s].u_lane.level;
+
+    for (genvar b = 0; b < 4; b++) begin : g_bank
+      wire         write_request = tb.dut.g_stream[s].u_lane.g_slice[b].u_slice.u_arbiter.write_request;
+      wire [7:0]   write_address = tb.dut.g_stream[s].u_lane.g_slice[b].u_slice.u_arbiter.write_address;
+      wire [127:0] write_data    = tb.dut.g_stream[s].u_lane.g_slice[b].u_slice.u_arbiter.write_data;
+      wire         read_request  = tb.dut.g_stream[s].u_lane.g_slice[b].u_slice.u_arbiter.read_request;
+      wire [7:0]   read_address  = tb.dut.g_stream[s].u_lane.g_slice[b].u_slice.u_arbiter.read_address;
+      wire [10:0]  read_tag      = tb.dut.g_stream[s].u_lane.g_slice[b].u_slice.u_arbiter.read_tag;
+      wire         write_grant   = tb.dut.g_stream[s].u_lane.g_slice[b].u_slice.u_arbiter.write_grant;
+      wire         read_grant    = tb.dut.g_stream[s].u_lane.g_slice[b].u_slice.u_arbiter.read_grant;
+      wire         macro_enable  = tb.dut.g_stream[s].u_lane.g_slice[b].u_slice.u_bank.ce_in;
+      wire         macro_write   = tb.dut.g_stream[s].u_lane.g_slice[b].u_slice.u_bank.we_in;
+      wire [7:0]   macro_address = tb.dut.g_stream[s].u_lane.g_slice[b].u_slice.u_bank.addr_in;
+      wire [127:0] macro_data    = tb.dut.g_stream[s].u_lane.g_slice[b].u_slice.u_bank.wd_in;
+      wire         tone_valid    = tb.dut.g_stream[s].u_lane.g_slice[b].u_slice.tone_valid;
+      wire [7:0]   tone_tag      = tb.dut.g_stream[s].u_lane.g_slice[b].u_slice.tone_tag;
+      wire         hold_request  = tb.dut.g_stream[s].u_lane.g_slice[b].u_slice.hold_request;
+      wire [1:0]   buffer_pair   = tb.dut.g_stream[s].u_lane.g_slice[b].u_slice.buffer_pair;
+      wire [7:0]   group_match   = tb.dut.g_stream[s].u_lane.g_slice[b].u_slice.match;
+
+      bit     waiting     = 1'b0;
+      bit     in_reset    = 1'b1;
+      logic   reg_reset   = 1'b1;
+      longint read_cycle  [$];
+      logic [7:0] read_entry [$];
+
+      always @(posedge tb.clk_core) begin : check
+        bit     starved;
+        bit     expect_write;
+        bit     expect_read;
+        longint taken;
+
+        // reset of either domain while a write waits
+        if (reg_reset === 1'b0 && tb.dut.rst_reg === 1'b1 && waiting)
+          reg_reset_waiting++;
+        reg_reset = tb.dut.rst_reg;
+        if (rst !== 1'b0) begin
+          if (!in_reset && waiting)
+            core_reset_waiting++;
+          in_reset = 1'b1;
+          waiting  = 1'b0;
+          read_cycle.delete();
+          read_entry.delete();
+        end else begin
+          in_reset = 1'b0;
+
+          // grant in the cycle of the request
+          starved      = level < STARVED_BELOW;
+          expect_write = write_request && (waiting || !(read_request && starved));
+          expect_read  = read_request && !expect_write;
+          if (waiting && write_request !== 1'b1)
+            fail($sformatf("bank %0d.%0d: the write that lost in the previous cycle dropped its request", s, b));
+          if (write_grant !== expect_write || read_grant !== expect_read)
+            fail($sformatf("bank %0d.%0d: write request %b, read request %b, level %0d, write waiting %b: grants write %b read %b, expected %b %b",
+                           s, b, write_request, read_request, level, waiting, write_grant, read_grant,
+                           expect_write, expect_read));
+          if (macro_enable !== (write_grant | read_grant) || macro_write !== write_grant
+              || (macro_enable === 1'b1 && macro_address !== (write_grant ? write_address : read_address))
+              || (write_grant === 1'b1 && macro_data !== write_data))
+            fail($sformatf("bank %0d.%0d: macro enable %b write %b address %h in the cycle of grants write %b read %b (addresses %h %h)",
+                           s, b, macro_enable, macro_write, macro_address, write_grant, read_grant,
+                           write_address, read_address));
+
+          // events
+          if (write_request && read_request)
+            conflicts_at[level]++;
+          if (write_request && read_request && waiting)
+            waited_at[level]++;
+          if (read_grant && write_request) begin
+            reads_won_at[level]++;
+            starved_wins[s][b]++;
+          end
+          if (waiting && starved)
+            lost_starved++;
+          if (waiting && starved && read_request)
+            lost_starved_read++;
+          if (write_request && !write_grant)
+            lost_writes++;
+          if (write_request && !write_grant && group_match == 8'd0)
+            lost_idle++;
+          if (hold_request)
+            holds[s][b]++;
+          if (hold_request && buffer_pair == 2'b11)
+            paired_holds++;
+
+          // granted read to the read-ahead FIFO within four cycles
+          if (tone_valid === 1'b1) begin
+            if (read_cycle.size() == 0) begin
+              fail($sformatf("bank %0d.%0d: tone returned with no read granted", s, b));
+            end else begin
+              taken = tb.core_cycle - read_cycle[0] + 1;
+              if (taken > worst_read_cycles)
+                worst_read_cycles = int'(taken);
+              if (tone_tag !== read_entry[0])
+                fail($sformatf("bank %0d.%0d: tone returned for entry %h, the read granted at cycle %0d was for %h",
+                               s, b, tone_tag, read_cycle[0], read_entry[0]));
+              void'(read_cycle.pop_front());
+              void'(read_entry.pop_front());
+            end
+          end
+          if (read_cycle.size() > 0 && tb.core_cycle - read_cycle[0] + 1 >= READ_CYCLES) begin
+            fail($sformatf("bank %0d.%0d: read granted at cycle %0d not in the read-ahead FIFO within %0d cycles",
+                           s, b, read_cycle[0], READ_CYCLES));
+            void'(read_cycle.pop_front());
+            void'(read_entry.pop_front());
+          end
+          if (read_grant === 1'b1) begin
+            read_cycle.push_back(tb.core_cycle);
+            read_entry.push_back(read_tag[10:3]);
+          end
+
+          waiting = write_request && !write_grant;
+        end
+      end
+    end
+
+    // the starved bit at all four arbiters of the lane
+    always @(posedge tb.clk_core) begin
+      if (rst === 1'b0 && level < STARVED_BELOW
+          && g_bank[0].write_request && g_bank[1].write_request
+          && g_bank[2].write_request && g_bank[3].write_request
+          && (g_bank[0].read_request || g_bank[1].read_request
+              || g_bank[2].read_request || g_bank[3].read_request))
+        all_banks_starved[s]++;
+    end
+  end
+
+  // parser stage held with a chunk that is not a user's last
+  always @(posedge tb.clk_core) begin
+    if (tb.dut.u_parser.rst === 1'b0 && tb.dut.u_parser.advance === 1'b0 && tb.dut.u_parser.stage_valid === 1'b1
+        && tb.dut.u_parser.stage_user_last === 1'b0)
+      parser_held++;
+  end
+
+  // ==========================================================================
+  // Events each run must reach
+  // ==========================================================================
+
+  function automatic void require(bit reached, string what);
+    if (!reached) begin
+      failures++;
+      $display("BENCH FAIL monitor: %s never happened in %s", what, run_name);
+    end
+  endfunction
+
+  final begin : summary
+    int total_holds;
+    int lanes_all;
+    int banks_won;
+    int waited_between;
+    total_holds    = 0;
+    lanes_all      = 0;
+    banks_won      = 0;
+    waited_between = 0;
+    for (int s = 0; s < 4; s++) begin
+      if (all_banks_starved[s] > 0)
+        lanes_all++;
+      for (int b = 0; b < 4; b++) begin
+        total_holds += holds[s][b];
+        if (starved_wins[s][b] > 0)
+          banks_won++;
+      end
+    end
+    for (int l = THRESHOLD_LOW; l < THRESHOLD_HIGH; l++)
+      waited_between += waited_at[l];
+    $display("MONITOR %s: %0d writes lost, %0d with no group for the bank, %0d waited while starved, %0d of them against a read",
+             run_name, lost_writes, lost_idle, lost_starved, lost_starved_read);
+    $display("MONITOR %s: reads won in %0d banks, all four writes with the starved bit in %0d lanes",
+             run_name, banks_won, lanes_all);
+    for (int s = 0; s < 4; s++)
+      $display("MONITOR %s: lane %0d, banks 0 to 3: reads won over writes %0d %0d %0d %0d, hold cycles %0d %0d %0d %0d",
+               run_name, s, starved_wins[s][0], starved_wins[s][1], starved_wins[s][2], starved_wins[s][3],
+               holds[s][0], holds[s][1], holds[s][2], holds[s][3]);
+    for (int l = 0; l < LEVELS; l++)
+      if (conflicts_at[l] > 0)
+        $display("MONITOR %s: level %2d, %0d conflicts, %0d with a write waiting, %0d won by the read", run_name,
+                 l, conflicts_at[l], waited_at[l], reads_won_at[l]);
+    $display("MONITOR %s: %0d hold cycles, %0d of them with paired groups, %0d parser cycles held mid-user",
+             run_name, total_holds, paired_holds, parser_held);
+    $display("MONITOR %s: resets with a write waiting: core %0d, registers %0d", run_name, core_reset_waiting,
+             reg_reset_waiting);
+    $display("MONITOR %s: longest read %0d cycles from its grant to the read-ahead FIFO", run_name,
+             worst_read_cycles);
+
+    if ($test$plusargs("eco")) begin
+      require(lost_writes > 0, "a write losing");
+      require(lost_idle > 0, "a write losing in a cycle without groups for its bank");
+      require(lost_starved > 0, "a waiting write while its stream stays starved");
+      require(lost_starved_read > 0, "a waiting write meeting the stream's next starved read");
+      require(reads_won_at[4] > 0, "a read winning at one word");
+      for (int l = THRESHOLD_LOW - 1; l <= THRESHOLD_HIGH; l++)
+        if (l < STARVED_BELOW)
+          require(reads_won_at[l] > 0, $sformatf("a read winning at level %0d", l));
+        else
+          require(conflicts_at[l] > waited_at[l] + reads_won_at[l],
+                  $sformatf("a write winning with no write waiting at level %0d", l));
+      require(waited_between > 0, $sformatf("a waiting write meeting a read at a level from %0d to %0d",
+                                            THRESHOLD_LOW, THRESHOLD_HIGH - 1));
+      require(banks_won == 16, "a read winning in every bank");
+      require(lanes_all == 4, "the starved bit with writes in all four banks of every lane");
+      require(total_holds > 0, "a bank slice's hold");
+      require(paired_holds > 0, "a bank slice's hold with paired groups");
+      require(parser_held > 0, "the parser held mid-user");
+      require(core_reset_waiting > 0, "a core reset while a write waits");
+      require(reg_reset_waiting > 0, "a register reset while a write waits");
+    end
+    if (failures > 0)
+      $display("BENCH FAIL monitor: %0d failures", failures);
+  end
+
+endmodule
diff -ruN a/tb/lenc_tb.sv b/tb/lenc_tb.sv
--- a/tb/lenc_tb.sv
+++ b/tb/lenc_tb.sv
@@ -38,6 +38,19 @@
   // another stream starts symbol t + 2.
   localparam int READ_AHEAD_WORDS   = 8;
 
+  // ECO revision: a read of a stream with fewer than two words read ahead
+  // wins its bank's port unless a write lost there in the cycle before, so
+  // with every output ready a stream gets a tone at least every other cycle,
+  // a word in 8 cycles. The change to the next symbol's half adds up to 16.
+  localparam int WORD_GAP_LIMIT     = 24;
+  localparam int TONES_PER_SUBBLOCK = 980;
+
+  // A codeword of 648 bits with tones of one bit is 81 words of one bank.
+  // No write waits more than one cycle, so they take at most 162 cycles.
+  localparam int REQUEST_GAP_LIMIT  = 200;
+  localparam int ECO_CORE_RESETS    = 6;
+  localparam int ECO_REG_RESETS     = 6;
+
   localparam logic [31:0] ID_VALUE  = 32'h4C45_4E43;
 
   localparam logic [7:0] ADDR_ID           = 8'h00;
@@ -450,6 +463,11 @@
   longint       request_cycle         [MAX_REQUESTS];
   longint       word_first_cycle      [MAX_SYMBOLS][4];
   longint       word_last_cycle       [MAX_SYMBOLS][4];
+  longint       word_fire_cycle       [4];
+  int           word_gap              [MAX_SYMBOLS][4];
+  bit           gate_requests         = 1'b0;
+  int           request_gate_stream   [MAX_REQUESTS];
+  int           request_gate_word     [MAX_REQUESTS];
 
   // streams
   int           stream_index          [4];
@@ -497,6 +515,7 @@
       for (int s = 0; s < 4; s++) begin
         word_first_cycle[j][s] = -1;
         word_last_cycle[j][s]  = -1;
+        word_gap[j][s]         = 0;
       end
     end
     for (int s = 0; s < 4; s++) begin
@@ -747,6 +766,10 @@
             symbol_start[symbol] = core_cycle;
           if (offset == 0)
             word_first_cycle[symbol][s] = core_cycle;
+          if ((offset > 0 || (symbol > 0 && symbol_ppdu[symbol - 1] == symbol_ppdu[symbol]))
+              && core_cycle - word_fire_cycle[s] > word_gap[symbol][s])
+            word_gap[symbol][s] = int'(core_cycle - word_fire_cycle[s]);
+          word_fire_cycle[s] = core_cycle;
           if (offset == WORDS_PER_SYMBOL - 1) begin
             word_last_cycle[symbol][s] = core_cycle;
             symbol_done[symbol][s]     = 1'b1;
@@ -784,7 +807,8 @@
     end
 
     // request ready
-    din_req_ready <= core_in_reset || !core_checking ? 1'b1 : chance(SOURCE_REQUEST, request_ready_percent);
+    din_req_ready <= core_in_reset || !core_checking ? 1'b1
+                     : chance(SOURCE_REQUEST, request_ready_percent) && request_open(request_index);
 
     // upstream words: a word is offered only after its request was taken
     if (core_in_reset || !core_checking) begin
@@ -1723,6 +1747,135 @@
       fail($sformatf("16 users give %0.2f coded bits per cycle, at least 14 required", ofdma_rate));
   endtask
 
+  // ---- ECO revision -------------------------------------------------------------
+
+  // The first request of each user in a symbol waits until the user's
+  // stream has sent, of the symbol before, the word holding the user's first
+  // tone, so that the user's writes meet the reads of its own bank.
+  function automatic bit request_open(int index);
+    return !gate_requests || index >= requests_total || request_gate_stream[index] < 0
+           || stream_index[request_gate_stream[index]] >= request_gate_word[index];
+  endfunction
+
+  function automatic void gate_ppdu(int ppdu);
+    logic [127:0] descriptor;
+    int           user;
+    int           stream;
+    bit           seen [16];
+    for (int j = ppdu_first_symbol[ppdu] + 1; j <= ppdu_last_symbol[ppdu]; j++) begin
+      seen = '{default: 1'b0};
+      for (int r = symbol_first_request[j]; r < symbol_first_request[j] + symbol_requests[j]; r++) begin
+        user = int'(request_memory[r][31:28]);
+        if (seen[user])
+          continue;
+        seen[user] = 1'b1;
+        for (int i = ppdu_first_desc[ppdu]; i < ppdu_first_desc[ppdu] + ppdu_users[ppdu]; i++)
+          if (int'(desc_memory[i][3:0]) == user)
+            descriptor = desc_memory[i];
+        stream                 = int'(descriptor[102:101]);
+        request_gate_stream[r] = stream;
+        request_gate_word[r]   = symbol_position[j - 1][stream] * WORDS_PER_SYMBOL + 1
+                                 + (int'(descriptor[110:109]) * TONES_PER_SUBBLOCK + int'(descriptor[122:113])) / 4;
+      end
+    end
+  endfunction
+
+  // In the first two PPDUs of case eco each user's writes meet the reads of
+  // its bank while every output is ready, so each read is starved. The third
+  // writes the four banks of each lane in the same beats while the outputs
+  // are ready a quarter of the time, which moves the read-ahead level over
+  // its whole range.
+  task automatic test_eco();
+    int worst;
+    load_case("eco");
+    for (int r = 0; r < requests_total; r++)
+      request_gate_stream[r] = -1;
+    gate_ppdu(0);
+    gate_ppdu(1);
+    gate_requests = 1'b1;
+    set_traffic(0, 100, 0, 100, 0);
+    start_case();
+    wait (ppdus_done >= 2);
+    gate_requests = 1'b0;
+    set_traffic(0, 100, 0, 25, 0);
+    wait_case_done(300_000);
+    set_traffic(0, 100, 0, 100, 0);
+    check_case_complete();
+
+    // a starved stream's words
+    worst = 0;
+    for (int j = ppdu_first_symbol[0]; j <= ppdu_last_symbol[1]; j++)
+      for (int s = 0; s < 4; s++) begin
+        if (!symbol_mask[j][s])
+          continue;
+        if (word_gap[j][s] > worst)
+          worst = word_gap[j][s];
+        if (word_gap[j][s] > WORD_GAP_LIMIT)
+          fail($sformatf("symbol %0d: stream %0d waits %0d cycles for a word, at most %0d", j, s,
+                         word_gap[j][s], WORD_GAP_LIMIT));
+      end
+    $display("BENCH INFO longest wait for a word of a starved stream %0d cycles against %0d", worst,
+             WORD_GAP_LIMIT);
+
+    // the codewords of the one-bit users, whose writes each wait one cycle
+    // at most
+    worst = 0;
+    for (int r = symbol_first_request[ppdu_first_symbol[0]] + 1;
+         r < symbol_first_request[ppdu_last_symbol[0]] + symbol_requests[ppdu_last_symbol[0]]; r++) begin
+      if (request_gate_stream[r] >= 0)
+        continue;
+      if (request_cycle[r] - request_cycle[r - 1] > worst)
+        worst = int'(request_cycle[r] - request_cycle[r - 1]);
+      if (request_cycle[r] - request_cycle[r - 1] > REQUEST_GAP_LIMIT)
+        fail($sformatf("request %0d comes %0d cycles after the one before, at most %0d", r,
+                       request_cycle[r] - request_cycle[r - 1], REQUEST_GAP_LIMIT));
+    end
+    $display("BENCH INFO longest wait between two requests of one-bit users %0d cycles against %0d", worst,
+             REQUEST_GAP_LIMIT);
+  endtask
+
+  // Resets of each domain alone while the writes of one bank meet its reads,
+  // a few cycles apart, so that some fall on a write that lost.
+  task automatic test_eco_reset();
+    load_case("eco_reset");
+    set_traffic(0, 100, 0, 100, 0);
+    start_case();
+
+    // core resets, the case offered again through each
+    for (int trial = 0; trial < ECO_CORE_RESETS; trial++) begin
+      wait (stream_index[0] >= 1);
+      wait_core(3 * trial);
+      core_reset_trial(trial, trial % 4, (trial + 2) % 4, 6, 1'b0, 1'b1);
+    end
+
+    // register resets while the core goes on
+    wait (stream_index[0] >= 1);
+    for (int trial = 0; trial < ECO_REG_RESETS; trial++) begin
+      $display("BENCH INFO register reset %0d at cycle %0d: %s", trial, core_cycle, progress());
+      wait_reg_phase(trial % 4);
+      rst_reg_n = 1'b0;
+      wait (reg_in_reset);
+      wait_core(4);
+      wait_reg_phase((trial + 1) % 4);
+      rst_reg_n = 1'b1;
+      wait (!reg_in_reset);
+      wait_core(8);
+    end
+
+    wait_case_done(200_000);
+    check_case_complete();
+  endtask
+
+  // The ECO revision's own tests follow the named one, each from a
+  // power-up reset, so that the bench keeps its twelve runs.
+  task automatic restart(string name);
+    test_name      = name;
+    work_active    = 1'b0;
+    bready_percent = 100;
+    rready_percent = 100;
+    power_up();
+  endtask
+
   // ---- backpressure -----------------------------------------------------------
 
   // One stream is held at the first word of a symbol that has a successor. The
@@ -2594,6 +2747,12 @@
       "banks":        test_banks();
       default:        fail($sformatf("unknown test %s", test_name));
     endcase
+    if ($test$plusargs("eco")) begin
+      restart("eco");
+      test_eco();
+      restart("eco_reset");
+      test_eco_reset();
+    end
     finish_run();
   end
 
