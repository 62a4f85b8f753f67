deliberate test bug: the top CONTROL bit clear_on_read has no reset, so a ring reset leaves it set
It applies to the patched copy of the sources under build/eco/src.

--- a/build/eco/src/rtl/top_ring_node.sv
+++ b/build/eco/src/rtl/top_ring_node.sv
@@ -157,7 +157,6 @@
     if (!rst_n) begin
       control_low_power <= 1'b0;
       control_enable <= 1'b1;
-      control_clear_on_read <= 1'b0;
     end else if (write_now && serve_register_fall == REGISTER_CONTROL) begin
       control_low_power <= write_value[0];
       control_enable <= write_value[1];
