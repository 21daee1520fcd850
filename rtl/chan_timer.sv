// ----------------------------------------------------------------------
// chan_timer.sv
// Down counter of one wait with a changing value
// ----------------------------------------------------------------------

module chan_timer #(
  parameter int WIDTH = 12
) (
  input  logic             clk,
  input  logic             rst_n,
  input  logic             start,
  input  logic [WIDTH-1:0] load,
  input  logic [WIDTH:0]   change,
  output logic             done
);

  logic [WIDTH-1:0]        count;
  logic [WIDTH-1:0]        count_next;
  logic signed [WIDTH+1:0] moved;
  logic                    done_next;

  // ---------------------------------------------------------------------
  // Next count
  // ---------------------------------------------------------------------
  // A running wait takes a change of its value (signed, new minus old) as
  // if it had started with the new value. A finished wait keeps its end.
  assign moved = $signed({2'b00, count}) - 1 + $signed({change[WIDTH], change});

  always_comb begin
    count_next = count;
    done_next  = done;
    if (start) begin
      count_next = load;
      done_next  = (load == '0);
    end else if (!done) begin
      if (moved <= 0) begin
        count_next = '0;
        done_next  = 1'b1;
      end else if (moved > $signed({2'b00, {WIDTH{1'b1}}})) begin
        count_next = '1;
      end else begin
        count_next = moved[WIDTH-1:0];
      end
    end
  end

  // A finished timer holds its count, which nothing reads until a start
  // loads it again
  always_ff @(posedge clk) begin
    if (start || !done)
      count <= count_next;
    if (!rst_n)
      done <= 1'b1;
    else
      done <= done_next;
  end

endmodule
