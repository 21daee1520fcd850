// ----------------------------------------------------------------------
// chan_age.sv
// Cycles since a command, saturating, kept as a time stamp
// ----------------------------------------------------------------------

module chan_age #(
  parameter int WIDTH = 12
) (
  input  logic             clk,
  input  logic             rst_n,
  input  logic [WIDTH:0]   now,
  input  logic             clear,
  output logic [WIDTH-1:0] coming
);

  // The stamp holds the free count `now` as it stood at the command, one
  // bit wider than the age, and is loaded only then, so its flip-flops take
  // no clock between commands. `now` counts up by one in every cycle, and
  // the difference is the age of the next cycle.
  logic [WIDTH:0] stamp;
  logic [WIDTH:0] since;
  logic           stale;

  assign since = now - stamp;

  // The age stops at its largest value, which meets every wait, so a
  // command long past is never seen as recent again. The difference
  // reaches the upper half of its range at one more than that value, and
  // the stale flag then holds the age there before the difference wraps.
  assign coming = (stale | since[WIDTH]) ? '1 : since[WIDTH-1:0];

  always_ff @(posedge clk) begin
    if (clear)
      stamp <= now;
  end

  always_ff @(posedge clk) begin
    if (!rst_n)
      stale <= 1'b1;
    else if (clear)
      stale <= 1'b0;
    else if (since[WIDTH])
      stale <= 1'b1;
  end

endmodule
