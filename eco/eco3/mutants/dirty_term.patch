--- a/rtl/ingress.sv
+++ b/rtl/ingress.sv
@@ -216,7 +216,7 @@
   assign write_mode     = in_config && in_code == 4'd5;
   assign table_write = write_beta || write_thr || write_se || write_nsb || write_restrict || write_mode;
 
-  assign dirty_after = dirty || table_write;
+  assign dirty_after = dirty || (table_write && !write_mode);
   assign copy_start  = !copy_busy && dirty_after && !report_open_after && bank_busy_after == 2'b00;
 
   // READY DECODE
