// Lane register ring node

module lane_ring_node (
  input  logic       clk_ring,
  input  logic       ring_rst_n,
  input  logic       core_in_ring_rst_n,
  input  logic [7:0] ring_in_data,
  input  logic       ring_in_frame,
  output logic [7:0] ring_out_data,
  output logic       ring_out_frame,
  input  logic       clk_core,
  input  logic       core_rst_n,
  input  logic       pattern_valid,
  input  logic       pattern_last,
  input  logic [3:0] pattern_corr_count,
  input  logic [3:0] pattern_erase_count,
  input  logic       pattern_uncorr,
  input  logic       drop_event,
  output logic       counter_pending,
  input  logic       clk_rx,
  input  logic       ring_in_rx_rst_n,
  input  logic       rx_stopped,
  input  logic       low_power_seen,
  output logic [3:0] rx_erase_limit,
  output logic       rx_precode_bypass
);

  import fec_pkg::*;

  localparam logic [2:0] REG_CONTROL = 3'd0;
  localparam logic [2:0] REG_STATUS = 3'd6;
  localparam int COUNTERS = 5;

  // Counter order: CODEWORDS, CORRECTED, UNCORRECTABLE, ERASED, DROPPED at registers 1 to 5
  localparam int CODEWORDS = 0;
  localparam int CORRECTED = 1;
  localparam int UNCORRECTABLE = 2;
  localparam int ERASED = 3;
  localparam int DROPPED = 4;

  logic [1:0]          position;
  logic                serve_read;
  logic                serve_write;
  logic [2:0]          target;
  logic [15:0]         read_value;
  logic [1:0]          position_fall;
  logic                serve_read_fall;
  logic                serve_write_fall;
  logic [2:0]          target_fall;
  logic [15:0]         read_value_fall;
  logic                command_done;
  logic [2:0]          command_hop;
  logic                serve;
  logic [7:0]          forwarded_command;
  logic                write_strobe;
  logic [15:0]         register_value [8];
  logic [3:0]          control_limit;
  logic                control_bypass;
  logic                control_dirty;
  logic                control_request;
  logic [3:0]          control_limit_fall;
  logic                control_bypass_fall;
  logic                control_dirty_fall;
  logic                control_request_fall;
  logic                control_acknowledge;
  logic                acknowledge_seen;
  logic                request_seen;
  logic                offer_idle;
  logic [3:0]          offered_limit;
  logic                offered_bypass;
  logic [3:0]          offered_limit_fall;
  logic                offered_bypass_fall;
  logic                status_stopped;
  logic                status_low_power;
  logic [COUNTERS-1:0] core_event;
  logic [COUNTERS-1:0] counter_clear;
  logic [15:0]         counter_value [COUNTERS];
  logic [4:0]          corrected_pending;
  logic [4:0]          erased_pending;
  logic [4:0]          corrected_total;
  logic [4:0]          erased_total;
  logic                corrected_event;
  logic                erased_event;
  logic                codeword_done;
  logic                codeword_uncorrectable;
  logic                codeword_dropped;
  logic [3:0]          codeword_corrected;
  logic [3:0]          codeword_erased;

  // Ring path

  // Every rising-edge register below reads ports and falling-edge registers only, because
  // clk_ring carries 300 ps of hold uncertainty. A register that rising-edge logic reads has a
  // falling-edge copy, which holds at the next rising edge the value that the register itself
  // held, so the node behaves cycle for cycle as a single-edge design.

  // Decode the command byte
  assign command_done = ring_in_data[6];
  assign command_hop = ring_in_data[5:3];
  assign serve = ring_in_frame && !command_done && command_hop == 3'd0;

  always_comb begin
    forwarded_command = ring_in_data;
    if (!command_done) begin
      if (command_hop == 3'd0) begin
        forwarded_command[6] = 1'b1;
      end else begin
        forwarded_command[5:3] = command_hop - 3'd1;
      end
    end
  end

  // Write when the last byte of a served write passes
  assign write_strobe = position_fall == 2'd2 && !ring_in_frame && serve_write_fall;

  // Forward every byte after one register, replacing the data of a served read
  always_ff @(posedge clk_ring) begin
    if (!ring_rst_n) begin
      ring_out_data <= '0;
      ring_out_frame <= 1'b0;
      position <= 2'd0;
      serve_read <= 1'b0;
      serve_write <= 1'b0;
      target <= '0;
      read_value <= '0;
    end else begin
      ring_out_frame <= ring_in_frame;
      position <= position_fall;
      serve_read <= serve_read_fall;
      serve_write <= serve_write_fall;
      target <= target_fall;
      read_value <= read_value_fall;
      if (ring_in_frame) begin
        ring_out_data <= forwarded_command;
        position <= 2'd1;
        serve_read <= serve && !ring_in_data[7];
        serve_write <= serve && ring_in_data[7];
        target <= ring_in_data[2:0];
        read_value <= register_value[ring_in_data[2:0]];
      end else if (position_fall == 2'd1) begin
        ring_out_data <= serve_read_fall ? read_value_fall[15:8] : ring_in_data;
        position <= 2'd2;
      end else if (position_fall == 2'd2) begin
        ring_out_data <= serve_read_fall ? read_value_fall[7:0] : ring_in_data;
        position <= 2'd0;
      end else begin
        ring_out_data <= ring_in_data;
      end
    end
  end

  always_ff @(negedge clk_ring) begin
    position_fall <= position;
    serve_read_fall <= serve_read;
    serve_write_fall <= serve_write;
    target_fall <= target;
    read_value_fall <= read_value;
  end

  // Registers

  // Hold CONTROL for reads
  always_ff @(posedge clk_ring) begin
    if (!ring_rst_n) begin
      control_limit <= ERASE_LIMIT_RESET;
      control_bypass <= 1'b0;
    end else if (write_strobe && target_fall == REG_CONTROL) begin
      control_limit <= ring_in_data[3:0];
      control_bypass <= ring_in_data[4];
    end else begin
      control_limit <= control_limit_fall;
      control_bypass <= control_bypass_fall;
    end
  end

  // Offer CONTROL to clk_rx, one copy at a time
  sync_2ff_fall #(.WIDTH(1)) u_sync_acknowledge (
    .clk     (clk_ring),
    .async_in(control_acknowledge),
    .sync_out(acknowledge_seen)
  );

  assign offer_idle = control_request_fall == acknowledge_seen;

  // Hold the offered copy until clk_rx acknowledges it, so that a write is not lost while clk_rx is
  // slow or stopped.
  // Offer the reset value again after a ring reset. A reset shorter than half a period can clear
  // the clk_rx copy before this side sees it, and an offer made in between would stay there.
  always_ff @(posedge clk_ring) begin
    if (!ring_rst_n) begin
      control_dirty <= 1'b1;
      control_request <= 1'b0;
      offered_limit <= ERASE_LIMIT_RESET;
      offered_bypass <= 1'b0;
    end else begin
      control_dirty <= control_dirty_fall;
      control_request <= control_request_fall;
      offered_limit <= offered_limit_fall;
      offered_bypass <= offered_bypass_fall;
      if (write_strobe && target_fall == REG_CONTROL) begin
        control_dirty <= 1'b1;
      end else if (offer_idle) begin
        control_dirty <= 1'b0;
      end
      if (offer_idle && control_dirty_fall) begin
        control_request <= !control_request_fall;
        offered_limit <= control_limit_fall;
        offered_bypass <= control_bypass_fall;
      end
    end
  end

  always_ff @(negedge clk_ring) begin
    control_limit_fall <= control_limit;
    control_bypass_fall <= control_bypass;
    control_dirty_fall <= control_dirty;
    control_request_fall <= control_request;
    offered_limit_fall <= offered_limit;
    offered_bypass_fall <= offered_bypass;
  end

  // Synchronize STATUS
  sync_2ff_fall #(.WIDTH(2)) u_sync_status (
    .clk     (clk_ring),
    .async_in({low_power_seen, rx_stopped}),
    .sync_out({status_low_power, status_stopped})
  );

  // Select the value a read returns
  always_comb begin
    for (int r = 0; r < 8; r++) begin
      register_value[r] = '0;
    end
    register_value[REG_CONTROL] = {11'd0, control_bypass_fall, control_limit_fall};
    for (int c = 0; c < COUNTERS; c++) begin
      register_value[c+1] = counter_value[c];
    end
    register_value[REG_STATUS] = {14'd0, status_low_power, status_stopped};
  end

  // Counters

  // Register the codeword results, which arrive late in the cycle from the last stage
  always_ff @(posedge clk_core) begin
    if (!core_rst_n) begin
      codeword_done <= 1'b0;
      codeword_uncorrectable <= 1'b0;
      codeword_dropped <= 1'b0;
      codeword_corrected <= '0;
      codeword_erased <= '0;
    end else begin
      codeword_done <= pattern_valid && pattern_last;
      codeword_uncorrectable <= pattern_valid && pattern_last && pattern_uncorr;
      codeword_dropped <= drop_event;
      codeword_corrected <= (pattern_valid && pattern_last) ? pattern_corr_count : 4'd0;
      codeword_erased <= (pattern_valid && pattern_last) ? pattern_erase_count : 4'd0;
    end
  end

  // Drain the corrected and erased sums one count a cycle, each count leaving from a register
  assign corrected_total = corrected_pending + 5'(codeword_corrected);
  assign erased_total = erased_pending + 5'(codeword_erased);

  always_ff @(posedge clk_core) begin
    if (!core_rst_n) begin
      corrected_pending <= '0;
      erased_pending <= '0;
      corrected_event <= 1'b0;
      erased_event <= 1'b0;
    end else begin
      corrected_event <= corrected_total != 5'd0;
      erased_event <= erased_total != 5'd0;
      corrected_pending <= corrected_total - 5'(corrected_total != 5'd0);
      erased_pending <= erased_total - 5'(erased_total != 5'd0);
    end
  end

  assign core_event[CODEWORDS] = codeword_done;
  assign core_event[CORRECTED] = corrected_event;
  assign core_event[UNCORRECTABLE] = codeword_uncorrectable;
  assign core_event[ERASED] = erased_event;
  assign core_event[DROPPED] = codeword_dropped;
  assign counter_pending = codeword_done || codeword_dropped || corrected_event || erased_event ||
                           corrected_pending != 5'd0 || erased_pending != 5'd0;

  // Count in clk_core and read in clk_ring
  for (genvar c = 0; c < COUNTERS; c++) begin : g_counter
    assign counter_clear[c] = write_strobe && target_fall == 3'(c + 1);

    gray_event_counter #(.WIDTH(16)) u_counter (
      .src_clk         (clk_core),
      .src_rst_n       (core_rst_n),
      .src_event       (core_event[c]),
      .dst_clk         (clk_ring),
      .dst_rst_n       (ring_rst_n),
      .dst_src_in_reset(!core_in_ring_rst_n),
      .dst_clear       (counter_clear[c]),
      .dst_count       (counter_value[c])
    );
  end

  // CONTROL into clk_rx

  // Take the offered copy when the synchronized request changes
  sync_2ff #(.WIDTH(1)) u_sync_request (
    .clk     (clk_rx),
    .async_in(control_request),
    .sync_out(request_seen)
  );

  always_ff @(posedge clk_rx) begin
    if (!ring_in_rx_rst_n) begin
      control_acknowledge <= 1'b0;
      rx_erase_limit <= ERASE_LIMIT_RESET;
      rx_precode_bypass <= 1'b0;
    end else if (request_seen != control_acknowledge) begin
      control_acknowledge <= request_seen;
      rx_erase_limit <= offered_limit;
      rx_precode_bypass <= offered_bypass;
    end
  end

endmodule
