# ============================================================================
# rtl.patch : ECO revision of the tone-bank port arbitration
# ============================================================================
diff --git a/rtl/lenc_bank_arbiter.v b/rtl/lenc_bank_arbiter.v
index 21017d1..0050878 100644
--- a/rtl/lenc_bank_arbiter.v
+++ b/rtl/lenc_bank_arbiter.v
@@ -13,11 +13,7 @@ module lenc_bank_arbiter (
   input  wire         read_request,
   input  wire [7:0]   read_address,
   input  wire [10:0]  read_tag,
-  // The base revision grants by request alone. The read-ahead level is
-  // wired here for the revision that favours reads of a starving stream.
-  /* verilator lint_off UNUSEDSIGNAL */
-  input  wire [4:0]   read_level,
-  /* verilator lint_on UNUSEDSIGNAL */
+  input  wire         read_starved,
   output wire         write_grant,
   output wire         read_grant,
   output reg  [10:0]  granted_tag,
@@ -38,8 +34,21 @@ module lenc_bank_arbiter (
   );
 
   // grant
-  assign write_grant = write_request;
-  assign read_grant  = read_request & ~write_request;
+  reg  write_waited;
+  wire read_wins = read_request & read_starved & ~write_waited;
+
+  assign write_grant = write_request & ~read_wins;
+  assign read_grant  = read_request & ~write_grant;
+
+  // A write that lost is still requested in the next cycle, because its
+  // buffer stays pending, so the leaf is enabled whenever this flop changes.
+  always @(posedge arbiter_clk) begin
+    if (rst) begin
+      write_waited <= 1'b0;
+    end else begin
+      write_waited <= write_request & ~write_grant;
+    end
+  end
 
   // macro port
   assign macro_enable  = write_grant | read_grant;
diff --git a/rtl/lenc_bank_slice.v b/rtl/lenc_bank_slice.v
index 44b42cf..f9aaa4a 100644
--- a/rtl/lenc_bank_slice.v
+++ b/rtl/lenc_bank_slice.v
@@ -24,7 +24,7 @@ module lenc_bank_slice (
   input  wire         offer_take,
   input  wire [7:0]   offer_address,
   input  wire [10:0]  offer_tag,
-  input  wire [4:0]   read_level,
+  input  wire         read_starved,
   output reg          read_ready,
   output wire         read_idle,
   output reg          tone_valid,
@@ -265,7 +265,7 @@ module lenc_bank_slice (
     .read_request  (head_valid),
     .read_address  (head_address),
     .read_tag      (head_tag),
-    .read_level    (read_level),
+    .read_starved  (read_starved),
     .write_grant   (write_grant),
     .read_grant    (read_grant),
     .granted_tag   (granted_tag),
diff --git a/rtl/lenc_lane.v b/rtl/lenc_lane.v
index 75a07a7..e72016a 100644
--- a/rtl/lenc_lane.v
+++ b/rtl/lenc_lane.v
@@ -122,6 +122,9 @@ module lenc_lane (
     end
   end
 
+  // fewer than two words read ahead
+  wire read_starved = (level < 5'd8);
+
   lenc_tone_reader u_reader (
     .clk            (clk),
     .rst            (rst),
@@ -171,7 +174,7 @@ module lenc_lane (
         .offer_take     (offer_accept & ~offer_zero & (offer_subblock == s[1:0])),
         .offer_address  (offer_address),
         .offer_tag      (offer_tag),
-        .read_level     (level),
+        .read_starved   (read_starved),
         .read_ready     (slice_read_ready[s]),
         .read_idle      (slice_read_idle[s]),
         .tone_valid     (tone_valid[s]),
