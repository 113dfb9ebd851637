--- a/rtl/rate_search.sv
+++ b/rtl/rate_search.sv
@@ -149,7 +149,8 @@
 
   // RUNNING-BEST COMPARE
   // The best of a report that closed at the last edge is no longer held, so the
-  // first hypothesis of the next report compares against an empty best.
+  // first hypothesis of the next report compares against an empty best. A rate
+  // tie goes to the lower rank, then to the lower precoder index.
   logic        best_valid;
   logic        report_closed;
   logic        best_held;
@@ -159,13 +160,15 @@
   logic [3:0]  best_cqi;
   logic [17:0] best_rate;
   logic [10:0] best_addr;
+  logic        lower_tag;
 
   assign best_held = best_valid && !report_closed;
+  assign lower_tag = {rate_rank, rate_precoder} < {best_rank, best_precoder};
 
   always_comb begin
     take_candidate = 1'b0;
     if (rate_valid && rate_err == '0) begin
-      if (!best_held || rate_value > best_rate) begin
+      if (!best_held || rate_value > best_rate || rate_value == best_rate && lower_tag) begin
         take_candidate = 1'b1;
       end
     end
