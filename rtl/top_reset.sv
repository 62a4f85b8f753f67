// Top reset synchronizers

module top_reset (
  input  logic       clk_core,
  input  logic [3:0] region_clk,
  input  logic       clk_ring,
  input  logic       rst_core_n,
  input  logic       rst_ring_n,
  output logic       core_sync_rst_n,
  output logic [3:0] region_sync_rst_n,
  output logic       ring_sync_rst_n,
  output logic       core_rst_in_ring_n
);

  // Ungated core logic
  reset_sync u_core_sync (
    .clk        (clk_core),
    .async_rst_n(rst_core_n),
    .sync_rst_n (core_sync_rst_n)
  );

  // SRAM regions, released on their own gated clocks
  reset_sync u_region_sync0 (
    .clk        (region_clk[0]),
    .async_rst_n(rst_core_n),
    .sync_rst_n (region_sync_rst_n[0])
  );

  reset_sync u_region_sync1 (
    .clk        (region_clk[1]),
    .async_rst_n(rst_core_n),
    .sync_rst_n (region_sync_rst_n[1])
  );

  reset_sync u_region_sync2 (
    .clk        (region_clk[2]),
    .async_rst_n(rst_core_n),
    .sync_rst_n (region_sync_rst_n[2])
  );

  reset_sync u_region_sync3 (
    .clk        (region_clk[3]),
    .async_rst_n(rst_core_n),
    .sync_rst_n (region_sync_rst_n[3])
  );

  // Ring logic, released from a falling-edge stage, as the ring reads no rising-edge register
  reset_sync_fall u_ring_sync (
    .clk        (clk_ring),
    .async_rst_n(rst_ring_n),
    .sync_rst_n (ring_sync_rst_n)
  );

  // Core reset as seen by the overflow counters' ring side
  reset_sync_fall u_core_ring_sync (
    .clk        (clk_ring),
    .async_rst_n(rst_core_n),
    .sync_rst_n (core_rst_in_ring_n)
  );

endmodule
