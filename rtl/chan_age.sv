// ----------------------------------------------------------------------
// chan_age.sv
// Cycles since a command, saturating
// ----------------------------------------------------------------------

module chan_age #(
  parameter int WIDTH = 12
) (
  input  logic             clk,
  input  logic             rst_n,
  input  logic             clear,
  output logic [WIDTH-1:0] coming
);

  logic [WIDTH-1:0] age;

  // The count stops at its largest value, which meets every wait, so a
  // command long past is never seen as recent again
  assign coming = age + WIDTH'(~&age);

  always_ff @(posedge clk) begin
    if (!rst_n)
      age <= '1;
    else if (clear)
      age <= '0;
    else
      age <= coming;
  end

endmodule
