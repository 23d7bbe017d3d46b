--- a/rtl/awg_round_tie.sv
+++ b/rtl/awg_round_tie.sv
@@ -4,9 +4,10 @@
   output logic round_bit
 );
 
-  // Keep the kit tie cell as the driver, so that a metal change can move the net to a tie-high
-  TIELOx1_ASAP7_75t_R u_tie_low (
-    .L(round_bit)
+  // Drive the rounding input high
+  // Revision A1 moves the net to a spare tie-high, so the predistorter output rounds half up.
+  TIEHIx1_ASAP7_75t_R u_tie_high (
+    .H(round_bit)
   );
 
 endmodule
