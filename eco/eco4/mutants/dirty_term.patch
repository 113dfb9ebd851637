--- a/rtl/ingress.sv
+++ b/rtl/ingress.sv
@@ -435,7 +435,7 @@
       late_valid  <= 1'b0;
       cfg_load    <= 1'b0;
     end else begin
-      dirty       <= dirty_after && !copy_start;
+      dirty       <= (dirty || table_write) && !copy_start;
       stage_valid <= copy_busy;
       late_valid  <= stage_valid;
       cfg_load    <= late_valid;
