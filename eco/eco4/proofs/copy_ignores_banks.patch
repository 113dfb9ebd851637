--- a/rtl/ingress.sv
+++ b/rtl/ingress.sv
@@ -224,7 +224,7 @@
   assign write_report_only = in_config && in_code == 4'd6;
 
   assign dirty_after = dirty || table_write || write_report_only;
-  assign copy_start  = !copy_busy && dirty_after && !report_open_after && bank_busy_after == 2'b00;
+  assign copy_start  = !copy_busy && dirty_after && !report_open_after;
 
   // READY DECODE
   // The next state of sinr_ready is decoded from the word at the pins, so a
