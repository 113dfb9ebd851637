--- a/rtl/ingress.sv
+++ b/rtl/ingress.sv
@@ -398,7 +398,7 @@
     if (table_reset) begin
       shadow_report_only <= 1'b0;
     end else if (write_report_only) begin
-      shadow_report_only <= in_body[0];
+      shadow_report_only <= in_body[1];
     end
   end
 
