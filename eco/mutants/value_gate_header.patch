diff --git a/rtl/trk_loop_filter.sv b/rtl/trk_loop_filter.sv
index dabaf86..3ce55f5 100644
--- a/rtl/trk_loop_filter.sv
+++ b/rtl/trk_loop_filter.sv
@@ -350,7 +350,7 @@ module trk_loop_filter (
   logic value_clock_on;
   logic value_clock;
 
-  assign value_clock_on = write_step | (in_step & in_tag_q == 4'd0) | ~running_q;
+  assign value_clock_on = write_step | ~running_q;
 
   trk_clock_gate u_clock_gate_value (
     .clk         (cclk),
