--- a/rtl/subband_pass.sv
+++ b/rtl/subband_pass.sv
@@ -324,7 +324,7 @@
     push |-> 4'(write_pointer - read_pointer) < 4'd8);
 
   one_word_a_cycle: assert property (@(posedge clk) disable iff (rst !== 1'b0)
-    pop |-> !result_strobe);
+    pop |-> !res_strobe);
 
   queue_never_overflows: assert property (@(posedge clk) disable iff (rst !== 1'b0)
     win_strobe |-> !queue_valid[1] || finish);
