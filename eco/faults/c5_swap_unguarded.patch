deliberate test bug: a COUNT bank swap no longer waits for queued counts, which are written into the bank they were taken in, as in release 1.2

--- a/build/eco/src/rtl/cnt_ctrl.sv
+++ b/build/eco/src/rtl/cnt_ctrl.sv
@@ -55,7 +55,7 @@
 
   // A swap waits until the queue and the slip register are empty, so every count taken before it is written
   // into the bank that it freezes, and no count reaches that bank after it.
-  assign swap = swap_pending & (state == IDLE) & ~hold & (queue_count == '0) & ~slip_full;
+  assign swap = swap_pending & (state == IDLE) & ~hold;
 
   always_ff @(posedge clk or negedge rst_n) begin
     if (!rst_n) begin
@@ -201,11 +201,11 @@
 
   always_comb begin
     if (queue_count != '0) begin
-      start_bank = active_bank;
+      start_bank = queue_entry[8];
       start_kind = queue_entry[7] ? KIND_NEG : KIND_POS;
       start_chan = queue_entry[6:0];
     end else begin
-      start_bank = active_bank;
+      start_bank = slip_bank;
       start_kind = KIND_SLIP;
       start_chan = slip_held_chan;
     end
