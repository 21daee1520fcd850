// ----------------------------------------------------------------------
// ingress_read.sv
// Ring read side on the region clock
// ----------------------------------------------------------------------

module ingress_read
  import mcs_pkg::*;
(
  input  logic                                          mc_clk,
  input  logic                                          gclk,
  input  logic                                          mc_rst_n,
  input  logic                                          noc_reset_seen_n,
  input  logic                                          scan_en,
  input  logic                                          region_open,

  // consumer
  input  logic                                          read_pull,
  output logic                                          read_valid,
  output logic                                          ring_nonempty,

  // ring memory read port
  output logic                                          read_en,
  output logic [5:0]                                    read_addr,

  // write side, unsynchronized
  input  logic [NUM_BANK_GROUPS-1:0][RING_PTR_WIDTH-1:0] write_ptr_gray,
  input  logic [1:0]                                    clear_step,
  input  logic                                          ring_active,
  output logic [NUM_BANK_GROUPS-1:0][RING_PTR_WIDTH-1:0] read_ptr_gray,
  output logic [1:0]                                    clear_echo
);

  localparam int RINGS = NUM_BANK_GROUPS;

  typedef logic [RING_PTR_WIDTH-1:0] pointer_t;

  typedef enum logic [1:0] {
    STOPPED = 2'd0,
    ECHO    = 2'd1,
    OPEN    = 2'd2
  } state_t;

  // ---------------------------------------------------------------------
  // Crossings from the noc_clk domain
  // ---------------------------------------------------------------------
  pointer_t [RINGS-1:0] write_ptr_seen;
  logic [1:0]           clear_step_seen;
  logic                 noc_up;
  logic                 active_seen;
  logic                 write_ptr_clk;

  // The write pointers are synchronized only while the write side reports
  // unread or moving pointers, or while the region clock runs. Once the
  // level has fallen, both stages already hold the last write pointer. A
  // reset here alone needs no term, because the write side sees it and
  // raises the level for the ring clear.
  sync_bit u_active_sync (
    .clk      (mc_clk),
    .async_in (ring_active),
    .sync_out (active_seen)
  );

  clock_gate u_write_ptr_gate (
    .clk         (mc_clk),
    .enable      (active_seen || region_open),
    .test_enable (scan_en),
    .gated_clk   (write_ptr_clk)
  );

  sync_bus #(
    .WIDTH (RINGS * RING_PTR_WIDTH)
  ) u_write_ptr_sync (
    .clk      (write_ptr_clk),
    .async_in (write_ptr_gray),
    .sync_out (write_ptr_seen)
  );

  sync_bus #(
    .WIDTH (2)
  ) u_step_sync (
    .clk      (mc_clk),
    .async_in (clear_step),
    .sync_out (clear_step_seen)
  );

  sync_bit u_noc_reset_sync (
    .clk      (mc_clk),
    .async_in (noc_reset_seen_n),
    .sync_out (noc_up)
  );

  // ---------------------------------------------------------------------
  // Ring clear handshake
  // ---------------------------------------------------------------------
  // A new odd step stops reading and clears the read pointers, and the echo
  // follows one edge later. A new even step opens the rings once every seen
  // write pointer is 0, and is echoed at once. Our own reset only stops
  // reading and keeps the echo, which still holds. The noc reset status
  // also holds reading until the next clear, so that ring contents are
  // dropped rather than read while the write side restarts.
  state_t state;
  logic   power_up;
  logic   step_new;
  logic   step_odd;
  logic   write_ptr_zero;
  logic   read_ptr_zero;
  logic   may_open;
  logic   ring_clear;
  logic   hold;

  assign power_up       = !mc_rst_n && !noc_up;
  assign step_new       = (clear_step_seen != clear_echo);
  assign step_odd       = clear_step_seen[0] ^ clear_step_seen[1];
  assign write_ptr_zero = (write_ptr_seen == '0);
  assign read_ptr_zero  = (read_ptr_gray == '0);
  assign may_open       = (state == STOPPED) && step_new && !step_odd && write_ptr_zero && read_ptr_zero;
  assign ring_clear     = mc_rst_n && (state != ECHO) && step_new && step_odd;

  always_ff @(posedge gclk) begin
    if (!mc_rst_n) begin
      state <= STOPPED;
    end else if (ring_clear) begin
      state <= ECHO;
    end else if (state == ECHO || may_open) begin
      state <= (state == ECHO) ? STOPPED : OPEN;
    end
  end

  always_ff @(posedge gclk) begin
    if (power_up) begin
      clear_echo <= '0;
    end else if (mc_rst_n && (state == ECHO || may_open)) begin
      clear_echo <= clear_step_seen;
    end
  end

  always_ff @(posedge gclk) begin
    if (!mc_rst_n) begin
      hold <= 1'b0;
    end else begin
      hold <= (hold || !noc_up) && !(ring_clear && noc_up);
    end
  end

  // ---------------------------------------------------------------------
  // Ring select
  // ---------------------------------------------------------------------
  // Gray codes compare equal exactly when the binary pointers do, so the
  // empty test needs no conversion.
  pointer_t [RINGS-1:0] read_ptr;
  logic     [RINGS-1:0] nonempty;
  logic     [1:0]       last_ring;
  logic     [1:0]       select;
  logic                 fire;

  always_comb begin
    for (int r = 0; r < RINGS; r++) begin
      nonempty[r] = (write_ptr_seen[r] != read_ptr_gray[r]);
    end
  end

  always_comb begin
    logic [1:0] candidate;
    logic       found;
    select = last_ring;
    found  = 1'b0;
    for (int k = 1; k <= RINGS; k++) begin
      candidate = last_ring + 2'(k);
      if (!found && nonempty[candidate]) begin
        select = candidate;
        found  = 1'b1;
      end
    end
  end

  assign fire      = (state == OPEN) && !hold && read_pull && (|nonempty);
  assign read_en   = fire;
  assign read_addr = {select, read_ptr[select][3:0]};

  // ---------------------------------------------------------------------
  // Read pointers
  // ---------------------------------------------------------------------
  pointer_t [RINGS-1:0] read_ptr_next;

  always_comb begin
    for (int r = 0; r < RINGS; r++) begin
      read_ptr_next[r] = read_ptr[r] + 1'b1;
    end
  end

  always_ff @(posedge gclk) begin
    if (!mc_rst_n || ring_clear) begin
      read_ptr  <= '0;
      last_ring <= '0;
    end else if (fire) begin
      read_ptr[select] <= read_ptr_next[select];
      last_ring        <= select;
    end
  end

  // Held through mc_rst_n and cleared only by the handshake, so that the
  // write side never counts slots that were not read.
  always_ff @(posedge gclk) begin
    for (int r = 0; r < RINGS; r++) begin
      if (power_up || ring_clear) begin
        read_ptr_gray[r] <= '0;
      end else if (fire && (select == 2'(r))) begin
        read_ptr_gray[r] <= read_ptr_next[r] ^ (read_ptr_next[r] >> 1);
      end
    end
  end

  always_ff @(posedge gclk) begin
    if (!mc_rst_n) begin
      read_valid <= 1'b0;
    end else begin
      read_valid <= fire;
    end
  end

  // ---------------------------------------------------------------------
  // Wake request
  // ---------------------------------------------------------------------
  // The state machine runs on the region clock, so the region is also kept
  // awake whenever the handshake or the reset status needs an edge. The
  // write side's level wakes the region as early as a synchronized write
  // pointer would, while the pointer synchronizers start up.
  logic progress;

  always_comb begin
    case (state)
      STOPPED: progress = (step_new && step_odd) || may_open;
      ECHO:    progress = 1'b1;
      default: progress = (step_new && step_odd) || (!hold && (!noc_up || active_seen || (|nonempty)));
    endcase
  end

  always_ff @(posedge mc_clk) begin
    if (!mc_rst_n) begin
      ring_nonempty <= 1'b0;
    end else begin
      ring_nonempty <= progress;
    end
  end

endmodule
