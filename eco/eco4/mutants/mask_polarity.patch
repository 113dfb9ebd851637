--- a/rtl/subband_pass.sv
+++ b/rtl/subband_pass.sv
@@ -66,7 +66,7 @@
 
   logic result_strobe;
 
-  assign result_strobe = res_strobe && !report_only;
+  assign result_strobe = res_strobe && report_only;
 
   // WINNER QUEUE
   // A report's entry leaves when its report words are pushed. The next
