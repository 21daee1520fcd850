// ----------------------------------------------------------------------
// mcs_slice.sv
// Top logic of one channel beside its partition
// ----------------------------------------------------------------------

module mcs_slice
  import mcs_pkg::*;
(
  // noc_clk side
  input  logic                                      noc_clk,
  input  logic                                      noc_rst_n,
  input  logic                                      mc_reset_seen_n,
  input  logic [PCS_PER_CHANNEL-1:0]                desc_valid,
  output logic [PCS_PER_CHANNEL-1:0]                desc_ready,
  input  logic [PCS_PER_CHANNEL*DESC_WIDTH-1:0]     desc_data,
  output logic [2*NUM_BANK_GROUPS-1:0]              credit_return,
  input  logic [CAP_WIDTH-1:0]                      cap_value,
  input  logic                                      caps_valid,
  input  logic                                      caps_acknowledge,

  // mc_clk side
  input  logic                                      mc_clk,
  input  logic                                      mc_rst_n,
  input  logic                                      noc_reset_seen_n,
  input  logic                                      scan_en,
  output logic                                      gclk,

  // Command pins
  output logic [1:0]                                cmd_row_valid,
  output logic [3:0]                                cmd_row_op,
  output logic [1:0]                                cmd_row_pc,
  output logic [2*BANK_WIDTH-1:0]                   cmd_row_bank,
  output logic [2*ROW_WIDTH-1:0]                    cmd_row_addr,
  output logic [1:0]                                cmd_col_valid,
  output logic [1:0]                                cmd_col_op,
  output logic [2*BANK_WIDTH-1:0]                   cmd_col_bank,
  output logic [2*COL_WIDTH-1:0]                    cmd_col_addr,
  output logic [2*TAG_WIDTH-1:0]                    cmd_col_tag,

  // Completion pins
  input  logic [PCS_PER_CHANNEL-1:0]                cpl_valid,
  input  logic [PCS_PER_CHANNEL-1:0]                cpl_parity_err,
  input  logic [PCS_PER_CHANNEL*TAG_WIDTH-1:0]      cpl_tag,

  // Partition window and parameters
  output logic [PCS_PER_CHANNEL-1:0]                win_valid,
  output logic [PCS_PER_CHANNEL-1:0]                win_replay,
  output logic [PCS_PER_CHANNEL-1:0]                win_op,
  output logic [PCS_PER_CHANNEL*BANK_WIDTH-1:0]     win_bank,
  output logic [PCS_PER_CHANNEL*ROW_WIDTH-1:0]      win_row,
  output logic [PCS_PER_CHANNEL*COL_WIDTH-1:0]      win_col,
  output logic [PCS_PER_CHANNEL*TAG_WIDTH-1:0]      win_tag,
  output logic [PCS_PER_CHANNEL-1:0]                win_hold,
  input  logic [PCS_PER_CHANNEL-1:0]                win_release,
  input  logic [PCS_PER_CHANNEL-1:0]                win_ready,
  output logic                                      cfg_valid,
  output logic [4:0]                                cfg_addr,
  output logic [CFG_DATA_WIDTH-1:0]                 cfg_data,

  // Partition commands and wake
  input  logic [1:0]                                chan_cmd_row_valid,
  input  logic [3:0]                                chan_cmd_row_op,
  input  logic [1:0]                                chan_cmd_row_pc,
  input  logic [2*BANK_WIDTH-1:0]                   chan_cmd_row_bank,
  input  logic [2*ROW_WIDTH-1:0]                    chan_cmd_row_addr,
  input  logic [1:0]                                chan_cmd_col_valid,
  input  logic [1:0]                                chan_cmd_col_op,
  input  logic [2*BANK_WIDTH-1:0]                   chan_cmd_col_bank,
  input  logic [2*COL_WIDTH-1:0]                    chan_cmd_col_addr,
  input  logic [2*TAG_WIDTH-1:0]                    chan_cmd_col_tag,
  input  logic                                      wake_busy,
  input  logic                                      wake_refresh,

  // Configuration unit
  output logic [PCS_PER_CHANNEL-1:0]                cfg_request,
  output logic [PCS_PER_CHANNEL*CFG_ADDR_WIDTH-1:0] cfg_request_addr,
  output logic [PCS_PER_CHANNEL*CFG_DATA_WIDTH-1:0] cfg_request_data,
  input  logic [PCS_PER_CHANNEL-1:0]                cfg_taken,
  input  logic                                      bcast_valid,
  input  logic [4:0]                                bcast_addr,
  input  logic [CFG_DATA_WIDTH-1:0]                 bcast_data,
  input  logic                                      cfg_wake,
  input  logic [CFG_DATA_WIDTH-1:0]                 wake_hold
);

  logic [PCS_PER_CHANNEL-1:0]            ring_nonempty;
  logic [PCS_PER_CHANNEL-1:0]            retry_busy;
  logic [PCS_PER_CHANNEL*4-1:0]          ring_release;
  logic [PCS_PER_CHANNEL-1:0]            read_pull;
  logic [PCS_PER_CHANNEL-1:0]            read_valid;
  logic [PCS_PER_CHANNEL*DESC_WIDTH-1:0] read_data;
  logic [PCS_PER_CHANNEL-1:0]            cpl_valid_q;
  logic [PCS_PER_CHANNEL-1:0]            cpl_parity_err_q;
  logic [PCS_PER_CHANNEL*TAG_WIDTH-1:0]  cpl_tag_q;
  logic [CAP_WIDTH-1:0]                  cap_value_q;
  logic                                  caps_valid_q;

  // ---------------------------------------------------------------------
  // noc_clk branch
  // ---------------------------------------------------------------------
  // The ring state, the credit return and the cap copy run on a branch that
  // stops while the ports and rings are idle. The synchronizers, the valid
  // and ready registers and the descriptor capture stay on noc_clk, so a
  // descriptor is taken at the first edge of its valid, ready falls at the
  // first edge of a reset, and a moving read pointer is seen.
  //
  // The registered term carries the reset, so no asynchronously asserted
  // reset reaches the gate enable, and keeps the branch running one edge
  // past every busy cycle, for the effects that show a cycle after the edge
  // that caused them.
  logic [PCS_PER_CHANNEL-1:0] ingress_busy;
  logic                       credit_busy;
  logic                       noc_busy;
  logic                       noc_busy_q;
  logic                       noc_gclk;

  assign noc_busy = |ingress_busy || credit_busy || caps_acknowledge;

  always_ff @(posedge noc_clk) begin
    noc_busy_q <= noc_busy || !noc_rst_n;
  end

  clock_gate u_noc_gate (
    .clk         (noc_clk),
    .enable      (noc_busy || noc_busy_q),
    .test_enable (scan_en),
    .gated_clk   (noc_gclk)
  );

  // ---------------------------------------------------------------------
  // Cap copy
  // ---------------------------------------------------------------------
  // The caps cross the die from the middle of the strip, so each slice
  // takes its own copy before the deep logic of the credit return.
  always_ff @(posedge noc_gclk) begin
    if (!noc_rst_n) begin
      caps_valid_q <= 1'b0;
      cap_value_q  <= DEF_CAP;
    end else begin
      caps_valid_q <= caps_valid;
      cap_value_q  <= cap_value;
    end
  end

  // ---------------------------------------------------------------------
  // Local reset
  // ---------------------------------------------------------------------
  // The gate control and the gate enables take the reset from a local
  // register, since the synchronized reset arrives from the middle of the
  // die and is asserted asynchronously.
  logic gate_rst_n;

  always_ff @(posedge mc_clk) begin
    gate_rst_n <= mc_rst_n;
  end

  // ---------------------------------------------------------------------
  // Wake copy
  // ---------------------------------------------------------------------
  // The wake and the hold length also cross the die, so they are taken
  // here before the hold counter. The hold length changes only on a
  // register write, so its copy is clocked only while it differs.
  logic                      cfg_wake_q;
  logic [CFG_DATA_WIDTH-1:0] wake_hold_q;
  logic                      wake_hold_clk;

  always_ff @(posedge mc_clk) begin
    if (!mc_rst_n) begin
      cfg_wake_q <= 1'b0;
    end else begin
      cfg_wake_q <= cfg_wake;
    end
  end

  clock_gate u_wake_hold_gate (
    .clk         (mc_clk),
    .enable      (!gate_rst_n || wake_hold != wake_hold_q),
    .test_enable (scan_en),
    .gated_clk   (wake_hold_clk)
  );

  always_ff @(posedge wake_hold_clk) begin
    if (!mc_rst_n) begin
      wake_hold_q <= DEF_WAKE_HOLD;
    end else begin
      wake_hold_q <= wake_hold;
    end
  end

  // ---------------------------------------------------------------------
  // Region clock
  // ---------------------------------------------------------------------
  logic region_open;

  gate_ctrl u_gate_ctrl (
    .mc_clk        (mc_clk),
    .rst_n         (gate_rst_n),
    .scan_en       (scan_en),
    .reset_active  (!mc_rst_n),
    .ring_nonempty (ring_nonempty),
    .retry_busy    (retry_busy),
    .output_busy   (|cmd_row_valid || |cmd_col_valid),
    .wake_busy     (wake_busy),
    .wake_refresh  (wake_refresh),
    .cfg_wake      (cfg_wake_q),
    .wake_hold     (wake_hold_q),
    .gclk          (gclk),
    .region_open   (region_open)
  );

  // ---------------------------------------------------------------------
  // Pseudo-channels
  // ---------------------------------------------------------------------
  for (genvar pc = 0; pc < PCS_PER_CHANNEL; pc++) begin : g_pc

    ingress u_ingress (
      .noc_clk          (noc_clk),
      .noc_gclk         (noc_gclk),
      .noc_rst_n        (noc_rst_n),
      .mc_reset_seen_n  (mc_reset_seen_n),
      .desc_valid       (desc_valid[pc]),
      .desc_ready       (desc_ready[pc]),
      .desc_data        (desc_data[pc*DESC_WIDTH +: DESC_WIDTH]),
      .caps_valid       (caps_valid_q),
      .ring_release     (ring_release[pc*4 +: 4]),
      .scan_en          (scan_en),
      .noc_busy         (ingress_busy[pc]),
      .mc_clk           (mc_clk),
      .gclk             (gclk),
      .mc_rst_n         (mc_rst_n),
      .noc_reset_seen_n (noc_reset_seen_n),
      .region_open      (region_open),
      .mc_ready         (win_ready[pc]),
      .read_pull        (read_pull[pc]),
      .read_valid       (read_valid[pc]),
      .read_data        (read_data[pc*DESC_WIDTH +: DESC_WIDTH]),
      .ring_nonempty    (ring_nonempty[pc])
    );

    retry_list u_retry (
      .gclk             (gclk),
      .rst_n            (mc_rst_n),
      .read_pull        (read_pull[pc]),
      .read_valid       (read_valid[pc]),
      .read_data        (read_data[pc*DESC_WIDTH +: DESC_WIDTH]),
      .cfg_request      (cfg_request[pc]),
      .cfg_request_addr (cfg_request_addr[pc*CFG_ADDR_WIDTH +: CFG_ADDR_WIDTH]),
      .cfg_request_data (cfg_request_data[pc*CFG_DATA_WIDTH +: CFG_DATA_WIDTH]),
      .cfg_taken        (cfg_taken[pc]),
      .win_ready        (win_ready[pc]),
      .win_release      (win_release[pc]),
      .win_valid        (win_valid[pc]),
      .win_replay       (win_replay[pc]),
      .win_op           (win_op[pc]),
      .win_bank         (win_bank[pc*BANK_WIDTH +: BANK_WIDTH]),
      .win_row          (win_row[pc*ROW_WIDTH +: ROW_WIDTH]),
      .win_col          (win_col[pc*COL_WIDTH +: COL_WIDTH]),
      .win_tag          (win_tag[pc*TAG_WIDTH +: TAG_WIDTH]),
      .win_hold         (win_hold[pc]),
      .issue_valid      (cmd_col_valid[pc]),
      .issue_slot       (cmd_col_tag[pc*TAG_WIDTH +: SLOT_WIDTH]),
      .pin_error        (cpl_valid[pc] && cpl_parity_err[pc]),
      .cpl_valid        (cpl_valid_q[pc]),
      .cpl_parity_err   (cpl_parity_err_q[pc]),
      .cpl_tag          (cpl_tag_q[pc*TAG_WIDTH +: TAG_WIDTH]),
      .busy             (retry_busy[pc])
    );

  end

  // ---------------------------------------------------------------------
  // Credit return
  // ---------------------------------------------------------------------
  credit_arbiter u_credit (
    .noc_clk       (noc_gclk),
    .noc_rst_n     (noc_rst_n),
    .ring_open     (desc_ready),
    .ring_release  (ring_release),
    .cap_value     (cap_value_q),
    .cap_valid     (caps_valid_q),
    .credit_return (credit_return),
    .busy          (credit_busy)
  );

  // ---------------------------------------------------------------------
  // noc_clk branch checks
  // ---------------------------------------------------------------------
  // Every register on the branch is still when its next value equals its
  // present one. The branch may be closed only while it is still, and must
  // close once it has been still for two cycles with no cap on its way.
  property branch_still_when_closed(logic still);
    @(posedge noc_clk) disable iff (!noc_rst_n || scan_en)
      !u_noc_gate.enable |-> still;
  endproperty

  property branch_closed_when_still(logic still);
    @(posedge noc_clk) disable iff (!noc_rst_n || scan_en)
      (still && $past(still)) |-> !u_noc_gate.enable;
  endproperty

  noc_branch_still: assert property (branch_still_when_closed(
    g_pc[0].u_ingress.u_write.state == 3'd4 && g_pc[0].u_ingress.u_write.mc_up
    && !g_pc[0].u_ingress.u_write.write_pending && g_pc[0].u_ingress.u_write.release_step == '0
    && g_pc[0].u_ingress.u_write.ring_release == '0
    && g_pc[0].u_ingress.u_write.desc_ready == g_pc[0].u_ingress.u_write.desc_ready_next
    && g_pc[1].u_ingress.u_write.state == 3'd4 && g_pc[1].u_ingress.u_write.mc_up
    && !g_pc[1].u_ingress.u_write.write_pending && g_pc[1].u_ingress.u_write.release_step == '0
    && g_pc[1].u_ingress.u_write.ring_release == '0
    && g_pc[1].u_ingress.u_write.desc_ready == g_pc[1].u_ingress.u_write.desc_ready_next
    && u_credit.grant == '0 && u_credit.credit_return == '0 && u_credit.shared_return == '0
    && !u_credit.cap_change && !u_credit.cap_update
    && u_credit.grant_allowed == (caps_valid_q && !u_credit.cap_change)
    && caps_valid_q == caps_valid && cap_value_q == cap_value));

  noc_branch_closes: assert property (branch_closed_when_still(
    g_pc[0].u_ingress.u_write.state == 3'd4 && g_pc[0].u_ingress.u_write.mc_up
    && !g_pc[0].u_ingress.u_write.write_pending && g_pc[0].u_ingress.u_write.release_step == '0
    && g_pc[0].u_ingress.u_write.ring_release == '0
    && g_pc[0].u_ingress.u_write.desc_ready == g_pc[0].u_ingress.u_write.desc_ready_next
    && g_pc[1].u_ingress.u_write.state == 3'd4 && g_pc[1].u_ingress.u_write.mc_up
    && !g_pc[1].u_ingress.u_write.write_pending && g_pc[1].u_ingress.u_write.release_step == '0
    && g_pc[1].u_ingress.u_write.ring_release == '0
    && g_pc[1].u_ingress.u_write.desc_ready == g_pc[1].u_ingress.u_write.desc_ready_next
    && u_credit.grant == '0 && u_credit.credit_return == '0 && u_credit.shared_return == '0
    && !u_credit.cap_change && !u_credit.cap_update
    && u_credit.grant_allowed == (caps_valid_q && !u_credit.cap_change)
    && caps_valid_q == caps_valid && cap_value_q == cap_value && !caps_acknowledge));

  // ---------------------------------------------------------------------
  // Completion registers
  // ---------------------------------------------------------------------
  always_ff @(posedge gclk) begin
    if (!mc_rst_n) begin
      cpl_valid_q      <= '0;
      cpl_parity_err_q <= '0;
    end else begin
      cpl_valid_q      <= cpl_valid;
      cpl_parity_err_q <= cpl_parity_err;
    end
  end

  always_ff @(posedge gclk) begin
    cpl_tag_q <= cpl_tag;
  end

  // ---------------------------------------------------------------------
  // Command output registers
  // ---------------------------------------------------------------------
  // Only the valids are reset. The partition clears its own fields in
  // reset, and these copy them on the next edge.
  always_ff @(posedge gclk) begin
    if (!mc_rst_n) begin
      cmd_row_valid <= '0;
      cmd_col_valid <= '0;
    end else begin
      cmd_row_valid <= chan_cmd_row_valid;
      cmd_col_valid <= chan_cmd_col_valid;
    end
  end

  always_ff @(posedge gclk) begin
    cmd_row_op   <= chan_cmd_row_op;
    cmd_row_pc   <= chan_cmd_row_pc;
    cmd_row_bank <= chan_cmd_row_bank;
    cmd_row_addr <= chan_cmd_row_addr;
    cmd_col_op   <= chan_cmd_col_op;
    cmd_col_bank <= chan_cmd_col_bank;
    cmd_col_addr <= chan_cmd_col_addr;
    cmd_col_tag  <= chan_cmd_col_tag;
  end

  // ---------------------------------------------------------------------
  // Parameter broadcast stage
  // ---------------------------------------------------------------------
  always_ff @(posedge gclk) begin
    if (!mc_rst_n)
      cfg_valid <= 1'b0;
    else
      cfg_valid <= bcast_valid;
  end

  always_ff @(posedge gclk) begin
    if (bcast_valid) begin
      cfg_addr <= bcast_addr;
      cfg_data <= bcast_data;
    end
  end

  // The configuration unit launches a write a fixed number of cycles after
  // its wake, without a report from the gates, so the gate must be open
  // whenever a write is on the broadcast.
  broadcast_gate_open: assert property (@(posedge mc_clk) disable iff (!mc_rst_n) bcast_valid |-> u_gate_ctrl.enable);

endmodule
