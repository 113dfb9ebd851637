--- a/rtl/elmvale_csi.sv
+++ b/rtl/elmvale_csi.sv
@@ -67,6 +67,7 @@
   logic [20:0] cfg_tnsb;
   logic [15:0] cfg_se;
   logic [4:0]  nsb;
+  logic [3:0]  cfg_restrict;
 
   ingress #(
     .LANE_GROUPS (LANE_GROUPS)
@@ -100,7 +101,8 @@
     .cfg_thr           (cfg_thr),
     .cfg_tnsb          (cfg_tnsb),
     .cfg_se            (cfg_se),
-    .nsb               (nsb)
+    .nsb               (nsb),
+    .cfg_restrict      (cfg_restrict)
   );
 
   // SINR BUFFER
@@ -240,6 +242,7 @@
     .cfg_load     (cfg_load),
     .cfg_cqi      (cfg_cqi),
     .cfg_se       (cfg_se),
+    .cfg_restrict (cfg_restrict),
     .res_word     (res_word),
     .res_strobe   (res_strobe),
     .win_strobe   (win_strobe),
--- a/rtl/ingress.sv
+++ b/rtl/ingress.sv
@@ -39,7 +39,8 @@
   output logic [15:0] cfg_thr,
   output logic [20:0] cfg_tnsb,
   output logic [15:0] cfg_se,
-  output logic [4:0]  nsb
+  output logic [4:0]  nsb,
+  output logic [3:0]  cfg_restrict      // bit r-1 set: rank r takes no part in the search
 );
 
   localparam int MAX_SLOTS = (4 + LANE_GROUPS - 1) / LANE_GROUPS;
@@ -198,6 +199,7 @@
   logic write_thr;
   logic write_se;
   logic write_nsb;
+  logic write_restrict;
   logic table_write;
   logic dirty;
   logic dirty_after;
@@ -208,7 +210,8 @@
   assign write_thr   = in_config && in_code == 4'd1 && in_cqi != 4'd0;
   assign write_se    = in_config && in_code == 4'd2 && in_cqi != 4'd0;
   assign write_nsb   = in_config && in_code == 4'd3 && in_nsb != 5'd0 && in_nsb <= 5'd18;
-  assign table_write = write_beta || write_thr || write_se || write_nsb;
+  assign write_restrict = in_config && in_code == 4'd4;
+  assign table_write = write_beta || write_thr || write_se || write_nsb || write_restrict;
 
   assign dirty_after = dirty || table_write;
   assign copy_start  = !copy_busy && dirty_after && !report_open_after && bank_busy_after == 2'b00;
@@ -327,6 +330,7 @@
   logic [15:0] shadow_thr  [1:15];
   logic [15:0] shadow_se   [1:15];
   logic [4:0]  shadow_nsb;
+  logic [3:0]  shadow_restrict;
 
   // The tables take the reset one edge late from a register of their own,
   // which keeps their 670 flops off the reset net from the pins. No table
@@ -351,6 +355,7 @@
         shadow_se[c]   <= 16'd0;
       end
       shadow_nsb <= 5'd18;
+      shadow_restrict <= 4'd0;
     end else begin
       for (int c = 1; c <= 15; c++) begin
         if (write_beta && in_cqi == 4'(c)) begin
@@ -366,12 +371,15 @@
       if (write_nsb) begin
         shadow_nsb <= in_nsb;
       end
+      if (write_restrict) begin
+        shadow_restrict <= in_body[3:0];
+      end
     end
   end
 
   // TABLE COPY
-  // The copy walks CQI 1 to 15, one entry a cycle, and the subband count
-  // changes with the last entry. The product of the threshold and the
+  // The copy walks CQI 1 to 15, one entry a cycle, and the subband count and
+  // the rank restriction change with the last entry. The product of the threshold and the
   // subband count is registered as a sum and a carry vector, and their add
   // is split over the next two edges, low half first, so the bus runs three
   // cycles behind.
@@ -470,6 +478,7 @@
     if (copy_busy && copy_cqi == 4'd15) begin
       nsb      <= shadow_nsb;
       nsb_last <= shadow_nsb - 5'd1;
+      cfg_restrict <= shadow_restrict;
     end
   end
 
--- a/rtl/rate_search.sv
+++ b/rtl/rate_search.sv
@@ -18,6 +18,7 @@
   input  logic        cfg_load,
   input  logic [3:0]  cfg_cqi,
   input  logic [15:0] cfg_se,
+  input  logic [3:0]  cfg_restrict,
 
   // RESULT WORD
   output logic [47:0] res_word,
@@ -172,6 +173,9 @@
         take_candidate = 1'b1;
       end
     end
+    if (cfg_restrict[rate_rank]) begin
+      take_candidate = 1'b0;
+    end
   end
 
   always_ff @(posedge clk) begin
