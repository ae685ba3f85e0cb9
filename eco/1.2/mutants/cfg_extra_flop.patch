diff -ruN a/rtl/adapazari_intc.sv b/rtl/adapazari_intc.sv
--- a/rtl/adapazari_intc.sv
+++ b/rtl/adapazari_intc.sv
@@ -90,9 +90,7 @@
   );
 
   // One flop more, so that the AXI port closes a cycle before the configuration reset
-  intc_reset_sync #(
-    .HOLD_CYCLES (1)
-  ) u_config_reset (
+  intc_reset_sync u_config_reset (
     .clk         (cfg_clk),
     .rst_n_in    (cfg_rst_n),
     .test_mode   (test_mode),
