--- a/rtl/subband_pass.sv
+++ b/rtl/subband_pass.sv
@@ -288,7 +288,7 @@
   end
 
   assign fifo_empty = write_pointer == read_pointer;
-  assign pop        = !result_strobe && !fifo_empty;
+  assign pop        = !res_strobe && !fifo_empty;
 
   always_ff @(posedge clk) begin
     if (rst) begin
@@ -324,7 +324,7 @@
     push |-> 4'(write_pointer - read_pointer) < 4'd8);
 
   one_word_a_cycle: assert property (@(posedge clk) disable iff (rst !== 1'b0)
-    pop |-> !result_strobe);
+    pop |-> !res_strobe);
 
   queue_never_overflows: assert property (@(posedge clk) disable iff (rst !== 1'b0)
     win_strobe |-> !queue_valid[1] || finish);
