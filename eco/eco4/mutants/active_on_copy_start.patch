--- a/rtl/ingress.sv
+++ b/rtl/ingress.sv
@@ -505,6 +505,8 @@
       nsb_last <= shadow_nsb - 5'd1;
       cfg_restrict <= shadow_restrict;
       cfg_mode <= shadow_mode;
+    end
+    if (copy_start) begin
       cfg_report_only <= shadow_report_only;
     end
   end
