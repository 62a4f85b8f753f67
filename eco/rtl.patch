--- a/rtl/fec_top.sv
+++ b/rtl/fec_top.sv
@@ -374,6 +374,7 @@
   top_ring_node u_ring (
     .clk_ring          (clk_ring),
     .rst_n             (ring_sync_rst_n),
+    .core_rst_in_ring_n(core_rst_in_ring_n),
     .clk_core          (clk_core),
     .ring_in_data      (ring_data[LANES-1]),
     .ring_in_frame     (ring_frame[LANES-1]),
--- a/rtl/lane_ring_node.sv
+++ b/rtl/lane_ring_node.sv
@@ -51,15 +51,18 @@
   logic                command_done;
   logic [2:0]          command_hop;
   logic                serve;
+  logic                read_clear;
   logic [7:0]          forwarded_command;
   logic                write_strobe;
   logic [15:0]         register_value [8];
   logic [3:0]          control_limit;
   logic                control_bypass;
+  logic                control_clear_on_read;
   logic                control_dirty;
   logic                control_request;
   logic [3:0]          control_limit_fall;
   logic                control_bypass_fall;
+  logic                control_clear_on_read_fall;
   logic                control_dirty_fall;
   logic                control_request_fall;
   logic                control_acknowledge;
@@ -164,12 +167,15 @@
     if (!ring_rst_n) begin
       control_limit <= ERASE_LIMIT_RESET;
       control_bypass <= 1'b0;
+      control_clear_on_read <= 1'b0;
     end else if (write_strobe && target_fall == REG_CONTROL) begin
       control_limit <= ring_in_data[3:0];
       control_bypass <= ring_in_data[4];
+      control_clear_on_read <= ring_in_data[5];
     end else begin
       control_limit <= control_limit_fall;
       control_bypass <= control_bypass_fall;
+      control_clear_on_read <= control_clear_on_read_fall;
     end
   end
 
@@ -213,6 +219,7 @@
   always_ff @(negedge clk_ring) begin
     control_limit_fall <= control_limit;
     control_bypass_fall <= control_bypass;
+    control_clear_on_read_fall <= control_clear_on_read;
     control_dirty_fall <= control_dirty;
     control_request_fall <= control_request;
     offered_limit_fall <= offered_limit;
@@ -227,13 +234,15 @@
   );
 
   // Select the value a read returns
+  // A counter reads 0 while its source is in reset. The synchronized count reaches 0 before the
+  // base's falling copy does, and the difference in between is stale.
   always_comb begin
     for (int r = 0; r < 8; r++) begin
       register_value[r] = '0;
     end
