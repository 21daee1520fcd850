// ----------------------------------------------------------------------
// chan_sched.sv
// Channel scheduler partition for two pseudo-channels
// ----------------------------------------------------------------------

module chan_sched
  import mcs_pkg::BANK_WIDTH, mcs_pkg::ROW_WIDTH, mcs_pkg::COL_WIDTH, mcs_pkg::TAG_WIDTH;
  import mcs_pkg::CFG_DATA_WIDTH, mcs_pkg::NUM_BANKS, mcs_pkg::NUM_BANK_GROUPS, mcs_pkg::PCS_PER_CHANNEL;
  import mcs_pkg::REG_T_REFI, mcs_pkg::REG_T_RFCPB, mcs_pkg::REG_REF_WAKE, mcs_pkg::REG_REF_URGENT;
#(
  parameter int WINDOW_DEPTH = mcs_pkg::WINDOW_DEPTH
) (
  input  logic                    gclk,
  input  logic                    mc_clk,
  input  logic                    rst_n,

  input  logic [1:0]              win_valid,
  input  logic [1:0]              win_replay,
  input  logic [1:0]              win_op,
  input  logic [2*BANK_WIDTH-1:0] win_bank,
  input  logic [2*ROW_WIDTH-1:0]  win_row,
  input  logic [2*COL_WIDTH-1:0]  win_col,
  input  logic [2*TAG_WIDTH-1:0]  win_tag,
  input  logic [1:0]              win_hold,
  output logic [1:0]              win_release,
  output logic [1:0]              win_ready,

  input  logic                    cfg_valid,
  input  logic [4:0]              cfg_addr,
  input  logic [11:0]             cfg_data,

  output logic [1:0]              cmd_row_valid,
  output logic [3:0]              cmd_row_op,
  output logic [1:0]              cmd_row_pc,
  output logic [2*BANK_WIDTH-1:0] cmd_row_bank,
  output logic [2*ROW_WIDTH-1:0]  cmd_row_addr,
  output logic [1:0]              cmd_col_valid,
  output logic [1:0]              cmd_col_op,
  output logic [2*BANK_WIDTH-1:0] cmd_col_bank,
  output logic [2*COL_WIDTH-1:0]  cmd_col_addr,
  output logic [2*TAG_WIDTH-1:0]  cmd_col_tag,

  output logic                    wake_busy,
  output logic                    wake_refresh,

  input  logic                    scan_en,
  input  logic                    scan_in,
  output logic                    scan_out
);

  localparam int NUM_PARAMS = int'(REG_REF_URGENT) + 1;
  localparam int PCS        = PCS_PER_CHANNEL;

  // ---------------------------------------------------------------------
  // Parameter copy
  // ---------------------------------------------------------------------
  logic [CFG_DATA_WIDTH-1:0] param_value  [NUM_PARAMS];
  logic [CFG_DATA_WIDTH-1:0] param_reload [NUM_PARAMS];
  logic [CFG_DATA_WIDTH-1:0] rcd_next;
  logic [CFG_DATA_WIDTH-1:0] wr_rd_l;
  logic [CFG_DATA_WIDTH-1:0] wr_rd_s;
  logic [CFG_DATA_WIDTH-1:0] rd_wr_l;
  logic [CFG_DATA_WIDTH-1:0] rd_wr_s;
  logic [CFG_DATA_WIDTH-1:0] rtp_late;
  logic [CFG_DATA_WIDTH-1:0] wrpre_late;

  chan_params #(
    .NUM_PARAMS (NUM_PARAMS)
  ) u_params (
    .clk           (gclk),
    .rst_n         (rst_n),
    .cfg_valid     (cfg_valid),
    .cfg_addr      (cfg_addr),
    .cfg_data      (cfg_data),
    .value         (param_value),
    .reload        (param_reload),
    .rcd_next      (rcd_next),
    .wr_rd_l       (wr_rd_l),
    .wr_rd_s       (wr_rd_s),
    .rd_wr_l       (rd_wr_l),
    .rd_wr_s       (rd_wr_s),
    .rtp_late      (rtp_late),
    .wrpre_late    (wrpre_late)
  );

  // ---------------------------------------------------------------------
  // Row cycle parity
  // ---------------------------------------------------------------------
  logic row_phase;

  always_ff @(posedge mc_clk) begin
    if (!rst_n)
      row_phase <= 1'b0;
    else
      row_phase <= ~row_phase;
  end

  // ---------------------------------------------------------------------
  // Pseudo-channels
  // ---------------------------------------------------------------------
  logic [PCS-1:0]        col_valid;
  logic [PCS-1:0]        col_write;
  logic [BANK_WIDTH-1:0] col_bank [PCS];
  logic [COL_WIDTH-1:0]  col_addr [PCS];
  logic [TAG_WIDTH-1:0]  col_tag  [PCS];
  logic [PCS-1:0]        row_valid;
  logic [1:0]            row_op   [PCS];
  logic [BANK_WIDTH-1:0] row_bank [PCS];
  logic [ROW_WIDTH-1:0]  row_addr [PCS];
  logic [PCS-1:0]        occupied_next;
  logic [PCS-1:0]        wake_reached;
  logic [PCS-1:0]        debt_clear;
  logic [PCS-1:0]        sequence_done;

  for (genvar p = 0; p < PCS; p++) begin : g_pc
    // Window
    logic [WINDOW_DEPTH-1:0]    valid;
    logic [WINDOW_DEPTH-1:0]    col_static;
    logic [WINDOW_DEPTH-1:0]    write_op;
    logic [BANK_WIDTH-1:0]      bank         [WINDOW_DEPTH];
    logic [NUM_BANKS-1:0]       bank_select  [WINDOW_DEPTH];
    logic [NUM_BANK_GROUPS-1:0] group_select [WINDOW_DEPTH];
    logic [ROW_WIDTH-1:0]       row          [WINDOW_DEPTH];
    logic [COL_WIDTH-1:0]       col          [WINDOW_DEPTH];
    logic [TAG_WIDTH-1:0]       tag          [WINDOW_DEPTH];
    logic [WINDOW_DEPTH-1:0]    older        [WINDOW_DEPTH];
    logic [WINDOW_DEPTH-1:0]    oldest_miss;
    logic [NUM_BANKS-1:0]       bank_drain;
    logic [NUM_BANKS-1:0]       bank_waiting;

    // Bank state
    logic [NUM_BANKS-1:0]       bank_open;
    logic [NUM_BANKS-1:0]       drained;
    logic [ROW_WIDTH-1:0]       open_row [NUM_BANKS];
    logic [NUM_BANKS-1:0]       row_ending;
    logic                       rcd_single;
    logic [NUM_BANK_GROUPS-1:0] read_done;
    logic [NUM_BANK_GROUPS-1:0] write_done;
    logic [NUM_BANKS-1:0]       act_ready;
    logic [NUM_BANKS-1:0]       pre_ready;
    logic [NUM_BANKS-1:0]       ref_ready;
    logic                       ref_toggle;
    logic [BANK_WIDTH-1:0]      ref_index;

    // Refresh
    logic [NUM_BANKS-1:0]       refresh_due;
    logic [NUM_BANKS-1:0]       urgent;
    logic [NUM_BANKS-1:0]       urgent_next;
    logic [NUM_BANKS-1:0]       refresh_busy;
    logic                       quiet_done;

    // Pick
    logic [WINDOW_DEPTH-1:0]    col_select;
    logic [NUM_BANKS-1:0]       col_bank_select;
    logic [NUM_BANK_GROUPS-1:0] col_group;
    logic [WINDOW_DEPTH-1:0]    act_select;
    logic [NUM_BANKS-1:0]       act_bank;
    logic [NUM_BANKS-1:0]       pre_bank;
    logic [NUM_BANKS-1:0]       drain_bank;
    logic [NUM_BANKS-1:0]       ref_bank;
    logic                       row_enable;
    logic                       refresh_enable;

    chan_window #(
      .DEPTH (WINDOW_DEPTH)
    ) u_window (
      .clk           (gclk),
      .rst_n         (rst_n),
      .entry_valid   (win_valid[p]),
      .entry_replay  (win_replay[p]),
      .entry_write   (win_op[p]),
      .entry_bank    (win_bank[p*BANK_WIDTH +: BANK_WIDTH]),
      .entry_row     (win_row[p*ROW_WIDTH +: ROW_WIDTH]),
      .entry_col     (win_col[p*COL_WIDTH +: COL_WIDTH]),
      .entry_tag     (win_tag[p*TAG_WIDTH +: TAG_WIDTH]),
      .hold_in       (win_hold[p]),
      .bank_open     (bank_open),
      .open_row      (open_row),
      .row_ending    (row_ending),
      .rcd_single    (rcd_single),
      .refresh_due   (refresh_due),
      .urgent_next   (urgent_next),
      .col_select    (col_select),
      .act_select    (act_select),
      .pre_bank      (pre_bank),
      .valid         (valid),
      .col_static    (col_static),
      .write_op      (write_op),
      .bank          (bank),
      .bank_select   (bank_select),
      .group_select  (group_select),
      .row           (row),
      .col           (col),
      .tag           (tag),
      .older         (older),
      .oldest_miss   (oldest_miss),
      .bank_drain    (bank_drain),
      .bank_waiting  (bank_waiting),
      .occupied_next (occupied_next[p])
    );

    chan_bank_state #(
      .NUM_PARAMS (NUM_PARAMS)
    ) u_bank_state (
      .clk         (gclk),
      .rst_n       (rst_n),
      .reload      (param_reload),
      .rcd_next    (rcd_next),
      .wr_rd_l     (wr_rd_l),
      .wr_rd_s     (wr_rd_s),
      .rd_wr_l     (rd_wr_l),
      .rd_wr_s     (rd_wr_s),
      .rtp_late    (rtp_late),
      .wrpre_late  (wrpre_late),
      .act_bank    (act_bank),
      .pre_bank    (pre_bank),
      .drain_bank  (drain_bank),
      .ref_bank    (ref_bank),
      .act_row     (row_addr[p]),
      .col_bank    (col_bank_select),
      .col_group   (col_group),
      .col_any     (col_valid[p]),
      .col_write   (col_write[p]),
      .bank_open   (bank_open),
      .drained     (drained),
      .open_row    (open_row),
      .row_ending  (row_ending),
      .rcd_single  (rcd_single),
      .read_done   (read_done),
      .write_done  (write_done),
      .act_ready   (act_ready),
      .pre_ready   (pre_ready),
      .ref_ready   (ref_ready),
      .ref_toggle  (ref_toggle),
      .ref_index   (ref_index)
    );

    chan_refresh u_refresh (
      .clk              (mc_clk),
      .rst_n            (rst_n),
      .scan_en          (scan_en),
      .refresh_step     (param_value[int'(REG_T_REFI)][CFG_DATA_WIDTH-1:4]),
      .busy_reload      (param_reload[int'(REG_T_RFCPB)]),
      .wake_level       (param_value[int'(REG_REF_WAKE)]),
      .urgent_level     (param_value[int'(REG_REF_URGENT)]),
      .ref_toggle       (ref_toggle),
      .ref_index        (ref_index),
      .refresh_due      (refresh_due),
      .urgent           (urgent),
      .urgent_next      (urgent_next),
      .refresh_busy     (refresh_busy),
      .wake_reached     (wake_reached[p]),
      .debt_clear       (debt_clear[p]),
      .quiet_done       (quiet_done),
      .sequence_done    (sequence_done[p])
    );

    // Row commands only in the own row cycle and after the quiet period.
    // During the reset sequence REFpb waits until every bank is closed.
    assign row_enable     = (row_phase == 1'(p)) & quiet_done;
    assign refresh_enable = sequence_done[p] | ~|bank_open;

    chan_pick #(
      .DEPTH (WINDOW_DEPTH)
    ) u_pick (
      .row_enable      (row_enable),
      .refresh_enable  (refresh_enable),
      .valid           (valid),
      .col_static      (col_static),
      .write_op        (write_op),
      .bank            (bank),
      .bank_select     (bank_select),
      .group_select    (group_select),
      .row             (row),
      .col             (col),
      .tag             (tag),
      .older           (older),
      .oldest_miss     (oldest_miss),
      .bank_drain      (bank_drain),
      .bank_waiting    (bank_waiting),
      .bank_open       (bank_open),
      .read_done       (read_done),
      .write_done      (write_done),
      .act_ready       (act_ready),
      .pre_ready       (pre_ready),
      .ref_ready       (ref_ready),
      .refresh_due     (refresh_due),
      .urgent          (urgent),
      .refresh_busy    (refresh_busy),
      .drained         (drained),
      .col_select      (col_select),
      .col_valid       (col_valid[p]),
      .col_write       (col_write[p]),
      .col_bank        (col_bank[p]),
      .col_bank_select (col_bank_select),
      .col_group       (col_group),
      .col_addr        (col_addr[p]),
      .col_tag         (col_tag[p]),
      .act_select      (act_select),
      .act_bank        (act_bank),
      .pre_bank        (pre_bank),
      .drain_bank      (drain_bank),
      .ref_bank        (ref_bank),
      .row_valid       (row_valid[p]),
      .row_op          (row_op[p]),
      .row_bank        (row_bank[p]),
      .row_addr        (row_addr[p])
    );
  end

  // ---------------------------------------------------------------------
  // Command output
  // ---------------------------------------------------------------------
  chan_cmd_out u_cmd_out (
    .clk           (gclk),
    .rst_n         (rst_n),
    .col_valid     (col_valid),
    .col_write     (col_write),
    .col_bank      (col_bank),
    .col_addr      (col_addr),
    .col_tag       (col_tag),
    .row_valid     (row_valid),
    .row_op        (row_op),
    .row_bank      (row_bank),
    .row_addr      (row_addr),
    .busy_next     ((|occupied_next) | ~&sequence_done),
    .cmd_row_valid (cmd_row_valid),
    .cmd_row_op    (cmd_row_op),
    .cmd_row_pc    (cmd_row_pc),
    .cmd_row_bank  (cmd_row_bank),
    .cmd_row_addr  (cmd_row_addr),
    .cmd_col_valid (cmd_col_valid),
    .cmd_col_op    (cmd_col_op),
    .cmd_col_bank  (cmd_col_bank),
    .cmd_col_addr  (cmd_col_addr),
    .cmd_col_tag   (cmd_col_tag),
    .wake_busy     (wake_busy)
  );

  // Every freed entry is one column command in the output register
  assign win_release = cmd_col_valid;
  assign win_ready   = sequence_done;

  // ---------------------------------------------------------------------
  // Refresh wake request
  // ---------------------------------------------------------------------
  always_ff @(posedge mc_clk) begin
    if (!rst_n)
      wake_refresh <= 1'b0;
    else
      wake_refresh <= (|wake_reached) | (wake_refresh & ~&debt_clear);
  end

  // ---------------------------------------------------------------------
  // Scan
  // ---------------------------------------------------------------------
  // Chains are stitched in layout
  logic scan_unused;

  assign scan_unused = scan_en ^ scan_in;
  assign scan_out    = 1'b0;

endmodule
