// Lane ring node against release 1.0

module lane_ring_node_diff_tb;

  timeunit 1ns;
  timeprecision 1ps;

  localparam realtime RING_HALF = 5.0;
  localparam realtime CORE_HALF = 0.444;
  localparam realtime RX_HALF = 0.752;

  // A value that crosses into clk_ring is read the same by both releases once its source has been
  // still for four clk_ring cycles, because the new node sees it one cycle earlier
  localparam realtime SETTLE = 40.0;
  localparam realtime RX_SETTLE = 100.0;

  // Most events that one counter takes in a clk_ring cycle, the most the new node may read ahead
  localparam int COUNTER_AHEAD = 12;

  localparam logic [4:0] CONTROL_RESET = {1'b0, 4'd14};
  localparam int REPORT_LIMIT = 20;

  typedef enum int {
    CHECK_EXACT,
    CHECK_LAG,
    CHECK_READ_HIGH,
    CHECK_READ_LOW
  } check_kind_t;

  typedef enum int {
    READ_EXACT,
    READ_AHEAD,
    READ_FREE
  } read_mode_t;

  // Clocks
  logic clk_ring = 1'b0;
  logic clk_core = 1'b0;
  logic clk_rx = 1'b0;
  bit   rx_running = 1'b1;

  always #RING_HALF clk_ring = !clk_ring;

  // Keep the core edges on even picoseconds, as the clk_ring edges are, and move every reset pin on
  // odd ones, so that no reset edge meets a clock edge in the same time step
  initial begin
    #($urandom_range(1, 440) * 2ps);
    forever #CORE_HALF clk_core = !clk_core;
  end

  // Stop clk_rx low while rx_running is cleared
  initial begin
    #($urandom_range(1, 750) * 2ps);
    forever begin
      #RX_HALF;
      if (rx_running || clk_rx) begin
        clk_rx = !clk_rx;
      end
    end
  end

  // Shared stimulus
  logic       rst_ring_n = 1'b0;
  logic       rst_core_n = 1'b0;
  logic [7:0] ring_in_data = '0;
  logic       ring_in_frame = 1'b0;
  logic       pattern_valid = 1'b0;
  logic       pattern_last = 1'b0;
  logic [3:0] pattern_corr_count = '0;
  logic [3:0] pattern_erase_count = '0;
  logic       pattern_uncorr = 1'b0;
  logic       drop_event = 1'b0;
  logic       rx_stopped = 1'b0;
  logic       low_power_seen = 1'b0;

  // Release 1.0, with its reset synchronizers as the lane builds them
  logic       release_ring_rst_n;
  logic       release_core_in_ring_rst_n;
  logic       release_core_rst_n;
  logic       release_ring_in_rx_rst_n;
  logic [7:0] release_out_data;
  logic       release_out_frame;
  logic       release_counter_pending;
  logic [3:0] release_erase_limit;
  logic       release_precode_bypass;

  reset_sync_v10 u_release_reset_ring (
    .clk        (clk_ring),
    .async_rst_n(rst_ring_n),
    .sync_rst_n (release_ring_rst_n)
  );

  reset_sync_v10 u_release_reset_core_ring (
    .clk        (clk_ring),
    .async_rst_n(rst_core_n),
    .sync_rst_n (release_core_in_ring_rst_n)
  );

  reset_sync_v10 u_release_reset_core (
    .clk        (clk_core),
    .async_rst_n(rst_core_n),
    .sync_rst_n (release_core_rst_n)
  );

  reset_sync_v10 u_release_reset_ring_rx (
    .clk        (clk_rx),
    .async_rst_n(rst_ring_n),
    .sync_rst_n (release_ring_in_rx_rst_n)
  );

  lane_ring_node_v10 u_release (
    .clk_ring          (clk_ring),
    .ring_rst_n        (release_ring_rst_n),
    .core_in_ring_rst_n(release_core_in_ring_rst_n),
    .ring_in_data      (ring_in_data),
    .ring_in_frame     (ring_in_frame),
    .ring_out_data     (release_out_data),
    .ring_out_frame    (release_out_frame),
    .clk_core          (clk_core),
    .core_rst_n        (release_core_rst_n),
    .pattern_valid     (pattern_valid),
    .pattern_last      (pattern_last),
    .pattern_corr_count(pattern_corr_count),
    .pattern_erase_count(pattern_erase_count),
    .pattern_uncorr    (pattern_uncorr),
    .drop_event        (drop_event),
    .counter_pending   (release_counter_pending),
    .clk_rx            (clk_rx),
    .ring_in_rx_rst_n  (release_ring_in_rx_rst_n),
    .rx_stopped        (rx_stopped),
    .low_power_seen    (low_power_seen),
    .rx_erase_limit    (release_erase_limit),
    .rx_precode_bypass (release_precode_bypass)
  );

  // Node under test, with the lane's current reset synchronizers
  logic       dut_ring_rst_n;
  logic       dut_core_in_ring_rst_n;
  logic       dut_core_rst_n;
  logic       dut_ring_in_rx_rst_n;
  logic [7:0] dut_out_data;
  logic       dut_out_frame;
  logic       dut_counter_pending;
  logic [3:0] dut_erase_limit;
  logic       dut_precode_bypass;

  reset_sync_fall u_dut_reset_ring (
    .clk        (clk_ring),
    .async_rst_n(rst_ring_n),
    .sync_rst_n (dut_ring_rst_n)
  );

  reset_sync_fall u_dut_reset_core_ring (
    .clk        (clk_ring),
    .async_rst_n(rst_core_n),
    .sync_rst_n (dut_core_in_ring_rst_n)
  );

  reset_sync u_dut_reset_core (
    .clk        (clk_core),
    .async_rst_n(rst_core_n),
    .sync_rst_n (dut_core_rst_n)
  );

  reset_sync u_dut_reset_ring_rx (
    .clk        (clk_rx),
    .async_rst_n(rst_ring_n),
    .sync_rst_n (dut_ring_in_rx_rst_n)
  );

  lane_ring_node u_dut (
    .clk_ring          (clk_ring),
    .ring_rst_n        (dut_ring_rst_n),
    .core_in_ring_rst_n(dut_core_in_ring_rst_n),
    .ring_in_data      (ring_in_data),
    .ring_in_frame     (ring_in_frame),
    .ring_out_data     (dut_out_data),
    .ring_out_frame    (dut_out_frame),
    .clk_core          (clk_core),
    .core_rst_n        (dut_core_rst_n),
    .pattern_valid     (pattern_valid),
    .pattern_last      (pattern_last),
    .pattern_corr_count(pattern_corr_count),
    .pattern_erase_count(pattern_erase_count),
    .pattern_uncorr    (pattern_uncorr),
    .drop_event        (drop_event),
    .counter_pending   (dut_counter_pending),
    .clk_rx            (clk_rx),
    .ring_in_rx_rst_n  (dut_ring_in_rx_rst_n),
    .rx_stopped        (rx_stopped),
    .low_power_seen    (low_power_seen),
    .rx_erase_limit    (dut_erase_limit),
    .rx_precode_bypass (dut_precode_bypass)
  );

  // Run state and tallies
  int      ring_cycles = 100000;
  bit      started = 1'b0;
  int      errors = 0;
  int      quiet_requests = 0;
  realtime counter_activity = 0;
  realtime status_activity = 0;
  realtime ring_fall_time = -1000;
  realtime core_fall_time = -1000;
  realtime rx_start_time = 0;
  realtime control_event_time = 0;
  event    control_written;

  int cycle = 0;
  int ring_resets = 0;
  int aimed_resets = 0;
  int core_resets = 0;
  int ring_reset_accesses = 0;
  int core_reset_accesses = 0;
  int lag_cycles = 0;
  int frames_sent = 0;
  int frames_cut = 0;
  int rx_stops = 0;
  int reads_exact [8];
  int reads_ahead [8];
  int reads_free [8];
  int writes_served [8];
  int clears_exact = 0;
  int clears_free = 0;
  int reads_in_core_reset = 0;
  int rx_settled_samples = 0;
  int rx_free_samples = 0;
  int rx_changes = 0;
  int pending_samples = 0;

  // Report a difference with the cycle it was seen in
  function automatic void fail(string message);
    errors++;
    if (errors <= REPORT_LIMIT) begin
      $display("  MISMATCH at %0.3f ns, clk_ring cycle %0d: %s", $realtime, cycle, message);
    end
  endfunction

  // Ring input

  logic    reset_access_due = 1'b0;
  logic    core_access_due = 1'b0;
  logic    ring_released_seen = 1'b1;
  logic    core_released_seen = 1'b1;

  // Drive one byte for the next rising edge, at a random point of the first half-period. In the
  // first cycle after either reset ends, a served command byte takes the place of the byte.
  task automatic send_byte(input logic frame, input logic [7:0] data);
    @(posedge clk_ring);
    #($urandom_range(200, 4500) * 1ps);
    if (release_ring_rst_n === 1'b1 && ring_released_seen === 1'b0) begin
      reset_access_due = 1'b1;
    end
    if (release_core_in_ring_rst_n === 1'b1 && core_released_seen === 1'b0) begin
      core_access_due = 1'b1;
    end
    ring_released_seen = release_ring_rst_n;
    core_released_seen = release_core_in_ring_rst_n;
    if (started && reset_access_due) begin
      frame = 1'b1;
      data = {1'($urandom()), 1'b0, 3'($urandom_range(0, 3) == 0 ? $urandom_range(1, 7) : 0),
              3'($urandom())};
      ring_reset_accesses++;
      reset_access_due = 1'b0;
      core_access_due = 1'b0;
    end else if (started && core_access_due) begin
      frame = 1'b1;
      data = {1'($urandom()), 1'b0, 3'd0, 3'($urandom_range(1, 5))};
      core_reset_accesses++;
      core_access_due = 1'b0;
    end
    ring_in_frame = frame;
    ring_in_data = data;
  endtask

  // Send idle bytes until a crossing has been still long enough for the next command byte
  task automatic wait_settled(input bit status);
    for (int wait_cycle = 0; wait_cycle < 400; wait_cycle++) begin
      if ($realtime + 15.0 - (status ? status_activity : counter_activity) > SETTLE) begin
        break;
      end
      send_byte(1'b0, 8'($urandom()));
    end
  endtask

  initial begin : ring_driver
    bit force_frame;
    force_frame = 1'b0;
    wait (started);
    forever begin
      if (!force_frame && $urandom_range(0, 99) < 35) begin

        // Idle bytes between frames
        repeat ($urandom_range(1, 8)) begin
          send_byte(1'b0, 8'($urandom()));
        end
      end else begin
        logic        write;
        logic        done;
        logic [2:0]  hop;
        logic [2:0]  register;
        logic [15:0] data;
        int          length;
        bit          quiet;

        // One frame, to this node or passing it, sometimes cut by the next one
        write = 1'($urandom());
        done = $urandom_range(0, 9) == 0;
        hop = $urandom_range(0, 1) == 1 ? 3'd0 : 3'($urandom_range(1, 7));
        register = 3'($urandom());
        data = 16'($urandom());
        if ($urandom_range(0, 2) == 0) begin
          data[15:5] = '0;
        end
        length = $urandom_range(0, 9) == 0 ? $urandom_range(1, 2) : 3;
        force_frame = length < 3;
        frames_sent++;
        if (length < 3) begin
          frames_cut++;
        end
        quiet = !done && hop == 3'd0 && register >= 3'd1 && register <= 3'd6
                && $urandom_range(0, 3) != 0;
        if (quiet) begin
          quiet_requests++;
          wait_settled(register == 3'd6);
        end
        send_byte(1'b1, {write, done, hop, register});
        if (length > 1) begin
          send_byte(1'b0, data[15:8]);
        end
        if (length > 2) begin
          send_byte(1'b0, data[7:0]);
        end
        if (quiet) begin
          quiet_requests--;
        end
      end
    end
  end

  // clk_core side

  // Codewords of 34 pattern words in bursts, counts with the last word, and drops
  initial begin : core_driver
    int words_left;
    int phase_left;
    bit busy;
    words_left = 0;
    phase_left = 0;
    busy = 1'b0;
    forever begin
      @(posedge clk_core);
      #0.1;
      if (phase_left == 0) begin
        busy = !busy;
        phase_left = busy ? $urandom_range(50, 2000) : $urandom_range(50, 1500);
      end
      phase_left--;
      pattern_corr_count = 4'($urandom());
      pattern_erase_count = 4'($urandom());
      pattern_uncorr = 1'($urandom());
      pattern_last = 1'b0;
      pattern_valid = 1'b0;
      drop_event = busy && quiet_requests == 0 && $urandom_range(0, 299) == 0;
      if (words_left > 0) begin
        pattern_valid = $urandom_range(0, 19) != 0;
        if (pattern_valid) begin
          words_left--;
          pattern_last = words_left == 0;
        end
      end else if (busy && quiet_requests == 0 && $urandom_range(0, 3) == 0) begin
        words_left = 34;
      end
    end
  end

  // Mark when a count may still be moving, two core cycles past anything that can change it
  always @(negedge clk_core) begin
    if (release_counter_pending !== 1'b0 || (pattern_valid && pattern_last) || drop_event) begin
      counter_activity = $realtime + 4 * CORE_HALF;
    end
  end

  always @(rst_core_n) begin
    counter_activity = $realtime + 6 * CORE_HALF;
  end

  // STATUS inputs, which leave clk_rx registers
  initial begin : status_driver
    wait (started);
    forever begin
      @(posedge clk_rx);
      #0.1;
      if (quiet_requests == 0 && $urandom_range(0, 249) == 0) begin
        if ($urandom_range(0, 1) == 1) begin
          rx_stopped = !rx_stopped;
        end else begin
          low_power_seen = !low_power_seen;
        end
      end
    end
  end

  always @(rx_stopped or low_power_seen) begin
    status_activity = $realtime;
  end

  // Stop clk_rx for a while now and then
  initial begin : rx_stops_driver
    wait (started);
    forever begin
      #($urandom_range(300, 4000) * 1ns);
      rx_running = 1'b0;
      rx_stops++;
      #($urandom_range(20, 600) * 1ns);
      rx_running = 1'b1;
      rx_start_time = $realtime;
    end
  end

  // Resets

  task automatic odd_picosecond();
    if (longint'($realtime * 1000.0) % 2 == 0) begin
      #1ps;
    end
  endtask

  // One reset at a time at a random moment, short or long, sometimes released while every
  // count is still, so that the counters stay comparable afterwards
  initial begin : reset_driver
    #($urandom_range(30, 60) * 1ns);
    odd_picosecond();
    rst_ring_n = 1'b1;
    rst_core_n = 1'b1;
    forever begin
      #($urandom_range(1000, 5000) * 1ns + $urandom_range(0, 9999) * 1ps);
      odd_picosecond();
      if ($urandom_range(0, 1) == 1) begin
        bit quiet;
        bit aimed;
        aimed = $urandom_range(0, 2) == 0;
        quiet = !aimed && $urandom_range(0, 9) < 6;

        // Aim some short pulses into the low half-period after a CONTROL write, which ends on the
        // edge that offers the value to clk_rx. The clk_rx copy must still return to its reset value.
        if (aimed) begin
          @(control_written);
          #($urandom_range(5500, 8500) * 1ps);
          odd_picosecond();
          aimed_resets++;
        end
        rst_ring_n = 1'b0;
        ring_fall_time = $realtime;
        ring_resets++;
        if (aimed) begin
          #($urandom_range(500, 1400) * 1ps);
        end else begin
          #($urandom_range(0, 2) == 0 ? $urandom_range(1000, 8000) * 1ps : $urandom_range(10, 200) * 1ns);
        end
        if (quiet) begin
          quiet_requests++;
          while ($realtime - counter_activity < SETTLE) begin
            #1ns;
          end
        end
        odd_picosecond();
        rst_ring_n = 1'b1;
        if (quiet) begin
          #50ns;
          quiet_requests--;
        end
      end else begin
        rst_core_n = 1'b0;
        core_fall_time = $realtime;
        core_resets++;
        #($urandom_range(0, 2) == 0 ? $urandom_range(3300, 9000) * 1ps : $urandom_range(10, 200) * 1ns);
        odd_picosecond();
        rst_core_n = 1'b1;
      end
    end
  end

  // Checks of the ring path

  int          position = 0;
  bit          serve_read = 1'b0;
  bit          write_served = 1'b0;
  logic [2:0]  target = '0;
  read_mode_t  read_mode = READ_EXACT;
  logic [15:0] read_expected = 'x;
  logic [4:0]  control_model = CONTROL_RESET;
  bit          counter_exact [5] = '{default: 1'b1};
  check_kind_t check_kind = CHECK_EXACT;
  logic [7:0]  release_high;
  logic [7:0]  dut_high;
  bit          high_seen = 1'b0;
  logic [4:0]  rx_allowed [$];

  function automatic bit counters_settled();
    return $realtime - counter_activity >= SETTLE;
  endfunction

  function automatic bit status_settled();
    return $realtime - status_activity >= SETTLE;
  endfunction

  // Check the bytes that left both nodes on the last edge, then follow the frame on this edge
  always @(posedge clk_ring) begin : ring_check
    logic       in_frame;
    logic [7:0] in_data;
    bit         release_reset;
    bit         lag;
    bit         write_done;
    in_frame = ring_in_frame;
    in_data = ring_in_data;
    release_reset = release_ring_rst_n !== 1'b1;
    lag = release_reset && ring_fall_time > $realtime - RING_HALF;

    if (started) begin
      cycle++;
      if (release_out_frame !== dut_out_frame) begin
        if (check_kind != CHECK_LAG) begin
          fail($sformatf("ring_out_frame %b, release 1.0 %b", dut_out_frame, release_out_frame));
        end
      end
      case (check_kind)
        CHECK_EXACT: begin
          if (dut_out_data !== release_out_data) begin
            fail($sformatf("ring_out_data %h, release 1.0 %h", dut_out_data, release_out_data));
          end
        end
        CHECK_READ_HIGH: begin
          release_high = release_out_data;
          dut_high = dut_out_data;
          high_seen = 1'b1;
          if (read_mode == READ_EXACT && dut_out_data !== release_out_data) begin
            fail($sformatf("read of register %0d, data[15:8] %h, release 1.0 %h", target, dut_out_data,
                           release_out_data));
          end
          if (read_expected !== 'x && release_out_data !== read_expected[15:8]) begin
            fail($sformatf("release 1.0 read of register %0d, data[15:8] %h, expected %h", target,
                           release_out_data, read_expected[15:8]));
          end
        end
        CHECK_READ_LOW: begin
          if (read_mode == READ_EXACT && dut_out_data !== release_out_data) begin
            fail($sformatf("read of register %0d, data[7:0] %h, release 1.0 %h", target, dut_out_data,
                           release_out_data));
          end
          if (read_expected !== 'x && release_out_data !== read_expected[7:0]) begin
            fail($sformatf("release 1.0 read of register %0d, data[7:0] %h, expected %h", target,
                           release_out_data, read_expected[7:0]));
          end
          if (read_mode == READ_AHEAD && high_seen) begin
            logic [15:0] ahead;
            ahead = {dut_high, dut_out_data} - {release_high, release_out_data};
            if ($isunknown(ahead) || ahead > 16'(COUNTER_AHEAD)) begin
              fail($sformatf("counter %0d read %h, release 1.0 %h, not 0 to %0d ahead", target,
                             {dut_high, dut_out_data}, {release_high, release_out_data}, COUNTER_AHEAD));
            end
          end
        end
        default: begin
          lag_cycles++;
        end
      endcase
    end

    // Follow the frame as release 1.0 sees its reset
    check_kind = lag ? CHECK_LAG : CHECK_EXACT;
    write_done = !in_frame && position == 2 && !serve_read && target == 3'd0 && write_served;
    if (lag && write_done) begin
      rx_allowed.push_back(in_data[4:0]);
    end
    if (release_core_in_ring_rst_n !== 1'b1) begin
      for (int c = 0; c < 5; c++) begin
        counter_exact[c] = 1'b1;
      end
    end
    if (release_reset) begin
      position = 0;
      serve_read = 1'b0;
      write_served = 1'b0;
      control_model = CONTROL_RESET;
      control_event_time = $realtime;
      if (release_core_in_ring_rst_n === 1'b1) begin
        for (int c = 0; c < 5; c++) begin
          counter_exact[c] = counters_settled();
        end
      end
    end else if (in_frame) begin
      bit served;
      served = !in_data[6] && in_data[5:3] == 3'd0;
      position = 1;
      target = in_data[2:0];
      serve_read = served && !in_data[7];
      write_served = served && in_data[7];
      high_seen = 1'b0;
      read_expected = 'x;
      if (write_served) begin
        writes_served[target]++;
      end
      if (serve_read) begin
        read_mode = READ_EXACT;
        if (target >= 3'd1 && target <= 3'd5) begin
          if (!counter_exact[target - 1]) begin
            read_mode = READ_FREE;
          end else if (!counters_settled()) begin
            read_mode = release_core_in_ring_rst_n === 1'b1 && $realtime - core_fall_time > SETTLE
                        && rst_core_n ? READ_AHEAD : READ_FREE;
          end else if (!rst_core_n && $realtime - core_fall_time >= SETTLE) begin
            read_expected = '0;
            reads_in_core_reset++;
          end
        end else if (target == 3'd6) begin
          if (status_settled()) begin
            read_expected = {14'd0, low_power_seen, rx_stopped};
          end else begin
            read_mode = READ_FREE;
          end
        end else if (target == 3'd0) begin
          read_expected = {11'd0, control_model};
        end else begin
          read_expected = '0;
        end
        case (read_mode)
          READ_EXACT: reads_exact[target]++;
          READ_AHEAD: reads_ahead[target]++;
          default: reads_free[target]++;
        endcase
      end
    end else if (position == 1) begin
      position = 2;
      if (serve_read) begin
        check_kind = lag ? CHECK_LAG : CHECK_READ_HIGH;
      end
    end else if (position == 2) begin
      position = 0;
      if (serve_read) begin
        check_kind = lag ? CHECK_LAG : CHECK_READ_LOW;
      end else if (write_served && target == 3'd0) begin
        control_model = in_data[4:0];
        control_event_time = $realtime;
        rx_allowed.push_back(control_model);
        -> control_written;
      end else if (write_served && target >= 3'd1 && target <= 3'd5) begin
        if (release_core_in_ring_rst_n !== 1'b1) begin
          counter_exact[target - 1] = 1'b1;
        end else begin
          counter_exact[target - 1] = counters_settled();
        end
        if (counters_settled()) begin
          clears_exact++;
        end else begin
          clears_free++;
        end
      end
    end
  end

  // Checks of the clk_core and clk_rx outputs

  always @(negedge clk_core) begin
    if (started) begin
      pending_samples++;
      if (dut_counter_pending !== release_counter_pending) begin
        fail($sformatf("counter_pending %b, release 1.0 %b", dut_counter_pending, release_counter_pending));
      end
    end
  end

  always @(negedge rst_ring_n) begin
    rx_allowed.push_back(CONTROL_RESET);
    control_event_time = $realtime;
  end

  logic [4:0] dut_rx_last = CONTROL_RESET;

  // The copy in clk_rx must be the last value written once the handshake is still, and one of the
  // values written since the last still moment before that. A wrong copy is reported when it appears.
  bit rx_wrong = 1'b0;

  always @(negedge clk_rx) begin
    logic [4:0] dut_rx;
    logic [4:0] release_rx;
    bit         wrong;
    string      message;
    dut_rx = {dut_precode_bypass, dut_erase_limit};
    release_rx = {release_precode_bypass, release_erase_limit};
    wrong = 1'b0;
    if (started) begin
      if (dut_rx !== dut_rx_last) begin
        rx_changes++;
      end
      dut_rx_last = dut_rx;
      if ($realtime - control_event_time >= RX_SETTLE && $realtime - rx_start_time >= RX_SETTLE) begin
        rx_settled_samples++;
        wrong = dut_rx !== release_rx || dut_rx !== control_model;
        message = $sformatf("clk_rx copy %h, release 1.0 %h, CONTROL %h", dut_rx, release_rx, control_model);
        rx_allowed.delete();
        rx_allowed.push_back(control_model);
      end else begin
        bit dut_known;
        bit release_known;
        rx_free_samples++;
        dut_known = 1'b0;
        release_known = 1'b0;
        foreach (rx_allowed[k]) begin
          dut_known |= dut_rx === rx_allowed[k];
          release_known |= release_rx === rx_allowed[k];
        end
        wrong = !dut_known || !release_known;
        message = $sformatf("clk_rx copy %h, release 1.0 %h, not among the %0d values since it last settled",
                            dut_rx, release_rx, rx_allowed.size());
      end
      if (wrong && !rx_wrong) begin
        fail(message);
      end
      rx_wrong = wrong;
    end
  end

  // Run

  initial begin
    int minimum_failures;
    void'($value$plusargs("ring_cycles=%d", ring_cycles));
    $display("lane_ring_node_diff_tb: release 1.0 against the current node, %0d clk_ring cycles", ring_cycles);

    // Leave the first reset and let every synchronizer fill
    wait (rst_ring_n && rst_core_n);
    repeat (6) @(posedge clk_ring);
    #1ns;
    rx_allowed.push_back(CONTROL_RESET);
    started = 1'b1;

    for (int block = 0; block < 10; block++) begin
      repeat (ring_cycles / 10) @(posedge clk_ring);
      $display("  %0d cycles, %0d frames, %0d ring and %0d core resets, %0d errors", cycle, frames_sent,
               ring_resets, core_resets, errors);
    end

    // Tally what the run reached
    $display("  frames %0d (cut %0d), clk_rx stops %0d, lagging reset cycles %0d, ring resets after a CONTROL write %0d",
             frames_sent, frames_cut, rx_stops, lag_cycles, aimed_resets);
    $display("  first-cycle accesses after ring reset %0d, after core reset %0d", ring_reset_accesses,
             core_reset_accesses);
    for (int r = 0; r < 8; r++) begin
      $display("  register %0d: reads %0d exact, %0d within %0d, %0d unchecked; writes %0d", r, reads_exact[r],
               reads_ahead[r], COUNTER_AHEAD, reads_free[r], writes_served[r]);
    end
    $display("  counter clears %0d while still, %0d while counting; counter reads in core reset %0d",
             clears_exact, clears_free, reads_in_core_reset);
    $display("  clk_rx copy: %0d settled samples, %0d in flight, %0d changes; counter_pending %0d samples",
             rx_settled_samples, rx_free_samples, rx_changes, pending_samples);

    // A run that missed a case has not checked it
    minimum_failures = 0;
    for (int r = 0; r < 8; r++) begin
      if (reads_exact[r] == 0 || writes_served[r] == 0) begin
        minimum_failures++;
      end
    end
    if (ring_resets < 2 || aimed_resets == 0 || core_resets < 2 || ring_reset_accesses == 0 || core_reset_accesses == 0
        || lag_cycles == 0 || frames_cut == 0 || clears_exact == 0 || reads_in_core_reset == 0
        || rx_settled_samples == 0 || rx_changes == 0 || rx_stops == 0) begin
      minimum_failures++;
    end
    if (minimum_failures != 0) begin
      $display("  the run is too short to reach every case");
      errors++;
    end

    if (errors == 0) begin
      $display("UNIT PASS");
    end else begin
      $display("UNIT FAIL (%0d errors)", errors);
      $error("lane_ring_node_diff_tb failed");
    end
    $finish;
  end

endmodule
