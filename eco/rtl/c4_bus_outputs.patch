--- a/rtl/add_if.sv
+++ b/rtl/add_if.sv
@@ -4,6 +4,7 @@
 (
   input  logic        aclk,
   input  logic        aclk_rst_n,
+  input  logic        out_rst_n,       // core reset, which no bus reset asserts
   input  logic        add_mark,
   output logic [7:0]  add_data,
   output logic        add_par,
@@ -202,8 +203,12 @@
   end
 
   // Output registers, placed at the pads
-  always_ff @(posedge aclk or negedge aclk_rst_n) begin
-    if (!aclk_rst_n) begin
+  // They are cleared by the core reset only. A bus reset idles their inputs through out_running, so each output
+  // holds until the next ACLK edge and goes idle there. The core reset is released in clk, not in ACLK. This is
+  // safe because out_running stays low from rst_n until a marker after the ACLK reset, so the inputs already
+  // equal the cleared values when the clear ends.
+  always_ff @(posedge aclk or negedge out_rst_n) begin
+    if (!out_rst_n) begin
       add_data <= 8'h00;
       add_par  <= 1'b1;
       add_pl   <= 1'b0;
--- a/rtl/haramosh_core.sv
+++ b/rtl/haramosh_core.sv
@@ -495,6 +495,7 @@
   add_if u_add_if (
     .aclk         (aclk_m),
     .aclk_rst_n   (aclk_rst_n),
+    .out_rst_n    (core_rst_n),
     .add_mark     (add_mark),
     .add_data     (add_data_func),
     .add_par      (add_par),
