// Shiprock-FEC top-level testbench

module fec_top_tb;
  import fec_tb_pkg::*;

  localparam realtime RX_PERIOD = 1.505ns;
  localparam realtime RING_PERIOD = 10ns;
  localparam realtime RING_PHASE = 2.3ns;
  localparam real RX_PHASE_0 = 0.11;
  localparam real RX_PHASE_1 = 0.53;
  localparam real RX_PHASE_2 = 0.97;
  localparam real RX_PHASE_3 = 1.31;
  localparam int RING_SLOTS = 16;
  localparam int RING_FRAMES = 4096;

  // Lane and top register numbers
  localparam int CONTROL = 0;
  localparam int CODEWORDS = 1;
  localparam int CORRECTED = 2;
  localparam int UNCORRECTABLE = 3;
  localparam int ERASED = 4;
  localparam int DROPPED = 5;
  localparam int LANE_STATUS = 6;
  localparam int TOP = 4;
  localparam int OVERFLOW = 1;
  localparam int TOP_STATUS = 5;

  logic clk_core;
  logic clk_ring;
  logic clk_rx0;
  logic clk_rx1;
  logic clk_rx2;
  logic clk_rx3;
  logic rst_core_n;
  logic rst_rx0_n;
  logic rst_rx1_n;
  logic rst_rx2_n;
  logic rst_rx3_n;
  logic rst_ring_n;

  logic [79:0] rx0_data;
  logic [79:0] rx1_data;
  logic [79:0] rx2_data;
  logic [79:0] rx3_data;
  logic [39:0] rx0_rel;
  logic [39:0] rx1_rel;
  logic [39:0] rx2_rel;
  logic [39:0] rx3_rel;
  logic rx0_mark;
  logic rx1_mark;
  logic rx2_mark;
  logic rx3_mark;

  logic [79:0] mac0_data;
  logic [79:0] mac1_data;
  logic [79:0] mac2_data;
  logic [79:0] mac3_data;
  logic mac0_valid;
  logic mac1_valid;
  logic mac2_valid;
  logic mac3_valid;
  logic mac0_sof;
  logic mac1_sof;
  logic mac2_sof;
  logic mac3_sof;
  logic mac0_eof;
  logic mac1_eof;
  logic mac2_eof;
  logic mac3_eof;
  logic [3:0] mac0_corr_count;
  logic [3:0] mac1_corr_count;
  logic [3:0] mac2_corr_count;
  logic [3:0] mac3_corr_count;
  logic [3:0] mac0_erase_count;
  logic [3:0] mac1_erase_count;
  logic [3:0] mac2_erase_count;
  logic [3:0] mac3_erase_count;
  logic mac0_uncorr;
  logic mac1_uncorr;
  logic mac2_uncorr;
  logic mac3_uncorr;

  logic [7:0] ring_in_data;
  logic ring_in_frame;
  logic [7:0] ring_out_data;
  logic ring_out_frame;

  string test_name;

  fec_top dut (
    .clk_core        (clk_core),
    .clk_rx0         (clk_rx0),
    .clk_rx1         (clk_rx1),
    .clk_rx2         (clk_rx2),
    .clk_rx3         (clk_rx3),
    .clk_ring        (clk_ring),
    .rst_core_n      (rst_core_n),
    .rst_rx0_n       (rst_rx0_n),
    .rst_rx1_n       (rst_rx1_n),
    .rst_rx2_n       (rst_rx2_n),
    .rst_rx3_n       (rst_rx3_n),
    .rst_ring_n      (rst_ring_n),
    .rx0_data        (rx0_data),
    .rx0_rel         (rx0_rel),
    .rx0_mark        (rx0_mark),
    .rx1_data        (rx1_data),
    .rx1_rel         (rx1_rel),
    .rx1_mark        (rx1_mark),
    .rx2_data        (rx2_data),
    .rx2_rel         (rx2_rel),
    .rx2_mark        (rx2_mark),
    .rx3_data        (rx3_data),
    .rx3_rel         (rx3_rel),
    .rx3_mark        (rx3_mark),
    .mac0_data       (mac0_data),
    .mac0_valid      (mac0_valid),
    .mac0_sof        (mac0_sof),
    .mac0_eof        (mac0_eof),
    .mac0_corr_count (mac0_corr_count),
    .mac0_erase_count(mac0_erase_count),
    .mac0_uncorr     (mac0_uncorr),
    .mac1_data       (mac1_data),
    .mac1_valid      (mac1_valid),
    .mac1_sof        (mac1_sof),
    .mac1_eof        (mac1_eof),
    .mac1_corr_count (mac1_corr_count),
    .mac1_erase_count(mac1_erase_count),
    .mac1_uncorr     (mac1_uncorr),
    .mac2_data       (mac2_data),
    .mac2_valid      (mac2_valid),
    .mac2_sof        (mac2_sof),
    .mac2_eof        (mac2_eof),
    .mac2_corr_count (mac2_corr_count),
    .mac2_erase_count(mac2_erase_count),
    .mac2_uncorr     (mac2_uncorr),
    .mac3_data       (mac3_data),
    .mac3_valid      (mac3_valid),
    .mac3_sof        (mac3_sof),
    .mac3_eof        (mac3_eof),
    .mac3_corr_count (mac3_corr_count),
    .mac3_erase_count(mac3_erase_count),
    .mac3_uncorr     (mac3_uncorr),
    .ring_in_data    (ring_in_data),
    .ring_in_frame   (ring_in_frame),
    .ring_out_data   (ring_out_data),
    .ring_out_frame  (ring_out_frame),
    .scan_en         (1'b0),
    .scan_in         ('0),
    .scan_out        ()
  );

  fec_tb_lane #(.LANE(0), .PHASE_NS(RX_PHASE_0)) u_lane0 (
    .clk_rx         (clk_rx0),
    .clk_core       (clk_core),
    .rst_core_n     (rst_core_n),
    .rx_data        (rx0_data),
    .rx_rel         (rx0_rel),
    .rx_mark        (rx0_mark),
    .mac_data       (mac0_data),
    .mac_valid      (mac0_valid),
    .mac_sof        (mac0_sof),
    .mac_eof        (mac0_eof),
    .mac_corr_count (mac0_corr_count),
    .mac_erase_count(mac0_erase_count),
    .mac_uncorr     (mac0_uncorr)
  );

  fec_tb_lane #(.LANE(1), .PHASE_NS(RX_PHASE_1)) u_lane1 (
    .clk_rx         (clk_rx1),
    .clk_core       (clk_core),
    .rst_core_n     (rst_core_n),
    .rx_data        (rx1_data),
    .rx_rel         (rx1_rel),
    .rx_mark        (rx1_mark),
    .mac_data       (mac1_data),
    .mac_valid      (mac1_valid),
    .mac_sof        (mac1_sof),
    .mac_eof        (mac1_eof),
    .mac_corr_count (mac1_corr_count),
    .mac_erase_count(mac1_erase_count),
    .mac_uncorr     (mac1_uncorr)
  );

  fec_tb_lane #(.LANE(2), .PHASE_NS(RX_PHASE_2)) u_lane2 (
    .clk_rx         (clk_rx2),
    .clk_core       (clk_core),
    .rst_core_n     (rst_core_n),
    .rx_data        (rx2_data),
    .rx_rel         (rx2_rel),
    .rx_mark        (rx2_mark),
    .mac_data       (mac2_data),
    .mac_valid      (mac2_valid),
    .mac_sof        (mac2_sof),
    .mac_eof        (mac2_eof),
    .mac_corr_count (mac2_corr_count),
    .mac_erase_count(mac2_erase_count),
    .mac_uncorr     (mac2_uncorr)
  );

  fec_tb_lane #(.LANE(3), .PHASE_NS(RX_PHASE_3)) u_lane3 (
    .clk_rx         (clk_rx3),
    .clk_core       (clk_core),
    .rst_core_n     (rst_core_n),
    .rx_data        (rx3_data),
    .rx_rel         (rx3_rel),
    .rx_mark        (rx3_mark),
    .mac_data       (mac3_data),
    .mac_valid      (mac3_valid),
    .mac_sof        (mac3_sof),
    .mac_eof        (mac3_eof),
    .mac_corr_count (mac3_corr_count),
    .mac_erase_count(mac3_erase_count),
    .mac_uncorr     (mac3_uncorr)
  );

  // Core and ring clocks
  initial begin
    real period_ns;
    bench_init();
    code_init();
    if ($value$plusargs("period_ns=%f", period_ns)) begin
      core_period = period_ns * 1ns;
    end
    for (int n = 0; n < 4; n++) begin
      lanes[n] = new(n);
    end
    clk_core = 1'b0;
    forever begin
      #(core_period / 2);
      clk_core = ~clk_core;
    end
  end

  initial begin
    clk_ring = 1'b0;
    #(RING_PHASE);
    forever begin
      clk_ring = ~clk_ring;
      #(RING_PERIOD / 2);
    end
  end

  // Move t at least 30 ps away from every clock edge
  function automatic realtime clear_of_edges(realtime t);
    realtime candidate;
    bit clear;
    candidate = t;
    for (int attempt = 0; attempt < 100; attempt++) begin
      clear = edge_clear(candidate, 0, core_period / 2)
           && edge_clear(candidate, RX_PHASE_0 * 1ns, RX_PERIOD / 2)
           && edge_clear(candidate, RX_PHASE_1 * 1ns, RX_PERIOD / 2)
           && edge_clear(candidate, RX_PHASE_2 * 1ns, RX_PERIOD / 2)
           && edge_clear(candidate, RX_PHASE_3 * 1ns, RX_PERIOD / 2)
           && edge_clear(candidate, RING_PHASE, RING_PERIOD / 2);
      if (clear) begin
        return candidate;
      end
      candidate = candidate + 0.037ns;
    end
    return candidate;
  endfunction

  function automatic bit edge_clear(realtime t, realtime phase, realtime half);
    real position;
    position = (t - phase) / half;
    position = position - $floor(position);
    return position * half > 0.03ns && (1.0 - position) * half > 0.03ns;
  endfunction

  // Register ring driver, reference and ring_out check. A slot holds the
  // expected ring_out byte for one sampled ring_in byte; its mode is 0 for a
  // full check, 1 for a byte lost in reset (frame bit 0 only) and 2 for none.

  bit [7:0] send_data[$];
  bit send_frame[$];
  int send_id[$];
  int send_position[$];
  realtime send_hold[$];
  int driven_id;
  int driven_position;
  prng ring_random;

  int ring_edges;
  int ring_reset_age;
  int ring_reset_edges;
  bit [7:0] slot_data[RING_SLOTS];
  bit slot_frame[RING_SLOTS];
  bit slot_known[RING_SLOTS];
  int slot_mode[RING_SLOTS];
  int slot_id[RING_SLOTS];
  int slot_position[RING_SLOTS];
  int slot_capture[RING_SLOTS];

  int node_position[5];
  bit [7:0] node_command[5];
  bit node_served[5];
  bit [15:0] node_value[5];
  bit node_value_known[5];
  bit [7:0] node_high[5];
  bit [15:0] lane_control[4];
  bit [15:0] top_control;

  int next_frame;
  bit [15:0] frame_value[RING_FRAMES];
  bit frame_done[RING_FRAMES];
  realtime frame_start[RING_FRAMES];

  initial begin
    ring_random = new(64'h0000_0000_0000_0E11);
    driven_id = -1;
    driven_position = 0;
    ring_edges = 0;
    ring_reset_age = 0;
    ring_reset_edges = 0;
    next_frame = 0;
    ring_in_data = '0;
    ring_in_frame = 1'b0;
    for (int n = 0; n < RING_SLOTS; n++) begin
      slot_mode[n] = 2;
      slot_id[n] = -1;
      slot_position[n] = 0;
      slot_capture[n] = 0;
      slot_known[n] = 1'b0;
      slot_data[n] = '0;
      slot_frame[n] = 1'b0;
    end
    ring_model_reset();
  end

  function automatic void ring_model_reset();
    for (int k = 0; k < 5; k++) begin
      node_position[k] = 0;
      node_served[k] = 1'b0;
      node_command[k] = '0;
      node_value[k] = '0;
      node_value_known[k] = 1'b0;
      node_high[k] = '0;
    end
    for (int k = 0; k < 4; k++) begin
      lane_control[k] = 16'h000E;
    end
    top_control = 16'h0002;
  endfunction

  function automatic void model_read(int node, int register, output bit [15:0] value, output bit known);
    value = '0;
    known = 1'b0;
    if (node < TOP) begin
      if (register == CONTROL) begin
        value = lane_control[node];
        known = 1'b1;
      end else if (register == 7) begin
        known = 1'b1;
      end
    end else begin
      if (register == CONTROL) begin
        value = top_control;
        known = 1'b1;
      end else if (register >= 6) begin
        known = 1'b1;
      end
    end
  endfunction

  function automatic void model_write(int node, int register, bit [15:0] value);
    if (register == CONTROL) begin
      if (node < TOP) begin
        lane_control[node] = {11'b0, value[4:0]};
      end else begin
        top_control = {14'b0, value[1:0]};
      end
    end
  endfunction

  // Pass one sampled byte through the five nodes
  function automatic void ring_model_step(bit [7:0] data_in, bit frame_in, int id, int position, int slot);
    bit [7:0] data;
    bit known;
    int capture;
    data = data_in;
    known = 1'b1;
    capture = 0;
    for (int k = 0; k < 5; k++) begin
      if (frame_in) begin
        node_position[k] = 1;
        node_command[k] = data;
        node_served[k] = 1'b0;
        if (!data[6]) begin
          if (data[5:3] == 3'd0) begin
            node_served[k] = 1'b1;
            data[6] = 1'b1;
            if (!data[7]) begin
              model_read(k, int'(data[2:0]), node_value[k], node_value_known[k]);
            end
          end else begin
            data[5:3] = data[5:3] - 3'd1;
          end
        end
      end else if (node_position[k] == 1) begin
        if (node_served[k] && !node_command[k][7]) begin
          data = node_value[k][15:8];
          known = node_value_known[k];
          capture = 1;
        end
        node_high[k] = data;
        node_position[k] = 2;
      end else if (node_position[k] == 2) begin
        if (node_served[k] && !node_command[k][7]) begin
          data = node_value[k][7:0];
          known = node_value_known[k];
          capture = 2;
        end
        if (node_served[k] && node_command[k][7]) begin
          model_write(k, int'(node_command[k][2:0]), {node_high[k], data});
        end
        node_position[k] = 0;
      end
    end
    slot_data[slot] = data;
    slot_frame[slot] = frame_in;
    slot_known[slot] = known;
    slot_mode[slot] = 0;
    slot_id[slot] = id;
    slot_position[slot] = position;
    slot_capture[slot] = capture;
  endfunction

  always @(negedge clk_ring) begin
    if (send_data.size() > 0 && send_hold[0] < $realtime + RING_PERIOD / 2) begin
      ring_in_data <= send_data.pop_front();
      ring_in_frame <= send_frame.pop_front();
      driven_id = send_id.pop_front();
      driven_position = send_position.pop_front();
      void'(send_hold.pop_front());
    end else begin
      ring_in_data <= 8'(ring_random.next());
      ring_in_frame <= 1'b0;
      driven_id = -1;
      driven_position = 0;
    end
  end

  // Bytes sampled while the nodes are in reset, or on the two edges of the
  // reset synchronizer after it, are lost
  always @(posedge clk_ring) begin
    int slot;
    ring_edges++;
    slot = ring_edges % RING_SLOTS;
    if (rst_ring_n !== 1'b1) begin
      ring_reset_age = 0;
      ring_reset_edges++;
      ring_model_reset();
    end else begin
      ring_reset_edges = 0;
      ring_reset_age++;
    end
    if (driven_id >= 0 && driven_position == 0) begin
      frame_start[driven_id] = $realtime;
    end
    if (rst_ring_n !== 1'b1 || ring_reset_age <= 2) begin
      slot_mode[slot] = 1;
      slot_id[slot] = driven_id;
      slot_position[slot] = driven_position;
      slot_capture[slot] = 0;
    end else begin
      ring_model_step(ring_in_data, ring_in_frame, driven_id, driven_position, slot);
    end
  end

  always @(negedge clk_ring) begin
    int slot;
    slot = (ring_edges - 4) % RING_SLOTS;
    if (checks_on && ring_edges >= 5) begin
      if (rst_ring_n !== 1'b1) begin
        if (ring_reset_edges >= 1 && ring_out_frame !== 1'b0) begin
          bench_error($sformatf("ring_out_frame set in ring reset at %0.1f ns", $realtime / 1ns));
        end
      end else if (slot_mode[slot] == 1) begin
        if (ring_out_frame !== 1'b0) begin
          bench_error($sformatf("ring_out_frame set for a byte lost in ring reset at %0.1f ns", $realtime / 1ns));
        end
      end else if (slot_mode[slot] == 0) begin
        if (ring_out_frame !== slot_frame[slot]) begin
          bench_error($sformatf("ring_out_frame %b, expected %b at %0.1f ns", ring_out_frame,
                                slot_frame[slot], $realtime / 1ns));
        end
        if (slot_known[slot] && ring_out_data !== slot_data[slot]) begin
          bench_error($sformatf("ring_out_data %h, expected %h (frame %0d byte %0d) at %0.1f ns",
                                ring_out_data, slot_data[slot], slot_id[slot], slot_position[slot],
                                $realtime / 1ns));
        end
        if (!slot_known[slot] && $isunknown(ring_out_data)) begin
          bench_error($sformatf("ring_out_data unknown at %0.1f ns", $realtime / 1ns));
        end
        if (slot_capture[slot] == 1 && slot_id[slot] >= 0) begin
          frame_value[slot_id[slot]][15:8] = ring_out_data;
        end
        if (slot_capture[slot] == 2 && slot_id[slot] >= 0) begin
          frame_value[slot_id[slot]][7:0] = ring_out_data;
        end
      end
      if (slot_id[slot] >= 0 && slot_position[slot] == 2) begin
        frame_done[slot_id[slot]] = 1'b1;
      end
    end
  end

  function automatic void ring_byte(bit [7:0] data, bit frame, int id, int position, realtime hold);
    send_data.push_back(data);
    send_frame.push_back(frame);
    send_id.push_back(id);
    send_position.push_back(position);
    send_hold.push_back(hold);
  endfunction

  function automatic int ring_issue(bit write, int hop, int register, bit [15:0] value,
                                    bit done = 1'b0, realtime hold = 0);
    int id;
    id = next_frame;
    next_frame++;
    frame_done[id] = 1'b0;
    frame_value[id] = '0;
    frame_start[id] = 0;
    ring_byte({write, done, 3'(hop), 3'(register)}, 1'b1, id, 0, hold);
    ring_byte(value[15:8], 1'b0, id, 1, 0);
    ring_byte(value[7:0], 1'b0, id, 2, 0);
    return id;
  endfunction

  task automatic ring_wait(int id);
    realtime deadline;
    deadline = $realtime + 2000ns;
    while (!frame_done[id]) begin
      @(posedge clk_ring);
      if ($realtime > deadline) begin
        bench_error($sformatf("ring frame %0d never left ring_out", id));
        return;
      end
    end
  endtask

  task automatic wait_frame_start(int id);
    while (frame_start[id] == 0) begin
      @(posedge clk_ring);
    end
  endtask

  task automatic ring_read(int hop, int register, output bit [15:0] value);
    int id;
    id = ring_issue(1'b0, hop, register, '0);
    ring_wait(id);
    value = frame_value[id];
  endtask

  // Register checks issued back to back and compared when all are back
  int check_frame[$];
  int check_value[$];
  string check_name[$];

  function automatic void expect_register(int hop, int register, int value, string name);
    check_frame.push_back(ring_issue(1'b0, hop, register, '0));
    check_value.push_back(value);
    check_name.push_back(name);
  endfunction

  task automatic check_registers();
    foreach (check_frame[n]) begin
      ring_wait(check_frame[n]);
    end
    foreach (check_frame[n]) begin
      if (int'(frame_value[check_frame[n]]) != check_value[n]) begin
        bench_error($sformatf("register %s reads %0d (%h), expected %0d", check_name[n],
                              frame_value[check_frame[n]], frame_value[check_frame[n]], check_value[n]));
      end
    end
    check_frame.delete();
    check_value.delete();
    check_name.delete();
  endtask

  // Counters against what the MAC delivered since the last clear
  task automatic check_counters(bit with_dropped = 1'b0, int dropped[4] = '{0, 0, 0, 0});
    for (int n = 0; n < 4; n++) begin
      expect_register(n, CODEWORDS, lanes[n].delivered, $sformatf("lane %0d CODEWORDS", n));
      expect_register(n, CORRECTED, lanes[n].corrected_sum, $sformatf("lane %0d CORRECTED", n));
      expect_register(n, UNCORRECTABLE, lanes[n].uncorrectable, $sformatf("lane %0d UNCORRECTABLE", n));
      expect_register(n, ERASED, lanes[n].erased_sum, $sformatf("lane %0d ERASED", n));
      if (with_dropped) begin
        expect_register(n, DROPPED, dropped[n], $sformatf("lane %0d DROPPED", n));
      end
    end
    for (int n = 0; n < 4; n++) begin
      expect_register(TOP, OVERFLOW + n, 0, $sformatf("OVERFLOW%0d", n));
    end
    check_registers();
  endtask

  // Traffic helpers

  function automatic bit lanes_idle();
    for (int n = 0; n < 4; n++) begin
      if (lanes[n].queue.size() > 0) begin
        return 1'b0;
      end
    end
    return 1'b1;
  endfunction

  task automatic wait_sent(int lane = -1);
    realtime deadline;
    deadline = $realtime + 40000ns;
    while (lane < 0 ? !lanes_idle() : lanes[lane].queue.size() > 0) begin
      @(posedge clk_core);
      if ($realtime > deadline) begin
        bench_error("lane queues never emptied");
        return;
      end
    end
  endtask

  // Wait for every expected codeword, then long enough to see any extra one
  task automatic drain();
    realtime deadline;
    int left;
    wait_sent();
    deadline = $realtime + 400ns;
    do begin
      @(posedge clk_core);
      left = 0;
      for (int n = 0; n < 4; n++) begin
        left = left + lanes[n].must_left();
      end
    end while (left > 0 && $realtime < deadline);
    repeat (150) @(posedge clk_core);
    for (int n = 0; n < 4; n++) begin
      foreach (lanes[n].expected[k]) begin
        if (lanes[n].expected[k].status == MUST) begin
          bench_error($sformatf("lane %0d codeword %0d was never delivered", n, lanes[n].expected[k].serial));
        end
      end
      lanes[n].expected.delete();
    end
  endtask

  // Program every lane's CONTROL and wait until the receivers can apply it
  task automatic set_controls(int value0, int value1, int value2, int value3);
    int values[4];
    int id;
    realtime from;
    values = '{value0, value1, value2, value3};
    from = $realtime;
    for (int n = 0; n < 4; n++) begin
      id = ring_issue(1'b1, n, CONTROL, 16'(values[n]));
      lanes[n].set_limit(values[n] & 15, from, 1.0e12 * 1ns);
    end
    ring_wait(id);
    for (int n = 0; n < 4; n++) begin
      lanes[n].limit_until = $realtime + 40ns;
    end
    #(60ns);
  endtask

  task automatic set_limits(int value0, int value1, int value2, int value3);
    set_controls(int'(lane_control[0][4]) * 16 + value0, int'(lane_control[1][4]) * 16 + value1,
                 int'(lane_control[2][4]) * 16 + value2, int'(lane_control[3][4]) * 16 + value3);
  endtask

  task automatic pulse_reset_start();
    rst_core_n = 1'b0;
    rst_ring_n = 1'b0;
    rst_rx0_n = 1'b0;
    rst_rx1_n = 1'b0;
    rst_rx2_n = 1'b0;
    rst_rx3_n = 1'b0;
    #(40ns);
    checks_on = 1'b1;
    #(clear_of_edges(60ns) - $realtime);
    rst_ring_n = 1'b1;
    rst_rx0_n = 1'b1;
    rst_rx1_n = 1'b1;
    rst_rx2_n = 1'b1;
    rst_rx3_n = 1'b1;
    rst_core_n = 1'b1;
    #(40ns);
  endtask

  task automatic set_rx_reset(int lane, logic value);
    case (lane)
      0: rst_rx0_n = value;
      1: rst_rx1_n = value;
      2: rst_rx2_n = value;
      default: rst_rx3_n = value;
    endcase
  endtask

  task automatic wait_rx_edge(int lane, bit rising);
    case (lane)
      0: if (rising) @(posedge clk_rx0); else @(negedge clk_rx0);
      1: if (rising) @(posedge clk_rx1); else @(negedge clk_rx1);
      2: if (rising) @(posedge clk_rx2); else @(negedge clk_rx2);
      default: if (rising) @(posedge clk_rx3); else @(negedge clk_rx3);
    endcase
  endtask

  function automatic int odd_erasures(prng random);
    return 1 + 2 * random.below(8);
  endfunction

  // Codewords at the limit, 2e + E = 15
  function automatic void queue_at_limit(int lane, int count, int largest = 15);
    int erasures;
    for (int k = 0; k < count; k++) begin
      erasures = odd_erasures(lanes[lane].random);
      if (erasures > largest) begin
        erasures = largest;
      end
      lanes[lane].queue_random(erasures, (15 - erasures) / 2);
    end
  endfunction

  function automatic codeword_record queue_custom(int lane, int erasures, int errors,
                                                 delivery_t status = MUST, int word_count = 34,
                                                 realtime hold = 0);
    codeword_record record;
    record = lanes[lane].new_record();
    lanes[lane].add_errors(record, erasures, errors);
    record.status = status;
    lanes[lane].queue_record(record, word_count, hold);
    return record;
  endfunction

  // Markers after a reset release: the first rx edge (logic still in reset), the third (the
  // first word the two-flop synchronizer lets the logic see) and the fourth, which is taken
  function automatic void queue_after_release(int lane, realtime release_time);
    void'(queue_custom(lane, 3, 1, MUST_NOT, 2, release_time));
    void'(queue_custom(lane, 3, 1, MUST_NOT, 1));
    void'(queue_custom(lane, 15, 0));
  endfunction

  // Six single PAM4 bursts on the fifth PAM4 symbol of six RS symbols
  function automatic codeword_record queue_fifth_symbol_bursts(int lane, int first_symbol, int spacing);
    codeword_record record;
    int symbol;
    record = lanes[lane].new_record();
    for (int k = 0; k < 6; k++) begin
      symbol = first_symbol + k * spacing;
      lanes[lane].add_burst(record, 5 * symbol + 4, 5 * symbol + 4, 1'b1);
    end
    lanes[lane].queue_record(record);
    return record;
  endfunction

  // Runs

  // Send enough codewords that every lane erases more than 256 symbols, so that the counters
  // carry out of their lower byte
  task automatic run_workload();
    localparam int COUNT = 35;
    int sweep[14];
    realtime first_sof[4];
    realtime last_sof[4];
    real rate;
    real slowest;
    realtime load_from;
    realtime load_to;
    int dropped[4];
    sweep = '{15, 13, 11, 9, 7, 5, 3, 1, 3, 5, 7, 9, 11, 13};
    set_limits(15, 15, 15, 15);
    for (int n = 0; n < 4; n++) begin
      lanes[n].sof_times.delete();
      for (int k = 0; k < COUNT; k++) begin
        lanes[n].queue_random(sweep[(k + 3 * n) % 14], (15 - sweep[(k + 3 * n) % 14]) / 2);
      end
    end
    $display("workload: %0d codewords a lane at line rate, 2e + E = 15, E from 15 to 1 and back", COUNT);
    drain();
    slowest = 1.0e9;
    load_from = 0;
    load_to = 0;
    // Measure over 28 codewords, whose first and last have the same E and so the same latency
    for (int n = 0; n < 4; n++) begin
      if (lanes[n].sof_times.size() != COUNT) begin
        bench_error($sformatf("lane %0d delivered %0d of %0d codewords", n, lanes[n].sof_times.size(), COUNT));
        slowest = 0.0;
        continue;
      end
      first_sof[n] = lanes[n].sof_times[0];
      last_sof[n] = lanes[n].sof_times[28];
      rate = real'(34 * 80 * 28) / ((last_sof[n] - first_sof[n]) / 1ns);
      $display("lane %0d: %0d codewords, %0.3f Gb/s", n, lanes[n].sof_times.size(), rate);
      if (rate < slowest) begin
        slowest = rate;
      end
      if (n == 0 || first_sof[n] > load_from) begin
        load_from = first_sof[n];
      end
      if (n == 0 || last_sof[n] < load_to) begin
        load_to = last_sof[n];
      end
    end
    $display("FIGURE lane_gbps %0.3f", slowest);
    $display("FIGURE latency_cycles %0d", int'($ceil(worst_latency)));
    $display("FIGURE load_from_ns %0.1f", load_from / 1ns);
    $display("FIGURE load_to_ns %0.1f", load_to / 1ns);
    if (slowest < 53.0) begin
      bench_error($sformatf("slowest lane delivers %0.3f Gb/s, below 53.0", slowest));
    end

    // Check that ERASED and CORRECTED carried out of their lower byte before they are read
    for (int n = 0; n < 4; n++) begin
      $display("lane %0d: %0d symbols corrected, %0d erased", n, lanes[n].corrected_sum, lanes[n].erased_sum);
      if (lanes[n].erased_sum <= 256 || lanes[n].corrected_sum <= 256) begin
        bench_error($sformatf("lane %0d counted no more than 256 erasures or corrections", n));
      end
    end
    check_counters(1'b1);
    expect_register(TOP, TOP_STATUS, 'hFF, "top STATUS");
    for (int n = 0; n < 4; n++) begin
      expect_register(n, LANE_STATUS, 0, $sformatf("lane %0d STATUS", n));
    end
    check_registers();

    // The lane's own sign-off runs this run alone, so it also carries these checks, after the
    // measured window
    dropped = '{0, 0, 0, 0};
    run_pointer_stops(dropped);
    run_stopped_control(dropped);
    run_lane_rx_reset(dropped);
    run_enable_stop();
    check_counters(1'b1, dropped);
    run_short_core_reset();
    run_ring_reset_values();
  endtask

  // Gaps between codewords stop the FIFO's write side at each of its 16 pointer values. A codeword
  // moves the pointer by 34, so the stops step by 2, and a codeword cut after 33 words moves them
  // onto the odd values. Each gap of 14 words lasts more than 16 core cycles, so a word held back
  // in the FIFO over a gap gets its codeword dropped.
  task automatic run_pointer_stops(inout int dropped[4]);
    $display("workload: codewords with gaps, so that the FIFO writes stop at every pointer value");
    for (int n = 0; n < 4; n++) begin
      for (int k = 0; k < 16; k++) begin
        if (k == 8) begin
          void'(queue_custom(n, 7, 4, MUST_NOT, 33));
          dropped[n]++;
        end
        queue_at_limit(n, 1);
        lanes[n].queue_fillers(14);
      end
    end
    drain();
  endtask

  // Stop every clk_rx between codewords and write a register other than CONTROL (a counter on
  // lanes 0 and 2, STATUS on lanes 1 and 3), then CONTROL. No earlier CONTROL value is waiting, so
  // the new one is offered at once. It must reach clk_rx by the third edge after the restart and
  // apply to a marker on the ninth.
  task automatic run_stopped_control(inout int dropped[4]);
    localparam int STOPPED_CYCLES = 300;
    realtime stop_from;
    realtime restart[4];
    int limits[4];
    int id;
    limits = '{9, 10, 11, 12};
    stop_from = clear_of_edges($realtime + 1ns);
    #(stop_from - $realtime);
    $display("workload: clk_rx stopped, a write to another register and then CONTROL on every lane");
    for (int n = 0; n < 4; n++) begin
      restart[n] = rx_phase(n) + RX_PERIOD * ($ceil((stop_from - rx_phase(n)) / RX_PERIOD) + STOPPED_CYCLES);
      lanes[n].pause_at = stop_from;
      lanes[n].pause_edges = STOPPED_CYCLES;
    end
    for (int n = 0; n < 4; n++) begin
      void'(ring_issue(1'b1, n, (n % 2 == 0) ? DROPPED : LANE_STATUS, 16'hFFFF));
      if (n % 2 == 0) begin
        dropped[n] = 0;
      end
    end
    for (int n = 0; n < 4; n++) begin
      id = ring_issue(1'b1, n, CONTROL, 16'(limits[n]));
      lanes[n].set_limit(limits[n], stop_from, restart[n] + 4 * RX_PERIOD);
    end
    ring_wait(id);
    for (int n = 0; n < 4; n++) begin
      if ($realtime > restart[n] - RX_PERIOD) begin
        bench_error($sformatf("lane %0d: clk_rx restarted before its CONTROL write was served", n));
      end
    end

    // A codeword whose outcome depends on the limit, then one that does not
    for (int n = 0; n < 4; n++) begin
      void'(queue_custom(n, 13, 1, MUST, 34, restart[n] + 7.5 * RX_PERIOD));
      void'(queue_custom(n, 5, 2));
    end
    drain();
  endtask

  // Assert rst_rx0_n after word 16 of a codeword while the other lanes run on. Lane 0 drops and
  // counts the cut codeword, sees the words around the release as in the reset_rx run, and takes
  // the marker on the fourth edge after it.
  task automatic run_lane_rx_reset(inout int dropped[4]);
    codeword_record cut;
    realtime release_time;
    int window;
    queue_at_limit(0, 2);
    cut = queue_custom(0, 15, 0, MUST_NOT);
    for (int n = 1; n < 4; n++) begin
      queue_at_limit(n, 4);
    end
    while (cut.words_sent < 17) begin
      wait_rx_edge(0, 1'b0);
    end
    wait_rx_edge(0, 1'b1);
    #(0.2ns);
    rst_rx0_n = 1'b0;
    $display("workload: rst_rx0_n asserted at %0.1f ns in word 17 of a codeword", $realtime / 1ns);
    window = lanes[0].add_window(cut.first_time, 1.0e12 * 1ns, MUST_NOT);
    #(10ns);
    wait_sent(0);
    release_time = clear_of_edges($realtime + 5ns);
    lanes[0].window_until[window] = release_time + RX_PERIOD;
    queue_after_release(0, release_time);
    queue_at_limit(0, 1);
    #(release_time - $realtime);
    rst_rx0_n = 1'b1;
    drain();
    dropped[0]++;
    lanes[0].window_from.delete();
    lanes[0].window_until.delete();
    lanes[0].window_status.delete();
  endtask

  // Clear the global enable while the lanes are idle. Every lane stops at once and shows
  // rx_stopped, discards the codeword sent meanwhile, and runs again from the first marker after
  // the enable returns.
  task automatic run_enable_stop();
    int id;
    id = ring_issue(1'b1, TOP, CONTROL, 16'h0000);
    ring_wait(id);
    #(150ns);
    $display("workload: enable low, one codeword a lane that must not be taken");
    for (int n = 0; n < 4; n++) begin
      void'(queue_custom(n, 11, 2, MUST_NOT));
      expect_register(n, LANE_STATUS, 1, $sformatf("lane %0d STATUS with enable low", n));
    end
    check_registers();
    wait_sent();
    id = ring_issue(1'b1, TOP, CONTROL, 16'h0002);
    ring_wait(id);
    #(80ns);
    for (int n = 0; n < 4; n++) begin
      void'(queue_custom(n, 9, 3));
    end
    drain();
  endtask

  // Hold rst_core_n low for 4.5 ns, above its minimum width, while lane 0 is in mid-codeword and
  // the codewords before it are in the later stages. Every lane restarts at its next marker, and
  // the counters count from 0, with nothing dropped.
  task automatic run_short_core_reset();
    codeword_record middle;
    realtime assert_time;
    realtime release_time;
    int window[4];
    set_limits(15, 15, 15, 15);
    for (int n = 0; n < 4; n++) begin
      queue_at_limit(n, 3);
      if (n == 0) begin
        middle = queue_custom(n, 9, 3);
      end
      queue_at_limit(n, 4);
    end
    while (middle.words_sent < 17) begin
      wait_rx_edge(0, 1'b0);
    end
    @(posedge clk_core);
    #(0.1ns);
    assert_time = $realtime;
    rst_core_n = 1'b0;
    $display("workload: rst_core_n asserted for 4.5 ns at %0.1f ns, lane 0 in word 17", $realtime / 1ns);
    #(core_period * 0.75);
    for (int n = 0; n < 4; n++) begin
      lanes[n].expected.delete();
      lanes[n].clear_tally();
      window[n] = lanes[n].add_window(0, 1.0e12 * 1ns, MUST_NOT);
    end
    release_time = clear_of_edges(assert_time + 4.5ns);
    #(release_time - $realtime);
    rst_core_n = 1'b1;
    for (int n = 0; n < 4; n++) begin
      lanes[n].window_until[window[n]] = release_time + RX_PERIOD;
      void'(lanes[n].add_window(release_time + RX_PERIOD, release_time + 6 * RX_PERIOD, MAY));
    end
    drain();
    check_counters(1'b1);
    for (int n = 0; n < 4; n++) begin
      lanes[n].window_from.delete();
      lanes[n].window_until.delete();
      lanes[n].window_status.delete();
    end
  endtask

  // Reset the ring while CONTROL holds 15 and the counters hold counts. Afterwards CONTROL reads 14,
  // the counters read 0, and the next codewords decode at limit 14.
  task automatic run_ring_reset_values();
    realtime assert_time;
    realtime release_time;
    assert_time = clear_of_edges($realtime + 5ns);
    #(assert_time - $realtime);
    rst_ring_n = 1'b0;
    $display("workload: rst_ring_n asserted at %0.1f ns with CONTROL written and counts held", $realtime / 1ns);
    repeat (6) @(posedge clk_ring);
    release_time = clear_of_edges($realtime + 3ns);
    #(release_time - $realtime);
    rst_ring_n = 1'b1;
    repeat (3) @(posedge clk_ring);
    for (int n = 0; n < 4; n++) begin
      expect_register(n, CONTROL, 14, $sformatf("lane %0d CONTROL after the ring reset", n));
      for (int register = CODEWORDS; register <= DROPPED; register++) begin
        expect_register(n, register, 0, $sformatf("lane %0d register %0d after the ring reset", n, register));
      end
    end
    expect_register(TOP, CONTROL, 2, "top CONTROL after the ring reset");
    check_registers();
    for (int n = 0; n < 4; n++) begin
      lanes[n].set_limit(14, assert_time, release_time);
      lanes[n].clear_tally();
      void'(queue_custom(n, 15, 0));
      void'(queue_custom(n, 7, 4));
    end
    drain();
    check_counters(1'b1);
  endtask

  // Low-power state with words still arriving
  task automatic run_idle();
    int id;
    realtime start;
    realtime idle_from;
    for (int n = 0; n < 4; n++) begin
      queue_at_limit(n, 40, 13);
    end
    #(200ns);
    $display("idle: entering the low-power state in mid-traffic");
    id = ring_issue(1'b1, TOP, CONTROL, 16'h0003);
    wait_frame_start(id);
    start = frame_start[id];
    for (int n = 0; n < 4; n++) begin
      void'(lanes[n].add_window(start + 45ns, start + 100ns, MAY));
      void'(lanes[n].add_window(start + 100ns, 1.0e12 * 1ns, MUST_NOT));
    end
    ring_wait(id);
    #(300ns);
    for (int n = 0; n < 4; n++) begin
      expect_register(n, LANE_STATUS, 3, $sformatf("lane %0d STATUS", n));
    end
    expect_register(TOP, TOP_STATUS, 0, "top STATUS");
    check_registers();
    idle_from = $realtime;
    $display("idle: gates closed, words arriving");
    #(1500ns);
    $display("FIGURE idle_from_ns %0.1f", idle_from / 1ns);
    $display("FIGURE idle_to_ns %0.1f", $realtime / 1ns);
    for (int n = 0; n < 4; n++) begin
      lanes[n].queue.delete();
    end
    drain();
    check_counters(1'b1);
  endtask

  // Lanes 0, 1 and 3 are quiet at the release and get a marker on their first
  // word after it; lane 2 runs on through the release in mid-codeword
  task automatic run_reset_core();
    localparam int THROUGH = 2;
    int window[4];
    realtime release_time;
    bit [15:0] value;
    set_limits(15, 15, 15, 15);
    for (int n = 0; n < 4; n++) begin
      queue_at_limit(n, (n == THROUGH) ? 16 : 6);
    end
    #(260ns);
    @(posedge clk_core);
    #(0.1ns);
    $display("reset_core: rst_core_n asserted at %0.1f ns", $realtime / 1ns);
    rst_core_n = 1'b0;
    #(core_period * 0.75);
    for (int n = 0; n < 4; n++) begin
      lanes[n].expected.delete();
      window[n] = lanes[n].add_window(0, 1.0e12 * 1ns, MUST_NOT);
    end

    // Ring registers survive and counters read 0 in core reset
    #(30ns);
    ring_read(0, CONTROL, value);
    expect_register(1, CODEWORDS, 0, "lane 1 CODEWORDS in core reset");
    check_registers();
    for (int n = 0; n < 4; n++) begin
      if (n != THROUGH) begin
        wait_sent(n);
      end
    end
    release_time = clear_of_edges($realtime + 20ns);

    // Markers on the first words after release
    for (int n = 0; n < 4; n++) begin
      lanes[n].window_until[window[n]] = release_time + RX_PERIOD;
      lanes[n].clear_tally();
      if (n == THROUGH) begin
        void'(lanes[n].add_window(release_time + RX_PERIOD, release_time + 6 * RX_PERIOD, MAY));
      end else begin
        queue_after_release(n, release_time);
        queue_at_limit(n, 3);
      end
    end
    #(release_time - $realtime);
    rst_core_n = 1'b1;
    $display("reset_core: released at %0.1f ns, lane %0d in mid-codeword", $realtime / 1ns, THROUGH);
    drain();
    check_counters(1'b1);
  endtask

  task automatic run_reset_rx();
    localparam int LANE = 1;
    codeword_record cut;
    realtime release_time;
    int window;
    int dropped[4];

    // Write CONTROL twice, so that a toggle handshake is back at its reset phase
    set_limits(13, 13, 13, 13);
    set_limits(15, 15, 15, 15);
    for (int n = 0; n < 4; n++) begin
      if (n != LANE) begin
        queue_at_limit(n, 12);
      end
    end
    queue_at_limit(LANE, 3);
    cut = queue_custom(LANE, 15, 0, MUST_NOT);

    // Reset after word 16 of the fourth codeword
    while (cut.words_sent < 17) begin
      wait_rx_edge(LANE, 1'b0);
    end
    wait_rx_edge(LANE, 1'b1);
    #(0.2ns);
    set_rx_reset(LANE, 1'b0);
    $display("reset_rx: rst_rx%0d_n asserted at %0.1f ns in word 17 of a codeword", LANE, $realtime / 1ns);
    window = lanes[LANE].add_window(cut.first_time, 1.0e12 * 1ns, MUST_NOT);
    #(40ns);
    wait_sent(LANE);
    release_time = clear_of_edges($realtime + 20ns);
    lanes[LANE].window_until[window] = release_time + RX_PERIOD;
    queue_after_release(LANE, release_time);
    queue_at_limit(LANE, 3);
    #(release_time - $realtime);
    set_rx_reset(LANE, 1'b1);
    $display("reset_rx: released at %0.1f ns with a marker on the next word", $realtime / 1ns);
    drain();
    dropped = '{0, 0, 0, 0};
    dropped[LANE] = 1;
    check_counters(1'b1, dropped);
  endtask

  task automatic run_reset_ring();
    int id;
    int lost;
    int served;
    realtime assert_time;
    realtime release_time;
    int delivered_before[4];
    set_limits(15, 15, 15, 15);
    for (int n = 0; n < 4; n++) begin
      for (int k = 0; k < 14; k++) begin
        if (n < 2 || k % 2 == 0) begin
          void'(queue_custom(n, 15, 0));
        end else begin
          queue_at_limit(n, 1, 13);
        end
      end
    end
    #(200ns);

    // Reset the ring with a frame in flight
    lost = ring_issue(1'b0, TOP, TOP_STATUS, '0);
    repeat (3) @(posedge clk_ring);
    #(1.3ns);
    assert_time = $realtime;
    rst_ring_n = 1'b0;
    $display("reset_ring: rst_ring_n asserted at %0.1f ns", $realtime / 1ns);
    for (int n = 0; n < 4; n++) begin
      delivered_before[n] = lanes[n].delivered;
      lanes[n].set_limit(14, assert_time, 1.0e12 * 1ns);
    end
    repeat (6) @(posedge clk_ring);
    release_time = clear_of_edges($realtime + 3ns);
    for (int n = 0; n < 4; n++) begin
      lanes[n].limit_until = release_time + 100ns;
    end

    // A write in the first ring cycle after release is lost, the next frame is served
    id = ring_issue(1'b1, 0, CONTROL, 16'h000F, 1'b0, release_time);
    served = ring_issue(1'b0, 2, CONTROL, 16'h0000);
    #(release_time - $realtime);
    rst_ring_n = 1'b1;
    ring_wait(lost);
    ring_wait(id);
    ring_wait(served);
    for (int n = 0; n < 4; n++) begin
      expect_register(n, CONTROL, 14, $sformatf("lane %0d CONTROL", n));
    end
    expect_register(TOP, CONTROL, 2, "top CONTROL");
    check_registers();
    drain();

    // Counters restart from the reset
    for (int n = 0; n < 4; n++) begin
      check_range(n, CODEWORDS, lanes[n].delivered - delivered_before[n] - 2, lanes[n].delivered - delivered_before[n]);
    end
  endtask

  task automatic check_range(int hop, int register, int low, int high);
    bit [15:0] value;
    ring_read(hop, register, value);
    if (int'(value) < low || int'(value) > high) begin
      bench_error($sformatf("node %0d register %0d reads %0d, expected %0d to %0d", hop, register, value, low, high));
    end
  endtask

  // Lane 3 idles and gets one marker near the arrival of low_power; the
  // offsets step by one rx cycle so that some marker is accepted just before it
  task automatic run_low_power();
    localparam int PROBE = 3;
    realtime offsets[6];
    realtime start;
    int id;
    int taken;
    offsets = '{54ns, 57ns, 58.5ns, 60ns, 61.5ns, 68ns};
    taken = 0;
    for (int trial = 0; trial < 6; trial++) begin
      for (int n = 0; n < PROBE; n++) begin
        queue_at_limit(n, 10, 13);
      end
      #(120ns);

      // Enter in mid-traffic
      id = ring_issue(1'b1, TOP, CONTROL, 16'h0003);
      wait_frame_start(id);
      start = frame_start[id];
      void'(queue_custom(PROBE, 9, 3, MAY, 34, start + offsets[trial]));
      for (int n = 0; n < 4; n++) begin
        void'(lanes[n].add_window(start + 45ns, start + 100ns, MAY));
        void'(lanes[n].add_window(start + 100ns, 1.0e12 * 1ns, MUST_NOT));
      end
      ring_wait(id);
      #(300ns);
      for (int n = 0; n < 4; n++) begin
        expect_register(n, LANE_STATUS, 3, $sformatf("lane %0d STATUS", n));
        expect_register(n, DROPPED, 0, $sformatf("lane %0d DROPPED", n));
      end
      expect_register(TOP, TOP_STATUS, 0, "top STATUS");
      check_registers();
      $display("low_power: trial %0d, probe marker %0.1f ns after the frame, %s", trial, offsets[trial] / 1ns,
               (lanes[PROBE].delivered > taken) ? "delivered" : "discarded");

      // Leave in mid-traffic; lane 3 gets one codeword after the exit
      taken = lanes[PROBE].delivered;
      id = ring_issue(1'b1, TOP, CONTROL, 16'h0002);
      wait_frame_start(id);
      start = frame_start[id];
      for (int n = 0; n < 4; n++) begin
        lanes[n].window_until[lanes[n].window_until.size() - 1] = start + 45ns;
        void'(lanes[n].add_window(start + 45ns, start + 100ns, MAY));
      end
      void'(queue_custom(PROBE, 13, 1, MUST, 34, start + 110ns));
      ring_wait(id);
      #(200ns);
      drain();
      for (int n = 0; n < 4; n++) begin
        lanes[n].window_from.delete();
        lanes[n].window_until.delete();
        lanes[n].window_status.delete();
      end
      expect_register(TOP, TOP_STATUS, 'hFF, "top STATUS");
      check_registers();
      taken = lanes[PROBE].delivered;
    end
    if (lanes[PROBE].delivered == 6 || lanes[PROBE].delivered == 12) begin
      bench_error("low_power: the probe markers did not straddle the arrival of low_power, so move the offsets");
    end
    check_counters(1'b1);
  endtask

  // Limits 0 and 3, and 14 against 15 with one unflagged error more
  task automatic run_erase_limit();
    codeword_record record;
    set_limits(0, 3, 14, 15);
    for (int k = 0; k < 3; k++) begin
      void'(queue_custom(0, 5, 1));
      void'(queue_custom(0, 7, 0));
      void'(queue_custom(1, 6, 1));
      void'(queue_custom(1, 3, 6));
      void'(queue_custom(1, 2, 6));
      void'(queue_custom(2, 15, 1));
      void'(queue_custom(2, 14, 0));
      void'(queue_custom(2, 15, 0));
      void'(queue_custom(3, 15, 1));
      void'(queue_custom(3, 15, 0));
      void'(queue_custom(3, 13, 1));
    end
    queue_model_case(2, "limit14_extra_error.hex");
    queue_model_case(3, "limit15_miscorrection.hex");
    drain();
    $display("erase_limit: %0d flagged at limit 14, %0d miscorrected without the flag at limit 15",
             lanes[2].uncorrectable, lanes[3].miscorrected);
    if (lanes[2].uncorrectable < 3 || lanes[3].miscorrected < 3) begin
      bench_error("erase_limit: the limit 14 and 15 cases did not occur");
    end
    check_counters(1'b1);
  endtask

  task automatic run_burst_offset();
    codeword_record record;
    int word;
    set_limits(15, 15, 15, 14);

    // Lane 0: six bursts on the fifth PAM4 symbol of six RS symbols
    for (int k = 0; k < 4; k++) begin
      void'(queue_fifth_symbol_bursts(0, 4 + 7 * k, 3 + 5 * k));
    end
    record = lanes[0].new_record();
    for (int k = 0; k < 6; k++) begin
      lanes[0].add_burst(record, 5 * (30 + 40 * k) + 4, 5 * (30 + 40 * k) + 4, 1'b1);
    end
    lanes[0].add_burst(record, 5 * 250 + 1, 5 * 250 + 1, 1'b0);
    lanes[0].queue_record(record);

    // Lane 1: runs ending on the fifth PAM4 symbol, and on PAM4 symbol 39 inside the codeword
    for (int k = 0; k < 4; k++) begin
      record = lanes[1].new_record();
      for (int b = 0; b < 3; b++) begin
        lanes[1].add_burst(record, 5 * (10 + 60 * b + k) + 1 + b, 5 * (10 + 60 * b + k) + 4, 1'b1);
      end
      word = 3 + 7 * k;
      lanes[1].add_burst(record, 40 * word + 37 - k, 40 * word + 39, 1'b1);
      word = word + 13;
      lanes[1].add_burst(record, 40 * word + 38, 40 * word + 40 + k, 1'b1);
      lanes[1].queue_record(record);
    end

    // Lanes 2 and 3: a run ending on the last PAM4 symbol of a codeword
    for (int n = 2; n < 4; n++) begin
      for (int k = 0; k < 4; k++) begin
        record = lanes[n].new_record();
        lanes[n].add_errors(record, 8, 2);
        lanes[n].add_burst(record, LINE_SYMBOLS - 1 - (k + n) % 4, LINE_SYMBOLS - 1, 1'b1);
        lanes[n].queue_record(record);
      end
      void'(queue_custom(n, 12, 1));
    end

    // Lane 2: a run ending on PAM4 symbol 39 of a discarded word just before a marker
    for (int k = 0; k < 3; k++) begin
      lanes[2].queue_flagged_filler(36 + k, 39);
      void'(queue_custom(2, 10, 2));
    end
    queue_model_case(3, "burst_marking.hex");
    drain();
    check_counters(1'b1);
  endtask

  task automatic run_handoff();
    set_limits(15, 15, 15, 15);
    for (int k = 0; k < 5; k++) begin
      void'(queue_custom(0, 15, 0));
      void'(queue_custom(0, 0, 7));
      void'(queue_custom(1, 0, 7));
      void'(queue_custom(1, 15, 0));
      void'(queue_custom(2, 15, 0));
      void'(queue_custom(2, 1, 7));
      void'(queue_custom(3, 0, 7));
      void'(queue_custom(3, 13, 1));
    end
    drain();
    $display("handoff: worst latency %0.1f cycles", worst_latency);
    check_counters(1'b1);
  endtask

  task automatic run_uncorrectable();
    int flagged;
    int pairs[12][2];
    pairs = '{'{0, 8}, '{2, 7}, '{5, 6}, '{9, 4}, '{13, 2}, '{11, 3}, '{14, 1}, '{1, 8}, '{3, 7},
              '{7, 5}, '{0, 9}, '{12, 2}};
    queue_model_case(0, "erasures13_two_errors.hex");
    for (int n = 0; n < 4; n++) begin
      for (int k = 0; k < 12; k++) begin
        void'(queue_custom(n, pairs[(k + 3 * n) % 12][0], pairs[(k + 3 * n) % 12][1]));
        if (k % 3 == 2) begin
          queue_at_limit(n, 1, 13);
        end
      end
    end
    drain();
    flagged = 0;
    for (int n = 0; n < 4; n++) begin
      flagged = flagged + lanes[n].uncorrectable;
    end
    $display("uncorrectable: %0d codewords flagged", flagged);
    if (flagged < 30) begin
      bench_error($sformatf("only %0d codewords were beyond the limit and flagged", flagged));
    end
    check_counters(1'b1);
  endtask

  // Reference model case: rx words driven as given, MAC words expected as given
  logic [127:0] case_lines[2048];

  task automatic queue_model_case(int lane, string name);
    string path;
    int file;
    int rx_words;
    int codewords;
    int lane_base;
    int mac_base;
    int limit;
    int count;
    int index;
    bit bypass;
    logic [127:0] line;
    codeword_record record;
    line_word word;
    path = {"tests/cases/", name};
    file = $fopen(path, "r");
    if (file == 0) begin
      bench_error($sformatf("reference model case %s is missing", path));
      return;
    end
    $fclose(file);
    foreach (case_lines[i]) begin
      case_lines[i] = '0;
    end
    $readmemh(path, case_lines);
    rx_words = int'(case_lines[0][15:0]);
    codewords = int'(case_lines[0][31:16]);
    limit = int'(case_lines[0][35:32]);
    bypass = case_lines[0][36];
    lane_base = 1 + rx_words;
    mac_base = lane_base + 34 * codewords;
    if (rx_words == 0 || mac_base + 34 * codewords > 2048) begin
      bench_error($sformatf("reference model case %s has no usable header", path));
      return;
    end
    if (limit != lanes[lane].limit || bypass != lane_control[lane][4]) begin
      bench_error($sformatf("reference model case %s needs limit %0d and bypass %0d on lane %0d", path, limit,
                            bypass, lane));
      return;
    end
    $display("lane %0d: reference model case %s, %0d codewords", lane, name, codewords);
    record = null;
    count = 0;
    index = 0;
    for (int i = 0; i < rx_words; i++) begin
      line = case_lines[1 + i];
      word = new();
      word.fixed_pins = 1'b1;
      word.pins = line[79:0];
      word.rel = line[119:80];
      word.mark = line[120];
      if (word.mark && count < codewords) begin
        record = new(lane, lanes[lane].next_serial);
        lanes[lane].next_serial++;
        record.fixed_outcome = 1'b1;
        record.raw_line = bypass;
        for (int w = 0; w < 34; w++) begin
          for (int s = 0; s < 8; s++) begin
            record.expect_data[0][8*w + s] = int'(case_lines[mac_base + 34 * count + w][10*s +: 10]);
            if (case_lines[lane_base + 34 * count + w][80 + s]) begin
              record.model_erasures.push_back(8*w + s);
            end
          end
        end
        line = case_lines[mac_base + 34 * count + 33];
        record.expect_changed[0] = int'(line[83:80]);
        record.expect_erased[0] = int'(line[87:84]);
        record.expect_fail[0] = line[88];
        count++;
        index = 0;
      end
      if (record != null && index < 34) begin
        word.record = record;
        word.index = index;
        index++;
      end
      lanes[lane].queue.push_back(word);
    end
  endtask

  task automatic run_ring();
    bit [15:0] value;
    int id;
    int ids[$];
    int dropped[4];

    // Reset values on every node, unused registers included
    for (int hop = 0; hop < 4; hop++) begin
      for (int register = 0; register < 8; register++) begin
        expect_register(hop, register, (register == CONTROL) ? 14 : 0, $sformatf("lane %0d register %0d", hop, register));
      end
    end
    for (int register = 0; register < 8; register++) begin
      expect_register(TOP, register, (register == CONTROL) ? 2 : (register == TOP_STATUS) ? 'hFF : 0,
                      $sformatf("top register %0d", register));
    end
    check_registers();
    $display("ring: reset values read on every node");

    // Writes, back to back, with bits outside the fields set
    for (int hop = 0; hop < 4; hop++) begin
      void'(ring_issue(1'b1, hop, CONTROL, 16'hFFE0 | 16'(hop * 5)));
      expect_register(hop, CONTROL, hop * 5, $sformatf("lane %0d CONTROL", hop));
    end
    check_registers();
    for (int hop = 0; hop < 4; hop++) begin
      void'(ring_issue(1'b1, hop, LANE_STATUS, 16'hFFFF));
      void'(ring_issue(1'b1, hop, 7, 16'hFFFF));
      expect_register(hop, 7, 0, $sformatf("lane %0d register 7", hop));
      expect_register(hop, LANE_STATUS, 0, $sformatf("lane %0d STATUS", hop));
    end
    void'(ring_issue(1'b1, TOP, TOP_STATUS, 16'h0000));
    void'(ring_issue(1'b1, TOP, 6, 16'hFFFF));
    void'(ring_issue(1'b1, TOP, 7, 16'hFFFF));
    expect_register(TOP, 6, 0, "top register 6");
    expect_register(TOP, 7, 0, "top register 7");
    expect_register(TOP, TOP_STATUS, 'hFF, "top STATUS");
    check_registers();

    // Done frames and hops past the last node pass unserved
    void'(ring_issue(1'b1, 0, CONTROL, 16'h0007, 1'b1));
    void'(ring_issue(1'b1, 2, CONTROL, 16'h0007, 1'b1));
    void'(ring_issue(1'b1, 5, CONTROL, 16'h0007));
    void'(ring_issue(1'b1, 7, CONTROL, 16'h0007));
    void'(ring_issue(1'b0, 6, CONTROL, 16'h1234));
    void'(ring_issue(1'b0, 1, CONTROL, 16'h5678, 1'b1));

    // A frame cut by a new frame bit writes nothing
    ring_byte({1'b1, 1'b0, 3'd1, 3'(CONTROL)}, 1'b1, -1, 0, 0);
    ring_byte(8'h00, 1'b0, -1, 1, 0);
    ring_byte({1'b1, 1'b0, 3'd3, 3'(CONTROL)}, 1'b1, -1, 0, 0);
    ring_byte({1'b0, 1'b0, 3'd2, 3'(CONTROL)}, 1'b1, -1, 0, 0);
    ring_byte(8'h00, 1'b0, -1, 1, 0);
    ring_byte(8'h0B, 1'b0, -1, 2, 0);
    for (int hop = 0; hop < 4; hop++) begin
      expect_register(hop, CONTROL, hop * 5, $sformatf("lane %0d CONTROL after unserved frames", hop));
    end
    check_registers();

    // Erase limits and precoding bypass reach the lanes
    set_controls('h09, 'h14, 'h1F, 'h1D);
    for (int k = 0; k < 3; k++) begin
      void'(queue_custom(0, 11, 0));
      void'(queue_custom(0, 9, 3));
      for (int n = 1; n < 4; n++) begin
        void'(queue_bypassed(n));
      end
    end
    void'(queue_custom(0, 0, 9));
    void'(queue_custom(0, 12, 4, MUST_NOT, 20));
    void'(queue_custom(0, 13, 1));
    drain();
    dropped = '{1, 0, 0, 0};
    check_counters(1'b1, dropped);

    // Swap the precoding bypass between the lanes
    set_controls('h19, 'h0F, 'h0F, 'h0E);
    for (int k = 0; k < 2; k++) begin
      void'(queue_bypassed(0));
      void'(queue_custom(1, 15 - 2 * k, k));
      void'(queue_custom(2, 3 + 12 * k, 6 - 5 * k));
      void'(queue_custom(3, 14 - k, 1));
    end
    drain();
    check_counters(1'b1, dropped);
    set_controls('h0E, 'h0E, 'h0E, 'h0E);
    $display("ring: erase limits, bypass and counters checked");

    // Clear every counter with a write of any value
    for (int hop = 0; hop < 4; hop++) begin
      for (int register = CODEWORDS; register <= DROPPED; register++) begin
        void'(ring_issue(1'b1, hop, register, 16'h5A5A));
      end
      lanes[hop].clear_tally();
    end
    for (int n = 0; n < 4; n++) begin
      void'(ring_issue(1'b1, TOP, OVERFLOW + n, 16'hFFFF));
    end
    check_counters(1'b1);

    // Check that clearing the counters wrote nothing else of the node
    expect_register(TOP, CONTROL, 2, "top CONTROL after the counter clears");
    check_registers();

    // The global enable stops every lane at a marker
    id = ring_issue(1'b1, TOP, CONTROL, 16'h0000);
    ring_wait(id);
    #(150ns);
    for (int n = 0; n < 4; n++) begin
      void'(queue_custom(n, 3, 2, MUST_NOT));
      expect_register(n, LANE_STATUS, 1, $sformatf("lane %0d STATUS with enable low", n));
    end
    expect_register(TOP, TOP_STATUS, 'hFF, "top STATUS with enable low");
    check_registers();
    wait_sent();
    id = ring_issue(1'b1, TOP, CONTROL, 16'h0002);
    ring_wait(id);
    #(80ns);
    for (int n = 0; n < 4; n++) begin
      void'(queue_custom(n, 5, 5));
    end
    drain();
    check_counters(1'b1);
  endtask

  // Codeword sent without precoding, with single-symbol runs only
  function automatic codeword_record queue_bypassed(int lane);
    codeword_record record;
    record = lanes[lane].new_record();
    record.raw_line = 1'b1;
    for (int k = 0; k < 5; k++) begin
      lanes[lane].add_burst(record, 5 * (20 + 45 * k) + 1, 5 * (20 + 45 * k) + 1, 1'b1);
    end
    lanes[lane].add_burst(record, 5 * 100 + 2, 5 * 100 + 2, 1'b0);
    lanes[lane].queue_record(record);
    return record;
  endfunction

  // Recovered clock stops

  function automatic realtime rx_phase(int lane);
    real phases[4];
    phases = '{RX_PHASE_0, RX_PHASE_1, RX_PHASE_2, RX_PHASE_3};
    return phases[lane] * 1ns;
  endfunction

  // Rising clk_core edges after from, up to and including to_time
  function automatic int core_edges_between(realtime from, realtime to_time);
    return int'($floor((to_time - core_period / 2) / core_period)) - int'($floor((from - core_period / 2) / core_period));
  endfunction

  // Stop the lane's clk_rx after a rising edge past from, for whole cycles chosen so that the
  // two words written on either side of the stop leave the FIFO exactly quiet + 1 core cycles apart
  function automatic void plan_stop(int lane, int quiet, realtime from);
    realtime last_edge;
    realtime resume;
    last_edge = rx_phase(lane) + RX_PERIOD * $ceil((from - rx_phase(lane)) / RX_PERIOD);
    for (int attempt = 0; attempt < 12; attempt++) begin
      for (int skipped = 1; skipped <= 2 * quiet; skipped++) begin
        resume = last_edge + (skipped + 1) * RX_PERIOD;
        if (core_edges_between(last_edge, resume) == quiet + 1 && edge_clear(last_edge, core_period / 2, core_period)
            && edge_clear(resume, core_period / 2, core_period)) begin
          lanes[lane].pause_at = last_edge + RX_PERIOD;
          lanes[lane].pause_edges = skipped;
          return;
        end
      end
      last_edge = last_edge + RX_PERIOD;
    end
    bench_error($sformatf("lane %0d: no clk_rx stop gives %0d quiet core cycles", lane, quiet));
  endfunction

  // Stop clk_rx in three codewords of the lane after word 16. A gap of 15 quiet core cycles keeps
  // the codeword, and one of 16 or a long stop drops it, so that its later words find none open.
  codeword_record stopped[4][3];

  task automatic stop_rx_clock(int lane);
    int quiet[3];
    quiet = '{15, 16, 0};
    for (int k = 0; k < 3; k++) begin
      while (stopped[lane][k].words_sent < 16) begin
        wait_rx_edge(lane, 1'b1);
      end
      if (quiet[k] > 0) begin
        plan_stop(lane, quiet[k], $realtime);
      end else begin
        lanes[lane].pause_at = $realtime;
        lanes[lane].pause_edges = 100;
      end
    end
  endtask

  // Early markers, a codeword cut by rst_rx2_n, and recovered clocks that stop in mid-codeword
  task automatic run_early_marker();
    codeword_record cut;
    realtime release_time;
    int window;
    int dropped[4];
    set_limits(15, 15, 15, 15);
    void'(queue_custom(0, 9, 3));
    void'(queue_custom(0, 7, 4, MUST_NOT, 20));
    void'(queue_custom(0, 15, 0));
    void'(queue_custom(0, 5, 5, MUST_NOT, 1));
    void'(queue_custom(0, 11, 2, MUST_NOT, 33));
    void'(queue_custom(0, 1, 7));
    void'(queue_custom(0, 13, 1));
    void'(queue_custom(0, 15, 0));
    void'(queue_custom(1, 3, 6, MUST_NOT, 5));
    void'(queue_custom(1, 15, 0, MUST_NOT, 10));
    queue_at_limit(1, 5);
    queue_at_limit(3, 9);
    queue_at_limit(2, 2);
    cut = queue_custom(2, 13, 1, MUST_NOT);
    while (cut.words_sent < 12) begin
      wait_rx_edge(2, 1'b0);
    end
    wait_rx_edge(2, 1'b1);
    #(0.2ns);
    rst_rx2_n = 1'b0;
    window = lanes[2].add_window(cut.first_time, 1.0e12 * 1ns, MUST_NOT);
    #(30ns);
    wait_sent(2);
    release_time = clear_of_edges($realtime + 15ns);
    lanes[2].window_until[window] = release_time + RX_PERIOD;
    queue_after_release(2, release_time);
    void'(queue_custom(2, 3, 6, MUST_NOT, 17));
    queue_at_limit(2, 3);
    #(release_time - $realtime);
    rst_rx2_n = 1'b1;
    drain();
    dropped = '{3, 2, 2, 0};
    check_counters(1'b1, dropped);

    // Send a marker on 300 words in a row, so that DROPPED carries out of its lower byte
    $display("early_marker: 300 marker words in a row on every lane");
    for (int n = 0; n < 4; n++) begin
      lanes[n].queue_markers(300);
      queue_at_limit(n, 1);
      dropped[n] += 300;
    end

    // Stop each lane's clk_rx in mid-codeword three times, then decode on
    for (int n = 0; n < 4; n++) begin
      stopped[n][0] = queue_custom(n, 9, 3);
      stopped[n][1] = queue_custom(n, 11, 2, MUST_NOT);
      stopped[n][2] = queue_custom(n, 5, 5, MUST_NOT);
      queue_at_limit(n, 2);
    end
    $display("early_marker: clk_rx stops for 15 and 16 quiet core cycles and for 100 rx cycles");
    fork
      stop_rx_clock(0);
      stop_rx_clock(1);
      stop_rx_clock(2);
      stop_rx_clock(3);
    join
    drain();
    for (int n = 0; n < 4; n++) begin
      dropped[n] += 2;
    end
    check_counters(1'b1, dropped);
  endtask

  // Reset, one run, verdict

  initial begin
    realtime watchdog;
    rst_core_n = 1'b0;
    rst_ring_n = 1'b0;
    rst_rx0_n = 1'b0;
    rst_rx1_n = 1'b0;
    rst_rx2_n = 1'b0;
    rst_rx3_n = 1'b0;
    if (!$value$plusargs("test=%s", test_name)) begin
      test_name = "workload";
    end
    watchdog = 20000ns;
    fork
      begin
        #(watchdog);
        bench_error($sformatf("watchdog: %s still running after %0.0f ns", test_name, watchdog / 1ns));
        $display("BENCH FAIL");
        $finish;
      end
    join_none
    #(0.001ns);
    $display("run %s, clk_core period %0.3f ns", test_name, core_period / 1ns);
    pulse_reset_start();
    case (test_name)
      "workload": run_workload();
      "idle": run_idle();
      "reset_core": run_reset_core();
      "reset_rx": run_reset_rx();
      "reset_ring": run_reset_ring();
      "low_power": run_low_power();
      "erase_limit": run_erase_limit();
      "burst_offset": run_burst_offset();
      "handoff": run_handoff();
      "uncorrectable": run_uncorrectable();
      "ring": run_ring();
      "early_marker": run_early_marker();
      default: bench_error($sformatf("unknown run %s", test_name));
    endcase
    $display("%s: %0d codewords checked, worst latency %0.1f cycles", test_name, checked_count, worst_latency);
    if (checked_count == 0) begin
      bench_error("no codeword was checked");
    end
    if (error_count == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL: %0d errors", error_count);
    end
    $finish;
  end

endmodule
