diff -ruN a/rtl/adapazari_intc.sv b/rtl/adapazari_intc.sv
--- a/rtl/adapazari_intc.sv
+++ b/rtl/adapazari_intc.sv
@@ -483,7 +483,7 @@
   intc_axi_slave u_axi_slave (
     .clk            (cfg_clk),
     .rst_n          (config_rst_n),
-    .rst_n_early    (config_rst_n_early),
+    .rst_n_early    (config_rst_n),
     .axi_awvalid    (axi_awvalid),
     .axi_awready    (axi_awready),
     .axi_awaddr     (axi_awaddr),
