diff -ruN a/rtl/intc_reset_sync.sv b/rtl/intc_reset_sync.sv
--- a/rtl/intc_reset_sync.sv
+++ b/rtl/intc_reset_sync.sv
@@ -77,7 +77,7 @@
   // registers would read flops that no scan chain sets
   AO22x1_ASAP7_75t_R u_bypass_ahead (
     .A1 (test_mode),
-    .A2 (rst_n_in),
+    .A2 (first_stage),
     .B1 (test_mode_n),
     .B2 (ahead_n),
     .Y  (rst_n_ahead)
