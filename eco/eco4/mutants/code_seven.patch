--- a/rtl/ingress.sv
+++ b/rtl/ingress.sv
@@ -221,7 +221,7 @@
   // A code-6 word stays out of table_write, the enable of the table gate,
   // because B3 adds its shadow bit in metal alone on a flop clocked from clk.
   // It still marks the tables dirty, so every load of dirty_after sees it.
-  assign write_report_only = in_config && in_code == 4'd6;
+  assign write_report_only = in_config && in_code == 4'd7;
 
   assign dirty_after = dirty || table_write || write_report_only;
   assign copy_start  = !copy_busy && dirty_after && !report_open_after && bank_busy_after == 2'b00;
