--- a/rtl/grp_p_gen.sv
+++ b/rtl/grp_p_gen.sv
@@ -123,15 +123,8 @@
   assign x2_hold_end   = (x2_hold == LAST_HOLD);
 
   always_comb begin
-    hold_now[0]  = 1'b0;
-    hold_now[1]  = x1_last_cycle && (chip_count[0] >= 12'd3748) && !x1a_end;
-    hold_now[2]  = x2_last_cycle && x2a_end && !x2_hold_end;
-    hold_now[3]  = x2_last_cycle && (chip_count[2] >= 12'd3748) && !(x2a_end && x2_hold_end);
-    hold_next[0] = 1'b0;
-    hold_next[1] = x1_last_cycle && (chip_count[0] >= 12'd3747) && (chip_count[0] <= 12'd4089);
-    hold_next[2] = x2_last_cycle && ((chip_count[2] == 12'd4090) || (x2a_end && x2_hold <= 6'd35));
-    hold_next[3] = x2_last_cycle && (((chip_count[2] >= 12'd3747) && (chip_count[2] <= 12'd4090)) ||
-                                     (x2a_end && x2_hold <= 6'd35));
+    hold_now  = 4'b0;
+    hold_next = 4'b0;
   end
 
   always_comb begin
