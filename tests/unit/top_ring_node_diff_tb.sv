// Top ring node against release 1.0

module top_ring_node_diff_tb;

  timeunit 1ns;
  timeprecision 1ps;

  localparam realtime RING_HALF = 5.0;
  localparam realtime CORE_HALF = 0.444;

  // A value that crosses into clk_ring is read the same by both releases once its source has been
  // still for four clk_ring cycles, because the new node sees it one cycle earlier
  localparam realtime SETTLE = 40.0;

  // CONTROL reaches the clk_core outputs through two flops, within four core cycles
  localparam realtime CORE_SETTLE = 8 * CORE_HALF;

  // Most events that one counter takes in a clk_ring cycle, the most the new node may read ahead
  localparam int COUNTER_AHEAD = 12;

  localparam logic [1:0] CONTROL_RESET = 2'b10;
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

  always #RING_HALF clk_ring = !clk_ring;

  // Keep the core edges on even picoseconds, as the clk_ring edges are, and move every reset pin on
  // odd ones, so that no reset edge meets a clock edge in the same time step
  initial begin
    #($urandom_range(1, 440) * 2ps);
    forever #CORE_HALF clk_core = !clk_core;
  end

  // Shared stimulus, the ring input as lane 3 drives it
  logic       rst_ring_n = 1'b0;
  logic       rst_core_n = 1'b0;
  logic [7:0] ring_in_data = '0;
  logic       ring_in_frame = 1'b0;
  logic [3:0] overflow_event = '0;
  logic [7:0] gate_status = 8'h0f;

  // Release 1.0, with its reset synchronizers and the buffers' overflow counters as the top builds them
  logic        release_ring_rst_n;
  logic        release_core_rst_in_ring_n;
  logic        release_core_rst_n;
  logic [7:0]  release_out_data;
  logic        release_out_frame;
  logic [63:0] release_overflow_count;
  logic [3:0]  release_overflow_clear;
  logic        release_low_power;
  logic        release_rx_enable;

  reset_sync_v10 u_release_ring_sync (
    .clk        (clk_ring),
    .async_rst_n(rst_ring_n),
    .sync_rst_n (release_ring_rst_n)
  );

  reset_sync_v10 u_release_core_ring_sync (
    .clk        (clk_ring),
    .async_rst_n(rst_core_n),
    .sync_rst_n (release_core_rst_in_ring_n)
  );

  reset_sync_v10 u_release_core_sync (
    .clk        (clk_core),
    .async_rst_n(rst_core_n),
    .sync_rst_n (release_core_rst_n)
  );

  for (genvar lane = 0; lane < 4; lane++) begin : release_counters
    gray_event_counter_v10 #(.WIDTH(16)) u_counter (
      .src_clk         (clk_core),
      .src_rst_n       (release_core_rst_n),
      .src_event       (overflow_event[lane]),
      .dst_clk         (clk_ring),
      .dst_rst_n       (release_ring_rst_n),
      .dst_src_in_reset(!release_core_rst_in_ring_n),
      .dst_clear       (release_overflow_clear[lane]),
      .dst_count       (release_overflow_count[lane*16 +: 16])
    );
  end

  top_ring_node_v10 u_release (
    .clk_ring      (clk_ring),
    .rst_n         (release_ring_rst_n),
    .clk_core      (clk_core),
    .ring_in_data  (ring_in_data),
    .ring_in_frame (ring_in_frame),
    .ring_out_data (release_out_data),
    .ring_out_frame(release_out_frame),
    .overflow_count(release_overflow_count),
    .overflow_clear(release_overflow_clear),
    .gate_status   (gate_status),
    .low_power     (release_low_power),
    .rx_enable     (release_rx_enable)
  );

  // Node under test, with the top's current reset synchronizers and counters
  logic        dut_ring_rst_n;
  logic        dut_core_rst_in_ring_n;
  logic        dut_core_rst_n;
  logic [7:0]  dut_out_data;
  logic        dut_out_frame;
  logic [63:0] dut_overflow_count;
  logic [3:0]  dut_overflow_clear;
  logic        dut_low_power;
  logic        dut_rx_enable;

  reset_sync_fall u_dut_ring_sync (
    .clk        (clk_ring),
    .async_rst_n(rst_ring_n),
    .sync_rst_n (dut_ring_rst_n)
  );

  reset_sync_fall u_dut_core_ring_sync (
    .clk        (clk_ring),
    .async_rst_n(rst_core_n),
    .sync_rst_n (dut_core_rst_in_ring_n)
  );

  reset_sync u_dut_core_sync (
    .clk        (clk_core),
    .async_rst_n(rst_core_n),
    .sync_rst_n (dut_core_rst_n)
  );

  for (genvar lane = 0; lane < 4; lane++) begin : dut_counters
    gray_event_counter #(.WIDTH(16)) u_counter (
      .src_clk         (clk_core),
      .src_rst_n       (dut_core_rst_n),
      .src_event       (overflow_event[lane]),
      .dst_clk         (clk_ring),
      .dst_rst_n       (dut_ring_rst_n),
      .dst_src_in_reset(!dut_core_rst_in_ring_n),
      .dst_clear       (dut_overflow_clear[lane]),
      .dst_count       (dut_overflow_count[lane*16 +: 16])
    );
  end

  top_ring_node u_dut (
    .clk_ring      (clk_ring),
    .rst_n         (dut_ring_rst_n),
    .clk_core      (clk_core),
    .ring_in_data  (ring_in_data),
    .ring_in_frame (ring_in_frame),
    .ring_out_data (dut_out_data),
    .ring_out_frame(dut_out_frame),
    .overflow_count(dut_overflow_count),
    .overflow_clear(dut_overflow_clear),
    .gate_status   (gate_status),
    .low_power     (dut_low_power),
    .rx_enable     (dut_rx_enable)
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
  realtime control_event_time = 0;
  realtime lag_until = -1000;

  int cycle = 0;
  int ring_resets = 0;
  int core_resets = 0;
  int ring_reset_accesses = 0;
  int core_reset_accesses = 0;
  int lag_cycles = 0;
  int frames_sent = 0;
  int frames_cut = 0;
  int reads_exact [8];
  int reads_ahead [8];
  int reads_free [8];
  int writes_served [8];
  int clears_exact = 0;
  int clears_free = 0;
  int clear_pulses = 0;
  int reads_in_core_reset = 0;
  int core_samples = 0;
  int core_lag_samples = 0;
  int core_changes = 0;

  // Report a difference with the cycle it was seen in
  function automatic void fail(string message);
    errors++;
    if (errors <= REPORT_LIMIT) begin
      $display("  MISMATCH at %0.3f ns, clk_ring cycle %0d: %s", $realtime, cycle, message);
    end
  endfunction

  // Ring input

  logic reset_access_due = 1'b0;
  logic core_access_due = 1'b0;
  logic ring_released_seen = 1'b1;
  logic core_released_seen = 1'b1;

  // Drive one byte as lane 3 launches it, early enough for the falling edge. In the first cycle
  // after either reset ends, a served command byte takes the place of the byte.
  task automatic send_byte(input logic frame, input logic [7:0] data);
    @(posedge clk_ring);
    #($urandom_range(200, 4500) * 1ps);
    if (release_ring_rst_n === 1'b1 && ring_released_seen === 1'b0) begin
      reset_access_due = 1'b1;
    end
    if (release_core_rst_in_ring_n === 1'b1 && core_released_seen === 1'b0) begin
      core_access_due = 1'b1;
    end
    ring_released_seen = release_ring_rst_n;
    core_released_seen = release_core_rst_in_ring_n;
    if (reset_access_due) begin
      frame = 1'b1;
      data = {1'($urandom()), 1'b0, 3'($urandom_range(0, 3) == 0 ? $urandom_range(1, 7) : 0),
              3'($urandom())};
      ring_reset_accesses++;
      reset_access_due = 1'b0;
      core_access_due = 1'b0;
    end else if (core_access_due) begin
      frame = 1'b1;
      data = {1'($urandom()), 1'b0, 3'd0, 3'($urandom_range(1, 4))};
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
        hop = $urandom_range(0, 2) != 0 ? 3'd0 : 3'($urandom_range(1, 7));
        register = 3'($urandom());
        data = 16'($urandom());
        if ($urandom_range(0, 2) == 0) begin
          data[15:2] = '0;
        end
        length = $urandom_range(0, 9) == 0 ? $urandom_range(1, 2) : 3;
        force_frame = length < 3;
        frames_sent++;
        if (length < 3) begin
          frames_cut++;
        end
        quiet = !done && hop == 3'd0 && register >= 3'd1 && register <= 3'd5
                && $urandom_range(0, 3) != 0;
        if (quiet) begin
          quiet_requests++;
          wait_settled(register == 3'd5);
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

  // Overflow events and gate enables in bursts, both from clk_core registers
  initial begin : core_driver
    int phase_left;
    bit busy;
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
      for (int lane = 0; lane < 4; lane++) begin
        overflow_event[lane] = started && busy && quiet_requests == 0 && $urandom_range(0, 5) == 0;
      end
      if (started && quiet_requests == 0 && $urandom_range(0, 1999) == 0) begin
        gate_status = 8'($urandom());
      end
    end
  end

  // Mark when a count may still be moving, two core cycles past anything that can change it
  always @(negedge clk_core) begin
    if (overflow_event != 4'd0) begin
      counter_activity = $realtime + 4 * CORE_HALF;
    end
  end

  always @(rst_core_n) begin
    counter_activity = $realtime + 6 * CORE_HALF;
  end

  always @(gate_status) begin
    status_activity = $realtime;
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
        quiet = $urandom_range(0, 9) < 6;
        rst_ring_n = 1'b0;
        ring_fall_time = $realtime;
        ring_resets++;
        #($urandom_range(0, 2) == 0 ? $urandom_range(1000, 8000) * 1ps : $urandom_range(10, 200) * 1ns);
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
  logic [1:0]  control_model = CONTROL_RESET;
  bit          counter_exact [4] = '{default: 1'b1};
  check_kind_t check_kind = CHECK_EXACT;
  logic [7:0]  release_high;
  logic [7:0]  dut_high;
  bit          high_seen = 1'b0;

  function automatic bit counters_settled();
    return $realtime - counter_activity >= SETTLE;
  endfunction

  function automatic bit status_settled();
    return $realtime - status_activity >= SETTLE;
  endfunction

  // Check the bytes that left both nodes on the last edge and the clears taken on this one, then
  // follow the frame on this edge
  always @(posedge clk_ring) begin : ring_check
    logic       in_frame;
    logic [7:0] in_data;
    bit         release_reset;
    bit         lag;
    logic [3:0] clear_expected;
    in_frame = ring_in_frame;
    in_data = ring_in_data;
    release_reset = release_ring_rst_n !== 1'b1;
    lag = release_reset && ring_fall_time > $realtime - RING_HALF;
    clear_expected = '0;
    if (!release_reset && !in_frame && position == 2 && write_served && target >= 3'd1 && target <= 3'd4) begin
      clear_expected[target - 1] = 1'b1;
    end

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

      // Clears are taken on this edge, before the frame moves on. A clear while the ring is in reset
      // moves the base as the reset does, so it is compared only out of reset.
      if (!release_reset && dut_overflow_clear !== release_overflow_clear) begin
        fail($sformatf("overflow_clear %b, release 1.0 %b", dut_overflow_clear, release_overflow_clear));
      end
      if (!release_reset && release_overflow_clear !== clear_expected) begin
        fail($sformatf("release 1.0 overflow_clear %b, expected %b", release_overflow_clear, clear_expected));
      end
      if (clear_expected != 4'd0) begin
        clear_pulses++;
      end
    end

    // Follow the frame as release 1.0 sees its reset
    check_kind = lag ? CHECK_LAG : CHECK_EXACT;
    if (lag) begin
      lag_until = $realtime + 2 * RING_HALF + CORE_SETTLE;
    end
    if (release_core_rst_in_ring_n !== 1'b1) begin
      for (int c = 0; c < 4; c++) begin
        counter_exact[c] = 1'b1;
      end
    end
    if (release_reset) begin
      position = 0;
      serve_read = 1'b0;
      write_served = 1'b0;
      control_model = CONTROL_RESET;
      control_event_time = $realtime;
      if (release_core_rst_in_ring_n === 1'b1) begin
        for (int c = 0; c < 4; c++) begin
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
        if (target >= 3'd1 && target <= 3'd4) begin
          if (!counter_exact[target - 1]) begin
            read_mode = READ_FREE;
          end else if (!counters_settled()) begin
            read_mode = release_core_rst_in_ring_n === 1'b1 && $realtime - core_fall_time > SETTLE
                        && rst_core_n ? READ_AHEAD : READ_FREE;
          end else if (!rst_core_n && $realtime - core_fall_time >= SETTLE) begin
            read_expected = '0;
            reads_in_core_reset++;
          end
        end else if (target == 3'd5) begin
          if (status_settled()) begin
            read_expected = {8'd0, gate_status};
          end else begin
            read_mode = READ_FREE;
          end
        end else if (target == 3'd0) begin
          read_expected = {14'd0, control_model};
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
        control_model = in_data[1:0];
        control_event_time = $realtime;
      end else if (write_served && target >= 3'd1 && target <= 3'd4) begin
        if (release_core_rst_in_ring_n !== 1'b1) begin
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
      serve_read = 1'b0;
      write_served = 1'b0;
    end
  end

  // Checks of the clk_core outputs

  // Both nodes drive the same CONTROL copies on every core cycle, except while a lagging ring reset
  // reaches the new node's CONTROL one clk_ring cycle late
  logic [1:0] dut_core_last = CONTROL_RESET;

  always @(negedge clk_core) begin
    logic [1:0] dut_core;
    logic [1:0] release_core;
    dut_core = {dut_rx_enable, dut_low_power};
    release_core = {release_rx_enable, release_low_power};
    if (started) begin
      core_samples++;
      if (dut_core !== dut_core_last) begin
        core_changes++;
      end
      dut_core_last = dut_core;
      if ($realtime < lag_until) begin
        core_lag_samples++;
      end else if (dut_core !== release_core) begin
        fail($sformatf("rx_enable, low_power %b, release 1.0 %b", dut_core, release_core));
      end
      if ($realtime - control_event_time >= CORE_SETTLE && release_core !== control_model) begin
        fail($sformatf("release 1.0 rx_enable, low_power %b, CONTROL %b", release_core, control_model));
      end
    end
  end

  // Run

  initial begin
    int minimum_failures;
    void'($value$plusargs("ring_cycles=%d", ring_cycles));
    $display("top_ring_node_diff_tb: release 1.0 against the current node, %0d clk_ring cycles", ring_cycles);

    // Leave the first reset and let every synchronizer fill
    wait (rst_ring_n && rst_core_n);
    repeat (6) @(posedge clk_ring);
    #1ns;
    started = 1'b1;

    for (int block = 0; block < 10; block++) begin
      repeat (ring_cycles / 10) @(posedge clk_ring);
      $display("  %0d cycles, %0d frames, %0d ring and %0d core resets, %0d errors", cycle, frames_sent,
               ring_resets, core_resets, errors);
    end

    // Tally what the run reached
    $display("  frames %0d (cut %0d), lagging reset cycles %0d", frames_sent, frames_cut, lag_cycles);
    $display("  first-cycle accesses after ring reset %0d, after core reset %0d", ring_reset_accesses,
             core_reset_accesses);
    for (int r = 0; r < 8; r++) begin
      $display("  register %0d: reads %0d exact, %0d within %0d, %0d unchecked; writes %0d", r, reads_exact[r],
               reads_ahead[r], COUNTER_AHEAD, reads_free[r], writes_served[r]);
    end
    $display("  counter clears %0d while still, %0d while counting, %0d clear pulses; counter reads in core reset %0d",
             clears_exact, clears_free, clear_pulses, reads_in_core_reset);
    $display("  clk_core outputs: %0d samples, %0d skipped after a lagging reset, %0d changes", core_samples,
             core_lag_samples, core_changes);

    // A run that missed a case has not checked it
    minimum_failures = 0;
    for (int r = 0; r < 8; r++) begin
      if (reads_exact[r] == 0 || writes_served[r] == 0) begin
        minimum_failures++;
      end
    end
    if (ring_resets < 2 || core_resets < 2 || ring_reset_accesses == 0 || core_reset_accesses == 0
        || lag_cycles == 0 || frames_cut == 0 || clears_exact == 0 || reads_in_core_reset == 0
        || clear_pulses == 0 || core_changes == 0) begin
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
      $error("top_ring_node_diff_tb failed");
    end
    $finish;
  end

endmodule
