--- a/tb/fec_tb_pkg.sv
+++ b/tb/fec_tb_pkg.sv
@@ -504,6 +504,13 @@
     int uncorrectable;
     int miscorrected;
 
+    // Counter events since the start of the run (CODEWORDS, CORRECTED, UNCORRECTABLE, ERASED and
+    // DROPPED as 0 to 4), each with the earliest and latest time at which the lane counts it
+    int event_counter[$];
+    int event_amount[$];
+    realtime event_early[$];
+    realtime event_late[$];
+
     function new(int index);
       lane = index;
       random = new(64'h5EED_0000 + 64'(index) * 64'h1_0001);
@@ -529,6 +536,27 @@
       miscorrected = 0;
     endfunction
 
+    function void add_event(int counter, int amount, realtime early, realtime late);
+      if (amount > 0) begin
+        event_counter.push_back(counter);
+        event_amount.push_back(amount);
+        event_early.push_back(early);
+        event_late.push_back(late);
+      end
+    endfunction
+
+    // Events of one counter that the lane has surely counted by t, or may have counted by t
+    function int events_until(int counter, realtime t, bit may);
+      int sum;
+      sum = 0;
+      foreach (event_counter[n]) begin
+        if (event_counter[n] == counter && (may ? event_early[n] : event_late[n]) <= t) begin
+          sum += event_amount[n];
+        end
+      end
+      return sum;
+    endfunction
+
     // Erase limit for markers after from; either limit up to to_time
     function void set_limit(int value, realtime from, realtime to_time);
       previous_limit = limit;
@@ -808,4 +836,45 @@
 
   lane_channel lanes[4];
 
+  // Reads of one counter since it last restarted, as a clear or a reset left it
+  class count_epoch;
+    realtime from;
+    realtime zero_until;
+    realtime restart_edge;
+    int base_low;
+    int base_high;
+    int taken;
+
+    function new(realtime start, int low, int high);
+      from = start;
+      zero_until = 0;
+      restart_edge = 0;
+      base_low = low;
+      base_high = high;
+      taken = 0;
+    endfunction
+  endclass
+
+  class count_track;
+    count_epoch epochs[$];
+
+    function void add(count_epoch epoch);
+      epochs.push_back(epoch);
+    endfunction
+
+    function count_epoch last();
+      return epochs[epochs.size() - 1];
+    endfunction
+
+    // Epoch of a read served at t
+    function count_epoch at(realtime t);
+      for (int n = epochs.size() - 1; n > 0; n--) begin
+        if (epochs[n].from <= t) begin
+          return epochs[n];
+        end
+      end
+      return epochs[0];
+    endfunction
+  endclass
+
 endpackage
--- a/tb/fec_tb_lane.sv
+++ b/tb/fec_tb_lane.sv
@@ -161,6 +161,13 @@
     lanes[LANE].corrected_sum += int'(mac_corr_count);
     lanes[LANE].erased_sum += int'(mac_erase_count);
     lanes[LANE].uncorrectable += int'(mac_uncorr === 1'b1);
