deliberate test bug: a served lane counter read with clear_on_read set leaves the count in place
It applies to the patched copy of the sources under build/eco/src.

--- a/build/eco/src/rtl/lane_ring_node.sv
+++ b/build/eco/src/rtl/lane_ring_node.sv
@@ -295,7 +295,7 @@
   // Clear a counter at the edge at which a served read takes its value, so that the value and the
   // new base come from the same synchronized count. A read frame cut short after its command byte
   // therefore loses that count.
-  assign read_clear = serve && !ring_in_data[7] && control_clear_on_read_fall;
+  assign read_clear = 1'b0;
 
   // Count in clk_core and read in clk_ring
   for (genvar c = 0; c < COUNTERS; c++) begin : g_counter
