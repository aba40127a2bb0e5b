--- a/rtl/grp_p_gen.sv
+++ b/rtl/grp_p_gen.sv
@@ -106,7 +106,7 @@
 
   // epoch halts, for this step and the next one, from the counts before the step
   localparam logic [11:0] LAST_CYCLE = 12'd3749;
-  localparam logic [5:0]  LAST_HOLD  = 6'd37;
+  localparam logic [5:0]  LAST_HOLD  = 6'd36;
 
   logic [11:0] x1_cycles, x2_cycles;
   logic [5:0]  x2_hold;
@@ -129,9 +129,9 @@
     hold_now[3]  = x2_last_cycle && (chip_count[2] >= 12'd3748) && !(x2a_end && x2_hold_end);
     hold_next[0] = 1'b0;
     hold_next[1] = x1_last_cycle && (chip_count[0] >= 12'd3747) && (chip_count[0] <= 12'd4089);
-    hold_next[2] = x2_last_cycle && ((chip_count[2] == 12'd4090) || (x2a_end && x2_hold <= 6'd35));
+    hold_next[2] = x2_last_cycle && ((chip_count[2] == 12'd4090) || (x2a_end && x2_hold <= 6'd34));
     hold_next[3] = x2_last_cycle && (((chip_count[2] >= 12'd3747) && (chip_count[2] <= 12'd4090)) ||
-                                     (x2a_end && x2_hold <= 6'd35));
+                                     (x2a_end && x2_hold <= 6'd34));
   end
 
   always_comb begin
