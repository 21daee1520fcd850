// ----------------------------------------------------------------------
// credit_arbiter.sv
// Credit return for the eight rings of a channel
// ----------------------------------------------------------------------

module credit_arbiter
  import mcs_pkg::*;
(
  input  logic                 noc_clk,
  input  logic                 noc_rst_n,
  input  logic [1:0]           ring_open,       // desc_ready of each pseudo-channel
  input  logic [7:0]           ring_release,    // one slot freed, bit 4*pc+g
  input  logic [CAP_WIDTH-1:0] cap_value,       // channel cap as written
  input  logic                 cap_valid,       // cap has arrived since reset
  output logic [7:0]           credit_return,   // credit pulse, bit 4*pc+g
  output logic                 busy             // noc_clk must run at the next edge
);

  localparam int RINGS        = PCS_PER_CHANNEL * NUM_BANK_GROUPS;
  localparam int CHARGE_WIDTH = $clog2(RING_DEPTH + 1);
  localparam int COUNT_WIDTH  = $clog2(RINGS + 1);
  localparam int LEFT_WIDTH   = CAP_WIDTH;
  localparam int MAX_CAP      = 128;

  typedef logic [CHARGE_WIDTH-1:0]      charge_t;
  typedef logic [COUNT_WIDTH-1:0]       count_t;
  typedef logic signed [LEFT_WIDTH-1:0] left_t;

  // ---------------------------------------------------------------------
  // Cap tracking
  // ---------------------------------------------------------------------
  // shared_left holds C - 8 minus the shared units in use, and is negative
  // after the cap was lowered below the charge. A new cap is applied as a
  // difference in a cycle that grants nothing, so the sum never races a
  // grant.
  logic [CAP_WIDTH-1:0] cap_clamped;
  logic [CAP_WIDTH-1:0] cap_shared_target;
  logic [CAP_WIDTH-1:0] cap_shared;
  logic                 cap_change;
  logic                 cap_update;
  logic                 grant_allowed;

  always_comb begin
    if (cap_value < MIN_CAP) begin
      cap_clamped = MIN_CAP;
    end else if (cap_value > CAP_WIDTH'(MAX_CAP)) begin
      cap_clamped = CAP_WIDTH'(MAX_CAP);
    end else begin
      cap_clamped = cap_value;
    end
  end

  assign cap_shared_target = cap_clamped - MIN_CAP;
  assign cap_change        = cap_valid && !cap_update && (cap_shared_target != cap_shared);

  // Grants are allowed from the cycle after the caps are seen, and never in
  // a cycle that applies a new cap. The flag is a register of its own, so
  // the cap inputs do not start the deep path below.
  always_ff @(posedge noc_clk) begin
    if (!noc_rst_n) begin
      cap_shared    <= '0;
      cap_update    <= 1'b0;
      grant_allowed <= 1'b0;
    end else begin
      cap_update    <= cap_change;
      grant_allowed <= cap_valid && !cap_change;
      if (cap_change) begin
        cap_shared <= cap_shared_target;
      end
    end
  end

  // ---------------------------------------------------------------------
  // Ring classes
  // ---------------------------------------------------------------------
  // A ring that releases its only unit in this cycle counts as empty, so it
  // takes the reserved unit instead of a shared one.
  charge_t [RINGS-1:0] charge;
  logic    [RINGS-1:0] ring_enable;
  logic    [RINGS-1:0] empty;
  logic    [RINGS-1:0] wants_shared;
  logic    [RINGS-1:0] frees_shared;

  always_comb begin
    for (int r = 0; r < RINGS; r++) begin
      logic is_zero;
      logic is_one;
      logic is_full;
      is_zero         = (charge[r] == '0);
      is_one          = (charge[r] == charge_t'(1));
      is_full         = (charge[r] == charge_t'(RING_DEPTH));
      ring_enable[r]  = ring_open[r / NUM_BANK_GROUPS] && grant_allowed;
      empty[r]        = is_zero || (is_one && ring_release[r]);
      wants_shared[r] = ring_enable[r] && !empty[r] && !(is_full && !ring_release[r]);
      frees_shared[r] = ring_release[r] && !is_zero && !is_one;
    end
  end

  // ---------------------------------------------------------------------
  // Shared unit decision
  // ---------------------------------------------------------------------
  // An empty ring takes its reserved unit even while the shared units are
  // overdrawn after a cap was lowered, so only rings that already hold a
  // charge wait for the charge to fall under the new cap.
  left_t              shared_left;
  count_t             want_count;
  count_t             free_count;
  logic               left_negative;
  logic               left_positive;
  logic               grant_all;
  logic               grant_one;
  logic [RINGS-1:0]   rotate_mask;
  logic [RINGS-1:0]   rotate_pool;
  logic [RINGS-1:0]   rotate_pick;
  logic [RINGS-1:0]   grant;

  always_comb begin
    want_count = '0;
    free_count = '0;
    for (int r = 0; r < RINGS; r++) begin
      want_count = want_count + count_t'(wants_shared[r]);
      free_count = free_count + count_t'(frees_shared[r]);
    end
  end

  assign left_negative = shared_left[LEFT_WIDTH-1];
  assign left_positive = !left_negative && (shared_left != '0);
  // The low bits are widened with an explicit zero: one RTL reader extends
  // a part-select of this signed count with its top bit
  assign grant_all     = !left_negative
                         && ((|shared_left[LEFT_WIDTH-2:3]) || (want_count <= count_t'({1'b0, shared_left[2:0]})));
  assign grant_one     = !grant_all && left_positive;

  // Round-robin over the rings past the last single grant
  assign rotate_pool = (|(wants_shared & rotate_mask)) ? (wants_shared & rotate_mask) : wants_shared;
  assign rotate_pick = rotate_pool & (~rotate_pool + 1'b1);

  always_comb begin
    for (int r = 0; r < RINGS; r++) begin
      grant[r] = (ring_enable[r] && empty[r])
                 || (wants_shared[r] && grant_all)
                 || (rotate_pick[r] && grant_one);
    end
  end

  // ---------------------------------------------------------------------
  // Charges and shared units
  // ---------------------------------------------------------------------
  // Freed shared units and the difference of a new cap are summed a cycle
  // ahead and added back one cycle late, which only delays their reuse and
  // leaves two operands beside the grant. The three outcomes of the grant
  // are formed beside the decision.
  //
  // credit_return leaves straight from its register. A pulse registered
  // just before a reset of noc_clk lasts until the first edge of the reset,
  // where the sender is already in reset and does not count it.
  left_t shared_return;
  left_t left_after_all;
  left_t left_after_one;
  left_t left_after_none;

  assign left_after_none = shared_left + shared_return;
  assign left_after_all  = left_after_none - left_t'(want_count);
  assign left_after_one  = left_after_none - left_t'(1);

  always_ff @(posedge noc_clk) begin
    if (!noc_rst_n) begin
      charge        <= '0;
      shared_left   <= '0;
      shared_return <= '0;
      rotate_mask   <= '0;
      credit_return <= '0;
    end else begin
      shared_return <= left_t'(free_count)
                       + (cap_change ? left_t'(cap_shared_target) - left_t'(cap_shared) : left_t'(0));
      credit_return <= grant;
      if (grant_all) begin
        shared_left <= left_after_all;
      end else if (grant_one) begin
        shared_left <= left_after_one;
      end else begin
        shared_left <= left_after_none;
      end
      if (grant_one) begin
        rotate_mask <= ~(rotate_pick | (rotate_pick - 1'b1));
      end
      for (int r = 0; r < RINGS; r++) begin
        if (grant[r] && !ring_release[r]) begin
          charge[r] <= charge[r] + 1'b1;
        end else if (!grant[r] && ring_release[r] && (charge[r] != '0)) begin
          charge[r] <= charge[r] - 1'b1;
        end
      end
    end
  end

  // ---------------------------------------------------------------------
  // Branch clock request
  // ---------------------------------------------------------------------
  // A grant changes the charges and a freed unit comes back a cycle late, so
  // both keep the clock for one more edge. Any other change follows a
  // release or a new cap, which the slice counts already.
  assign busy = (|credit_return) || (shared_return != '0);

endmodule
