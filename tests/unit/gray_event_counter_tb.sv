// Event counter testbench

module gray_event_counter_tb;

  logic        src_clk = 1'b0;
  logic        dst_clk = 1'b0;
  logic        src_rst_n = 1'b0;
  logic        dst_rst_n = 1'b0;
  logic        src_event = 1'b0;
  logic        dst_clear = 1'b0;
  logic [15:0] dst_count;
  int          events = 0;
  int          errors = 0;
  int          previous = 0;

  gray_event_counter #(.WIDTH(16)) dut (
    .src_clk         (src_clk),
    .src_rst_n       (src_rst_n),
    .src_event       (src_event),
    .dst_clk         (dst_clk),
    .dst_rst_n       (dst_rst_n),
    .dst_src_in_reset(1'b0),
    .dst_clear       (dst_clear),
    .dst_count       (dst_count)
  );

  always #444 src_clk = !src_clk;
  always #5000 dst_clk = !dst_clk;

  // Hold both resets across destination edges, which take the reset synchronously, then drive
  // events at random, several bursts long enough to carry into the upper half
  initial begin
    repeat (3) @(posedge dst_clk);
    @(posedge src_clk);
    src_rst_n <= 1'b1;
    dst_rst_n <= 1'b1;
    for (int cycle = 0; cycle < 200000; cycle++) begin
      @(posedge src_clk);
      src_event <= (cycle % 1000 < 700) ? 1'b1 : ($urandom_range(0, 3) == 0);
      if (src_event) begin
        events++;
      end
    end
    src_event <= 1'b0;
    @(posedge src_clk);
    if (src_event) begin
      events++;
    end
    repeat (40) @(posedge src_clk);
    if (int'(dst_count) != (events % 65536)) begin
      $display("gray_event_counter_tb: final count %0d, expected %0d", dst_count, events % 65536);
      errors++;
    end
    $display("gray_event_counter_tb: %0d events counted, %0d errors", events, errors);
    if (errors == 0) begin
      $display("UNIT PASS");
    end else begin
      $display("UNIT FAIL");
    end
    $finish;
  end

  // Check that the count seen in clk_ring never steps back and never runs ahead
  always @(posedge dst_clk) begin
    if (dst_rst_n && src_rst_n) begin
      if (int'(dst_count) < previous && !(previous > 60000 && dst_count < 5000)) begin
        $display("gray_event_counter_tb: count stepped back from %0d to %0d", previous, dst_count);
        errors++;
      end
      if (int'(dst_count) > (events % 65536) && (events % 65536) > 5000) begin
        $display("gray_event_counter_tb: count %0d ahead of %0d events", dst_count, events);
        errors++;
      end
      previous = dst_count;
    end
  end

endmodule
