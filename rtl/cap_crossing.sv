// ----------------------------------------------------------------------
// cap_crossing.sv
// Channel caps to noc_clk by request and acknowledge
// ----------------------------------------------------------------------

module cap_crossing
  import mcs_pkg::*;
(
  // mc_clk side
  input  logic                              mc_clk,
  input  logic                              mc_rst_n,
  input  logic                              noc_reset_seen_n,
  input  logic [NUM_CHANNELS*CAP_WIDTH-1:0] caps,
  input  logic                              caps_write,

  // noc_clk side
  input  logic                              noc_clk,
  input  logic                              noc_rst_n,
  input  logic                              scan_en,
  output logic [NUM_CHANNELS*CAP_WIDTH-1:0] cap_value,
  output logic                              caps_valid,
  output logic                              caps_acknowledge
);

  logic [NUM_CHANNELS*CAP_WIDTH-1:0] send_caps;
  logic                              request;
  logic                              request_sync;
  logic                              acknowledge;
  logic                              acknowledge_sync;
  logic                              ask;
  logic                              ask_sync;

  // ---------------------------------------------------------------------
  // mc_clk side
  // ---------------------------------------------------------------------
  // A send is due after this side's reset, after every cap write, and
  // while the noc_clk side is in reset or still has no caps.
  logic       dirty;
  logic       start;
  logic [1:0] settle;

  sync_bit u_ack_sync (
    .clk      (mc_clk),
    .async_in (acknowledge),
    .sync_out (acknowledge_sync)
  );

  sync_bit u_ask_sync (
    .clk      (mc_clk),
    .async_in (ask),
    .sync_out (ask_sync)
  );

  // A reset here can drop the request before the other side has answered,
  // and that side may still capture for up to three of its cycles. The held
  // copy therefore has no reset, and changes only after the request has
  // been low for three cycles of this clock with no acknowledge.
  assign start = dirty && !request && !acknowledge_sync && settle == 2'd3;

  always_ff @(posedge mc_clk) begin
    if (start)
      send_caps <= caps;
  end

  always_ff @(posedge mc_clk) begin
    if (!mc_rst_n) begin
      dirty   <= 1'b1;
      request <= 1'b0;
      settle  <= '0;
    end else begin
      if (request)
        settle <= '0;
      else if (settle != 2'd3)
        settle <= settle + 2'd1;
      dirty <= (dirty && !start) || caps_write || ask_sync || !noc_reset_seen_n;
      if (start)
        request <= 1'b1;
      else if (acknowledge_sync)
        request <= 1'b0;
    end
  end

  // ---------------------------------------------------------------------
  // noc_clk side
  // ---------------------------------------------------------------------
  sync_bit u_request_sync (
    .clk      (noc_clk),
    .async_in (request),
    .sync_out (request_sync)
  );

  // The capture registers change only while the request or its
  // acknowledge is high, so they run on a gate that opens for these and
  // for reset
  // The reset reaches the enable through a register, since it is
  // asserted asynchronously. The gate opens from the second edge of a
  // reset, while the synchronized reset is still low.
  logic capture_clk;
  logic capture_reset;

  always_ff @(posedge noc_clk) begin
    capture_reset <= !noc_rst_n;
  end

  clock_gate u_capture_gate (
    .clk         (noc_clk),
    .enable      (capture_reset || request_sync || acknowledge),
    .test_enable (scan_en),
    .gated_clk   (capture_clk)
  );

  always_ff @(posedge capture_clk) begin
    if (!noc_rst_n) begin
      acknowledge <= 1'b0;
      caps_valid  <= 1'b0;
      cap_value   <= {NUM_CHANNELS{DEF_CAP}};
    end else begin
      acknowledge <= request_sync;
      if (request_sync && !acknowledge) begin
        caps_valid <= 1'b1;
        cap_value  <= send_caps;
      end
    end
  end

  assign ask = !caps_valid;

  // The slices' gated copies take the caps while this is high, which lasts
  // from the load until the request has fallen on both sides.
  assign caps_acknowledge = acknowledge;

endmodule
