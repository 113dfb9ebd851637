--- a/rtl/ingress.sv
+++ b/rtl/ingress.sv
@@ -395,9 +395,7 @@
 
   // Ungated shadow bit
   always_ff @(posedge clk) begin
-    if (table_reset) begin
-      shadow_report_only <= 1'b0;
-    end else if (write_report_only) begin
+    if (write_report_only) begin
       shadow_report_only <= in_body[0];
     end
   end
