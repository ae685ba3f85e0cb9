diff -ruN a/rtl/intc_reset_sync.sv b/rtl/intc_reset_sync.sv
--- a/rtl/intc_reset_sync.sv
+++ b/rtl/intc_reset_sync.sv
@@ -85,7 +85,7 @@
 
   AO22x1_ASAP7_75t_R u_bypass_early (
     .A1 (test_mode),
-    .A2 (rst_n_in),
+    .A2 (first_stage),
     .B1 (test_mode_n),
     .B2 (early_n),
     .Y  (rst_n_early)
