deliberate test bug: a lane counter read in its source's reset returns the stale difference, not 0
It applies to the patched copy of the sources under build/eco/src.

--- a/build/eco/src/rtl/lane_ring_node.sv
+++ b/build/eco/src/rtl/lane_ring_node.sv
@@ -242,7 +242,7 @@
     end
     register_value[REG_CONTROL] = {10'd0, control_clear_on_read_fall, control_bypass_fall, control_limit_fall};
     for (int c = 0; c < COUNTERS; c++) begin
-      register_value[c+1] = core_in_ring_rst_n ? counter_value[c] : 16'd0;
+      register_value[c+1] = counter_value[c];
     end
     register_value[REG_STATUS] = {14'd0, status_low_power, status_stopped};
   end
