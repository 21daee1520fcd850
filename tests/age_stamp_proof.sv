// ----------------------------------------------------------------------
// age_stamp_proof.sv
// Proof that a rule's time stamp reads as the saturating count of cycles
// since its command
// ----------------------------------------------------------------------
// The reference is the rule count that takes a clock in every cycle: it
// clears at the rule's command, adds one in every other cycle and stops at
// its largest value. The stamp under proof must give the same next age in
// every cycle after the first reset, for any pattern of commands and
// resets. The two assertions on the stamp's state make the proof close in
// one induction step.

module age_stamp_proof #(
  parameter int WIDTH = 12
) (
  input logic clk,
  input logic rst_n,
  input logic clear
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

  // Free count, as the bank state keeps it
  logic [WIDTH:0] now;

  always_ff @(posedge clk) begin
    if (!rst_n)
      now <= '0;
    else
      now <= now + 1'b1;
  end

  logic [WIDTH-1:0] coming;

  chan_age #(
    .WIDTH (WIDTH)
  ) dut (
    .clk    (clk),
    .rst_n  (rst_n),
    .now    (now),
    .clear  (clear),
    .coming (coming)
  );

  // The first cycle is a reset
  logic started = 1'b0;

  always_ff @(posedge clk)
    started <= 1'b1;

  always_comb begin
    if (!started)
      assume (!rst_n);
    if (started) begin
      assert (coming == coming_ref);
      if (dut.stale)
        assert (age_ref == '1);
      else
        assert (dut.since == {1'b0, age_ref} + 1'b1);
    end
  end

endmodule
