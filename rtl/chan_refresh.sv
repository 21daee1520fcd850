// ----------------------------------------------------------------------
// chan_refresh.sv
// Refresh debt, busy time and reset sequence
// ----------------------------------------------------------------------

module chan_refresh
  import mcs_pkg::*;
(
  input  logic                      clk,
  input  logic                      rst_n,
  input  logic                      scan_en,

  input  logic [CFG_DATA_WIDTH-5:0] refresh_step,
  input  logic [CFG_DATA_WIDTH-1:0] busy_reload,
  input  logic [CFG_DATA_WIDTH-1:0] wake_level,
  input  logic [CFG_DATA_WIDTH-1:0] urgent_level,

  input  logic                      ref_toggle,
  input  logic [BANK_WIDTH-1:0]     ref_index,

  output logic [NUM_BANKS-1:0]      refresh_due,
  output logic [NUM_BANKS-1:0]      urgent,
  output logic [NUM_BANKS-1:0]      urgent_next,
  output logic [NUM_BANKS-1:0]      refresh_busy,
  output logic                      wake_reached,
  output logic                      debt_clear,
  output logic                      quiet_done,
  output logic                      sequence_done
);

  localparam int DEBT_WIDTH  = $clog2(REFRESH_DEBT_MAX + 1);
  localparam int QUIET_WIDTH = $clog2(QUIET_CYCLES);

  // ---------------------------------------------------------------------
  // Event clock
  // ---------------------------------------------------------------------
  // Only the interval counter below must see every edge of mc_clk. The
  // quiet period, the refresh events and the debts change only in the
  // quiet period, on a step of the interval or on a refresh, so they run
  // on a gate that opens for exactly these cycles and for reset. In any
  // other cycle each of them would load the value it holds.
  logic quiet_done_q;
  logic step_due;
  logic ref_event;
  logic refresh_seen;
  logic event_clk;

  clock_gate u_event_gate (
    .clk         (clk),
    .enable      (!rst_n || !quiet_done_q || step_due || ref_event || refresh_seen),
    .test_enable (scan_en),
    .gated_clk   (event_clk)
  );

  // ---------------------------------------------------------------------
  // Quiet period after reset
  // ---------------------------------------------------------------------
  logic [QUIET_WIDTH-1:0] quiet_count;

  always_ff @(posedge event_clk) begin
    if (!rst_n) begin
      quiet_count  <= '0;
      quiet_done_q <= 1'b0;
    end else if (!quiet_done_q) begin
      quiet_count  <= quiet_count + 1'b1;
      quiet_done_q <= (quiet_count == QUIET_WIDTH'(QUIET_CYCLES - 1));
    end
  end

  assign quiet_done = quiet_done_q;

  // ---------------------------------------------------------------------
  // Refresh events from the gated side
  // ---------------------------------------------------------------------
  // The debts take the event in the cycle after the pick. The busy timers
  // take it one cycle later, registered on this clock, so that they load
  // only on an enable of their own clock and can sit behind clock gates.
  logic                  toggle_seen;
  logic [BANK_WIDTH-1:0] refresh_bank;
  logic [NUM_BANKS-1:0]  refreshed;
  logic [NUM_BANKS-1:0]  refreshed_late;

  assign ref_event = (ref_toggle != toggle_seen);

  always_ff @(posedge event_clk) begin
    if (!rst_n) begin
      toggle_seen  <= 1'b0;
      refresh_seen <= 1'b0;
    end else begin
      toggle_seen  <= ref_toggle;
      refresh_seen <= ref_event;
    end
    refresh_bank <= ref_index;
  end

  always_comb begin
    for (int b = 0; b < NUM_BANKS; b++) begin
      refreshed[b]      = ref_event && (ref_index == BANK_WIDTH'(b));
      refreshed_late[b] = refresh_seen && (refresh_bank == BANK_WIDTH'(b));
    end
  end

  // ---------------------------------------------------------------------
  // Staggered interval
  // ---------------------------------------------------------------------
  logic [CFG_DATA_WIDTH-5:0] step;
  logic [CFG_DATA_WIDTH-5:0] step_count;
  logic [BANK_WIDTH-1:0]     step_bank;

  // One bank falls due every t_refi / 16 cycles, at least every cycle
  assign step     = (refresh_step == '0) ? '0 : refresh_step - 1'b1;
  assign step_due = (step_count == '0);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      step_count <= '0;
      step_bank  <= '0;
    end else if (step_due) begin
      step_count <= step;
      step_bank  <= step_bank + 1'b1;
    end else begin
      step_count <= step_count - 1'b1;
    end
  end

  // ---------------------------------------------------------------------
  // Debt per bank
  // ---------------------------------------------------------------------
  logic [DEBT_WIDTH-1:0] debt      [NUM_BANKS];
  logic [DEBT_WIDTH-1:0] debt_next [NUM_BANKS];
  logic [NUM_BANKS-1:0]  initial_pending;
  logic [NUM_BANKS-1:0]  initial_next;
  logic [NUM_BANKS-1:0]  wake_next;
  logic [NUM_BANKS-1:0]  clear_next;
  logic [DEBT_WIDTH-1:0] wake_limit;
  logic [DEBT_WIDTH-1:0] urgent_limit;

  // Levels above the debt limit count as the limit
  assign wake_limit   = (wake_level > CFG_DATA_WIDTH'(REFRESH_DEBT_MAX))
                      ? DEBT_WIDTH'(REFRESH_DEBT_MAX) : wake_level[DEBT_WIDTH-1:0];
  assign urgent_limit = (urgent_level > CFG_DATA_WIDTH'(REFRESH_DEBT_MAX))
                      ? DEBT_WIDTH'(REFRESH_DEBT_MAX) : urgent_level[DEBT_WIDTH-1:0];

  always_comb begin
    for (int b = 0; b < NUM_BANKS; b++) begin
      debt_next[b] = debt[b];
      if (step_due && step_bank == BANK_WIDTH'(b) && debt[b] != DEBT_WIDTH'(REFRESH_DEBT_MAX))
        debt_next[b] = debt_next[b] + 1'b1;
      if (refreshed[b] && debt[b] != '0)
        debt_next[b] = debt_next[b] - 1'b1;

      initial_next[b] = initial_pending[b] & ~refreshed[b];
      wake_next[b]    = (debt_next[b] >= wake_limit);
      urgent_next[b]  = (debt_next[b] >= urgent_limit);
      clear_next[b]   = (debt_next[b] == '0);
    end
  end

  // Every bank owes one refresh to the reset sequence. The levels can
  // also move on a register write, so they run on a gate of their own that
  // opens whenever their next value differs.
  always_ff @(posedge event_clk) begin
    if (!rst_n) begin
      for (int b = 0; b < NUM_BANKS; b++)
        debt[b] <= '0;
      initial_pending <= '1;
      refresh_due     <= '1;
      debt_clear      <= 1'b1;
      sequence_done   <= 1'b0;
    end else begin
      for (int b = 0; b < NUM_BANKS; b++)
        debt[b] <= debt_next[b];
      initial_pending <= initial_next;
      refresh_due     <= initial_next | ~clear_next;
      debt_clear      <= &clear_next;
      sequence_done   <= quiet_done_q & ~|initial_next;
    end
  end

  logic level_clk;

  clock_gate u_level_gate (
    .clk         (clk),
    .enable      (!rst_n || urgent != urgent_next || wake_reached != |wake_next),
    .test_enable (scan_en),
    .gated_clk   (level_clk)
  );

  always_ff @(posedge level_clk) begin
    if (!rst_n) begin
      urgent       <= '0;
      wake_reached <= 1'b0;
    end else begin
      urgent       <= urgent_next;
      wake_reached <= |wake_next;
    end
  end

  // ---------------------------------------------------------------------
  // Busy time after REFpb
  // ---------------------------------------------------------------------
  // The pseudo-channel's next row cycle is two cycles after the REFpb and
  // sees the bank busy through the event itself. The timer starts one cycle
  // later with t_rfcpb - 3, so the busy time ends t_rfcpb cycles after the
  // REFpb. A new value moves the end of a running wait by its change.
  logic [CFG_DATA_WIDTH-1:0] busy_start;
  logic [CFG_DATA_WIDTH-1:0] busy_late;
  logic [CFG_DATA_WIDTH-1:0] busy_start_seen;
  logic [CFG_DATA_WIDTH:0]   busy_change;
  logic                      busy_any;
  logic [NUM_BANKS-1:0]      busy_done;

  assign busy_start  = (busy_reload == '0) ? '0 : busy_reload - 1'b1;
  assign busy_change = {1'b0, busy_start} - {1'b0, busy_start_seen};
  assign busy_late   = (busy_start == '0) ? '0 : busy_start - 1'b1;
  assign busy_any    = (busy_start != '0);

  // The timers and the copy of their start run only while a timer runs or
  // starts. A value written while all are done reaches the copy with the
  // next start, and the starting timer loads the value itself.
  logic busy_clk;

  clock_gate u_busy_gate (
    .clk         (clk),
    .enable      (!rst_n || |refreshed_late || ~&busy_done),
    .test_enable (scan_en),
    .gated_clk   (busy_clk)
  );

  always_ff @(posedge busy_clk) begin
    if (!rst_n)
      busy_start_seen <= DEF_T_RFCPB - CFG_DATA_WIDTH'(2);
    else
      busy_start_seen <= busy_start;
  end

  for (genvar b = 0; b < NUM_BANKS; b++) begin : g_busy
    chan_timer #(
      .WIDTH (CFG_DATA_WIDTH)
    ) u_rfcpb (
      .clk    (busy_clk),
      .rst_n  (rst_n),
      .start  (refreshed_late[b]),
      .load   (busy_late),
      .change (busy_change),
      .done   (busy_done[b])
    );
  end

  assign refresh_busy = ~busy_done | (refreshed_late & {NUM_BANKS{busy_any}});

endmodule
