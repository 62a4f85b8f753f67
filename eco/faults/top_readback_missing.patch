deliberate test bug: the top CONTROL bit clear_on_read is not read back
It applies to the patched copy of the sources under build/eco/src.

--- a/build/eco/src/rtl/top_ring_node.sv
+++ b/build/eco/src/rtl/top_ring_node.sv
@@ -80,7 +80,7 @@
     register_value = '0;
     case (byte_data[2:0])
       REGISTER_CONTROL: begin
-        register_value = {13'd0, control_clear_on_read_fall, control_enable_fall, control_low_power_fall};
+        register_value = {14'd0, control_enable_fall, control_low_power_fall};
       end
       3'd1: begin
         register_value = core_rst_in_ring_n ? overflow_count[15:0] : 16'd0;
