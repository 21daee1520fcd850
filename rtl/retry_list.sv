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
  // Fetch buffer
  // ---------------------------------------------------------------------
  // A pull lands two edges later. The pull is granted while the buffer,
  // with the descriptor already on read_data and the one leaving this
  // cycle counted, still has room for one more.
  logic [DESC_WIDTH-1:0]  fetch_data [2];
  logic [1:0]             fetch_cfg;
  logic                   fetch_head;
  logic                   fetch_tail;
  logic [1:0]             fetch_count;
  logic [DESC_WIDTH-1:0]  head;
  logic                   head_valid;
  logic                   head_is_cfg;
  logic                   fetch_pop;

  assign head        = fetch_data[fetch_head];
  assign head_is_cfg = fetch_cfg[fetch_head];
  assign head_valid  = fetch_count != 2'd0;

  always_comb begin
    case (fetch_count)
      2'd0:    read_pull = rst_n;
      2'd1:    read_pull = rst_n && (!read_valid || fetch_pop);
      default: read_pull = rst_n && !read_valid && fetch_pop;
    endcase
  end

  always_ff @(posedge gclk) begin
    if (read_valid) begin
      fetch_data[fetch_tail] <= read_data;
      fetch_cfg[fetch_tail]  <= read_data[DESC_OPCODE_HI:DESC_OPCODE_LO] == OPCODE_CFG;
    end
  end

  always_ff @(posedge gclk) begin
    if (!rst_n) begin
      fetch_head  <= 1'b0;
      fetch_tail  <= 1'b0;
      fetch_count <= '0;
    end else begin
      if (read_valid)
        fetch_tail <= !fetch_tail;
      if (fetch_pop)
        fetch_head <= !fetch_head;
      fetch_count <= fetch_count + 2'(read_valid) - 2'(fetch_pop);
    end
  end

  // ---------------------------------------------------------------------
  // Slot state
  // ---------------------------------------------------------------------
  logic [RETRY_SLOTS-1:0] slot_allocated;
  logic [RETRY_SLOTS-1:0] slot_issued;
  logic [RETRY_SLOTS-1:0] slot_generation;
  logic [SLOT_WIDTH-1:0]  free_slot;
  logic                   free_slot_valid;
  logic [RETRY_SLOTS-1:0] free_slot_onehot;
  logic [RETRY_SLOTS-1:0] below_free_slot;
  logic                   lower_free;
  logic [SLOT_WIDTH:0]    other_free;
  logic                   other_valid;
  logic [SLOT_WIDTH-1:0]  other_slot;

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
  logic                    request_enter;
  logic                    cfg_move;

  assign credit_for_replay  = credits != '0 || win_release;
  assign credit_for_request = credits >= CREDIT_WIDTH'(2) || (credits == CREDIT_WIDTH'(1) && win_release);

  assign replay_start  = win_ready && replay_count != '0 && credit_for_replay;
  assign request_enter = win_ready && head_valid && !head_is_cfg && !replay_start && !replay_landing
                      && credit_for_request && free_slot_valid;
  assign cfg_move      = head_valid && head_is_cfg && !cfg_request;
  assign fetch_pop     = request_enter || cfg_move;

  // ---------------------------------------------------------------------
  // Retry copy
  // ---------------------------------------------------------------------
  logic [DESC_WIDTH-1:0] copy_data;

  retry_sram u_copy (
    .clk        (gclk),
    .enable     (request_enter || replay_start),
    .write_en   (request_enter),
    .addr       (replay_start ? replay_tag[SLOT_WIDTH-1:0] : free_slot),
    .write_data (head),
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
      win_op     <= head[DESC_OPCODE_LO];
      win_bank   <= head[DESC_BANK_HI:DESC_BANK_LO];
      win_row    <= head[DESC_ROW_HI:DESC_ROW_LO];
      win_col    <= head[DESC_COL_HI:DESC_COL_LO];
      win_tag    <= {slot_generation[free_slot], free_slot};
    end
  end

  // ---------------------------------------------------------------------
  // Configuration hand-off
  // ---------------------------------------------------------------------
  always_ff @(posedge gclk) begin
    if (!rst_n)
      cfg_request <= 1'b0;
    else if (cfg_move)
      cfg_request <= 1'b1;
    else if (cfg_taken)
      cfg_request <= 1'b0;
  end

  always_ff @(posedge gclk) begin
    if (cfg_move) begin
      cfg_request_addr <= head[DESC_REG_HI:DESC_REG_LO];
      cfg_request_data <= head[DESC_VALUE_HI:DESC_VALUE_LO];
    end
  end

  // ---------------------------------------------------------------------
  // Issue and completion match
  // ---------------------------------------------------------------------
  // Completions are ignored until the partition is ready again, so a
  // completion of a command issued before a reset cannot free a slot.
  // One with a parity error is also ignored while the replay queue is full.
  logic                   cpl_accept;
  logic [RETRY_SLOTS-1:0] issue_hit;
  logic [RETRY_SLOTS-1:0] cpl_hit;

  assign cpl_accept = cpl_valid && win_ready && !(cpl_parity_err && replay_full);

  always_comb begin
    for (int i = 0; i < RETRY_SLOTS; i++) begin
      issue_hit[i] = issue_valid && issue_slot == SLOT_WIDTH'(i);
      cpl_hit[i]   = cpl_accept && cpl_tag[SLOT_WIDTH-1:0] == SLOT_WIDTH'(i)
                  && slot_allocated[i] && slot_issued[i] && slot_generation[i] == cpl_tag[TAG_WIDTH-1];
    end
  end

  assign replay_push = cpl_parity_err && |cpl_hit;

  // ---------------------------------------------------------------------
  // Slot update
  // ---------------------------------------------------------------------
  always_comb begin
    for (int i = 0; i < RETRY_SLOTS; i++) begin
      free_slot_onehot[i] = free_slot_valid && free_slot == SLOT_WIDTH'(i);
      below_free_slot[i]  = SLOT_WIDTH'(i) < free_slot;
    end
  end

  always_ff @(posedge gclk) begin
    if (!rst_n) begin
      slot_allocated  <= '0;
      slot_issued     <= '0;
      slot_generation <= '0;
    end else begin
      slot_allocated  <= (slot_allocated | (request_enter ? free_slot_onehot : '0))
                       & ~(cpl_parity_err ? '0 : cpl_hit);
      slot_issued     <= (slot_issued | issue_hit) & ~cpl_hit & ~(request_enter ? free_slot_onehot : '0);
      slot_generation <= slot_generation ^ (cpl_parity_err ? cpl_hit : '0);
    end
  end

  // ---------------------------------------------------------------------
  // Next free slot
  // ---------------------------------------------------------------------
  // The search excludes the slot already held, so it runs from registers
  // alone and the cycle's own allocation only picks between two results.
  // A lower slot freed since is found beside the search, not after it.
  assign other_free  = lowest_set(~slot_allocated & ~free_slot_onehot);
  assign other_valid = other_free[SLOT_WIDTH];
  assign other_slot  = other_free[SLOT_WIDTH-1:0];
  assign lower_free  = |(~slot_allocated & below_free_slot);

  always_ff @(posedge gclk) begin
    if (!rst_n) begin
      free_slot       <= '0;
      free_slot_valid <= 1'b1;
    end else if (request_enter || !free_slot_valid || lower_free) begin
      free_slot       <= other_slot;
      free_slot_valid <= other_valid;
    end
  end

  // ---------------------------------------------------------------------
  // Replay queue and read
  // ---------------------------------------------------------------------
  always_ff @(posedge gclk) begin
    if (replay_push)
      replay_queue[replay_tail] <= {~cpl_tag[TAG_WIDTH-1], cpl_tag[SLOT_WIDTH-1:0]};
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
  assign busy = |slot_allocated || read_valid || head_valid || cfg_request || win_valid
             || replay_count != '0 || replay_landing || win_hold;

endmodule
