// ----------------------------------------------------------------------
// chan_timer.sv
// Down counter keeping the longest of several waits
// ----------------------------------------------------------------------

module chan_timer #(
  parameter int WIDTH   = 12,
  parameter int SOURCES = 1,
  parameter bit HOLD    = 1'b1,
  parameter bit RESTART = 1'b1
) (
  input  logic               clk,
  input  logic               rst_n,
  input  logic [SOURCES-1:0] start,
  input  logic [WIDTH-1:0]   reload [SOURCES],
  input  logic               update,
  input  logic [WIDTH-1:0]   ceiling,
  output logic               done,
  output logic               ending
);

  logic [WIDTH-1:0]   count;
  logic [WIDTH-1:0]   remaining;
  logic [WIDTH-1:0]   count_next;
  logic [SOURCES-1:0] longer;
  logic               done_next;
  logic               restart;
  logic               hold;

  // ---------------------------------------------------------------------
  // Remaining wait after this cycle
  // ---------------------------------------------------------------------
  // A new parameter value turns the wait into the longest wait the timer
  // can have, finished or not, because the command that started it may be
  // closer than the new value allows. Without RESTART only a running wait
  // takes it. The ending flag is registered by its reader, so it falls
  // with the restart as well.
  assign restart   = update & (RESTART | ~done);
  assign remaining = done ? '0 : count - 1'b1;
  assign ending    = restart ? (ceiling == '0) : (done | (count == WIDTH'(1)));

  // Compared with the count itself to keep the decrement out of the way
  always_comb begin
    for (int k = 0; k < SOURCES; k++)
      longer[k] = done ? (reload[k] != '0) : (reload[k] >= count);
  end

  // ---------------------------------------------------------------------
  // Next count
  // ---------------------------------------------------------------------
  // At most one source starts in a cycle, and a wait can only grow
  always_comb begin
    count_next = remaining;
    done_next  = ending & ~|(start & longer);
    if (restart) begin
      count_next = ceiling;
      done_next  = (ceiling == '0);
    end else begin
      for (int k = 0; k < SOURCES; k++)
        if (start[k] && longer[k])
          count_next = reload[k];
    end
  end

  // A finished timer holds its count, which nothing reads until a start
  // or a restart loads it again, so the count can sit behind a clock gate.
  assign hold = HOLD & done & ~|start & ~restart;

  always_ff @(posedge clk) begin
    if (!hold)
      count <= count_next;
    if (!rst_n)
      done <= 1'b1;
    else
      done <= done_next;
  end

endmodule
