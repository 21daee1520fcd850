// ----------------------------------------------------------------------
// chan_free_count.sv
// Count of cycles that the rule stamps of one pseudo-channel read
// ----------------------------------------------------------------------

module chan_free_count #(
  parameter int WIDTH = 13
) (
  input  logic             clk,
  input  logic             rst_n,
  output logic [WIDTH-1:0] now,
  output logic [WIDTH-1:0] was,
  output logic             restart
);

  // The one count of the pseudo-channel that advances in every cycle. It
  // holds its largest value in reset, which the stamps of chan_age take as
  // a command long past. `was` is its value in the cycle before, which a
  // stamp loaded one cycle after its command takes. Out of reset it starts
  // equal to `now`, which moves a long past stamp one cycle further back at
  // most.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      now <= '1;
      was <= '1;
    end else begin
      now <= now + 1'b1;
      was <= now;
    end
  end

  // The reset of the cycle before, from a register, so that the enables
  // of the stamps' clock gates take no reset through logic
  always_ff @(posedge clk)
    restart <= !rst_n;

endmodule
