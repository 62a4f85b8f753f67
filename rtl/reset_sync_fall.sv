// Reset synchronizer with a falling-edge output

module reset_sync_fall (
  input  logic clk,
  input  logic async_rst_n,
  output logic sync_rst_n
);

  logic rst_meta_n;
  logic rise_rst_n;

  // Assert at once, release on the second clock edge
  always_ff @(posedge clk or negedge async_rst_n) begin
    if (!async_rst_n) begin
      rst_meta_n <= 1'b0;
      rise_rst_n <= 1'b0;
    end else begin
      rst_meta_n <= 1'b1;
      rise_rst_n <= rst_meta_n;
    end
  end

  // Copy the released reset on the falling edge. The rising-edge registers that it clears see
  // the same value at their next edge as they would from the rising-edge stage.
  always_ff @(negedge clk) begin
    sync_rst_n <= rise_rst_n;
  end

endmodule
