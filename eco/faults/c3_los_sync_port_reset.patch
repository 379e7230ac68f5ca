deliberate test bug: the LOS synchroniser is cleared with its port again, as in release 1.2

--- a/build/eco/src/rtl/ds3_rx.sv
+++ b/build/eco/src/rtl/ds3_rx.sv
@@ -66,7 +66,7 @@
   // present when a reset ends reads in STATUS at once and sets no ALARM bit.
   sync_2ff u_los_sync (
     .clk   (clk),
-    .rst_n (1'b1),
+    .rst_n (rst_n),
     .d     (los),
     .q     (los_sync)
   );
