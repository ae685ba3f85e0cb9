diff -ruN a/rtl/intc_axi_slave.sv b/rtl/intc_axi_slave.sv
--- a/rtl/intc_axi_slave.sv
+++ b/rtl/intc_axi_slave.sv
@@ -76,7 +76,7 @@
       axi_bvalid <= bvalid_next;
       axi_rvalid <= rvalid_next;
       axi_wready <= idle_next && !data_held_next && port_open;
-      axi_awready <= idle_next && data_held_next && port_open;
+      axi_awready <= idle_next && data_held_next && core_available;
       axi_arready <= idle_next && !data_held_next && port_open && axi_arvalid && !axi_wvalid;
     end
   end
