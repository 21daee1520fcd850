// ----------------------------------------------------------------------
// lint_use_before_declare.sv
// Lint case: a net used before its declaration
// ----------------------------------------------------------------------

module lint_use_before_declare (
  input  logic clk,
  input  logic data_in,
  output logic data_out
);

  assign data_out = early_q;

  logic early_q;

  always_ff @(posedge clk) begin
    early_q <= data_in;
  end

endmodule
