diff --git a/rtl/trk_loop_filter.sv b/rtl/trk_loop_filter.sv
index dabaf86..f166903 100644
--- a/rtl/trk_loop_filter.sv
+++ b/rtl/trk_loop_filter.sv
@@ -445,10 +445,8 @@ module trk_loop_filter (
     .gated_clk   (write_set_clock)
   );
 
-  always_ff @(posedge write_set_clock or negedge rst_n) begin
-    if (!rst_n) begin
-      held_value_q <= '0;
-    end else if (set_step && value_order_q != 3'd4) begin
+  always_ff @(posedge write_set_clock) begin
+    if (set_step && value_order_q != 3'd4) begin
       held_value_q[fill_q][value_order_q[1:0]] <= value_q;
     end
   end
