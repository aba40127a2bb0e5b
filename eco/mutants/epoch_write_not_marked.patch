--- a/rtl/grp_slot_ctrl.sv
+++ b/rtl/grp_slot_ctrl.sv
@@ -516,7 +516,7 @@
 
   // word 19 is written back last, at step 12
   logic epoch_back_issue;
-  assign epoch_back_issue = turn_active && turn_write_back && (turn_step == 6'd12) && !turn_written[19];
+  assign epoch_back_issue = turn_active && turn_write_back && (turn_step == 6'd12);
 
   always_ff @(posedge cclk or negedge rst_n) begin
     if (!rst_n) begin
