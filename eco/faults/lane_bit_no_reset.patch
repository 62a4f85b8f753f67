deliberate test bug: the lane CONTROL bit clear_on_read has no reset, so a ring reset leaves it set
It applies to the patched copy of the sources under build/eco/src.

--- a/build/eco/src/rtl/lane_ring_node.sv
+++ b/build/eco/src/rtl/lane_ring_node.sv
@@ -167,7 +167,6 @@
     if (!ring_rst_n) begin
       control_limit <= ERASE_LIMIT_RESET;
       control_bypass <= 1'b0;
-      control_clear_on_read <= 1'b0;
     end else if (write_strobe && target_fall == REG_CONTROL) begin
       control_limit <= ring_in_data[3:0];
       control_bypass <= ring_in_data[4];
