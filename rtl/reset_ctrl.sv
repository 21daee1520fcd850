// ----------------------------------------------------------------------
// reset_ctrl.sv
// Reset synchronizers and cross-domain reset status
// ----------------------------------------------------------------------

module reset_ctrl (
  input  logic mc_clk,             // scheduler clock
  input  logic noc_clk,            // mesh clock
  input  logic mc_rst_n,           // pin, asynchronous
  input  logic noc_rst_n,          // pin, asynchronous
  output logic mc_rst_sync_n,      // mc_clk domain reset
  output logic noc_rst_sync_n,     // noc_clk domain reset
  output logic mc_reset_seen_n,    // noc_clk domain: 0 while mc_rst_n is asserted
  output logic noc_reset_seen_n    // mc_clk domain: 0 while noc_rst_n is asserted
);

  // ---------------------------------------------------------------------
  // Own domain
  // ---------------------------------------------------------------------
  reset_sync u_mc_reset (
    .clk         (mc_clk),
    .async_rst_n (mc_rst_n),
    .sync_rst_n  (mc_rst_sync_n)
  );

  reset_sync u_noc_reset (
    .clk         (noc_clk),
    .async_rst_n (noc_rst_n),
    .sync_rst_n  (noc_rst_sync_n)
  );

  // ---------------------------------------------------------------------
  // Other domain status
  // ---------------------------------------------------------------------
  // Assertion reaches the other domain at once, ahead of any register that
  // the reset clears, and release follows two edges of that domain.
  reset_sync u_mc_reset_seen (
    .clk         (noc_clk),
    .async_rst_n (mc_rst_n),
    .sync_rst_n  (mc_reset_seen_n)
  );

  reset_sync u_noc_reset_seen (
    .clk         (mc_clk),
    .async_rst_n (noc_rst_n),
    .sync_rst_n  (noc_reset_seen_n)
  );

endmodule
