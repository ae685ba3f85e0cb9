diff -ruN a/rtl/intc_reset_sync.sv b/rtl/intc_reset_sync.sv
--- a/rtl/intc_reset_sync.sv
+++ b/rtl/intc_reset_sync.sv
@@ -76,9 +76,9 @@
   // mode the ports would open only when the flops had passed the reset on, and the ready
   // registers would read flops that no scan chain sets
   AO22x1_ASAP7_75t_R u_bypass_ahead (
-    .A1 (test_mode),
+    .A1 (1'b0),
     .A2 (rst_n_in),
-    .B1 (test_mode_n),
+    .B1 (1'b1),
     .B2 (ahead_n),
     .Y  (rst_n_ahead)
   );
