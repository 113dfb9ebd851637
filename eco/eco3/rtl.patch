--- a/rtl/elmvale_csi.sv
+++ b/rtl/elmvale_csi.sv
@@ -68,6 +68,7 @@
   logic [15:0] cfg_se;
   logic [4:0]  nsb;
   logic [3:0]  cfg_restrict;
+  logic        cfg_mode;
 
   ingress #(
     .LANE_GROUPS (LANE_GROUPS)
@@ -102,7 +103,8 @@
     .cfg_tnsb          (cfg_tnsb),
     .cfg_se            (cfg_se),
     .nsb               (nsb),
-    .cfg_restrict      (cfg_restrict)
+    .cfg_restrict      (cfg_restrict),
+    .cfg_mode          (cfg_mode)
   );
 
   // SINR BUFFER
@@ -243,6 +245,7 @@
     .cfg_cqi      (cfg_cqi),
     .cfg_se       (cfg_se),
     .cfg_restrict (cfg_restrict),
+    .cfg_mode     (cfg_mode),
     .res_word     (res_word),
     .res_strobe   (res_strobe),
     .win_strobe   (win_strobe),
--- a/rtl/ingress.sv
+++ b/rtl/ingress.sv
@@ -40,7 +40,8 @@
   output logic [20:0] cfg_tnsb,
   output logic [15:0] cfg_se,
   output logic [4:0]  nsb,
-  output logic [3:0]  cfg_restrict      // bit r-1 set: rank r takes no part in the search
+  output logic [3:0]  cfg_restrict,     // bit r-1 set: rank r takes no part in the search
+  output logic        cfg_mode          // index mode: e_index alone leaves a hypothesis eligible
 );
 
   localparam int MAX_SLOTS = (4 + LANE_GROUPS - 1) / LANE_GROUPS;
@@ -200,6 +201,7 @@
   logic write_se;
   logic write_nsb;
   logic write_restrict;
+  logic write_mode;
   logic table_write;
   logic dirty;
   logic dirty_after;
@@ -211,7 +213,8 @@
   assign write_se    = in_config && in_code == 4'd2 && in_cqi != 4'd0;
   assign write_nsb   = in_config && in_code == 4'd3 && in_nsb != 5'd0 && in_nsb <= 5'd18;
   assign write_restrict = in_config && in_code == 4'd4;
-  assign table_write = write_beta || write_thr || write_se || write_nsb || write_restrict;
+  assign write_mode     = in_config && in_code == 4'd5;
+  assign table_write = write_beta || write_thr || write_se || write_nsb || write_restrict || write_mode;
 
   assign dirty_after = dirty || table_write;
   assign copy_start  = !copy_busy && dirty_after && !report_open_after && bank_busy_after == 2'b00;
@@ -331,6 +334,7 @@
   logic [15:0] shadow_se   [1:15];
   logic [4:0]  shadow_nsb;
   logic [3:0]  shadow_restrict;
+  logic        shadow_mode;
 
   // The tables take the reset one edge late from a register of their own,
   // which keeps their 670 flops off the reset net from the pins. No table
@@ -356,6 +360,7 @@
       end
       shadow_nsb <= 5'd18;
       shadow_restrict <= 4'd0;
+      shadow_mode <= 1'b0;
     end else begin
       for (int c = 1; c <= 15; c++) begin
         if (write_beta && in_cqi == 4'(c)) begin
@@ -374,15 +379,18 @@
       if (write_restrict) begin
         shadow_restrict <= in_body[3:0];
       end
+      if (write_mode) begin
+        shadow_mode <= in_body[0];
+      end
     end
   end
 
   // TABLE COPY
-  // The copy walks CQI 1 to 15, one entry a cycle, and the subband count and
-  // the rank restriction change with the last entry. The product of the threshold and the
-  // subband count is registered as a sum and a carry vector, and their add
-  // is split over the next two edges, low half first, so the bus runs three
-  // cycles behind.
+  // The copy walks CQI 1 to 15, one entry a cycle, and the subband count,
+  // the rank restriction and the index mode change with the last entry. The
+  // product of the threshold and the subband count is registered as a sum and
+  // a carry vector, and their add is split over the next two edges, low half
+  // first, so the bus runs three cycles behind.
 
   logic [3:0]  copy_cqi;
   logic        stage_valid;
@@ -479,6 +487,7 @@
       nsb      <= shadow_nsb;
       nsb_last <= shadow_nsb - 5'd1;
       cfg_restrict <= shadow_restrict;
+      cfg_mode <= shadow_mode;
     end
   end
 
--- a/rtl/rate_search.sv
+++ b/rtl/rate_search.sv
@@ -19,6 +19,7 @@
   input  logic [3:0]  cfg_cqi,
   input  logic [15:0] cfg_se,
   input  logic [3:0]  cfg_restrict,
+  input  logic        cfg_mode,
 
   // RESULT WORD
   output logic [47:0] res_word,
@@ -162,13 +163,18 @@
   logic [17:0] best_rate;
   logic [10:0] best_addr;
   logic        lower_tag;
+  logic [3:0]  compare_err;
 
   assign best_held = best_valid && !report_closed;
   assign lower_tag = {rate_rank, rate_precoder} < {best_rank, best_precoder};
 
+  // In index mode e_index alone leaves a hypothesis eligible. The result word
+  // still takes rate_err as it is.
+  assign compare_err = {rate_err[3] && !cfg_mode, rate_err[2:0]};
+
   always_comb begin
     take_candidate = 1'b0;
-    if (rate_valid && rate_err == '0) begin
+    if (rate_valid && compare_err == '0) begin
       if (!best_held || rate_value > best_rate || rate_value == best_rate && lower_tag) begin
         take_candidate = 1'b1;
       end
