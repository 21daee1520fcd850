// ----------------------------------------------------------------------
// sync_bus.sv
// Bank of two-stage synchronizers for a Gray-coded bus
// ----------------------------------------------------------------------

module sync_bus #(
  parameter int WIDTH = 1
) (
  input  logic             clk,
  input  logic [WIDTH-1:0] async_in,
  output logic [WIDTH-1:0] sync_out
);

  // Bits are sampled independently, so the source must change at most one
  // bit per destination cycle (Gray code) to arrive as a value it held.
  for (genvar i = 0; i < WIDTH; i++) begin : g_bit
    sync_bit u_sync (
      .clk      (clk),
      .async_in (async_in[i]),
      .sync_out (sync_out[i])
    );
  end

endmodule
