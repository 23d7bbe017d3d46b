--- a/rtl/awg_sequencer.sv
+++ b/rtl/awg_sequencer.sv
@@ -15,17 +15,17 @@
 
   // Register the trigger at the pins
   // They have no reset, so that a trigger sampled at the edge that ends the reset keeps its latency.
+  // Revision A1 takes a trigger only while busy is low and the register holds none, so a trigger
+  // that arrives while a firing plays, or in the cycle after an accepted one, is ignored.
   logic       trig_q;
   logic [2:0] trig_set_q;
 
   always_ff @(posedge clk) begin
-    trig_q <= trig_strobe;
+    trig_q <= trig_strobe & !busy & !trig_q;
     trig_set_q <= trig_set;
   end
 
   // Decide the firing
-  // Every reader of the trigger register goes through this net, so that a single gate with !busy
-  // ignores a trigger while a firing plays.
   logic accept;
 
   assign accept = trig_q;
