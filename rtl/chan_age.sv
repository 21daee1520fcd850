// ----------------------------------------------------------------------
// chan_age.sv
// Cycles since a command, saturating, kept as a time stamp
// ----------------------------------------------------------------------

module chan_age #(
  parameter int WIDTH = 12
) (
  input  logic           clk,
  input  logic           rst_n,
  input  logic [WIDTH:0] now,
  input  logic [WIDTH:0] mark,
  input  logic           load,
  input  logic           restart,
  output logic [WIDTH:0] coming
);

  // The stamp takes `mark`, the free count `now` (chan_free_count) as it
  // stood in the cycle of the command, when `load` is set: in that cycle,
  // or in the next, where `mark` is then the count of the cycle before.
  // The difference from `now` is the age of the next cycle. It has one bit
  // more than the age: a value in its upper half stands for the largest
  // age, which meets every wait, so a command long past is never seen as
  // recent again. Before the difference leaves the upper half, at three
  // quarters of its range, the stamp is moved to half the range behind
  // `mark`, which keeps it there. The stamp's flip-flops therefore take the
  // clock only at a command, once in 2,048 cycles of a long past command,
  // and in and just after reset.
  logic [WIDTH:0] stamp;
  logic           renew;

  assign coming = now - stamp;
  assign renew  = coming[WIDTH] & coming[WIDTH-1];

  // After a reset `now` holds its largest value, so the stamp that the
  // reset leaves, with its upper bit clear, gives an upper-half difference
  // whatever its other bits hold. The reset reaches the upper bit alone,
  // so the enable of the other bits stays free of it. `restart`, the reset
  // of the cycle before from a register, loads the other bits too, as a
  // renewal, so that a simulation that starts them unknown knows them once
  // the reset has lasted two cycles.
  always_ff @(posedge clk) begin
    if (load || renew || restart)
      stamp[WIDTH-1:0] <= mark[WIDTH-1:0];
  end

  always_ff @(posedge clk) begin
    if (!rst_n)
      stamp[WIDTH] <= 1'b0;
    else if (load || renew || restart)
      stamp[WIDTH] <= load ~^ mark[WIDTH];
  end

endmodule
