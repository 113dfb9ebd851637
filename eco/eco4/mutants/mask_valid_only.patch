--- a/rtl/subband_pass.sv
+++ b/rtl/subband_pass.sv
@@ -288,7 +288,7 @@
   end
 
   assign fifo_empty = write_pointer == read_pointer;
-  assign pop        = !result_strobe && !fifo_empty;
+  assign pop        = !res_strobe && !fifo_empty;
 
   always_ff @(posedge clk) begin
     if (rst) begin
@@ -309,7 +309,7 @@
     res_valid <= !reset_seen && (result_strobe || !fifo_empty);
     if (reset_seen) begin
       res_data <= 48'd0;
-    end else if (result_strobe) begin
+    end else if (res_strobe) begin
       res_data <= res_word;
     end else if (!fifo_empty) begin
       res_data <= fifo_word[read_pointer[2:0]];
@@ -324,7 +324,7 @@
     push |-> 4'(write_pointer - read_pointer) < 4'd8);
 
   one_word_a_cycle: assert property (@(posedge clk) disable iff (rst !== 1'b0)
-    pop |-> !result_strobe);
+    pop |-> !res_strobe);
 
   queue_never_overflows: assert property (@(posedge clk) disable iff (rst !== 1'b0)
     win_strobe |-> !queue_valid[1] || finish);
