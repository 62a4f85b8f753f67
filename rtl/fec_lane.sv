// FEC lane

module fec_lane
  import fec_pkg::*;
(
  input  logic                        clk_core,
  input  logic                        clk_rx,
  input  logic                        clk_ring,
  input  logic                        rst_core_n,
  input  logic                        rst_rx_n,
  input  logic                        rst_ring_n,
  input  logic [79:0]                 rx_data,
  input  logic [39:0]                 rx_rel,
  input  logic                        rx_mark,
  input  logic                        low_power,
  input  logic                        rx_enable,
  output logic                        word_valid,
  output logic                        word_first,
  output logic [79:0]                 word_data,
  output logic                        pattern_valid,
  output logic                        pattern_first,
  output logic                        pattern_last,
  output logic [79:0]                 pattern_data,
  output logic [3:0]                  pattern_corr_count,
  output logic [3:0]                  pattern_erase_count,
  output logic                        pattern_uncorr,
  output logic                        lane_busy,
  output logic                        rx_stopped,
  input  logic [7:0]                  ring_in_data,
  input  logic                        ring_in_frame,
  output logic [7:0]                  ring_out_data,
  output logic                        ring_out_frame,
  input  logic                        scan_en,
  input  logic [LANE_SCAN_CHAINS-1:0] scan_in,
  output logic [LANE_SCAN_CHAINS-1:0] scan_out
);

  // Resets
  logic core_rst_n;
  logic rx_rst_n;
  logic ring_rst_n;
  logic rx_in_core_rst_n;
  logic core_in_rx_rst_n;
  logic core_in_ring_rst_n;
  logic ring_in_rx_rst_n;
  logic front_rst_n;
  logic fifo_read_rst_n;

  // Front end
  logic        clk_rx_gated;
  logic        datapath_enable;
  logic        codeword_start;
  logic        word_accept;
  logic        write_valid;
  logic        write_mark;
  logic [79:0] write_data;
  logic [7:0]  write_erase;
  logic        low_power_seen;
  logic [3:0]  rx_erase_limit;
  logic        rx_precode_bypass;

  // FIFO read side and word stream
  logic        read_valid;
  logic        read_mark;
  logic [7:0]  read_erase;
  logic [79:0] read_data;
  logic        read_pending;
  logic        stream_valid;
  logic        stream_first;
  logic        stream_last;
  logic [5:0]  stream_index;
  logic [79:0] stream_data;
  logic [7:0]  stream_erase;
  logic        drop_event;
  logic        counter_pending;
  logic        lane_active;

  // Decode stages
  logic         clk_syndrome;
  logic         clk_erasure;
  logic         clk_solver;
  logic         clk_errata;
  logic         clk_chien;
  logic         syndrome_enable;
  logic         erasure_enable;
  logic         solver_enable;
  logic         errata_enable;
  logic         chien_enable;
  logic         syn_valid;
  logic         syn_ready;
  logic [149:0] syn_data;
  logic         syn_overrun;
  logic         era_valid;
  logic         era_ready;
  logic [149:0] era_t;
  logic [159:0] era_lambda;
  logic [3:0]   era_count;
  logic         sol_valid;
  logic         sol_ready;
  logic [79:0]  sol_sigma;
  logic [3:0]   sol_length;
  logic [159:0] sol_lambda;
  logic [149:0] sol_t;
  logic [3:0]   sol_count;
  logic         sol_fail;
  logic         err_valid;
  logic         err_ready;
  logic [159:0] err_psi;
  logic [149:0] err_omega;
  logic [3:0]   err_count;
  logic [3:0]   err_length;
  logic         err_fail;

  // Reset synchronizers

  reset_sync u_reset_core (
    .clk        (clk_core),
    .async_rst_n(rst_core_n),
    .sync_rst_n (core_rst_n)
  );

  reset_sync u_reset_rx (
    .clk        (clk_rx),
    .async_rst_n(rst_rx_n),
    .sync_rst_n (rx_rst_n)
  );

  // Release the ring resets from a falling-edge stage, as the ring reads no rising-edge register
  reset_sync_fall u_reset_ring (
    .clk        (clk_ring),
    .async_rst_n(rst_ring_n),
    .sync_rst_n (ring_rst_n)
  );

  // Flush the FIFO read side on an rx reset
  reset_sync u_reset_rx_core (
    .clk        (clk_core),
    .async_rst_n(rst_rx_n),
    .sync_rst_n (rx_in_core_rst_n)
  );

  // Hold the front end and FIFO write side during a core reset
  reset_sync u_reset_core_rx (
    .clk        (clk_rx),
    .async_rst_n(rst_core_n),
    .sync_rst_n (core_in_rx_rst_n)
  );

  // Zero the counters while their clk_core side is in reset
  reset_sync_fall u_reset_core_ring (
    .clk        (clk_ring),
    .async_rst_n(rst_core_n),
    .sync_rst_n (core_in_ring_rst_n)
  );

  // Return the clk_rx copy of CONTROL to its reset value with the ring
  reset_sync u_reset_ring_rx (
    .clk        (clk_rx),
    .async_rst_n(rst_ring_n),
    .sync_rst_n (ring_in_rx_rst_n)
  );

  assign front_rst_n = rx_rst_n && core_in_rx_rst_n;
  assign fifo_read_rst_n = core_rst_n && rx_in_core_rst_n;

  // Receive front end

  // Keep the datapath clock running in reset so that its registers clear
  clock_gate u_gate_rx (
    .clk        (clk_rx),
    .enable     (datapath_enable || !front_rst_n),
    .test_enable(scan_en),
    .gated_clk  (clk_rx_gated)
  );

  lane_rx_precode u_precode (
    .clk            (clk_rx),
    .clk_gated      (clk_rx_gated),
    .rst_n          (front_rst_n),
    .rx_data        (rx_data),
    .rx_mark        (rx_mark),
    .low_power      (low_power),
    .rx_enable      (rx_enable),
    .control_bypass (rx_precode_bypass),
    .datapath_enable(datapath_enable),
    .codeword_start (codeword_start),
    .word_accept    (word_accept),
    .write_valid    (write_valid),
    .write_mark     (write_mark),
    .write_data     (write_data),
    .rx_stopped     (rx_stopped),
    .low_power_seen (low_power_seen)
  );

  lane_rx_erasure u_erasure_mark (
    .clk           (clk_rx),
    .clk_gated     (clk_rx_gated),
    .rst_n         (front_rst_n),
    .rx_rel        (rx_rel),
    .codeword_start(codeword_start),
    .word_accept   (word_accept),
    .control_limit (rx_erase_limit),
    .write_erase   (write_erase)
  );

  lane_cdc_fifo u_fifo (
    .write_clk   (clk_rx),
    .write_rst_n (front_rst_n),
    .write_valid (write_valid),
    .write_mark  (write_mark),
    .write_erase (write_erase),
    .write_data  (write_data),
    .read_clk    (clk_core),
    .read_rst_n  (fifo_read_rst_n),
    .read_valid  (read_valid),
    .read_mark   (read_mark),
    .read_erase  (read_erase),
    .read_data   (read_data),
    .read_pending(read_pending)
  );

  // Word stream and lane activity

  lane_sequencer #(
    .STAGE_SIGNALS(10)
  ) u_sequencer (
    .clk            (clk_core),
    .rst_n          (core_rst_n),
    .flush          (!rx_in_core_rst_n),
    .read_valid     (read_valid),
    .read_mark      (read_mark),
    .read_erase     (read_erase),
    .read_data      (read_data),
    .read_pending   (read_pending),
    .stage_busy     ({syndrome_enable, erasure_enable, solver_enable, errata_enable, chien_enable,
                      syn_valid, era_valid, sol_valid, err_valid, pattern_valid}),
    .counter_pending(counter_pending),
    .word_valid     (stream_valid),
    .word_first     (stream_first),
    .word_last      (stream_last),
    .word_index     (stream_index),
    .word_data      (stream_data),
    .word_erase     (stream_erase),
    .buffer_valid   (word_valid),
    .buffer_first   (word_first),
    .buffer_data    (word_data),
    .drop_event     (drop_event),
    .lane_active    (lane_active)
  );

  // Drive the trunk gate request from one register and nothing after it
  always_ff @(posedge clk_core) begin
    if (!core_rst_n) begin
      lane_busy <= 1'b0;
    end else begin
      lane_busy <= lane_active;
    end
  end

  // Stage clock gates, open during reset so that the stages clear

  clock_gate u_gate_syndrome (
    .clk        (clk_core),
    .enable     (syndrome_enable || !core_rst_n),
    .test_enable(scan_en),
    .gated_clk  (clk_syndrome)
  );

  clock_gate u_gate_erasure (
    .clk        (clk_core),
    .enable     (erasure_enable || !core_rst_n),
    .test_enable(scan_en),
    .gated_clk  (clk_erasure)
  );

  clock_gate u_gate_solver (
    .clk        (clk_core),
    .enable     (solver_enable || !core_rst_n),
    .test_enable(scan_en),
    .gated_clk  (clk_solver)
  );

  clock_gate u_gate_errata (
    .clk        (clk_core),
    .enable     (errata_enable || !core_rst_n),
    .test_enable(scan_en),
    .gated_clk  (clk_errata)
  );

  clock_gate u_gate_chien (
    .clk        (clk_core),
    .enable     (chien_enable || !core_rst_n),
    .test_enable(scan_en),
    .gated_clk  (clk_chien)
  );

  // Decode stages

  lane_syndrome u_syndrome (
    .clk         (clk_syndrome),
    .rst_n       (core_rst_n),
    .clock_enable(syndrome_enable),
    .word_valid  (stream_valid),
    .word_first  (stream_first),
    .word_last   (stream_last),
    .word_data   (stream_data),
    .syn_valid   (syn_valid),
    .syn_ready   (syn_ready),
    .syn_data    (syn_data),
    .syn_overrun (syn_overrun)
  );

  // The syndrome result is taken on the cycle it is offered, so it is never overwritten
  always_ff @(posedge clk_core) begin
    if (core_rst_n) begin
      syndrome_never_overruns: assert (!syn_overrun);
    end
  end

  lane_erasure u_erasure (
    .clk         (clk_erasure),
    .rst_n       (core_rst_n),
    .clock_enable(erasure_enable),
    .word_valid  (stream_valid),
    .word_first  (stream_first),
    .word_last   (stream_last),
    .word_index  (stream_index),
    .word_erase  (stream_erase),
    .syn_valid   (syn_valid),
    .syn_ready   (syn_ready),
    .syn_data    (syn_data),
    .era_valid   (era_valid),
    .era_ready   (era_ready),
    .era_t       (era_t),
    .era_lambda  (era_lambda),
    .era_count   (era_count)
  );

  lane_solver #(
    .SOLVER_PE_COUNT(SOLVER_PE_COUNT)
  ) u_solver (
    .clk         (clk_solver),
    .rst_n       (core_rst_n),
    .clock_enable(solver_enable),
    .era_valid   (era_valid),
    .era_ready   (era_ready),
    .era_t       (era_t),
    .era_lambda  (era_lambda),
    .era_count   (era_count),
    .sol_valid   (sol_valid),
    .sol_ready   (sol_ready),
    .sol_sigma   (sol_sigma),
    .sol_length  (sol_length),
    .sol_lambda  (sol_lambda),
    .sol_t       (sol_t),
    .sol_count   (sol_count),
    .sol_fail    (sol_fail)
  );

  lane_errata u_errata (
    .clk         (clk_errata),
    .rst_n       (core_rst_n),
    .clock_enable(errata_enable),
    .sol_valid   (sol_valid),
    .sol_ready   (sol_ready),
    .sol_sigma   (sol_sigma),
    .sol_length  (sol_length),
    .sol_lambda  (sol_lambda),
    .sol_t       (sol_t),
    .sol_count   (sol_count),
    .sol_fail    (sol_fail),
    .err_valid   (err_valid),
    .err_ready   (err_ready),
    .err_psi     (err_psi),
    .err_omega   (err_omega),
    .err_count   (err_count),
    .err_length  (err_length),
    .err_fail    (err_fail)
  );

  lane_chien_forney u_chien_forney (
    .clk                (clk_chien),
    .rst_n              (core_rst_n),
    .clock_enable       (chien_enable),
    .err_valid          (err_valid),
    .err_ready          (err_ready),
    .err_psi            (err_psi),
    .err_omega          (err_omega),
    .err_count          (err_count),
    .err_length         (err_length),
    .err_fail           (err_fail),
    .pattern_valid      (pattern_valid),
    .pattern_first      (pattern_first),
    .pattern_last       (pattern_last),
    .pattern_data       (pattern_data),
    .pattern_corr_count (pattern_corr_count),
    .pattern_erase_count(pattern_erase_count),
    .pattern_uncorr     (pattern_uncorr)
  );

  // Register ring and counters

  lane_ring_node u_ring_node (
    .clk_ring           (clk_ring),
    .ring_rst_n         (ring_rst_n),
    .core_in_ring_rst_n (core_in_ring_rst_n),
    .ring_in_data       (ring_in_data),
    .ring_in_frame      (ring_in_frame),
    .ring_out_data      (ring_out_data),
    .ring_out_frame     (ring_out_frame),
    .clk_core           (clk_core),
    .core_rst_n         (core_rst_n),
    .pattern_valid      (pattern_valid),
    .pattern_last       (pattern_last),
    .pattern_corr_count (pattern_corr_count),
    .pattern_erase_count(pattern_erase_count),
    .pattern_uncorr     (pattern_uncorr),
    .drop_event         (drop_event),
    .counter_pending    (counter_pending),
    .clk_rx             (clk_rx),
    .ring_in_rx_rst_n   (ring_in_rx_rst_n),
    .rx_stopped         (rx_stopped),
    .low_power_seen     (low_power_seen),
    .rx_erase_limit     (rx_erase_limit),
    .rx_precode_bypass  (rx_precode_bypass)
  );

  // Scan chains are inserted after synthesis
  assign scan_out = '0;

endmodule
