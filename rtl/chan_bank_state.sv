// ----------------------------------------------------------------------
// chan_bank_state.sv
// Open rows and command timers of one pseudo-channel
// ----------------------------------------------------------------------

module chan_bank_state
  import mcs_pkg::*;
#(
  parameter int NUM_PARAMS = int'(REG_REF_URGENT) + 1
) (
  input  logic                      clk,
  input  logic                      rst_n,

  input  logic [CFG_DATA_WIDTH-1:0] reload [NUM_PARAMS],
  input  logic                      update [NUM_PARAMS],
  input  logic [CFG_DATA_WIDTH-1:0] wr_rd_l,
  input  logic [CFG_DATA_WIDTH-1:0] wr_rd_s,
  input  logic [CFG_DATA_WIDTH-1:0] rd_wr_l,
  input  logic [CFG_DATA_WIDTH-1:0] rd_wr_s,
  input  logic [CFG_DATA_WIDTH-1:0] rtp_late,
  input  logic [CFG_DATA_WIDTH-1:0] wrpre_late,
  input  logic [CFG_DATA_WIDTH-1:0] row_ceiling,
  input  logic [CFG_DATA_WIDTH-1:0] pre_ceiling,
  input  logic [CFG_DATA_WIDTH-1:0] read_ceiling,
  input  logic [CFG_DATA_WIDTH-1:0] write_ceiling,
  input  logic [CFG_DATA_WIDTH-1:0] act_ceiling,

  input  logic [NUM_BANKS-1:0]      act_bank,
  input  logic [NUM_BANKS-1:0]      pre_bank,
  input  logic [NUM_BANKS-1:0]      drain_bank,
  input  logic [NUM_BANKS-1:0]      ref_bank,
  input  logic [ROW_WIDTH-1:0]      act_row,
  input  logic [NUM_BANKS-1:0]      col_bank,
  input  logic [NUM_BANK_GROUPS-1:0] col_group,
  input  logic                      col_any,
  input  logic                      col_write,

  output logic [NUM_BANKS-1:0]      bank_open,
  output logic [NUM_BANKS-1:0]      drained,
  output logic [ROW_WIDTH-1:0]      open_row [NUM_BANKS],
  output logic [NUM_BANKS-1:0]      row_ending,
  output logic                      rcd_single,
  output logic [NUM_BANK_GROUPS-1:0] read_done,
  output logic [NUM_BANK_GROUPS-1:0] write_done,
  output logic [NUM_BANKS-1:0]      act_ready,
  output logic [NUM_BANKS-1:0]      pre_ready,
  output logic [NUM_BANKS-1:0]      ref_ready,
  output logic                      ref_toggle,
  output logic [BANK_WIDTH-1:0]     ref_index
);

  localparam int GROUP_SIZE = NUM_BANKS / NUM_BANK_GROUPS;
  localparam int FAW_SLOTS  = 4;
  localparam int W          = CFG_DATA_WIDTH;

  // ---------------------------------------------------------------------
  // Loads of each timer, in the order of its start inputs
  // ---------------------------------------------------------------------
  logic [W-1:0] row_loads   [2];
  logic [W-1:0] pre_loads   [3];
  logic [W-1:0] read_loads  [4];
  logic [W-1:0] write_loads [4];
  logic [W-1:0] act_loads   [2];
  logic [W-1:0] rrefd_loads [1];
  logic [W-1:0] faw_loads   [1];

  assign row_loads   = '{reload[int'(REG_T_RCD)], reload[int'(REG_T_RP)]};
  assign pre_loads   = '{reload[int'(REG_T_RAS)], rtp_late, wrpre_late};
  assign read_loads  = '{reload[int'(REG_T_CCD_L)], reload[int'(REG_T_CCD_S)], wr_rd_l, wr_rd_s};
  assign write_loads = '{reload[int'(REG_T_CCD_L)], reload[int'(REG_T_CCD_S)], rd_wr_l, rd_wr_s};
  assign act_loads   = '{reload[int'(REG_T_RRD_L)], reload[int'(REG_T_RRD_S)]};
  assign rrefd_loads = '{reload[int'(REG_T_RREFD)]};
  assign faw_loads   = '{reload[int'(REG_T_FAW)]};
  assign rcd_single  = (reload[int'(REG_T_RCD)] == '0);

  logic row_update;
  logic pre_update;
  logic read_update;
  logic write_update;
  logic act_update;

  assign row_update   = update[int'(REG_T_RCD)] | update[int'(REG_T_RP)];
  assign pre_update   = update[int'(REG_T_RAS)] | update[int'(REG_T_RTP)] | update[int'(REG_T_WRPRE)];
  assign read_update  = update[int'(REG_T_CCD_L)] | update[int'(REG_T_CCD_S)]
                      | update[int'(REG_T_WTR_L)] | update[int'(REG_T_WTR_S)];
  assign write_update = update[int'(REG_T_CCD_L)] | update[int'(REG_T_CCD_S)] | update[int'(REG_T_RTW)];
  assign act_update   = update[int'(REG_T_RRD_L)] | update[int'(REG_T_RRD_S)];

  // ---------------------------------------------------------------------
  // Commands by bank group
  // ---------------------------------------------------------------------
  logic [NUM_BANK_GROUPS-1:0] act_group;
  logic                       act_any;

  always_comb begin
    for (int g = 0; g < NUM_BANK_GROUPS; g++)
      act_group[g] = |act_bank[g*GROUP_SIZE +: GROUP_SIZE];
  end

  assign act_any = |act_bank;

  // ---------------------------------------------------------------------
  // Open rows
  // ---------------------------------------------------------------------
  // Every bank starts as open on an unknown row, so the reset sequence
  // precharges it before anything else reaches it.
  always_ff @(posedge clk) begin
    for (int b = 0; b < NUM_BANKS; b++) begin
      if (!rst_n)
        bank_open[b] <= 1'b1;
      else if (act_bank[b])
        bank_open[b] <= 1'b1;
      else if (pre_bank[b])
        bank_open[b] <= 1'b0;

      if (act_bank[b])
        open_row[b] <= act_row;
    end
  end

  // Banks precharged for refresh and not yet refreshed or activated
  always_ff @(posedge clk) begin
    if (!rst_n)
      drained <= '0;
    else
      drained <= (drained | drain_bank) & ~act_bank & ~ref_bank;
  end

  // ---------------------------------------------------------------------
  // Bank timers
  // ---------------------------------------------------------------------
  // The row timer holds t_rcd while the bank is open and t_rp while it is
  // closed. The precharge timer keeps the longest of t_ras, t_rtp, t_wrpre.
  // A column command reaches it one cycle late, with a load one shorter,
  // to keep the bank timers out of the column pick loop. In that cycle the
  // registered command itself holds PRE back.
  //
  // Timers started by the row pick count on when finished. Their start
  // depends on refresh state from the free clock, and an enable from the
  // other clock would leave a multiplexer on every bit without a gate.
  logic [NUM_BANKS-1:0] row_done;
  logic [NUM_BANKS-1:0] pre_done;
  logic [NUM_BANKS-1:0] col_bank_late;
  logic                 col_write_late;
  logic                 col_pre_wait;

  always_ff @(posedge clk) begin
    if (!rst_n)
      col_bank_late <= '0;
    else
      col_bank_late <= col_bank;
    col_write_late <= col_write;
  end

  assign col_pre_wait = col_write_late ? (reload[int'(REG_T_WRPRE)] != '0) : (reload[int'(REG_T_RTP)] != '0);

  for (genvar b = 0; b < NUM_BANKS; b++) begin : g_bank
    chan_timer #(
      .WIDTH   (W),
      .SOURCES (2),
      .HOLD    (1'b0)
    ) u_row (
      .clk     (clk),
      .rst_n   (rst_n),
      .start   ({pre_bank[b], act_bank[b]}),
      .reload  (row_loads),
      .update  (row_update),
      .ceiling (row_ceiling),
      .done    (row_done[b]),
      .ending  (row_ending[b])
    );

    chan_timer #(
      .WIDTH   (W),
      .SOURCES (3),
      .HOLD    (1'b0)
    ) u_pre (
      .clk     (clk),
      .rst_n   (rst_n),
      .start   ({col_bank_late[b] & col_write_late, col_bank_late[b] & ~col_write_late, act_bank[b]}),
      .reload  (pre_loads),
      .update  (pre_update),
      .ceiling (pre_ceiling),
      .done    (pre_done[b]),
      .ending  ()
    );
  end

  // ---------------------------------------------------------------------
  // Bank group timers
  // ---------------------------------------------------------------------
  // Read and write waits per target group, each fed by the same and the
  // other groups with the rule that applies.
  logic [NUM_BANK_GROUPS-1:0] act_done;

  for (genvar g = 0; g < NUM_BANK_GROUPS; g++) begin : g_group
    logic same_group;
    logic other_group;

    assign same_group  = col_group[g];
    assign other_group = col_any & ~col_group[g];

    chan_timer #(
      .WIDTH   (W),
      .SOURCES (4)
    ) u_read (
      .clk     (clk),
      .rst_n   (rst_n),
      .start   ({other_group & col_write, same_group & col_write,
                 other_group & ~col_write, same_group & ~col_write}),
      .reload  (read_loads),
      .update  (read_update),
      .ceiling (read_ceiling),
      .done    (read_done[g]),
      .ending  ()
    );

    chan_timer #(
      .WIDTH   (W),
      .SOURCES (4)
    ) u_write (
      .clk     (clk),
      .rst_n   (rst_n),
      .start   ({other_group & ~col_write, same_group & ~col_write,
                 other_group & col_write, same_group & col_write}),
      .reload  (write_loads),
      .update  (write_update),
      .ceiling (write_ceiling),
      .done    (write_done[g]),
      .ending  ()
    );

    chan_timer #(
      .WIDTH   (W),
      .SOURCES (2),
      .HOLD    (1'b0)
    ) u_act (
      .clk     (clk),
      .rst_n   (rst_n),
      .start   ({act_any & ~act_group[g], act_group[g]}),
      .reload  (act_loads),
      .update  (act_update),
      .ceiling (act_ceiling),
      .done    (act_done[g]),
      .ending  ()
    );
  end

  // ---------------------------------------------------------------------
  // Pseudo-channel timers
  // ---------------------------------------------------------------------
  logic                 rrefd_done;
  logic [FAW_SLOTS-1:0] faw_done;
  logic [1:0]           faw_slot;

  // Taken for every bank, also the refreshed one, whose own wait is the
  // longer refresh busy time
  chan_timer #(
    .WIDTH   (W),
    .SOURCES (1),
    .HOLD    (1'b0)
  ) u_rrefd (
    .clk     (clk),
    .rst_n   (rst_n),
    .start   (|ref_bank),
    .reload  (rrefd_loads),
    .update  (update[int'(REG_T_RREFD)]),
    .ceiling (reload[int'(REG_T_RREFD)]),
    .done    (rrefd_done),
    .ending  ()
  );

  // Four-activate window: the slot to be reused holds the fourth ACT back
  for (genvar s = 0; s < FAW_SLOTS; s++) begin : g_faw
    chan_timer #(
      .WIDTH   (W),
      .SOURCES (1),
      .HOLD    (1'b0)
    ) u_faw (
      .clk     (clk),
      .rst_n   (rst_n),
      .start   (act_any && (faw_slot == 2'(s))),
      .reload  (faw_loads),
      .update  (update[int'(REG_T_FAW)]),
      .ceiling (reload[int'(REG_T_FAW)]),
      .done    (faw_done[s]),
      .ending  ()
    );
  end

  always_ff @(posedge clk) begin
    if (!rst_n)
      faw_slot <= '0;
    else if (act_any)
      faw_slot <= faw_slot + 1'b1;
  end

  // ---------------------------------------------------------------------
  // Refresh hand-over
  // ---------------------------------------------------------------------
  // A toggle, not a pulse, because the refresh unit runs on the free clock
  // and would see a held pulse again while the gate is closed.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      ref_toggle <= 1'b0;
      ref_index  <= '0;
    end else if (|ref_bank) begin
      ref_toggle <= ~ref_toggle;
      for (int b = 0; b < NUM_BANKS; b++)
        if (ref_bank[b])
          ref_index <= BANK_WIDTH'(b);
    end
  end

  // ---------------------------------------------------------------------
  // Row command readiness
  // ---------------------------------------------------------------------
  always_comb begin
    for (int b = 0; b < NUM_BANKS; b++) begin
      act_ready[b] = row_done[b] & act_done[b / GROUP_SIZE] & faw_done[faw_slot] & rrefd_done;
      pre_ready[b] = pre_done[b] & ~(col_bank_late[b] & col_pre_wait);
      ref_ready[b] = row_done[b] & rrefd_done;
    end
  end

endmodule
