--- a/rtl/ds3_rx.sv
+++ b/rtl/ds3_rx.sv
@@ -62,9 +62,11 @@
     );
   end
 
+  // The LOS synchroniser is cleared by no reset and tracks the pin through every one, so that a loss already
+  // present when a reset ends reads in STATUS at once and sets no ALARM bit.
   sync_2ff u_los_sync (
     .clk   (clk),
-    .rst_n (rst_n),
+    .rst_n (1'b1),
     .d     (los),
     .q     (los_sync)
   );
