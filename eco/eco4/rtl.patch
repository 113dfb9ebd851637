--- a/rtl/elmvale_csi.sv
+++ b/rtl/elmvale_csi.sv
@@ -69,6 +69,7 @@
   logic [4:0]  nsb;
   logic [3:0]  cfg_restrict;
   logic        cfg_mode;
+  logic        cfg_report_only;
 
   ingress #(
     .LANE_GROUPS (LANE_GROUPS)
@@ -104,7 +105,8 @@
     .cfg_se            (cfg_se),
     .nsb               (nsb),
     .cfg_restrict      (cfg_restrict),
-    .cfg_mode          (cfg_mode)
+    .cfg_mode          (cfg_mode),
+    .cfg_report_only   (cfg_report_only)
   );
 
   // SINR BUFFER
@@ -278,6 +280,7 @@
     .win_bank         (win_bank),
     .res_strobe       (res_strobe),
     .res_word         (res_word),
+    .report_only      (cfg_report_only),
     .subband_valid    (subband_valid),
     .sb_pass          (sb_pass),
     .nsb              (nsb),
--- a/rtl/ingress.sv
+++ b/rtl/ingress.sv
@@ -41,7 +41,8 @@
   output logic [15:0] cfg_se,
   output logic [4:0]  nsb,
   output logic [3:0]  cfg_restrict,     // bit r-1 set: rank r takes no part in the search
-  output logic        cfg_mode          // index mode: e_index alone leaves a hypothesis eligible
+  output logic        cfg_mode,         // index mode: e_index alone leaves a hypothesis eligible
+  output logic        cfg_report_only   // report-only mode: no result words are sent
 );
 
   localparam int MAX_SLOTS = (4 + LANE_GROUPS - 1) / LANE_GROUPS;
@@ -202,6 +203,7 @@
   logic write_nsb;
   logic write_restrict;
   logic write_mode;
+  logic write_report_only;
   logic table_write;
   logic dirty;
   logic dirty_after;
@@ -216,7 +218,12 @@
   assign write_mode     = in_config && in_code == 4'd5;
   assign table_write = write_beta || write_thr || write_se || write_nsb || write_restrict || write_mode;
 
-  assign dirty_after = dirty || table_write;
+  // A code-6 word stays out of table_write, the enable of the table gate,
+  // because B3 adds its shadow bit in metal alone on a flop clocked from clk.
+  // It still marks the tables dirty, so every load of dirty_after sees it.
+  assign write_report_only = in_config && in_code == 4'd6;
+
+  assign dirty_after = dirty || table_write || write_report_only;
   assign copy_start  = !copy_busy && dirty_after && !report_open_after && bank_busy_after == 2'b00;
 
   // READY DECODE
@@ -335,9 +342,10 @@
   logic [4:0]  shadow_nsb;
   logic [3:0]  shadow_restrict;
   logic        shadow_mode;
+  logic        shadow_report_only;
 
   // The tables take the reset one edge late from a register of their own,
-  // which keeps their 670 flops off the reset net from the pins. No table
+  // which keeps their 671 flops off the reset net from the pins. No table
   // write can come that early, because sinr_ready rises only after the copy
   // that follows reset.
   always_ff @(posedge clk) begin
@@ -385,9 +393,18 @@
     end
   end
 
+  // Ungated shadow bit
+  always_ff @(posedge clk) begin
+    if (table_reset) begin
+      shadow_report_only <= 1'b0;
+    end else if (write_report_only) begin
+      shadow_report_only <= in_body[0];
+    end
+  end
+
   // TABLE COPY
   // The copy walks CQI 1 to 15, one entry a cycle, and the subband count,
-  // the rank restriction and the index mode change with the last entry. The
+  // the rank restriction and both mode bits change with the last entry. The
   // product of the threshold and the subband count is registered as a sum and
   // a carry vector, and their add is split over the next two edges, low half
   // first, so the bus runs three cycles behind.
@@ -488,6 +505,7 @@
       nsb_last <= shadow_nsb - 5'd1;
       cfg_restrict <= shadow_restrict;
       cfg_mode <= shadow_mode;
+      cfg_report_only <= shadow_report_only;
     end
   end
 
--- a/rtl/subband_pass.sv
+++ b/rtl/subband_pass.sv
@@ -20,6 +20,7 @@
   // HYPOTHESIS RESULTS
   input  logic        res_strobe,
   input  logic [47:0] res_word,
+  input  logic        report_only,      // active report-only mode: results are dropped
 
   // SUBBAND COMPARE
   input  logic        subband_valid,
@@ -58,6 +59,15 @@
     end
   endfunction
 
+  // RESULT STROBE
+  // The mode masks the strobe here, once, so that the output register, the
+  // FIFO pop and the assertion all see it, and the FIFO takes the cycles of
+  // the dropped results.
+
+  logic result_strobe;
+
+  assign result_strobe = res_strobe && !report_only;
+
   // WINNER QUEUE
   // A report's entry leaves when its report words are pushed. The next
   // report in the same bank cannot open before that, so two entries suffice.
@@ -278,7 +288,7 @@
   end
 
   assign fifo_empty = write_pointer == read_pointer;
-  assign pop        = !res_strobe && !fifo_empty;
+  assign pop        = !result_strobe && !fifo_empty;
 
   always_ff @(posedge clk) begin
     if (rst) begin
@@ -296,10 +306,10 @@
   // Results carry the latency bound and always win the port.
 
   always_ff @(posedge clk) begin
-    res_valid <= !reset_seen && (res_strobe || !fifo_empty);
+    res_valid <= !reset_seen && (result_strobe || !fifo_empty);
     if (reset_seen) begin
       res_data <= 48'd0;
-    end else if (res_strobe) begin
+    end else if (result_strobe) begin
       res_data <= res_word;
     end else if (!fifo_empty) begin
       res_data <= fifo_word[read_pointer[2:0]];
@@ -314,7 +324,7 @@
     push |-> 4'(write_pointer - read_pointer) < 4'd8);
 
   one_word_a_cycle: assert property (@(posedge clk) disable iff (rst !== 1'b0)
-    pop |-> !res_strobe);
+    pop |-> !result_strobe);
 
   queue_never_overflows: assert property (@(posedge clk) disable iff (rst !== 1'b0)
     win_strobe |-> !queue_valid[1] || finish);
