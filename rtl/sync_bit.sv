// ----------------------------------------------------------------------
// sync_bit.sv
// Two-stage synchronizer for one bit
// ----------------------------------------------------------------------

module sync_bit (
  input  logic clk,
  input  logic async_in,
  output logic sync_out
);

  // No reset, so that only the foreign signal reaches the first stage
  (* keep *) logic stage_1;
  (* keep *) logic stage_2;

  always_ff @(posedge clk) begin
    stage_1 <= async_in;
    stage_2 <= stage_1;
  end

  assign sync_out = stage_2;

endmodule
