diff -ruN a/rtl/adapazari_intc.sv b/rtl/adapazari_intc.sv
--- a/rtl/adapazari_intc.sv
+++ b/rtl/adapazari_intc.sv
@@ -133,7 +133,7 @@
   intc_event_port u_event_port1 (
     .clk           (clk),
     .rst_n         (core_rst_n),
-    .rst_n_early   (core_rst_n_early),
+    .rst_n_early   (1'b1),
     .hold          (bist_active),
     .ev_valid      (ev1_valid),
     .ev_ready      (ev1_ready),
