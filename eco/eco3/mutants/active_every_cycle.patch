--- a/rtl/ingress.sv
+++ b/rtl/ingress.sv
@@ -483,11 +483,11 @@
     cfg_tnsb            <= {late_product_sum + late_product_carry + 10'(late_product_low[11]), late_product_low[10:0]};
     cfg_beta            <= copy_beta;
     cfg_se              <= copy_se;
+    cfg_mode            <= shadow_mode;
     if (copy_busy && copy_cqi == 4'd15) begin
       nsb      <= shadow_nsb;
       nsb_last <= shadow_nsb - 5'd1;
       cfg_restrict <= shadow_restrict;
-      cfg_mode <= shadow_mode;
     end
   end
 
