--- a/rtl/ingress.sv
+++ b/rtl/ingress.sv
@@ -217,7 +217,7 @@
   assign table_write = write_beta || write_thr || write_se || write_nsb || write_restrict || write_mode;
 
   assign dirty_after = dirty || table_write;
-  assign copy_start  = !copy_busy && dirty_after && !report_open_after && bank_busy_after == 2'b00;
+  assign copy_start  = !copy_busy && dirty_after && !report_open_after;
 
   // READY DECODE
   // The next state of sinr_ready is decoded from the word at the pins, so a
