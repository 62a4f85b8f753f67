deliberate test bug: a top OVERFLOW read in core reset returns the stale count, not 0
It applies to the patched copy of the sources under build/eco/src.

--- a/build/eco/src/rtl/top_ring_node.sv
+++ b/build/eco/src/rtl/top_ring_node.sv
@@ -83,16 +83,16 @@
         register_value = {13'd0, control_clear_on_read_fall, control_enable_fall, control_low_power_fall};
       end
       3'd1: begin
-        register_value = core_rst_in_ring_n ? overflow_count[15:0] : 16'd0;
+        register_value = overflow_count[15:0];
       end
       3'd2: begin
-        register_value = core_rst_in_ring_n ? overflow_count[31:16] : 16'd0;
+        register_value = overflow_count[31:16];
       end
       3'd3: begin
-        register_value = core_rst_in_ring_n ? overflow_count[47:32] : 16'd0;
+        register_value = overflow_count[47:32];
       end
       3'd4: begin
-        register_value = core_rst_in_ring_n ? overflow_count[63:48] : 16'd0;
+        register_value = overflow_count[63:48];
       end
       REGISTER_STATUS: begin
         register_value = {8'd0, status_sync};
