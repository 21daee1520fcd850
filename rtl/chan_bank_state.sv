// ----------------------------------------------------------------------
// chan_bank_state.sv
// Open rows and timing rules of one pseudo-channel
// ----------------------------------------------------------------------

module chan_bank_state
  import mcs_pkg::*;
#(
  parameter int NUM_PARAMS = int'(REG_REF_URGENT) + 1
) (
  input  logic                      clk,
  input  logic                      rst_n,

  input  logic [CFG_DATA_WIDTH-1:0] reload [NUM_PARAMS],
  input  logic [CFG_DATA_WIDTH-1:0] rcd_next,
  input  logic [CFG_DATA_WIDTH-1:0] wr_rd_l,
  input  logic [CFG_DATA_WIDTH-1:0] wr_rd_s,
  input  logic [CFG_DATA_WIDTH-1:0] rd_wr_l,
  input  logic [CFG_DATA_WIDTH-1:0] rd_wr_s,
  input  logic [CFG_DATA_WIDTH-1:0] rtp_late,
  input  logic [CFG_DATA_WIDTH-1:0] wrpre_late,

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
  // Waits in force
  // ---------------------------------------------------------------------
  // Each rule compares the cycles since its earlier command with the
  // parameter in force, so a written value binds the next command exactly
  // as the rule states, whether it was raised, kept or lowered.
  logic [W-1:0] rcd_wait;
  logic [W-1:0] rp_wait;
  logic [W-1:0] ras_wait;
  logic [W-1:0] ccd_l_wait;
  logic [W-1:0] ccd_s_wait;
  logic [W-1:0] rrd_l_wait;
  logic [W-1:0] rrd_s_wait;
  logic [W-1:0] faw_wait;
  logic [W-1:0] rrefd_wait;

  assign rcd_wait   = reload[int'(REG_T_RCD)];
  assign rp_wait    = reload[int'(REG_T_RP)];
  assign ras_wait   = reload[int'(REG_T_RAS)];
  assign ccd_l_wait = reload[int'(REG_T_CCD_L)];
  assign ccd_s_wait = reload[int'(REG_T_CCD_S)];
  assign rrd_l_wait = reload[int'(REG_T_RRD_L)];
  assign rrd_s_wait = reload[int'(REG_T_RRD_S)];
  assign faw_wait   = reload[int'(REG_T_FAW)];
  assign rrefd_wait = reload[int'(REG_T_RREFD)];
  assign rcd_single = (rcd_wait == '0);

  // A rule is met in the next cycle when its command issues now and its
  // wait is zero, or when the cycles since the command reach the wait. An
  // age in the upper half of its range meets every wait (chan_age). A
  // stamp loaded one cycle after its command (`fresh`) reads the age of
  // the next cycle as one, since its load is still to come.
  function automatic logic met_next(logic clear, logic fresh, logic [W:0] coming, logic [W-1:0] wait_cycles);
    return clear ? (wait_cycles == '0) : fresh ? (wait_cycles <= W'(1)) : (coming >= {1'b0, wait_cycles});
  endfunction

  // ---------------------------------------------------------------------
  // Free count
  // ---------------------------------------------------------------------
  // Each rule keeps the value that this count held at the rule's command
  // and reads its age as the difference, so the rules' registers change
  // only at commands.
  logic [W:0] now;
  logic [W:0] was;
  logic       restart;

  chan_free_count #(
    .WIDTH (W + 1)
  ) u_free_count (
    .clk   (clk),
    .rst_n (rst_n),
    .now     (now),
    .was     (was),
    .restart (restart)
  );

  // Row commands come late in the cycle from the pick, so the stamps of
  // their rules load one cycle later, from these registers, as the clock
  // gates of the stamps need an early enable
  logic [NUM_BANKS-1:0] act_bank_late;
  logic [NUM_BANKS-1:0] pre_bank_late;
  logic                 ref_any_late;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      act_bank_late <= '0;
      pre_bank_late <= '0;
      ref_any_late  <= 1'b0;
    end else begin
      act_bank_late <= act_bank;
      pre_bank_late <= pre_bank;
      ref_any_late  <= |ref_bank;
    end
  end

  // ---------------------------------------------------------------------
  // Commands by bank group
  // ---------------------------------------------------------------------
  logic [NUM_BANK_GROUPS-1:0] act_group;
  logic [NUM_BANK_GROUPS-1:0] act_group_late;
  logic                       act_any;
  logic                       act_any_late;

  always_comb begin
    for (int g = 0; g < NUM_BANK_GROUPS; g++) begin
      act_group[g]      = |act_bank[g*GROUP_SIZE +: GROUP_SIZE];
      act_group_late[g] = |act_bank_late[g*GROUP_SIZE +: GROUP_SIZE];
    end
  end

  assign act_any      = |act_bank;
  assign act_any_late = |act_bank_late;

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
  // Bank rules
  // ---------------------------------------------------------------------
  // One age counts from the last ACT or PRE of the bank: t_rcd and t_ras
  // while it is open, t_rp while it is closed. A column command reaches
  // the bank's rules one cycle late, with a wait one shorter, to keep them
  // out of the column pick loop. In that cycle the registered command
  // itself holds PRE back.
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
    logic         row_clear;
    logic         row_fresh;
    logic         read_clear;
    logic         write_clear;
    logic [W:0]   row_coming;
    logic [W:0]   read_coming;
    logic [W:0]   write_coming;

    assign row_clear   = act_bank[b] | pre_bank[b];
    assign row_fresh   = act_bank_late[b] | pre_bank_late[b];
    assign read_clear  = col_bank_late[b] & ~col_write_late;
    assign write_clear = col_bank_late[b] & col_write_late;

    chan_age #(
      .WIDTH (W)
    ) u_row_age (
      .clk    (clk),
      .rst_n  (rst_n),
      .now    (now),
      .mark   (was),
      .load   (row_fresh),
      .restart (restart),
      .coming (row_coming)
    );

    chan_age #(
      .WIDTH (W)
    ) u_read_age (
      .clk    (clk),
      .rst_n  (rst_n),
      .now    (now),
      .mark   (now),
      .load   (read_clear),
      .restart (restart),
      .coming (read_coming)
    );

    chan_age #(
      .WIDTH (W)
    ) u_write_age (
      .clk    (clk),
      .rst_n  (rst_n),
      .now    (now),
      .mark   (now),
      .load   (write_clear),
      .restart (restart),
      .coming (write_coming)
    );

    // Read by the window one cycle ahead, for entries of an open row. It
    // is judged a cycle early, on the age that the row will have and the
    // t_rcd that will be in force, so that the window reads a register.
    always_ff @(posedge clk) begin
      if (!rst_n)
        row_ending[b] <= 1'b1;
      else if (row_clear)
        row_ending[b] <= (rcd_next <= W'(1));
      else if (row_fresh)
        row_ending[b] <= (rcd_next <= W'(2));
      else
        row_ending[b] <= row_coming[W] | ({1'b0, row_coming} + 1'b1 >= {2'b0, rcd_next});
    end

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        row_done[b] <= 1'b1;
        pre_done[b] <= 1'b1;
      end else begin
        row_done[b] <= met_next(row_clear, row_fresh, row_coming, rp_wait);
        pre_done[b] <= met_next(row_clear, row_fresh, row_coming, ras_wait)
                     & met_next(read_clear, 1'b0, read_coming, rtp_late)
                     & met_next(write_clear, 1'b0, write_coming, wrpre_late);
      end
    end
  end

  // ---------------------------------------------------------------------
  // Bank group rules
  // ---------------------------------------------------------------------
  // Column commands to the same and to the other groups are counted apart,
  // since each pair of command kinds has its own rule for either.
  logic [NUM_BANK_GROUPS-1:0] act_done;

  for (genvar g = 0; g < NUM_BANK_GROUPS; g++) begin : g_group
    logic [3:0]   col_clear;
    logic [W:0]   col_coming [4];
    logic [1:0]   act_clear;
    logic [1:0]   act_fresh;
    logic [W:0]   act_coming [2];

    // Reads and writes to the same and to the other groups
    assign col_clear = {col_any & ~col_group[g] & col_write,
                        col_group[g] & col_write,
                        col_any & ~col_group[g] & ~col_write,
                        col_group[g] & ~col_write};

    // ACT to the same and to the other groups
    assign act_clear = {act_any & ~act_group[g], act_group[g]};
    assign act_fresh = {act_any_late & ~act_group_late[g], act_group_late[g]};

    for (genvar k = 0; k < 4; k++) begin : g_col
      chan_age #(
        .WIDTH (W)
      ) u_age (
        .clk    (clk),
        .rst_n  (rst_n),
        .now    (now),
        .mark   (now),
        .load   (col_clear[k]),
        .restart (restart),
        .coming (col_coming[k])
      );
    end

    for (genvar k = 0; k < 2; k++) begin : g_act
      chan_age #(
        .WIDTH (W)
      ) u_age (
        .clk    (clk),
        .rst_n  (rst_n),
        .now    (now),
        .mark   (was),
        .load   (act_fresh[k]),
        .restart (restart),
        .coming (act_coming[k])
      );
    end

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        read_done[g]  <= 1'b1;
        write_done[g] <= 1'b1;
        act_done[g]   <= 1'b1;
      end else begin
        read_done[g]  <= met_next(col_clear[0], 1'b0, col_coming[0], ccd_l_wait)
                       & met_next(col_clear[1], 1'b0, col_coming[1], ccd_s_wait)
                       & met_next(col_clear[2], 1'b0, col_coming[2], wr_rd_l)
                       & met_next(col_clear[3], 1'b0, col_coming[3], wr_rd_s);
        write_done[g] <= met_next(col_clear[0], 1'b0, col_coming[0], rd_wr_l)
                       & met_next(col_clear[1], 1'b0, col_coming[1], rd_wr_s)
                       & met_next(col_clear[2], 1'b0, col_coming[2], ccd_l_wait)
                       & met_next(col_clear[3], 1'b0, col_coming[3], ccd_s_wait);
        act_done[g]   <= met_next(act_clear[0], act_fresh[0], act_coming[0], rrd_l_wait)
                       & met_next(act_clear[1], act_fresh[1], act_coming[1], rrd_s_wait);
      end
    end
  end

  // ---------------------------------------------------------------------
  // Pseudo-channel rules
  // ---------------------------------------------------------------------
  logic                 ref_any;
  logic [W:0]           rrefd_coming;
  logic                 rrefd_done;
  logic [FAW_SLOTS-1:0] faw_done;
  logic [1:0]           faw_slot;

  assign ref_any = |ref_bank;

  // Taken for every bank, also the refreshed one, whose own wait is the
  // longer refresh busy time
  chan_age #(
    .WIDTH (W)
  ) u_rrefd_age (
    .clk    (clk),
    .rst_n  (rst_n),
    .now    (now),
    .mark   (was),
    .load   (ref_any_late),
    .restart (restart),
    .coming (rrefd_coming)
  );

  always_ff @(posedge clk) begin
    if (!rst_n)
      rrefd_done <= 1'b1;
    else
      rrefd_done <= met_next(ref_any, ref_any_late, rrefd_coming, rrefd_wait);
  end

  // Four-activate window: the slot to be reused holds the fourth ACT back
  for (genvar s = 0; s < FAW_SLOTS; s++) begin : g_faw
    logic         faw_clear;
    logic         faw_fresh;
    logic [W:0]   faw_coming;

    // The slot count has moved on by the cycle after the ACT
    assign faw_clear = act_any && (faw_slot == 2'(s));
    assign faw_fresh = act_any_late && (faw_slot == 2'(s + 1));

    chan_age #(
      .WIDTH (W)
    ) u_age (
      .clk    (clk),
      .rst_n  (rst_n),
      .now    (now),
      .mark   (was),
      .load   (faw_fresh),
      .restart (restart),
      .coming (faw_coming)
    );

    always_ff @(posedge clk) begin
      if (!rst_n)
        faw_done[s] <= 1'b1;
      else
        faw_done[s] <= met_next(faw_clear, faw_fresh, faw_coming, faw_wait);
    end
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
