// ----------------------------------------------------------------------
// gate_enable_reset.sv
// Gate enables with and without a registered reset term
// ----------------------------------------------------------------------

module gate_enable_reset (
  input  logic clk,
  input  logic rst_n,
  input  logic scan_en,
  input  logic busy,
  input  logic data_in,
  output logic [2:0] data_out
);

  logic sync_rst_n;
  logic gate_reset;
  logic synchronized_clk;
  logic pin_clk;
  logic registered_clk;

  reset_sync u_reset (
    .clk         (clk),
    .async_rst_n (rst_n),
    .sync_rst_n  (sync_rst_n)
  );

  always_ff @(posedge clk) begin
    gate_reset <= !sync_rst_n;
  end

  // Synchronizer output through logic, to be rejected
  clock_gate u_synchronized_gate (
    .clk         (clk),
    .enable      (!sync_rst_n || busy),
    .test_enable (scan_en),
    .gated_clk   (synchronized_clk)
  );

  // Reset pin through logic, to be rejected
  clock_gate u_pin_gate (
    .clk         (clk),
    .enable      (busy && rst_n),
    .test_enable (scan_en),
    .gated_clk   (pin_clk)
  );

  // Reset term from a register, to be accepted
  clock_gate u_registered_gate (
    .clk         (clk),
    .enable      (gate_reset || busy),
    .test_enable (scan_en),
    .gated_clk   (registered_clk)
  );

  always_ff @(posedge synchronized_clk) data_out[0] <= data_in;
  always_ff @(posedge pin_clk)          data_out[1] <= data_in;
  always_ff @(posedge registered_clk)   data_out[2] <= data_in;

endmodule
