// Two-flop synchronizer with a falling-edge output

module sync_2ff_fall #(
  parameter int WIDTH = 1
) (
  input  logic             clk,
  input  logic [WIDTH-1:0] async_in,
  output logic [WIDTH-1:0] sync_out
);

  logic [WIDTH-1:0] sync_meta;

  // Leave both stages without reset so that nothing but the source drives the first stage
  always_ff @(posedge clk) begin
    sync_meta <= async_in;
  end

  // Resolve for half a period, so that the rising-edge logic behind it reads a falling-edge
  // register and its hold check is half a period away
  always_ff @(negedge clk) begin
    sync_out <= sync_meta;
  end

endmodule
