deliberate test bug: the bus output registers are cleared by the ACLK side of the bus reset again, as in release 1.2

--- a/build/eco/src/rtl/haramosh_core.sv
+++ b/build/eco/src/rtl/haramosh_core.sv
@@ -495,7 +495,7 @@
   add_if u_add_if (
     .aclk         (aclk_m),
     .aclk_rst_n   (aclk_rst_n),
-    .out_rst_n    (core_rst_n),
+    .out_rst_n    (aclk_rst_n),
     .add_mark     (add_mark),
     .add_data     (add_data_func),
     .add_par      (add_par),
