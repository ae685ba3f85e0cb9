diff -ruN a/rtl/intc_reset_sync.sv b/rtl/intc_reset_sync.sv
--- a/rtl/intc_reset_sync.sv
+++ b/rtl/intc_reset_sync.sv
@@ -43,7 +43,7 @@
     // edge alone still spans a cfg_clk edge before the domain's reset takes over
     assign synchronized_n = hold_stage[HOLD_CYCLES-1];
     assign rst_n_ahead = &hold_stage;
-    assign rst_n_early = synchronized_n;
+    assign rst_n_early = &hold_stage;
   end
 
   always_ff @(posedge clk) begin
