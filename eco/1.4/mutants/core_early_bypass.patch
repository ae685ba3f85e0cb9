diff -ruN a/rtl/intc_reset_sync.sv b/rtl/intc_reset_sync.sv
--- a/rtl/intc_reset_sync.sv
+++ b/rtl/intc_reset_sync.sv
@@ -84,9 +84,9 @@
   );
 
   AO22x1_ASAP7_75t_R u_bypass_early (
-    .A1 (test_mode),
+    .A1 (test_mode && HOLD_CYCLES != 2),
     .A2 (rst_n_in),
-    .B1 (test_mode_n),
+    .B1 (test_mode_n || HOLD_CYCLES == 2),
     .B2 (early_n),
     .Y  (rst_n_early)
   );
