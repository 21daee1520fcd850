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
  output logic [7:0]           credit_return    // credit pulse, bit 4*pc+g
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
  left_t                cap_delta;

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

  always_ff @(posedge noc_clk) begin
    if (!noc_rst_n) begin
      cap_shared <= '0;
      cap_update <= 1'b0;
      cap_delta  <= '0;
    end else begin
      cap_update <= cap_change;
      if (cap_change) begin
        cap_shared <= cap_shared_target;
        cap_delta  <= left_t'(cap_shared_target) - left_t'(cap_shared);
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
      ring_enable[r]  = ring_open[r / NUM_BANK_GROUPS] && cap_valid && !cap_update;
      empty[r]        = is_zero || (is_one && ring_release[r]);
      wants_shared[r] = ring_enable[r] && !empty[r] && !(is_full && !ring_release[r]);
      frees_shared[r] = ring_release[r] && !is_zero && !is_one;
    end
  end

  // ---------------------------------------------------------------------
  // Shared unit decision
  // ---------------------------------------------------------------------
  // While no shared unit is left after a cap was lowered, the reserved
  // units are withheld too, so no credit is returned until the charge is
  // back under the new cap.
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
  logic [RINGS-1:0]   grant_q;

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
  assign grant_all     = !left_negative
                         && ((|shared_left[LEFT_WIDTH-2:3]) || (want_count <= count_t'(shared_left[2:0])));
  assign grant_one     = !grant_all && left_positive;

  // Round-robin over the rings past the last single grant
  assign rotate_pool = (|(wants_shared & rotate_mask)) ? (wants_shared & rotate_mask) : wants_shared;
  assign rotate_pick = rotate_pool & (~rotate_pool + 1'b1);

  always_comb begin
    for (int r = 0; r < RINGS; r++) begin
      grant[r] = (ring_enable[r] && empty[r] && !left_negative)
                 || (wants_shared[r] && grant_all)
                 || (rotate_pick[r] && grant_one);
    end
  end

  // ---------------------------------------------------------------------
  // Charges and shared units
  // ---------------------------------------------------------------------
  left_t left_base;
  left_t left_used;

  assign left_base = shared_left + left_t'(free_count) + (cap_update ? cap_delta : left_t'(0));

  always_comb begin
    if (grant_all) begin
      left_used = left_t'(want_count);
    end else if (grant_one) begin
      left_used = left_t'(1);
    end else begin
      left_used = '0;
    end
  end

  always_ff @(posedge noc_clk) begin
    if (!noc_rst_n) begin
      charge        <= '0;
      shared_left   <= '0;
      rotate_mask   <= '0;
      grant_q       <= '0;
    end else begin
      shared_left   <= left_base - left_used;
      grant_q       <= grant;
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
  // Credit output
  // ---------------------------------------------------------------------
  // The reset is asserted asynchronously, so it also masks the pulse that
  // was registered just before, and no pulse is seen during the reset.
  assign credit_return = grant_q & {RINGS{noc_rst_n}};

endmodule
