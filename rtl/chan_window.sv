// ----------------------------------------------------------------------
// chan_window.sv
// Request window with age and dependency matrices
// ----------------------------------------------------------------------

module chan_window
  import mcs_pkg::*;
#(
  parameter int DEPTH = WINDOW_DEPTH
) (
  input  logic                       clk,
  input  logic                       rst_n,

  input  logic                       entry_valid,
  input  logic                       entry_replay,
  input  logic                       entry_write,
  input  logic [BANK_WIDTH-1:0]      entry_bank,
  input  logic [ROW_WIDTH-1:0]       entry_row,
  input  logic [COL_WIDTH-1:0]       entry_col,
  input  logic [TAG_WIDTH-1:0]       entry_tag,
  input  logic                       hold_in,

  input  logic [NUM_BANKS-1:0]       bank_open,
  input  logic [ROW_WIDTH-1:0]       open_row [NUM_BANKS],
  input  logic [NUM_BANKS-1:0]       row_ending,
  input  logic                       rcd_single,
  input  logic [NUM_BANKS-1:0]       refresh_due,
  input  logic [NUM_BANKS-1:0]       urgent_next,

  input  logic [DEPTH-1:0]           col_select,
  input  logic [DEPTH-1:0]           act_select,
  input  logic [NUM_BANKS-1:0]       pre_bank,

  output logic [DEPTH-1:0]           valid,
  output logic [DEPTH-1:0]           col_static,
  output logic [DEPTH-1:0]           write_op,
  output logic [BANK_WIDTH-1:0]      bank [DEPTH],
  output logic [NUM_BANKS-1:0]       bank_select [DEPTH],
  output logic [NUM_BANK_GROUPS-1:0] group_select [DEPTH],
  output logic [ROW_WIDTH-1:0]       row [DEPTH],
  output logic [COL_WIDTH-1:0]       col [DEPTH],
  output logic [TAG_WIDTH-1:0]       tag [DEPTH],
  output logic [DEPTH-1:0]           older [DEPTH],
  output logic [DEPTH-1:0]           oldest_miss,
  output logic [NUM_BANKS-1:0]       bank_drain,
  output logic [NUM_BANKS-1:0]       bank_waiting,
  output logic                       occupied_next
);

  localparam int PAIRS = DEPTH * (DEPTH - 1) / 2;

  // Bit of pair (i, j), i < j, in the triangular matrices
  function automatic int pair(int i, int j);
    return i * DEPTH - i * (i + 1) / 2 + j - i - 1;
  endfunction

  logic [DEPTH-1:0] replay;
  logic [DEPTH-1:0] row_hit;

  // ---------------------------------------------------------------------
  // Free entry
  // ---------------------------------------------------------------------
  // Fields and the age and address matrices are written into the free slot
  // in every cycle, since a slot that stays free is never read. Only the
  // valid bit and the dependency column wait for entry_valid, which keeps
  // the late input off the wide write enables.
  logic [DEPTH-1:0] slot;
  logic             found;
  logic             entry_replay_valid;

  always_comb begin
    found = 1'b0;
    for (int i = 0; i < DEPTH; i++) begin
      slot[i] = ~valid[i] & ~found;
      found   = found | ~valid[i];
    end
  end

  assign entry_replay_valid = entry_valid & entry_replay;

  // ---------------------------------------------------------------------
  // Comparison with the entries in place
  // ---------------------------------------------------------------------
  logic [NUM_BANKS-1:0]       entry_select;
  logic [NUM_BANK_GROUPS-1:0] entry_group;
  logic [DEPTH-1:0]           match_bank;
  logic [DEPTH-1:0]           match_row;
  logic [DEPTH-1:0]           match_addr;
  logic [DEPTH-1:0]           ahead;
  logic                       entry_act_hit;
  logic                       entry_row_hit;
  logic                       entry_rcd_done;

  assign entry_select = NUM_BANKS'(1) << entry_bank;
  assign entry_group  = NUM_BANK_GROUPS'(1) << entry_bank[BANK_WIDTH-1 -: 2];

  always_comb begin
    for (int j = 0; j < DEPTH; j++) begin
      match_bank[j] = valid[j] && (bank[j] == entry_bank);
      match_row[j]  = match_bank[j] && (row[j] == entry_row);
      match_addr[j] = match_row[j] && (col[j] == entry_col);
      // A replay is older than every request and younger than every replay
      ahead[j]      = valid[j] && (!entry_replay || replay[j]);
    end
  end

  // An ACT or PRE of this cycle is already counted in the entry's row hit
  assign entry_act_hit  = |(act_select & match_row);
  assign entry_row_hit  = (bank_open[entry_bank] && (open_row[entry_bank] == entry_row)
                           && !pre_bank[entry_bank])
                        || entry_act_hit;
  assign entry_rcd_done = entry_act_hit ? rcd_single : row_ending[entry_bank];

  // ---------------------------------------------------------------------
  // Entry fields
  // ---------------------------------------------------------------------
  always_ff @(posedge clk) begin
    for (int i = 0; i < DEPTH; i++) begin
      if (slot[i]) begin
        replay[i]       <= entry_replay;
        write_op[i]     <= entry_write;
        bank[i]         <= entry_bank;
        bank_select[i]  <= entry_select;
        group_select[i] <= entry_group;
        row[i]          <= entry_row;
        col[i]          <= entry_col;
        tag[i]          <= entry_tag;
      end
    end
  end

  // ---------------------------------------------------------------------
  // Age and address matrices
  // ---------------------------------------------------------------------
  // Age is stored above the diagonal only (bit set: entry j older than
  // entry i), same bank and same row likewise, since the lower halves
  // follow from them. The free slot rewrites its row and column.
  logic [PAIRS-1:0] older_upper;
  logic [PAIRS-1:0] same_bank_upper;
  logic [PAIRS-1:0] same_row_upper;
  logic [DEPTH-1:0] same_bank [DEPTH];
  logic [DEPTH-1:0] same_row  [DEPTH];

  always_ff @(posedge clk) begin
    for (int i = 0; i < DEPTH; i++) begin
      for (int j = i + 1; j < DEPTH; j++) begin
        if (slot[i]) begin
          older_upper[pair(i, j)]     <= ahead[j];
          same_bank_upper[pair(i, j)] <= match_bank[j];
          same_row_upper[pair(i, j)]  <= match_row[j];
        end else if (slot[j]) begin
          older_upper[pair(i, j)]     <= ~ahead[i];
          same_bank_upper[pair(i, j)] <= match_bank[i];
          same_row_upper[pair(i, j)]  <= match_row[i];
        end
      end
    end
  end

  always_comb begin
    for (int i = 0; i < DEPTH; i++) begin
      for (int j = 0; j < DEPTH; j++) begin
        if (i < j) begin
          older[i][j]     = older_upper[pair(i, j)];
          same_bank[i][j] = same_bank_upper[pair(i, j)];
          same_row[i][j]  = same_row_upper[pair(i, j)];
        end else if (i > j) begin
          older[i][j]     = ~older_upper[pair(j, i)];
          same_bank[i][j] = same_bank_upper[pair(j, i)];
          same_row[i][j]  = same_row_upper[pair(j, i)];
        end else begin
          older[i][j]     = 1'b0;
          same_bank[i][j] = 1'b1;
          same_row[i][j]  = 1'b1;
        end
      end
    end
  end

  // ---------------------------------------------------------------------
  // Dependency matrix
  // ---------------------------------------------------------------------
  // Row i, bit j: entry i waits for the column command of entry j
  logic [DEPTH-1:0] depends_on      [DEPTH];
  logic [DEPTH-1:0] depends_on_next [DEPTH];
  logic [DEPTH-1:0] waiting_next;

  always_comb begin
    for (int i = 0; i < DEPTH; i++) begin
      for (int j = 0; j < DEPTH; j++) begin
        if (slot[i])
          depends_on_next[i][j] = match_addr[j] & ahead[j] & ~col_select[j];
        else if (slot[j])
          // Younger requests to a replay's address wait for the replay
          depends_on_next[i][j] = entry_replay_valid & match_addr[i] & ~replay[i];
        else
          depends_on_next[i][j] = depends_on[i][j] & ~col_select[j];
      end
      waiting_next[i] = |depends_on_next[i];
    end
  end

  always_ff @(posedge clk) begin
    for (int i = 0; i < DEPTH; i++)
      depends_on[i] <= depends_on_next[i];
  end

  // ---------------------------------------------------------------------
  // Oldest entry per bank
  // ---------------------------------------------------------------------
  // Registered from the state at the start of the cycle, so a bank closes
  // to column commands one cycle after its oldest entry turns into a miss.
  // The row pick precharges only banks flagged here, and the column pick
  // skips exactly those banks, so the two never meet on one bank.
  logic [DEPTH-1:0]     oldest_in_bank;
  logic [DEPTH-1:0]     oldest_miss_next;
  logic [NUM_BANKS-1:0] bank_occupied;
  logic [NUM_BANKS-1:0] bank_missed;
  logic [NUM_BANKS-1:0] bank_drain_next;
  logic [NUM_BANKS-1:0] bank_closed_next;

  always_comb begin
    for (int i = 0; i < DEPTH; i++) begin
      oldest_in_bank[i]   = valid[i] & ~|(valid & same_bank[i] & older[i]);
      oldest_miss_next[i] = oldest_in_bank[i] & ~row_hit[i] & (|(bank_select[i] & bank_open));
    end
  end

  always_comb begin
    bank_occupied = '0;
    bank_missed   = '0;
    for (int i = 0; i < DEPTH; i++) begin
      bank_occupied = bank_occupied | (bank_select[i] & {NUM_BANKS{valid[i]}});
      bank_missed   = bank_missed   | (bank_select[i] & {NUM_BANKS{oldest_miss_next[i]}});
    end
  end

  assign bank_drain_next  = refresh_due & ~bank_occupied;
  assign bank_closed_next = bank_missed | bank_drain_next | urgent_next;

  // ---------------------------------------------------------------------
  // Valid, row hit and column readiness
  // ---------------------------------------------------------------------
  // Column readiness is registered per entry from next-state values, so
  // that only the bank group timers are left in the pick loop.
  logic [DEPTH-1:0]     valid_next;
  logic [DEPTH-1:0]     row_hit_next;
  logic [DEPTH-1:0]     rcd_done_next;
  logic [DEPTH-1:0]     bank_free_next;
  logic [DEPTH-1:0]     hold_free_next;
  logic [NUM_BANKS-1:0] select_next [DEPTH];
  logic [DEPTH-1:0]     act_hit;

  always_comb begin
    for (int i = 0; i < DEPTH; i++) begin
      act_hit[i] = |(act_select & same_row[i]);
      if (slot[i]) begin
        valid_next[i]     = entry_valid;
        row_hit_next[i]   = entry_row_hit;
        rcd_done_next[i]  = entry_rcd_done;
        select_next[i]    = entry_select;
        hold_free_next[i] = ~hold_in | entry_replay;
      end else begin
        valid_next[i]     = valid[i] & ~col_select[i];
        row_hit_next[i]   = (row_hit[i] & ~|(bank_select[i] & pre_bank)) | act_hit[i];
        rcd_done_next[i]  = act_hit[i] ? rcd_single : |(bank_select[i] & row_ending);
        select_next[i]    = bank_select[i];
        hold_free_next[i] = ~hold_in | replay[i];
      end
      bank_free_next[i] = ~|(select_next[i] & bank_closed_next);
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      valid        <= '0;
      row_hit      <= '0;
      col_static   <= '0;
      oldest_miss  <= '0;
      bank_drain   <= '0;
      bank_waiting <= '0;
    end else begin
      valid        <= valid_next;
      row_hit      <= row_hit_next;
      col_static   <= valid_next & row_hit_next & ~waiting_next & rcd_done_next
                    & bank_free_next & hold_free_next;
      oldest_miss  <= oldest_miss_next;
      bank_drain   <= bank_drain_next;
      bank_waiting <= bank_occupied;
    end
  end

  assign occupied_next = |valid_next;

endmodule
