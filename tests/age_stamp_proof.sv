// ----------------------------------------------------------------------
// age_stamp_proof.sv
// Proof that a rule's time stamp reads as the saturating count of cycles
// since its command
// ----------------------------------------------------------------------
// The reference is the rule count that takes a clock in every cycle: it
// clears at the rule's command, adds one in every other cycle and stops at
// its largest value. Two stamps are under proof, read against the free
// count of their pseudo-channel as the bank state reads them: one loaded
// in the cycle of the command, and one loaded in the next cycle from the
// count of the cycle before, which reads the age of that next cycle as
// one. Each must meet every wait exactly as the reference does in every
// cycle after the first reset, for any pattern of commands and resets:
// its difference equals the reference's next value, or lies in the upper
// half of its range where the reference has stopped. The assertions on
// the differences make the proof close in one induction step.

module age_stamp_proof #(
  parameter int WIDTH = 12
) (
  input logic             clk,
  input logic             rst_n,
  input logic             clear,
  input logic [WIDTH-1:0] wait_cycles
);

  // Reference count
  logic [WIDTH-1:0] age_ref;
  logic [WIDTH-1:0] coming_ref;

  assign coming_ref = age_ref + WIDTH'(~&age_ref);

  always_ff @(posedge clk) begin
    if (!rst_n)
      age_ref <= '1;
    else if (clear)
      age_ref <= '0;
    else
      age_ref <= coming_ref;
  end

  // Free count and the command one cycle late, as the bank state keeps them
  logic [WIDTH:0] now;
  logic [WIDTH:0] was;
  logic           restart;
  logic           clear_late;

  chan_free_count #(
    .WIDTH (WIDTH + 1)
  ) u_free_count (
    .clk   (clk),
    .rst_n (rst_n),
    .now     (now),
    .was     (was),
    .restart (restart)
  );

  always_ff @(posedge clk) begin
    if (!rst_n)
      clear_late <= 1'b0;
    else
      clear_late <= clear;
  end

  // Stamps under proof
  logic [WIDTH:0] coming;
  logic [WIDTH:0] coming_late;

  chan_age #(
    .WIDTH (WIDTH)
  ) dut (
    .clk    (clk),
    .rst_n  (rst_n),
    .now    (now),
    .mark   (now),
    .load   (clear),
    .restart (restart),
    .coming (coming)
  );

  chan_age #(
    .WIDTH (WIDTH)
  ) dut_late (
    .clk    (clk),
    .rst_n  (rst_n),
    .now    (now),
    .mark   (was),
    .load   (clear_late),
    .restart (restart),
    .coming (coming_late)
  );

  // The first cycle is a reset
  logic started = 1'b0;

  always_ff @(posedge clk)
    started <= 1'b1;

  always_comb begin
    if (!started)
      assume (!rst_n);
    if (started) begin
      // What the bank state reads: any wait is met alike
      assert ((coming >= {1'b0, wait_cycles}) == (coming_ref >= wait_cycles));
      assert ((clear_late ? (wait_cycles <= WIDTH'(1)) : (coming_late >= {1'b0, wait_cycles}))
              == (coming_ref >= wait_cycles));
      if (&age_ref)
        assert (coming[WIDTH]);
      else
        assert (coming == {1'b0, age_ref} + 1'b1);
      assert (was == now - 1'b1 || was == now);
      if (clear_late)
        assert (was == now - 1'b1);
      else if (&age_ref)
        assert (coming_late[WIDTH]);
      else
        assert (coming_late == {1'b0, age_ref} + 1'b1);
    end
  end

endmodule
