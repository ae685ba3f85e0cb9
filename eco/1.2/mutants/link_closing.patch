diff -ruN a/rtl/intc_link.sv b/rtl/intc_link.sv
--- a/rtl/intc_link.sv
+++ b/rtl/intc_link.sv
@@ -175,7 +175,7 @@
     if (!rst_n) begin
       link_req_ready <= 1'b0;
     end else begin
-      link_req_ready <= queue_room && rst_n_early;
+      link_req_ready <= queue_room;
     end
   end
 
