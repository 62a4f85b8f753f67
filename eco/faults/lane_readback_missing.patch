deliberate test bug: the lane CONTROL bit clear_on_read is not read back
It applies to the patched copy of the sources under build/eco/src.

--- a/build/eco/src/rtl/lane_ring_node.sv
+++ b/build/eco/src/rtl/lane_ring_node.sv
@@ -240,7 +240,7 @@
     for (int r = 0; r < 8; r++) begin
       register_value[r] = '0;
     end
-    register_value[REG_CONTROL] = {10'd0, control_clear_on_read_fall, control_bypass_fall, control_limit_fall};
+    register_value[REG_CONTROL] = {11'd0, control_bypass_fall, control_limit_fall};
     for (int c = 0; c < COUNTERS; c++) begin
       register_value[c+1] = core_in_ring_rst_n ? counter_value[c] : 16'd0;
     end
