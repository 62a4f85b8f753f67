deliberate test bug: the lane clear on read is taken one clk_ring edge after the value, from a later count
It applies to the patched copy of the sources under build/eco/src.

--- a/build/eco/src/rtl/lane_ring_node.sv
+++ b/build/eco/src/rtl/lane_ring_node.sv
@@ -295,12 +295,12 @@
   // Clear a counter at the edge at which a served read takes its value, so that the value and the
   // new base come from the same synchronized count. A read frame cut short after its command byte
   // therefore loses that count.
-  assign read_clear = serve && !ring_in_data[7] && control_clear_on_read_fall;
+  assign read_clear = position_fall == 2'd1 && serve_read_fall && control_clear_on_read_fall;
 
   // Count in clk_core and read in clk_ring
   for (genvar c = 0; c < COUNTERS; c++) begin : g_counter
     assign counter_clear[c] = (write_strobe && target_fall == 3'(c + 1)) ||
-                              (read_clear && ring_in_data[2:0] == 3'(c + 1));
+                              (read_clear && target_fall == 3'(c + 1));
 
     gray_event_counter #(.WIDTH(16)) u_counter (
       .src_clk         (clk_core),
