# ============================================================================
# metal.patch : metal-only revision of the read-ahead threshold
# ============================================================================
diff --git a/rtl/lenc_lane.v b/rtl/lenc_lane.v
index e72016a..9641311 100644
--- a/rtl/lenc_lane.v
+++ b/rtl/lenc_lane.v
@@ -122,8 +122,8 @@ module lenc_lane (
     end
   end
 
-  // fewer than two words read ahead
-  wire read_starved = (level < 5'd8);
+  // fewer than three words read ahead
+  wire read_starved = (level < 5'd12);
 
   lenc_tone_reader u_reader (
     .clk            (clk),
diff --git a/tb/lenc_eco_monitor.sv b/tb/lenc_eco_monitor.sv
index 4699f7f..d9d5cca 100644
--- a/tb/lenc_eco_monitor.sv
+++ b/tb/lenc_eco_monitor.sv
@@ -3,7 +3,7 @@
 // ============================================================================
 
 module lenc_eco_monitor #(
-  parameter int STARVED_BELOW = 8
+  parameter int STARVED_BELOW = 12
 );
 
   // ==========================================================================
diff --git a/tb/lenc_tb.sv b/tb/lenc_tb.sv
index 4d0798f..2fa3433 100644
--- a/tb/lenc_tb.sv
+++ b/tb/lenc_tb.sv
@@ -38,10 +38,11 @@ module lenc_tb;
   // another stream starts symbol t + 2.
   localparam int READ_AHEAD_WORDS   = 8;
 
-  // ECO revision: a read of a stream with fewer than two words read ahead
-  // wins its bank's port unless a write lost there in the cycle before, so
-  // with every output ready a stream gets a tone at least every other cycle,
-  // a word in 8 cycles. The change to the next symbol's half adds up to 16.
+  // Metal-only revision: a read of a stream with fewer than three words
+  // read ahead wins its bank's port unless a write lost there in the cycle
+  // before, so with every output ready a stream gets a tone at least every
+  // other cycle, a word in 8 cycles. The change to the next symbol's half
+  // adds up to 16.
   localparam int WORD_GAP_LIMIT     = 24;
   localparam int TONES_PER_SUBBLOCK = 980;
 
