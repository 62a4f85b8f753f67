// Event counter read across clock domains

module gray_event_counter #(
  parameter int WIDTH = 16
) (
  input  logic             src_clk,
  input  logic             src_rst_n,
  input  logic             src_event,
  input  logic             dst_clk,
  input  logic             dst_rst_n,
  input  logic             dst_src_in_reset,
  input  logic             dst_clear,
  output logic [WIDTH-1:0] dst_count
);

  localparam int LOW_BITS = WIDTH / 2;

  logic [WIDTH-1:0] src_binary;
  logic [WIDTH-1:0] src_binary_next;
  logic             src_low_full;
  logic             src_low_full_next;
  logic [WIDTH-1:0] src_gray;
  logic [WIDTH-1:0] dst_gray;
  logic [WIDTH-1:0] dst_binary;
  logic [WIDTH-1:0] dst_base;
  logic [WIDTH-1:0] dst_base_fall;

  // Count events in the source domain, one at most a cycle.
  // The carry into the upper half comes from a register that marks a full lower half, so that
  // neither half's increment spans the whole width.
  assign src_low_full_next = src_event ? (src_binary[LOW_BITS-1:0] == {{(LOW_BITS - 1){1'b1}}, 1'b0})
                                       : src_low_full;
  assign src_binary_next[LOW_BITS-1:0] = src_binary[LOW_BITS-1:0] + LOW_BITS'(src_event);
  assign src_binary_next[WIDTH-1:LOW_BITS] = src_binary[WIDTH-1:LOW_BITS] + (WIDTH - LOW_BITS)'(src_event && src_low_full);

  always_ff @(posedge src_clk) begin
    if (!src_rst_n) begin
      src_binary <= '0;
      src_low_full <= 1'b0;
      src_gray <= '0;
    end else begin
      src_binary <= src_binary_next;
      src_low_full <= src_low_full_next;
      src_gray <= src_binary_next ^ (src_binary_next >> 1);
    end
  end

  // Synchronize the Gray count, one bit changing at a time
  sync_2ff_fall #(.WIDTH(WIDTH)) u_sync (
    .clk     (dst_clk),
    .async_in(src_gray),
    .sync_out(dst_gray)
  );

  // Convert back to binary
  always_comb begin
    dst_binary[WIDTH-1] = dst_gray[WIDTH-1];
    for (int i = WIDTH - 2; i >= 0; i--) begin
      dst_binary[i] = dst_binary[i+1] ^ dst_gray[i];
    end
  end

  // Clear by moving the base to the synchronized count.
  // The destination clock carries 300 ps of hold uncertainty, so the base register reads only
  // falling-edge registers: the count, and its own copy in place of a hold loop. dst_rst_n,
  // dst_src_in_reset and dst_clear must come from falling-edge registers or ports too.
  always_ff @(posedge dst_clk) begin
    if (dst_src_in_reset) begin
      dst_base <= '0;
    end else if (!dst_rst_n || dst_clear) begin
      dst_base <= dst_binary;
    end else begin
      dst_base <= dst_base_fall;
    end
  end

  always_ff @(negedge dst_clk) begin
    dst_base_fall <= dst_base;
  end

  assign dst_count = dst_binary - dst_base_fall;

endmodule
