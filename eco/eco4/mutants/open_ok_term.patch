--- a/rtl/ingress.sv
+++ b/rtl/ingress.sv
@@ -252,7 +252,7 @@
 
   assign bank_free = !bank_busy_after[open_bank_after ^ take_opens];
   assign room      = take_opens ? credit_after <= 4'd2 : credit_after <= 4'd5;
-  assign open_ok   = bank_free && room && !dirty_after && !copy_busy && !take_config;
+  assign open_ok   = bank_free && room && !(dirty || table_write) && !copy_busy && !take_config;
 
   assign ready_next = !reset_seen && !rst && !take_multi && !slot_wait_after && !pass_hold
                    && (open_after_take || open_ok);