+
+    // Note the counter events. The lane counts a codeword one core cycle after pattern_last, 2 before
+    // eof, and adds CORRECTED and ERASED one a cycle over the next 15 cycles.
+    lanes[LANE].add_event(0, 1, $realtime - 3 * core_period, $realtime);
+    lanes[LANE].add_event(1, int'(mac_corr_count), $realtime - 3 * core_period, $realtime + 16 * core_period);
+    lanes[LANE].add_event(2, int'(mac_uncorr === 1'b1), $realtime - 3 * core_period, $realtime);
+    lanes[LANE].add_event(3, int'(mac_erase_count), $realtime - 3 * core_period, $realtime + 16 * core_period);
     if (fault == "" && mac_uncorr === 1'b0 && !current.fixed_outcome && current.other_limit < 0
         && current.expect_data[0] != current.sent) begin
       lanes[LANE].miscorrected++;
--- a/tb/fec_top_tb.sv
+++ b/tb/fec_top_tb.sv
@@ -86,6 +86,7 @@
   logic ring_out_frame;
 
   string test_name;
+  string clear_test;
 
   fec_top dut (
     .clk_core        (clk_core),
@@ -299,6 +300,8 @@
   bit [7:0] node_high[5];
   bit [15:0] lane_control[4];
   bit [15:0] top_control;
+  int frame_node[RING_FRAMES];
+  bit frame_clears[RING_FRAMES];
 
   int next_frame;
   bit [15:0] frame_value[RING_FRAMES];
@@ -342,6 +345,14 @@
     top_control = 16'h0002;
   endfunction
 
+  function automatic bit is_counter(int node, int register);
+    return register >= CODEWORDS && register <= ((node < TOP) ? DROPPED : OVERFLOW + 3);
+  endfunction
+
+  function automatic bit clear_on_read_bit(int node);
+    return (node < TOP) ? lane_control[node][5] : top_control[2];
+  endfunction
+
   function automatic void model_read(int node, int register, output bit [15:0] value, output bit known);
     value = '0;
     known = 1'b0;
@@ -365,9 +376,9 @@
   function automatic void model_write(int node, int register, bit [15:0] value);
     if (register == CONTROL) begin
       if (node < TOP) begin
-        lane_control[node] = {11'b0, value[4:0]};
+        lane_control[node] = {10'b0, value[5:0]};
       end else begin
-        top_control = {14'b0, value[1:0]};
+        top_control = {13'b0, value[2:0]};
       end
     end
   endfunction
@@ -389,6 +400,10 @@
           if (data[5:3] == 3'd0) begin
             node_served[k] = 1'b1;
             data[6] = 1'b1;
+            if (id >= 0) begin
+              frame_node[id] = k;
+              frame_clears[id] = !data[7] && is_counter(k, int'(data[2:0])) && clear_on_read_bit(k);
+            end
             if (!data[7]) begin
               model_read(k, int'(data[2:0]), node_value[k], node_value_known[k]);
             end
@@ -521,6 +536,8 @@
     frame_done[id] = 1'b0;
     frame_value[id] = '0;
     frame_start[id] = 0;
+    frame_node[id] = -1;
+    frame_clears[id] = 1'b0;
     ring_byte({write, done, 3'(hop), 3'(register)}, 1'b1, id, 0, hold);
     ring_byte(value[15:8], 1'b0, id, 1, 0);
     ring_byte(value[7:0], 1'b0, id, 2, 0);
@@ -661,8 +678,8 @@
   endtask
 
   task automatic set_limits(int value0, int value1, int value2, int value3);
-    set_controls(int'(lane_control[0][4]) * 16 + value0, int'(lane_control[1][4]) * 16 + value1,
-                 int'(lane_control[2][4]) * 16 + value2, int'(lane_control[3][4]) * 16 + value3);
+    set_controls(int'(lane_control[0][5:4]) * 16 + value0, int'(lane_control[1][5:4]) * 16 + value1,
+                 int'(lane_control[2][5:4]) * 16 + value2, int'(lane_control[3][5:4]) * 16 + value3);
   endtask
 
   task automatic pulse_reset_start();
@@ -1516,7 +1533,7 @@
 
     // Writes, back to back, with bits outside the fields set
     for (int hop = 0; hop < 4; hop++) begin
-      void'(ring_issue(1'b1, hop, CONTROL, 16'hFFE0 | 16'(hop * 5)));
+      void'(ring_issue(1'b1, hop, CONTROL, 16'hFFC0 | 16'(hop * 5)));
       expect_register(hop, CONTROL, hop * 5, $sformatf("lane %0d CONTROL", hop));
     end
     check_registers();
@@ -1757,6 +1774,725 @@
     check_counters(1'b1, dropped);
   endtask
 
+  // Clear-on-read counter checks
+
+  // Every counter read is checked against the events that the testbench saw since the counter
+  // last restarted. A read served at edge R returns the count as it was 1 to 2 clk_ring cycles
+  // earlier, so the read and the clearing reads before it must add up to no fewer than the events
+  // surely counted by R - 2T and no more than those possibly counted by R - T.
+
+  localparam int COUNTER_SLOTS = 24;
+  localparam int LANE_SLOTS = 20;
+
+  count_track tracks[COUNTER_SLOTS];
+  bit reader_on;
+  int reader_gap;
+  int reader_slots[$];
+  int reader_next;
+  int reader_frames[$];
+  int reader_index[$];
+  realtime reader_sent[$];
+  int counter_reads;
+  int split_slot;
+  int split_full;
+  int split_reads;
+  realtime watched_fall;
+  bit [11:0] fall_bins[2];
+  codeword_record drop_after[$];
+  int drop_lane[$];
+
+  initial begin
+    for (int slot = 0; slot < COUNTER_SLOTS; slot++) begin
+      tracks[slot] = new();
+      void'(open_epoch(slot, 0, 0, 0));
+    end
+    reader_on = 1'b0;
+    reader_gap = 0;
+    reader_next = 0;
+    counter_reads = 0;
+    split_slot = -1;
+    split_full = 0;
+    split_reads = 0;
+    watched_fall = 0;
+    fall_bins[0] = '0;
+    fall_bins[1] = '0;
+  end
+
+  // Slots: lane n register r is 5n + r - 1, top OVERFLOWn is 20 + n
+  function automatic int counter_slot(int node, int register);
+    return (node < TOP) ? 5 * node + register - CODEWORDS : LANE_SLOTS + register - OVERFLOW;
+  endfunction
+
+  function automatic int slot_node(int slot);
+    return (slot < LANE_SLOTS) ? slot / 5 : TOP;
+  endfunction
+
+  function automatic int slot_register(int slot);
+    return (slot < LANE_SLOTS) ? slot % 5 + CODEWORDS : slot - LANE_SLOTS + OVERFLOW;
+  endfunction
+
+  function automatic string slot_name(int slot);
+    string names[5];
+    names = '{"CODEWORDS", "CORRECTED", "UNCORRECTABLE", "ERASED", "DROPPED"};
+    if (slot < LANE_SLOTS) begin
+      return $sformatf("lane %0d %s", slot / 5, names[slot % 5]);
+    end
+    return $sformatf("OVERFLOW%0d", slot - LANE_SLOTS);
+  endfunction
+
+  // Events that the counter's node has surely (may = 0) or possibly (may = 1) counted by t.
+  // No correct traffic overflows a buffer, so the OVERFLOW counters have none.
+  function automatic int slot_events(int slot, realtime t, bit may);
+    if (slot >= LANE_SLOTS) begin
+      return 0;
+    end
+    return lanes[slot / 5].events_until(slot % 5, t, may);
+  endfunction
+
+  function automatic int noted_events(int slot);
+    return slot_events(slot, $realtime + 1000ns, 1'b1);
+  endfunction
+
+  // First rising or falling clk_ring edge after t
+  function automatic realtime ring_edge_after(realtime t, bit rising);
+    realtime phase;
+    phase = rising ? RING_PHASE : RING_PHASE + RING_PERIOD / 2;
+    return phase + RING_PERIOD * ($floor((t - phase) / RING_PERIOD) + 1);
+  endfunction
+
+  function automatic count_epoch open_epoch(int slot, realtime from, int low, int high);
+    count_epoch epoch;
+    epoch = new(from, low, high);
+    tracks[slot].add(epoch);
+    return epoch;
+  endfunction
+
+  function automatic count_epoch last_epoch(int slot);
+    return tracks[slot].last();
+  endfunction
+
+  // Count again from a ring-side restart that took the synchronized count at restart_edge (a clear
+  // by write, or the last edge of a ring reset), for the reads served at or after from. The events
+  // around that edge are known only a few core cycles later, so the base is found at the first read.
+  function automatic void restart_at_edge(int slot, realtime restart_edge, realtime from);
+    count_epoch epoch;
+    epoch = open_epoch(slot, from, 0, 0);
+    epoch.restart_edge = restart_edge;
+  endfunction
+
+  function automatic void find_base(int slot, count_epoch epoch);
+    if (epoch.restart_edge > 0) begin
+      epoch.base_low = slot_events(slot, epoch.restart_edge - 2 * RING_PERIOD, 1'b0);
+      epoch.base_high = slot_events(slot, epoch.restart_edge - RING_PERIOD, 1'b1);
+      epoch.restart_edge = 0;
+    end
+  endfunction
+
+  // Count again from a reset of the source, which loses every event noted so far
+  function automatic void restart_source(int slot, realtime from);
+    void'(open_epoch(slot, from, noted_events(slot), noted_events(slot)));
+  endfunction
+
+  // Count again from now, while nothing counts
+  function automatic void restart_quiet(int slot);
+    void'(open_epoch(slot, $realtime, noted_events(slot), noted_events(slot)));
+  endfunction
+
+  function automatic void check_count_read(int id, int slot);
+    count_epoch epoch;
+    realtime served;
+    int value;
+    int low;
+    int high;
+    int total;
+    int bin;
+    served = frame_start[id] + slot_node(slot) * RING_PERIOD;
+    value = int'(frame_value[id]);
+    counter_reads++;
+    if (frame_node[id] != slot_node(slot)) begin
+      bench_error($sformatf("read of %s (frame %0d) was not served", slot_name(slot), id));
+      return;
+    end
+    epoch = tracks[slot].at(served);
+    find_base(slot, epoch);
+    low = slot_events(slot, served - 2 * RING_PERIOD, 1'b0) - epoch.base_high;
+    high = slot_events(slot, served - RING_PERIOD, 1'b1) - epoch.base_low;
+    total = epoch.taken + value;
+    if (served <= epoch.zero_until && value != 0) begin
+      bench_error($sformatf("%s reads %0d at %0.1f ns, with its source's synchronized reset asserted",
+                            slot_name(slot), value, served / 1ns));
+    end else if (total < low || total > high) begin
+      bench_error($sformatf("%s reads %0d at %0.1f ns, %0d since its count restarted, expected %0d to %0d",
+                            slot_name(slot), value, served / 1ns, total, low, high));
+    end
+    if (frame_clears[id]) begin
+      epoch.taken = total;
+    end
+    if (slot == split_slot && value > 0 && value < split_full) begin
+      split_reads++;
+    end
+    if (watched_fall > 0 && served >= watched_fall - 3 * RING_PERIOD && served < watched_fall + 3 * RING_PERIOD) begin
+      bin = int'($floor((served - watched_fall) / (RING_PERIOD / 2))) + 6;
+      fall_bins[(slot < LANE_SLOTS) ? 0 : 1][bin] = 1'b1;
+    end
+  endfunction
+
+  // Read a counter, checked when it returns
+  function automatic int count_read(int slot, realtime hold = 0);
+    int id;
+    id = ring_issue(1'b0, slot_node(slot), slot_register(slot), '0, 1'b0, hold);
+    reader_frames.push_back(id);
+    reader_index.push_back(slot);
+    reader_sent.push_back((hold > $realtime) ? hold : $realtime);
+    return id;
+  endfunction
+
+  // Read a counter whose command byte lane 0 samples at sample_edge; nothing may wait to be sent
+  function automatic int count_read_at(int slot, realtime sample_edge);
+    return count_read(slot, sample_edge - 0.75 * RING_PERIOD);
+  endfunction
+
+  task automatic confirm_edge(int id, realtime sample_edge, string what);
+    wait_frame_start(id);
+    if (frame_start[id] < sample_edge - 0.01ns || frame_start[id] > sample_edge + 0.01ns) begin
+      bench_error($sformatf("%s entered the ring at %0.1f ns, not %0.1f ns", what, frame_start[id] / 1ns, sample_edge / 1ns));
+    end
+  endtask
+
+  // Check the counter reads as they return, and keep the background reader's next frame queued
+  always @(posedge clk_ring) begin
+    while (reader_frames.size() > 0 && (frame_done[reader_frames[0]] || $realtime > reader_sent[0] + 1000ns)) begin
+      if (frame_done[reader_frames[0]]) begin
+        check_count_read(reader_frames[0], reader_index[0]);
+      end else begin
+        bench_error($sformatf("read of %s (frame %0d) never left ring_out", slot_name(reader_index[0]), reader_frames[0]));
+      end
+      void'(reader_frames.pop_front());
+      void'(reader_index.pop_front());
+      void'(reader_sent.pop_front());
+    end
+    if (reader_on && send_data.size() == 0 && reader_slots.size() > 0) begin
+      if (reader_gap > 0) begin
+        repeat (ring_random.below(reader_gap + 1)) ring_byte(8'(ring_random.next()), 1'b0, -1, 0, 0);
+      end
+      void'(count_read(reader_slots[reader_next % reader_slots.size()]));
+      reader_next++;
+    end
+  end
+
+  // Note the drop of a cut codeword when the marker after it arrives
+  always @(posedge clk_core) begin
+    for (int n = drop_after.size() - 1; n >= 0; n--) begin
+      if (drop_after[n].first_time > 0) begin
+        lanes[drop_lane[n]].add_event(4, 1, drop_after[n].first_time, drop_after[n].first_time + 30ns);
+        drop_after.delete(n);
+        drop_lane.delete(n);
+      end
+    end
+  end
+
+  task automatic reader_stop();
+    reader_on = 1'b0;
+    while (send_data.size() > 0 || reader_frames.size() > 0) begin
+      @(posedge clk_ring);
+    end
+  endtask
+
+  task automatic wait_reads();
+    while (reader_frames.size() > 0) begin
+      @(posedge clk_ring);
+    end
+  endtask
+
+  // Lane CORRECTED, ERASED and CODEWORDS often, the other counters in turn between them
+  function automatic void read_weighted();
+    int others[$];
+    reader_slots.delete();
+    for (int n = 0; n < 4; n++) begin
+      others.push_back(counter_slot(n, UNCORRECTABLE));
+      others.push_back(counter_slot(n, DROPPED));
+      others.push_back(counter_slot(TOP, OVERFLOW + n));
+    end
+    for (int k = 0; k < 12; k++) begin
+      reader_slots.push_back(counter_slot(k % 4, CORRECTED));
+      reader_slots.push_back(counter_slot(k % 4, ERASED));
+      reader_slots.push_back(counter_slot(k % 4, CODEWORDS));
+      reader_slots.push_back(others[k]);
+    end
+    reader_next = 0;
+  endfunction
+
+  function automatic void read_all();
+    reader_slots.delete();
+    for (int slot = 0; slot < COUNTER_SLOTS; slot++) begin
+      reader_slots.push_back(slot);
+    end
+    reader_next = 0;
+  endfunction
+
+  // Write clear_on_read on every node, keeping the other CONTROL bits, and read CONTROL back
+  task automatic set_clear_on_read(bit value);
+    bit [15:0] lane_values[4];
+    bit [15:0] top_value;
+    for (int n = 0; n < 4; n++) begin
+      lane_values[n] = {10'b0, value, lane_control[n][4:0]};
+      void'(ring_issue(1'b1, n, CONTROL, lane_values[n]));
+    end
+    top_value = {13'b0, value, top_control[1:0]};
+    void'(ring_issue(1'b1, TOP, CONTROL, top_value));
+    for (int n = 0; n < 4; n++) begin
+      expect_register(n, CONTROL, lane_values[n], $sformatf("lane %0d CONTROL", n));
+    end
+    expect_register(TOP, CONTROL, top_value, "top CONTROL");
+    check_registers();
+    $display("clear_on_read: bit %0d written and read back on every node at %0.1f ns", value, $realtime / 1ns);
+  endtask
+
+  // Clear every counter by a write while nothing counts, then set clear_on_read
+  task automatic start_count_checks(bit value);
+    int id;
+    for (int slot = 0; slot < COUNTER_SLOTS; slot++) begin
+      id = ring_issue(1'b1, slot_node(slot), slot_register(slot), 16'hFFFF);
+    end
+    ring_wait(id);
+    for (int slot = 0; slot < COUNTER_SLOTS; slot++) begin
+      restart_quiet(slot);
+    end
+    set_clear_on_read(value);
+  endtask
+
+  // Read every counter after the traffic, once to take the rest and once more for 0, and
+  // compare the sums of the reads with the events
+  task automatic finish_count_checks();
+    count_epoch epoch;
+    int sums[5];
+    int noted[5];
+    reader_stop();
+    repeat (3) @(posedge clk_ring);
+    for (int pass = 0; pass < 2; pass++) begin
+      for (int slot = 0; slot < COUNTER_SLOTS; slot++) begin
+        void'(count_read(slot));
+      end
+      wait_reads();
+    end
+    for (int slot = 0; slot < COUNTER_SLOTS; slot++) begin
+      epoch = last_epoch(slot);
+      find_base(slot, epoch);
+      if (clear_on_read_bit(slot_node(slot)) && epoch.base_low == epoch.base_high
+          && epoch.taken != noted_events(slot) - epoch.base_low) begin
+        bench_error($sformatf("%s: reads sum to %0d, the testbench counted %0d", slot_name(slot), epoch.taken,
+                              noted_events(slot) - epoch.base_low));
+      end
+      if (epoch.base_low != epoch.base_high) begin
+        $display("%s: count restarted under traffic, so its sum %0d was checked against %0d to %0d", slot_name(slot),
+                 epoch.taken, noted_events(slot) - epoch.base_high, noted_events(slot) - epoch.base_low);
+      end
+    end
+    for (int n = 0; n < 4; n++) begin
+      for (int c = 0; c < 5; c++) begin
+        epoch = last_epoch(counter_slot(n, CODEWORDS + c));
+        sums[c] = epoch.taken;
+        noted[c] = noted_events(counter_slot(n, CODEWORDS + c)) - epoch.base_high;
+      end
+      $display("lane %0d: reads sum to %0d codewords, %0d corrected, %0d uncorrectable, %0d erased, %0d dropped; counted %0d, %0d, %0d, %0d, %0d",
+               n, sums[0], sums[1], sums[2], sums[3], sums[4], noted[0], noted[1], noted[2], noted[3], noted[4]);
+    end
+    $display("top: OVERFLOW0 to 3 reads sum to %0d, %0d, %0d, %0d; counted 0", last_epoch(LANE_SLOTS).taken,
+             last_epoch(LANE_SLOTS + 1).taken, last_epoch(LANE_SLOTS + 2).taken, last_epoch(LANE_SLOTS + 3).taken);
+    $display("clear_on_read: %0d counter reads checked", counter_reads);
+  endtask
+
+  // Sums of successive reads under sustained traffic at full correction and erasure load, with
+  // reads back to back and then with idle gaps. Each lane also sends codewords beyond the limit
+  // and codewords cut by an early marker.
+  task automatic run_clear_sums();
+    codeword_record cut;
+    set_limits(15, 15, 15, 15);
+    start_count_checks(1'b1);
+    for (int n = 0; n < 4; n++) begin
+      for (int k = 0; k < 2; k++) begin
+        queue_at_limit(n, 14);
+        void'(queue_custom(n, 1, 9));
+        cut = queue_custom(n, 9, 3, MUST_NOT, 20);
+        drop_after.push_back(queue_custom(n, 15, 0));
+        drop_lane.push_back(n);
+      end
+      queue_at_limit(n, 4);
+    end
+    read_weighted();
+    reader_gap = 0;
+    reader_on = 1'b1;
+    $display("sums: counters read back to back under traffic at 2e + E = 15");
+    #(1000ns);
+    reader_gap = 6;
+    $display("sums: counters read with idle gaps of up to 6 bytes");
+    drain();
+    finish_count_checks();
+  endtask
+
+  // Lane 0 ERASED and CODEWORDS read in turn, each every sixth clk_ring cycle, while single
+  // codewords arrive half a cycle later against the reads each time, so that reads meet the
+  // count as it changes
+  task automatic run_clear_same_cycle();
+    realtime anchor;
+    start_count_checks(1'b1);
+    reader_slots.delete();
+    reader_slots.push_back(counter_slot(0, ERASED));
+    reader_slots.push_back(counter_slot(0, CODEWORDS));
+    reader_next = 0;
+    reader_gap = 0;
+    split_slot = counter_slot(0, ERASED);
+    split_full = 13;
+    split_reads = 0;
+    reader_on = 1'b1;
+    anchor = ring_edge_after($realtime, 1'b1) + 5 * RING_PERIOD;
+    for (int k = 0; k < 12; k++) begin
+      void'(queue_custom(0, 13, 1, MUST, 34, anchor + k * 24.5 * RING_PERIOD));
+    end
+    $display("same_cycle: 12 codewords with 13 erasures on lane 0, each half a clk_ring cycle later against the reads");
+    drain();
+    finish_count_checks();
+    $display("same_cycle: %0d reads of ERASED took part of a codeword's erasures", split_reads);
+    if (split_reads == 0) begin
+      bench_error("same_cycle: no read of ERASED met a codeword's erasures as they were counted");
+    end
+    split_slot = -1;
+  endtask
+
+  // clear_on_read set, cleared and set again in mid-traffic, with a read right after each write
+  task automatic run_clear_toggle();
+    set_limits(15, 15, 15, 15);
+    start_count_checks(1'b0);
+    for (int n = 0; n < 4; n++) begin
+      queue_at_limit(n, 30);
+    end
+    read_weighted();
+    reader_gap = 3;
+    reader_on = 1'b1;
+    $display("toggle: counters read under traffic with clear_on_read 0");
+    #(400ns);
+    set_clear_on_read(1'b1);
+    #(400ns);
+    set_clear_on_read(1'b0);
+    #(400ns);
+    set_clear_on_read(1'b1);
+    drain();
+    finish_count_checks();
+  endtask
+
+  // rst_rxN_n alone in mid-codeword, and a read of the lane's DROPPED in the first clk_ring cycle
+  // after the release
+  task automatic clear_rx_reset(int lane);
+    codeword_record cut;
+    realtime assert_time;
+    realtime release_time;
+    realtime sample_edge;
+    int window;
+    int id;
+    for (int n = 0; n < 4; n++) begin
+      queue_at_limit(n, (n == lane) ? 2 : 5);
+    end
+    cut = queue_custom(lane, 15, 0, MUST_NOT);
+    while (cut.words_sent < 17) begin
+      wait_rx_edge(lane, 1'b0);
+    end
+    wait_rx_edge(lane, 1'b1);
+    #(0.2ns);
+    set_rx_reset(lane, 1'b0);
+    assert_time = $realtime;
+    $display("resets: rst_rx%0d_n asserted at %0.1f ns in word 17 of a codeword", lane, assert_time / 1ns);
+    lanes[lane].add_event(4, 1, assert_time, assert_time + 20ns);
+    window = lanes[lane].add_window(cut.first_time, 1.0e12 * 1ns, MUST_NOT);
+    reader_stop();
+    wait_sent(lane);
+    release_time = clear_of_edges($realtime + 50ns);
+    sample_edge = ring_edge_after(release_time, 1'b1) - lane * RING_PERIOD;
+    id = count_read_at(counter_slot(lane, DROPPED), sample_edge);
+    lanes[lane].window_until[window] = release_time + RX_PERIOD;
+    queue_after_release(lane, release_time);
+    queue_at_limit(lane, 2);
+    #(release_time - $realtime);
+    set_rx_reset(lane, 1'b1);
+    reader_on = 1'b1;
+    confirm_edge(id, sample_edge, "the read after rst_rx_n");
+  endtask
+
+  // rst_core_n alone in mid-traffic; reads at the top and at lane 0 in the first clk_ring cycle
+  // in which their nodes see the release
+  task automatic clear_core_reset();
+    count_epoch epoch;
+    realtime assert_time;
+    realtime release_time;
+    realtime first_edge;
+    int window[4];
+    int top_id;
+    int lane_id;
+    for (int n = 0; n < 4; n++) begin
+      queue_at_limit(n, 6);
+    end
+    #(200ns);
+    @(posedge clk_core);
+    #(0.1ns);
+    assert_time = $realtime;
+    rst_core_n = 1'b0;
+    $display("resets: rst_core_n asserted at %0.1f ns", assert_time / 1ns);
+    for (int slot = 0; slot < COUNTER_SLOTS; slot++) begin
+      restart_source(slot, ring_edge_after(assert_time, 1'b0));
+    end
+    #(core_period * 0.75);
+    for (int n = 0; n < 4; n++) begin
+      lanes[n].expected.delete();
+      window[n] = lanes[n].add_window(0, 1.0e12 * 1ns, MUST_NOT);
+    end
+    #(30ns);
+    reader_stop();
+    release_time = clear_of_edges($realtime + 50ns);
+    first_edge = ring_edge_after(release_time, 1'b1) + 2 * RING_PERIOD;
+    for (int slot = 0; slot < COUNTER_SLOTS; slot++) begin
+      epoch = last_epoch(slot);
+      epoch.zero_until = ring_edge_after(release_time, 1'b1);
+    end
+    top_id = count_read_at(counter_slot(TOP, OVERFLOW), first_edge - 4 * RING_PERIOD);
+    ring_byte(8'h00, 1'b0, -1, 0, 0);
+    lane_id = count_read(counter_slot(0, CODEWORDS));
+    #(release_time - $realtime);
+    rst_core_n = 1'b1;
+    for (int n = 0; n < 4; n++) begin
+      lanes[n].window_until[window[n]] = release_time + RX_PERIOD;
+      void'(lanes[n].add_window(release_time + RX_PERIOD, release_time + 6 * RX_PERIOD, MAY));
+    end
+    reader_on = 1'b1;
+    confirm_edge(top_id, first_edge - 4 * RING_PERIOD, "the top read after rst_core_n");
+    confirm_edge(lane_id, first_edge, "the lane read after rst_core_n");
+  endtask
+
+  // rst_ring_n alone in mid-traffic. The counters restart and CONTROL returns to its reset value,
+  // so a read in lane 0's first cycle out of reset does not clear, and clear_on_read is written
+  // again.
+  task automatic clear_ring_reset();
+    realtime assert_time;
+    realtime release_time;
+    realtime first_edge;
+    int id;
+    for (int n = 0; n < 4; n++) begin
+      queue_at_limit(n, 6, 13);
+    end
+    #(150ns);
+    reader_stop();
+    @(posedge clk_ring);
+    #(1.3ns);
+    assert_time = $realtime;
+    rst_ring_n = 1'b0;
+    $display("resets: rst_ring_n asserted at %0.1f ns", assert_time / 1ns);
+    for (int n = 0; n < 4; n++) begin
+      lanes[n].set_limit(14, assert_time, 1.0e12 * 1ns);
+    end
+    repeat (6) @(posedge clk_ring);
+    release_time = clear_of_edges($realtime + 3ns);
+    for (int n = 0; n < 4; n++) begin
+      lanes[n].limit_until = release_time + 100ns;
+    end
+    first_edge = ring_edge_after(release_time, 1'b1) + 2 * RING_PERIOD;
+    for (int slot = 0; slot < COUNTER_SLOTS; slot++) begin
+      restart_at_edge(slot, first_edge - RING_PERIOD, first_edge);
+    end
+    id = count_read_at(counter_slot(0, CORRECTED), first_edge);
+    void'(count_read(counter_slot(TOP, OVERFLOW + 1)));
+    void'(count_read(counter_slot(1, ERASED)));
+    #(release_time - $realtime);
+    rst_ring_n = 1'b1;
+    confirm_edge(id, first_edge, "the read after rst_ring_n");
+    wait_reads();
+    for (int n = 0; n < 4; n++) begin
+      expect_register(n, CONTROL, 14, $sformatf("lane %0d CONTROL after the ring reset", n));
+    end
+    expect_register(TOP, CONTROL, 2, "top CONTROL after the ring reset");
+    check_registers();
+    set_clear_on_read(1'b1);
+    reader_on = 1'b1;
+  endtask
+
+  task automatic run_clear_resets();
+    set_limits(15, 15, 15, 15);
+    start_count_checks(1'b1);
+    read_all();
+    reader_gap = 4;
+    reader_on = 1'b1;
+    for (int lane = 0; lane < 4; lane++) begin
+      clear_rx_reset(lane);
+    end
+    drain();
+    finish_count_checks();
+    reader_on = 1'b1;
+    clear_core_reset();
+    drain();
+    finish_count_checks();
+    reader_on = 1'b1;
+    clear_ring_reset();
+    drain();
+    finish_count_checks();
+    for (int n = 0; n < 4; n++) begin
+      lanes[n].window_from.delete();
+      lanes[n].window_until.delete();
+      lanes[n].window_status.delete();
+    end
+  endtask
+
+  // Reads in each clk_ring cycle around rst_core_n falling, at a lane and at the top. Each trial
+  // sends seven pairs of back-to-back reads (lane, then top) and asserts rst_core_n half a cycle
+  // later against them than the trial before, so that over 12 trials both nodes serve a read in
+  // every half cycle from 3 cycles before the fall to 3 after. Lane reads go to CODEWORDS,
+  // CORRECTED and ERASED, which hold counts and were cleared by a read before the fall.
+  task automatic run_clear_reset_reads();
+    count_epoch epoch;
+    realtime start_edge;
+    realtime assert_time;
+    realtime release_time;
+    int lane;
+    int id;
+    int window[4];
+    int registers[3];
+    registers = '{CODEWORDS, CORRECTED, ERASED};
+    set_limits(15, 15, 15, 15);
+    start_count_checks(1'b1);
+    for (int trial = 0; trial < 12; trial++) begin
+      lane = trial % 4;
+      for (int n = 0; n < 4; n++) begin
+        queue_at_limit(n, (n == lane) ? 12 : 3);
+      end
+      #(250ns);
+      start_edge = ring_edge_after($realtime, 1'b1) + RING_PERIOD;
+      id = count_read_at(counter_slot(lane, registers[0]), start_edge);
+      void'(count_read(counter_slot(TOP, OVERFLOW)));
+      for (int k = 1; k < 7; k++) begin
+        void'(count_read(counter_slot(lane, registers[k % 3])));
+        void'(count_read(counter_slot(TOP, OVERFLOW + k % 4)));
+      end
+      assert_time = clear_of_edges(start_edge + (lane + 20) * RING_PERIOD + trial * RING_PERIOD / 2 + 0.3ns);
+      watched_fall = assert_time;
+      #(assert_time - $realtime);
+      rst_core_n = 1'b0;
+      for (int slot = 0; slot < COUNTER_SLOTS; slot++) begin
+        restart_source(slot, ring_edge_after(assert_time, 1'b0));
+      end
+      release_time = clear_of_edges(assert_time + 30ns);
+      for (int slot = 0; slot < COUNTER_SLOTS; slot++) begin
+        epoch = last_epoch(slot);
+        epoch.zero_until = ring_edge_after(release_time, 1'b1);
+      end
+      #(core_period * 0.75);
+      for (int n = 0; n < 4; n++) begin
+        lanes[n].expected.delete();
+        window[n] = lanes[n].add_window(0, 1.0e12 * 1ns, MUST_NOT);
+      end
+      #(release_time - $realtime);
+      rst_core_n = 1'b1;
+      for (int n = 0; n < 4; n++) begin
+        lanes[n].window_until[window[n]] = release_time + RX_PERIOD;
+        void'(lanes[n].add_window(release_time + RX_PERIOD, release_time + 6 * RX_PERIOD, MAY));
+      end
+      confirm_edge(id, start_edge, "the first read of the trial");
+      wait_reads();
+      watched_fall = 0;
+      $display("reset_reads: trial %0d, rst_core_n low from %0.1f to %0.1f ns, lane %0d and top read every sixth cycle",
+               trial, assert_time / 1ns, release_time / 1ns, lane);
+    end
+    for (int n = 0; n < 4; n++) begin
+      queue_at_limit(n, 3);
+    end
+    if (fall_bins[0] != 12'hFFF || fall_bins[1] != 12'hFFF) begin
+      bench_error($sformatf("reset_reads: half cycles around the fall with a read, lane %b, top %b", fall_bins[0],
+                            fall_bins[1]));
+    end
+    drain();
+    finish_count_checks();
+    for (int n = 0; n < 4; n++) begin
+      lanes[n].window_from.delete();
+      lanes[n].window_until.delete();
+      lanes[n].window_status.delete();
+    end
+  endtask
+
+  // A counter read cut short after its command byte loses the count that the command byte took
+  function automatic void cut_read(int slot, bit with_byte_1);
+    if (slot < LANE_SLOTS && noted_events(slot) - last_epoch(slot).base_low - last_epoch(slot).taken == 0) begin
+      bench_error($sformatf("frames: %s holds no count to lose", slot_name(slot)));
+    end
+    restart_quiet(slot);
+    ring_byte({1'b0, 1'b0, 3'(slot_node(slot)), 3'(slot_register(slot))}, 1'b1, -1, 0, 0);
+    if (with_byte_1) begin
+      ring_byte(8'h00, 1'b0, -1, 1, 0);
+    end
+  endfunction
+
+  // CONTROL read back with the new bit, then read frames cut short with clear_on_read set
+  task automatic run_clear_frames();
+    int id;
+    start_count_checks(1'b0);
+
+    // CONTROL read back, with every bit written
+    for (int hop = 0; hop < 4; hop++) begin
+      void'(ring_issue(1'b1, hop, CONTROL, 16'hFFE0 | 16'(hop * 5)));
+      expect_register(hop, CONTROL, 'h20 | hop * 5, $sformatf("lane %0d CONTROL with every bit set", hop));
+    end
+    void'(ring_issue(1'b1, TOP, CONTROL, 16'hFFFE));
+    expect_register(TOP, CONTROL, 6, "top CONTROL with clear_on_read set");
+    check_registers();
+    for (int hop = 0; hop < 4; hop++) begin
+      void'(ring_issue(1'b1, hop, CONTROL, 16'hFFCE));
+      expect_register(hop, CONTROL, 'h0E, $sformatf("lane %0d CONTROL with clear_on_read clear", hop));
+    end
+    void'(ring_issue(1'b1, TOP, CONTROL, 16'hFFFA));
+    expect_register(TOP, CONTROL, 2, "top CONTROL with clear_on_read clear");
+    check_registers();
+    set_controls('h0E, 'h0E, 'h0E, 'h0E);
+    set_clear_on_read(1'b1);
+
+    // Known counts on every lane
+    for (int n = 0; n < 4; n++) begin
+      queue_at_limit(n, 3, 13);
+      void'(queue_custom(n, 0, 10));
+      void'(queue_custom(n, 1, 9));
+    end
+    drain();
+    repeat (3) @(posedge clk_ring);
+    $display("frames: counts held, reads cut short with clear_on_read set");
+
+    // A new frame bit after the command byte
+    cut_read(counter_slot(0, CODEWORDS), 1'b0);
+    void'(count_read(counter_slot(0, ERASED)));
+    void'(count_read(counter_slot(0, CODEWORDS)));
+
+    // A new frame bit in place of byte 2
+    cut_read(counter_slot(1, CORRECTED), 1'b1);
+    void'(count_read(counter_slot(1, CODEWORDS)));
+    void'(count_read(counter_slot(1, CORRECTED)));
+
+    // Lone command bytes, each cut by the next
+    cut_read(counter_slot(2, CODEWORDS), 1'b0);
+    cut_read(counter_slot(3, ERASED), 1'b0);
+    cut_read(counter_slot(TOP, OVERFLOW + 2), 1'b0);
+    cut_read(counter_slot(2, UNCORRECTABLE), 1'b0);
+    void'(count_read(counter_slot(3, CODEWORDS)));
+    void'(count_read(counter_slot(2, CODEWORDS)));
+    void'(count_read(counter_slot(3, ERASED)));
+    void'(count_read(counter_slot(TOP, OVERFLOW + 2)));
+    void'(count_read(counter_slot(2, UNCORRECTABLE)));
+
+    // A frame sent again after it was cut
+    cut_read(counter_slot(0, CORRECTED), 1'b1);
+    void'(count_read(counter_slot(0, CORRECTED)));
+    wait_reads();
+
+    // With clear_on_read clear, a cut read takes nothing
+    id = ring_issue(1'b1, 3, CONTROL, 16'h000E);
+    ring_byte({1'b0, 1'b0, 3'd3, 3'(CORRECTED)}, 1'b1, -1, 0, 0);
+    void'(count_read(counter_slot(3, CORRECTED)));
+    void'(ring_issue(1'b1, 3, CONTROL, 16'h002E));
+    wait_reads();
+    finish_count_checks();
+  endtask
+
   // Reset, one run, verdict
 
   initial begin
@@ -1771,6 +2507,11 @@
       test_name = "workload";
     end
     watchdog = 20000ns;
+    if (!$value$plusargs("clear_on_read=%s", clear_test)) begin
+      clear_test = "";
+    end else begin
+      watchdog = 40000ns;
+    end
     fork
       begin
         #(watchdog);
@@ -1797,6 +2538,18 @@
       "early_marker": run_early_marker();
       default: bench_error($sformatf("unknown run %s", test_name));
     endcase
+    if (clear_test != "") begin
+      $display("%s: done, clear_on_read run %s follows", test_name, clear_test);
+      case (clear_test)
+        "sums": run_clear_sums();
+        "same_cycle": run_clear_same_cycle();
+        "toggle": run_clear_toggle();
+        "resets": run_clear_resets();
+        "reset_reads": run_clear_reset_reads();
+        "frames": run_clear_frames();
+        default: bench_error($sformatf("unknown clear_on_read run %s", clear_test));
+      endcase
+    end
     $display("%s: %0d codewords checked, worst latency %0.1f cycles", test_name, checked_count, worst_latency);
     if (checked_count == 0) begin
       bench_error("no codeword was checked");
