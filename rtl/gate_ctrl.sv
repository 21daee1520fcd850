// ----------------------------------------------------------------------
// gate_ctrl.sv
// Wake logic and clock gate of one region
// ----------------------------------------------------------------------

module gate_ctrl (
  input  logic        mc_clk,
  input  logic        rst_n,
  input  logic        scan_en,
  input  logic        reset_active,

  // Wake sources
  input  logic [1:0]  ring_nonempty,
  input  logic [1:0]  retry_busy,
  input  logic        output_busy,
  input  logic        wake_busy,
  input  logic        wake_refresh,
  input  logic        cfg_wake,
  input  logic [11:0] wake_hold,

  output logic        gclk,
  output logic        region_open
);

  logic        awake;
  logic [11:0] hold_count;
  logic [11:0] hold_length;
  logic        enable;

  // The slice's reset wakes the region at the first edge, so gated registers
  // see their reset while the local reset register still lags a cycle.
  assign awake       = reset_active || |ring_nonempty || |retry_busy || output_busy || wake_busy || wake_refresh || cfg_wake;
  assign hold_length = (wake_hold == '0) ? 12'd1 : wake_hold;

  // ---------------------------------------------------------------------
  // Enable register
  // ---------------------------------------------------------------------
  // Clocked from the balanced tree like every other register, and wired to
  // the gate through one OR gate, so the early gate has the cycle for it.
  always_ff @(posedge mc_clk) begin
    if (!rst_n) begin
      enable     <= 1'b1;
      hold_count <= hold_length;
    end else if (awake) begin
      enable     <= 1'b1;
      hold_count <= hold_length;
    end else if (hold_count != '0) begin
      enable     <= 1'b1;
      hold_count <= hold_count - 12'd1;
    end else begin
      enable     <= 1'b0;
    end
  end

  assign region_open = enable;

  // ---------------------------------------------------------------------
  // Clock gate
  // ---------------------------------------------------------------------
  // The partition can launch a command on the edge at which the enable
  // register falls, and its busy flag rises on that edge. The flag opens
  // the gate for the next edge, so the slice's output registers take the
  // command in the cycle after its launch, as they do while awake.
  clock_gate u_gate (
    .clk         (mc_clk),
    .enable      (enable || wake_busy),
    .test_enable (scan_en),
    .gated_clk   (gclk)
  );

endmodule
