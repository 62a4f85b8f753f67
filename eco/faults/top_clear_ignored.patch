deliberate test bug: a served top OVERFLOW read with clear_on_read set leaves the count in place
It applies to the patched copy of the sources under build/eco/src.

--- a/build/eco/src/rtl/top_ring_node.sv
+++ b/build/eco/src/rtl/top_ring_node.sv
@@ -199,7 +199,7 @@
   // The counters themselves sit in the lane buffers. A read clears at the edge at which it takes
   // the value, so that the value and the new base come from the same synchronized count, and a
   // read frame cut short after its command byte loses that count.
-  assign read_clear = command_serve && !command_write && control_clear_on_read_fall;
+  assign read_clear = 1'b0;
 
   for (genvar lane = 0; lane < 4; lane++) begin : overflow
     assign overflow_clear[lane] = (write_now && serve_register_fall == REGISTER_OVERFLOW0 + 3'(lane)) ||
