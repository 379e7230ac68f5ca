--- a/rtl/cnt_ctrl.sv
+++ b/rtl/cnt_ctrl.sv
@@ -53,7 +53,9 @@
   logic                swap;
   engine_state_t       state;
 
-  assign swap = swap_pending & (state == IDLE) & ~hold;
+  // A swap waits until the queue and the slip register are empty, so every count taken before it is written
+  // into the bank that it freezes, and no count reaches that bank after it.
+  assign swap = swap_pending & (state == IDLE) & ~hold & (queue_count == '0) & ~slip_full;
 
   always_ff @(posedge clk or negedge rst_n) begin
     if (!rst_n) begin
@@ -111,7 +113,7 @@
   );
 
   always_ff @(posedge push_clk) begin
-    if (queue_push) queue[queue_tail] <= {active_bank, cnt_neg, cnt_chan};
+    if (queue_push) queue[queue_tail] <= {active_bank, cnt_neg, cnt_chan};  // bank bit no longer read
   end
 
   // SLIP INTAKE
@@ -172,7 +174,7 @@
 
       if (slip_taken && !hold) begin
         slip_full <= 1'b1;
-        slip_bank <= active_bank;
+        slip_bank <= active_bank;                 // no longer read
         slip_held_chan <= slip_taken_chan;
       end else if (slip_use || hold) begin
         slip_full <= 1'b0;
@@ -181,6 +183,8 @@
   end
 
   // READ-MODIFY-WRITE ENGINE
+  // Every count is written into the active bank, which a swap changes only when nothing is queued. The bank
+  // bits of the queue and slip_bank are still written, because a metal-only change cannot remove their flops.
 
   logic       start;
   logic       op_bank;
@@ -197,11 +201,11 @@
 
   always_comb begin
     if (queue_count != '0) begin
-      start_bank = queue_entry[8];
+      start_bank = active_bank;
       start_kind = queue_entry[7] ? KIND_NEG : KIND_POS;
       start_chan = queue_entry[6:0];
     end else begin
-      start_bank = slip_bank;
+      start_bank = active_bank;
       start_kind = KIND_SLIP;
       start_chan = slip_held_chan;
     end
