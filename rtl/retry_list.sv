// ----------------------------------------------------------------------
// retry_list.sv
// Window feeder, retry slots and replay queue
// ----------------------------------------------------------------------

module retry_list
  import mcs_pkg::*;
(
  input  logic                      gclk,
  input  logic                      rst_n,

  // Ingress read side
  output logic                      read_pull,
  input  logic                      read_valid,
  input  logic [DESC_WIDTH-1:0]     read_data,

  // Configuration descriptors
  output logic                      cfg_request,
  output logic [CFG_ADDR_WIDTH-1:0] cfg_request_addr,
  output logic [CFG_DATA_WIDTH-1:0] cfg_request_data,
  input  logic                      cfg_taken,

  // Window entry
  input  logic                      win_ready,
  input  logic                      win_release,
  output logic                      win_valid,
  output logic                      win_replay,
  output logic                      win_op,
  output logic [BANK_WIDTH-1:0]     win_bank,
  output logic [ROW_WIDTH-1:0]      win_row,
  output logic [COL_WIDTH-1:0]      win_col,
  output logic [TAG_WIDTH-1:0]      win_tag,
  output logic                      win_hold,

  // Column commands at the output register
  input  logic                      issue_valid,
  input  logic [SLOT_WIDTH-1:0]     issue_slot,

  // Completions, at the pins and registered
  input  logic                      pin_error,
  input  logic                      cpl_valid,
  input  logic                      cpl_parity_err,
  input  logic [TAG_WIDTH-1:0]      cpl_tag,

  // Wake request
  output logic                      busy
);

  localparam int CREDIT_WIDTH = $clog2(WINDOW_DEPTH + 1);
  localparam int REPLAY_PTR   = $clog2(REPLAY_DEPTH);

  // ---------------------------------------------------------------------
  // Lowest set bit, as a balanced tree
  // ---------------------------------------------------------------------
  function automatic logic [SLOT_WIDTH:0] lowest_set(input logic [RETRY_SLOTS-1:0] mask);
    logic [RETRY_SLOTS-1:0] found;
    logic [SLOT_WIDTH-1:0]  index [RETRY_SLOTS];
    found = mask;
    for (int i = 0; i < RETRY_SLOTS; i++)
      index[i] = '0;
    for (int level = 0; level < SLOT_WIDTH; level++) begin
      for (int i = 0; i < (RETRY_SLOTS >> (level + 1)); i++) begin
        index[i] = found[2*i] ? index[2*i] : (index[2*i+1] | SLOT_WIDTH'(1 << level));
        found[i] = found[2*i] | found[2*i+1];
      end
    end
    return {found[0], index[0]};
  endfunction

  // ---------------------------------------------------------------------
  // Head descriptor
  // ---------------------------------------------------------------------
  // The ring memory keeps its output until the next read, so the head is
  // used in place on read_data, and a new read is asked for only in a
  // cycle that frees the head.
  logic head_held;
  logic head_valid;
  logic head_is_cfg;
  logic head_listed;
  logic head_pop;

  assign head_valid  = read_valid || head_held;
  assign head_is_cfg = read_data[DESC_OPCODE_HI:DESC_OPCODE_LO] == OPCODE_CFG;
  assign head_listed = read_data[DESC_REG_HI:DESC_REG_LO] <= REG_WAKE_HOLD
                    || read_data[DESC_REG_HI:DESC_REG_LO+3] == REG_CAP_BASE[7:3];
  assign read_pull   = rst_n && (!head_valid || head_pop);

  always_ff @(posedge gclk) begin
    if (!rst_n)
      head_held <= 1'b0;
    else
      head_held <= head_valid && !head_pop;
  end

  // ---------------------------------------------------------------------
  // Slot state
  // ---------------------------------------------------------------------
  logic [RETRY_SLOTS-1:0] slot_allocated;
  logic [RETRY_SLOTS-1:0] slot_issued;
  logic [RETRY_SLOTS-1:0] slot_generation;
  logic [SLOT_WIDTH-1:0]  free_slot;
  logic                   free_slot_valid;

  // ---------------------------------------------------------------------
  // Replay queue
  // ---------------------------------------------------------------------
  logic [TAG_WIDTH-1:0]  replay_queue [REPLAY_DEPTH];
  logic [REPLAY_PTR-1:0] replay_head;
  logic [REPLAY_PTR-1:0] replay_tail;
  logic [REPLAY_PTR:0]   replay_count;
  logic                  replay_full;
  logic                  replay_push;
  logic                  replay_start;
  logic                  replay_landing;
  logic [TAG_WIDTH-1:0]  replay_tag;
  logic [TAG_WIDTH-1:0]  landing_tag;

  assign replay_full = replay_count == (REPLAY_PTR + 1)'(REPLAY_DEPTH);
  assign replay_tag  = replay_queue[replay_head];

  // ---------------------------------------------------------------------
  // Entry decision
  // ---------------------------------------------------------------------
  // A replay read takes the memory port in its own cycle and the window
  // register in the next, so new requests wait in both cycles. A release
  // pulse counts in the cycle it arrives, which keeps one more entry of
  // the window in use at full rate.
  logic [CREDIT_WIDTH-1:0] credits;
  logic                    credit_for_replay;
  logic                    credit_for_request;
  logic                    partition_ready;
  logic                    request_enter;
  logic                    cfg_raise;
  logic                    cfg_drop;

  // The partition's ready level arrives late in the cycle and changes only
  // around a reset, so it is registered before it gates entry.
  always_ff @(posedge gclk) begin
    if (!rst_n)
      partition_ready <= 1'b0;
    else
      partition_ready <= win_ready;
  end

  assign credit_for_replay  = credits != '0 || win_release;
  assign credit_for_request = credits >= CREDIT_WIDTH'(2) || (credits == CREDIT_WIDTH'(1) && win_release);

  assign replay_start  = partition_ready && replay_count != '0 && credit_for_replay;
  assign request_enter = partition_ready && head_valid && !head_is_cfg && !replay_start && !replay_landing
                      && credit_for_request && free_slot_valid;
  assign cfg_raise     = head_valid && head_is_cfg && head_listed && !cfg_request;
  assign cfg_drop      = head_valid && head_is_cfg && !head_listed;
  assign head_pop      = request_enter || cfg_taken || cfg_drop;

  // ---------------------------------------------------------------------
  // Retry copy
  // ---------------------------------------------------------------------
  logic [DESC_WIDTH-1:0] copy_data;

  retry_sram u_copy (
    .clk        (gclk),
    .enable     (request_enter || replay_start),
    .write_en   (request_enter),
    .addr       (replay_start ? replay_tag[SLOT_WIDTH-1:0] : free_slot),
    .write_data (read_data),
    .read_data  (copy_data)
  );

  // ---------------------------------------------------------------------
  // Window credits
  // ---------------------------------------------------------------------
  always_ff @(posedge gclk) begin
    if (!rst_n)
      credits <= CREDIT_WIDTH'(WINDOW_DEPTH);
    else
      credits <= credits - CREDIT_WIDTH'(request_enter || replay_start) + CREDIT_WIDTH'(win_release);
  end

  // ---------------------------------------------------------------------
  // Window register
  // ---------------------------------------------------------------------
  always_ff @(posedge gclk) begin
    if (!rst_n)
      win_valid <= 1'b0;
    else
      win_valid <= request_enter || replay_landing;
  end

  always_ff @(posedge gclk) begin
    if (replay_landing) begin
      win_replay <= 1'b1;
      win_op     <= copy_data[DESC_OPCODE_LO];
      win_bank   <= copy_data[DESC_BANK_HI:DESC_BANK_LO];
      win_row    <= copy_data[DESC_ROW_HI:DESC_ROW_LO];
      win_col    <= copy_data[DESC_COL_HI:DESC_COL_LO];
      win_tag    <= landing_tag;
    end else if (request_enter) begin
      win_replay <= 1'b0;
      win_op     <= read_data[DESC_OPCODE_LO];
      win_bank   <= read_data[DESC_BANK_HI:DESC_BANK_LO];
      win_row    <= read_data[DESC_ROW_HI:DESC_ROW_LO];
      win_col    <= read_data[DESC_COL_HI:DESC_COL_LO];
      win_tag    <= {slot_generation[free_slot], free_slot};
    end
  end

  // ---------------------------------------------------------------------
  // Configuration hand-off
  // ---------------------------------------------------------------------
  // The descriptor stays on read_data until the configuration unit takes
  // it, so only the request is registered here. An address that no
  // register answers to is dropped at once.
  always_ff @(posedge gclk) begin
    if (!rst_n)
      cfg_request <= 1'b0;
    else if (cfg_raise)
      cfg_request <= 1'b1;
    else if (cfg_taken)
      cfg_request <= 1'b0;
  end

  assign cfg_request_addr = read_data[DESC_REG_HI:DESC_REG_LO];
  assign cfg_request_data = read_data[DESC_VALUE_HI:DESC_VALUE_LO];

  // ---------------------------------------------------------------------
  // Completion match
  // ---------------------------------------------------------------------
  // Completions are ignored until the partition is ready again, so a
  // completion of a command issued before a reset cannot free a slot.
  // One with a parity error is also ignored while the replay queue is full.
  // A slot is marked issued only while it is allocated, so the issued bit
  // alone tells a slot that may complete. Each slot matches on its own,
  // which keeps the slot updates off the wide OR of the matches.
  localparam int LOW_BITS   = 4;
  localparam int HIGH_BITS  = SLOT_WIDTH - LOW_BITS;
  localparam int LOW_SLOTS  = 1 << LOW_BITS;
  localparam int HIGH_SLOTS = 1 << HIGH_BITS;

  logic [SLOT_WIDTH-1:0]  cpl_slot;
  logic                   cpl_take;
  logic [LOW_SLOTS-1:0]   cpl_low;
  logic [HIGH_SLOTS-1:0]  cpl_high [2];
  logic [RETRY_SLOTS-1:0] cpl_hit;

  assign cpl_slot = cpl_tag[SLOT_WIDTH-1:0];
  assign cpl_take = cpl_valid && partition_ready && !(cpl_parity_err && replay_full);

  // Slot decode in two parts, the upper part split by the tag's generation
  always_comb begin
    for (int k = 0; k < LOW_SLOTS; k++)
      cpl_low[k] = cpl_slot[LOW_BITS-1:0] == LOW_BITS'(k);
    for (int j = 0; j < HIGH_SLOTS; j++) begin
      cpl_high[0][j] = cpl_take && cpl_slot[SLOT_WIDTH-1:LOW_BITS] == HIGH_BITS'(j) && !cpl_tag[TAG_WIDTH-1];
      cpl_high[1][j] = cpl_take && cpl_slot[SLOT_WIDTH-1:LOW_BITS] == HIGH_BITS'(j) && cpl_tag[TAG_WIDTH-1];
    end
  end

  always_comb begin
    for (int i = 0; i < RETRY_SLOTS; i++)
      cpl_hit[i] = cpl_low[i % LOW_SLOTS] && slot_issued[i] && cpl_high[slot_generation[i]][i / LOW_SLOTS];
  end

  assign replay_push = cpl_parity_err && |cpl_hit;

  // ---------------------------------------------------------------------
  // Slot update
  // ---------------------------------------------------------------------
  // An allocation and a completion never meet on one slot, because the
  // slot on offer is free and a completion needs an issued one.
  always_ff @(posedge gclk) begin
    if (!rst_n) begin
      slot_allocated  <= '0;
      slot_issued     <= '0;
      slot_generation <= '0;
    end else begin
      if (request_enter)
        slot_allocated[free_slot] <= 1'b1;
      if (issue_valid)
        slot_issued[issue_slot] <= 1'b1;
      for (int i = 0; i < RETRY_SLOTS; i++) begin
        if (cpl_hit[i]) begin
          slot_issued[i] <= 1'b0;
          if (cpl_parity_err)
            slot_generation[i] <= !slot_generation[i];
          else
            slot_allocated[i] <= 1'b0;
        end
      end
    end
  end

  // ---------------------------------------------------------------------
  // Next free slot
  // ---------------------------------------------------------------------
  // The search runs from registers alone and leaves out the slot on
  // offer, so the cycle's own allocation only decides whether its result
  // is taken.
  logic [RETRY_SLOTS-1:0] free_mask;
  logic [SLOT_WIDTH:0]    next_free;

  always_comb begin
    free_mask = ~slot_allocated;
    if (free_slot_valid)
      free_mask[free_slot] = 1'b0;
  end

  assign next_free = lowest_set(free_mask);

  always_ff @(posedge gclk) begin
    if (!rst_n) begin
      free_slot       <= '0;
      free_slot_valid <= 1'b1;
    end else if (request_enter || !free_slot_valid) begin
      free_slot       <= next_free[SLOT_WIDTH-1:0];
      free_slot_valid <= next_free[SLOT_WIDTH];
    end
  end

  // ---------------------------------------------------------------------
  // Replay queue and read
  // ---------------------------------------------------------------------
  always_ff @(posedge gclk) begin
    if (replay_push)
      replay_queue[replay_tail] <= {~cpl_tag[TAG_WIDTH-1], cpl_slot};
  end

  always_ff @(posedge gclk) begin
    if (!rst_n) begin
      replay_head    <= '0;
      replay_tail    <= '0;
      replay_count   <= '0;
      replay_landing <= 1'b0;
      landing_tag    <= '0;
    end else begin
      if (replay_push)
        replay_tail <= replay_tail + 1'b1;
      if (replay_start)
        replay_head <= replay_head + 1'b1;
      replay_count   <= replay_count + (REPLAY_PTR + 1)'(replay_push) - (REPLAY_PTR + 1)'(replay_start);
      replay_landing <= replay_start;
      if (replay_start)
        landing_tag  <= replay_tag;
    end
  end

  // ---------------------------------------------------------------------
  // Hold of new column commands
  // ---------------------------------------------------------------------
  // The partition registers the hold once more before its pick. To block
  // the pick in the cycle after the completion register takes an error,
  // the hold is raised from the pins at that same edge, before the slot
  // is checked. A completion that is then ignored holds for one cycle.
  // The hold stays up until the last queued replay is on the window
  // register.
  always_ff @(posedge gclk) begin
    if (!rst_n)
      win_hold <= 1'b0;
    else
      win_hold <= pin_error || replay_push || replay_count != '0 || replay_landing;
  end

  // ---------------------------------------------------------------------
  // Wake request
  // ---------------------------------------------------------------------
  assign busy = |slot_allocated || head_valid || cfg_request || win_valid
             || replay_count != '0 || replay_landing || win_hold;

endmodule
