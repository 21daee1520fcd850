// ----------------------------------------------------------------------
// chan_pick.sv
// Column and row command pick of one pseudo-channel
// ----------------------------------------------------------------------

module chan_pick
  import mcs_pkg::*;
#(
  parameter int DEPTH = WINDOW_DEPTH
) (
  input  logic                  row_enable,
  input  logic                  refresh_enable,

  input  logic [DEPTH-1:0]           valid,
  input  logic [DEPTH-1:0]           col_static,
  input  logic [DEPTH-1:0]           write_op,
  input  logic [BANK_WIDTH-1:0]      bank [DEPTH],
  input  logic [NUM_BANKS-1:0]       bank_select [DEPTH],
  input  logic [NUM_BANK_GROUPS-1:0] group_select [DEPTH],
  input  logic [ROW_WIDTH-1:0]       row [DEPTH],
  input  logic [COL_WIDTH-1:0]       col [DEPTH],
  input  logic [TAG_WIDTH-1:0]       tag [DEPTH],
  input  logic [DEPTH-1:0]           older [DEPTH],
  input  logic [DEPTH-1:0]           oldest_miss,
  input  logic [NUM_BANKS-1:0]       bank_drain,
  input  logic [NUM_BANKS-1:0]       bank_waiting,

  input  logic [NUM_BANKS-1:0]  bank_open,
  input  logic [NUM_BANK_GROUPS-1:0] read_done,
  input  logic [NUM_BANK_GROUPS-1:0] write_done,
  input  logic [NUM_BANKS-1:0]  act_ready,
  input  logic [NUM_BANKS-1:0]  pre_ready,
  input  logic [NUM_BANKS-1:0]  ref_ready,

  input  logic [NUM_BANKS-1:0]  refresh_due,
  input  logic [NUM_BANKS-1:0]  urgent,
  input  logic [NUM_BANKS-1:0]  refresh_busy,
  input  logic [NUM_BANKS-1:0]  drained,

  output logic [DEPTH-1:0]      col_select,
  output logic                  col_valid,
  output logic                  col_write,
  output logic [BANK_WIDTH-1:0] col_bank,
  output logic [NUM_BANKS-1:0]  col_bank_select,
  output logic [NUM_BANK_GROUPS-1:0] col_group,
  output logic [COL_WIDTH-1:0]  col_addr,
  output logic [TAG_WIDTH-1:0]  col_tag,

  output logic [DEPTH-1:0]      act_select,
  output logic [NUM_BANKS-1:0]  act_bank,
  output logic [NUM_BANKS-1:0]  pre_bank,
  output logic [NUM_BANKS-1:0]  drain_bank,
  output logic [NUM_BANKS-1:0]  ref_bank,
  output logic                  row_valid,
  output logic [1:0]            row_op,
  output logic [BANK_WIDTH-1:0] row_bank,
  output logic [ROW_WIDTH-1:0]  row_addr
);

  // ---------------------------------------------------------------------
  // Column candidates
  // ---------------------------------------------------------------------
  logic [DEPTH-1:0] col_ready;

  always_comb begin
    for (int i = 0; i < DEPTH; i++) begin
      col_ready[i] = col_static[i]
                   & (write_op[i] ? |(group_select[i] & write_done) : |(group_select[i] & read_done));
    end
  end

  // ---------------------------------------------------------------------
  // Oldest ready column command
  // ---------------------------------------------------------------------
  always_comb begin
    for (int i = 0; i < DEPTH; i++)
      col_select[i] = col_ready[i] & ~|(col_ready & older[i]);
  end

  always_comb begin
    col_write       = 1'b0;
    col_bank        = '0;
    col_bank_select = '0;
    col_group       = '0;
    col_addr        = '0;
    col_tag         = '0;
    for (int i = 0; i < DEPTH; i++) begin
      col_write       = col_write       | (col_select[i] & write_op[i]);
      col_bank        = col_bank        | (bank[i]        & {BANK_WIDTH{col_select[i]}});
      col_bank_select = col_bank_select | (bank_select[i] & {NUM_BANKS{col_select[i]}});
      col_group       = col_group       | (group_select[i] & {NUM_BANK_GROUPS{col_select[i]}});
      col_addr        = col_addr        | (col[i]         & {COL_WIDTH{col_select[i]}});
      col_tag         = col_tag         | (tag[i]         & {TAG_WIDTH{col_select[i]}});
    end
  end

  assign col_valid = |col_ready;

  // ---------------------------------------------------------------------
  // Row candidates
  // ---------------------------------------------------------------------
  logic [NUM_BANKS-1:0] act_open;
  logic [NUM_BANKS-1:0] pre_open;
  logic [NUM_BANKS-1:0] ref_open;
  logic [DEPTH-1:0]     act_ready_entry;
  logic [DEPTH-1:0]     pre_ready_entry;
  logic [DEPTH-1:0]     row_ready;
  logic [NUM_BANKS-1:0] urgent_ready;
  logic [NUM_BANKS-1:0] refresh_ready;
  logic [NUM_BANKS-1:0] refresh_pending;
  logic                 refresh_hold;
  logic                 drain_hold;

  // Under traffic one bank is refreshed at a time, because a refreshing
  // bank collects about ten requests and two of them starve the window. A
  // bank precharged for refresh takes its REFpb before an ACT unless held,
  // and once refreshed it serves its requests before the rest of its debt.
  assign refresh_pending = refresh_due & ~bank_open & ~refresh_busy;
  assign refresh_hold    = |(refresh_busy & bank_waiting);
  assign drain_hold      = refresh_hold | ((|refresh_pending) & (|bank_waiting));

  assign act_open = ~bank_open & act_ready & ~refresh_busy & ~urgent
                  & ~(drained & {NUM_BANKS{~refresh_hold}});
  assign pre_open =  bank_open & pre_ready;
  assign ref_open = ~bank_open & ref_ready & ~refresh_busy & {NUM_BANKS{refresh_enable}};

  always_comb begin
    for (int i = 0; i < DEPTH; i++) begin
      act_ready_entry[i] = valid[i] & |(bank_select[i] & act_open);
      pre_ready_entry[i] = oldest_miss[i] & |(bank_select[i] & pre_open);
    end
  end

  assign row_ready     = act_ready_entry | pre_ready_entry;
  assign urgent_ready  = urgent & (pre_open | ref_open);
  assign refresh_ready = (bank_drain & pre_open & {NUM_BANKS{~drain_hold}})
                       | (refresh_due & ref_open & {NUM_BANKS{~refresh_hold}});

  // ---------------------------------------------------------------------
  // Row pick: urgent refresh, oldest request, then other refresh
  // ---------------------------------------------------------------------
  logic [DEPTH-1:0]     row_oldest;
  logic                 use_urgent;
  logic                 use_request;
  logic                 use_refresh;
  logic [NUM_BANKS-1:0] refresh_choice;
  logic [NUM_BANKS-1:0] refresh_first;
  logic                 refresh_seen;
  logic [DEPTH-1:0]     pre_select;

  always_comb begin
    for (int i = 0; i < DEPTH; i++)
      row_oldest[i] = row_ready[i] & ~|(row_ready & older[i]);
  end

  assign use_urgent  = row_enable & (|urgent_ready);
  assign use_request = row_enable & ~(|urgent_ready) & (|row_ready);
  assign use_refresh = use_urgent | (row_enable & ~(|row_ready) & (|refresh_ready));

  assign refresh_choice = (|urgent_ready) ? urgent_ready : refresh_ready;

  always_comb begin
    refresh_seen = 1'b0;
    for (int b = 0; b < NUM_BANKS; b++) begin
      refresh_first[b] = refresh_choice[b] & ~refresh_seen & use_refresh;
      refresh_seen     = refresh_seen | refresh_choice[b];
    end
  end

  assign act_select = row_oldest & act_ready_entry & {DEPTH{use_request}};
  assign pre_select = row_oldest & pre_ready_entry & {DEPTH{use_request}};

  assign drain_bank = refresh_first & bank_open;

  always_comb begin
    act_bank = '0;
    pre_bank = drain_bank;
    row_addr = '0;
    for (int i = 0; i < DEPTH; i++) begin
      act_bank = act_bank | (bank_select[i] & {NUM_BANKS{act_select[i]}});
      pre_bank = pre_bank | (bank_select[i] & {NUM_BANKS{pre_select[i]}});
      row_addr = row_addr | (row[i]         & {ROW_WIDTH{act_select[i]}});
    end
  end

  assign ref_bank = refresh_first & ~bank_open;

  // ---------------------------------------------------------------------
  // Row command fields
  // ---------------------------------------------------------------------
  logic [NUM_BANKS-1:0] row_bank_select;

  assign row_bank_select = act_bank | pre_bank | ref_bank;
  assign row_valid       = use_request | use_refresh;

  always_comb begin
    row_bank = '0;
    for (int b = 0; b < NUM_BANKS; b++)
      if (row_bank_select[b])
        row_bank = row_bank | BANK_WIDTH'(b);
  end

  always_comb begin
    if (|act_bank)
      row_op = ROW_ACT;
    else if (|pre_bank)
      row_op = ROW_PRE;
    else
      row_op = ROW_REFPB;
  end

endmodule