-    register_value[REG_CONTROL] = {11'd0, control_bypass_fall, control_limit_fall};
+    register_value[REG_CONTROL] = {10'd0, control_clear_on_read_fall, control_bypass_fall, control_limit_fall};
     for (int c = 0; c < COUNTERS; c++) begin
-      register_value[c+1] = counter_value[c];
+      register_value[c+1] = core_in_ring_rst_n ? counter_value[c] : 16'd0;
     end
     register_value[REG_STATUS] = {14'd0, status_low_power, status_stopped};
   end
@@ -283,9 +292,15 @@
   assign counter_pending = codeword_done || codeword_dropped || corrected_event || erased_event ||
                            corrected_pending != 5'd0 || erased_pending != 5'd0;
 
+  // Clear a counter at the edge at which a served read takes its value, so that the value and the
+  // new base come from the same synchronized count. A read frame cut short after its command byte
+  // therefore loses that count.
+  assign read_clear = serve && !ring_in_data[7] && control_clear_on_read_fall;
+
   // Count in clk_core and read in clk_ring
   for (genvar c = 0; c < COUNTERS; c++) begin : g_counter
-    assign counter_clear[c] = write_strobe && target_fall == 3'(c + 1);
+    assign counter_clear[c] = (write_strobe && target_fall == 3'(c + 1)) ||
+                              (read_clear && ring_in_data[2:0] == 3'(c + 1));
 
     gray_event_counter #(.WIDTH(16)) u_counter (
       .src_clk         (clk_core),
--- a/rtl/top_ring_node.sv
+++ b/rtl/top_ring_node.sv
@@ -3,6 +3,7 @@
 module top_ring_node (
   input  logic        clk_ring,
   input  logic        rst_n,
+  input  logic        core_rst_in_ring_n,
   input  logic        clk_core,
 
   input  logic [7:0]  ring_in_data,
@@ -27,6 +28,7 @@
   logic        command_done;
   logic [2:0]  command_hop;
   logic        command_serve;
+  logic        read_clear;
 
   logic [1:0]  frame_byte;
   logic        serve_read;
@@ -45,8 +47,10 @@
 
   logic        control_low_power;
   logic        control_enable;
+  logic        control_clear_on_read;
   logic        control_low_power_fall;
   logic        control_enable_fall;
+  logic        control_clear_on_read_fall;
   logic [15:0] register_value;
   logic [7:0]  status_sync;
 
@@ -70,23 +74,25 @@
   assign write_value = {write_high_fall, byte_data};
 
   // Select the register to read
+  // An overflow count reads 0 while the core reset is asserted. The synchronized count reaches 0
+  // before the base's falling copy does, and the difference in between is stale.
   always_comb begin
     register_value = '0;
     case (byte_data[2:0])
       REGISTER_CONTROL: begin
-        register_value = {14'd0, control_enable_fall, control_low_power_fall};
+        register_value = {13'd0, control_clear_on_read_fall, control_enable_fall, control_low_power_fall};
       end
       3'd1: begin
-        register_value = overflow_count[15:0];
+        register_value = core_rst_in_ring_n ? overflow_count[15:0] : 16'd0;
       end
       3'd2: begin
-        register_value = overflow_count[31:16];
+        register_value = core_rst_in_ring_n ? overflow_count[31:16] : 16'd0;
       end
       3'd3: begin
-        register_value = overflow_count[47:32];
+        register_value = core_rst_in_ring_n ? overflow_count[47:32] : 16'd0;
       end
       3'd4: begin
-        register_value = overflow_count[63:48];
+        register_value = core_rst_in_ring_n ? overflow_count[63:48] : 16'd0;
       end
       REGISTER_STATUS: begin
         register_value = {8'd0, status_sync};
@@ -151,12 +157,15 @@
     if (!rst_n) begin
       control_low_power <= 1'b0;
       control_enable <= 1'b1;
+      control_clear_on_read <= 1'b0;
     end else if (write_now && serve_register_fall == REGISTER_CONTROL) begin
       control_low_power <= write_value[0];
       control_enable <= write_value[1];
+      control_clear_on_read <= write_value[2];
     end else begin
       control_low_power <= control_low_power_fall;
       control_enable <= control_enable_fall;
+      control_clear_on_read <= control_clear_on_read_fall;
     end
   end
 
@@ -169,6 +178,7 @@
     write_high_fall <= write_high;
     control_low_power_fall <= control_low_power;
     control_enable_fall <= control_enable;
+    control_clear_on_read_fall <= control_clear_on_read;
   end
 
   // Carry CONTROL to the ungated core clock
@@ -185,10 +195,15 @@
     .sync_out(status_sync)
   );
 
-  // Clear a lane's overflow count on any write to it
-  // The counters themselves sit in the lane buffers.
+  // Clear a lane's overflow count on any write to it, and on a served read with clear_on_read set
+  // The counters themselves sit in the lane buffers. A read clears at the edge at which it takes
+  // the value, so that the value and the new base come from the same synchronized count, and a
+  // read frame cut short after its command byte loses that count.
+  assign read_clear = command_serve && !command_write && control_clear_on_read_fall;
+
   for (genvar lane = 0; lane < 4; lane++) begin : overflow
-    assign overflow_clear[lane] = write_now && serve_register_fall == REGISTER_OVERFLOW0 + 3'(lane);
+    assign overflow_clear[lane] = (write_now && serve_register_fall == REGISTER_OVERFLOW0 + 3'(lane)) ||
+                                  (read_clear && byte_data[2:0] == REGISTER_OVERFLOW0 + 3'(lane));
   end
 
 endmodule
