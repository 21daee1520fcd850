// ----------------------------------------------------------------------
// ingress_write.sv
// Ring write side and credit release on noc_clk
// ----------------------------------------------------------------------

module ingress_write
  import mcs_pkg::*;
(
  input  logic                                          noc_clk,
  input  logic                                          noc_gclk,
  input  logic                                          noc_rst_n,
  input  logic                                          scan_en,
  input  logic                                          mc_reset_seen_n,
  input  logic                                          caps_valid,

  // descriptor port
  input  logic                                          desc_valid,
  output logic                                          desc_ready,
  input  logic [DESC_WIDTH-1:0]                         desc_data,
  output logic [NUM_BANK_GROUPS-1:0]                    ring_release,

  // ring memory write port
  output logic                                          write_clk,
  output logic                                          write_en,
  output logic [5:0]                                    write_addr,
  output logic [DESC_WIDTH-1:0]                         write_data,

  // read side, unsynchronized
  input  logic                                          mc_ready,
  input  logic [NUM_BANK_GROUPS-1:0][RING_PTR_WIDTH-1:0] read_ptr_gray,
  input  logic [1:0]                                    clear_echo,
  output logic [NUM_BANK_GROUPS-1:0][RING_PTR_WIDTH-1:0] write_ptr_gray,
  output logic [1:0]                                    clear_step,
  output logic                                          ring_active,

  // branch clock request
  output logic                                          busy
);

  localparam int RINGS = NUM_BANK_GROUPS;

  typedef logic [RING_PTR_WIDTH-1:0] pointer_t;

  typedef enum logic [2:0] {
    DRAIN    = 3'd0,
    REQUEST  = 3'd1,
    ANNOUNCE = 3'd2,
    CONFIRM  = 3'd3,
    OPEN     = 3'd4
  } state_t;

  // ---------------------------------------------------------------------
  // Crossings from the mc_clk domain
  // ---------------------------------------------------------------------
  pointer_t [RINGS-1:0] read_ptr_seen;
  logic                 mc_ready_seen;
  logic                 mc_up;

  logic                 read_ptr_clk;

  sync_bus #(
    .WIDTH (RINGS * RING_PTR_WIDTH)
  ) u_read_ptr_sync (
    .clk      (read_ptr_clk),
    .async_in (read_ptr_gray),
    .sync_out (read_ptr_seen)
  );

  sync_bit u_ready_sync (
    .clk      (noc_clk),
    .async_in (mc_ready),
    .sync_out (mc_ready_seen)
  );

  // The status is asserted asynchronously, so it is taken through two more
  // stages before it steers state. Nothing here depends on seeing it early,
  // because the read pointers change only under the handshake.
  sync_bit u_mc_reset_sync (
    .clk      (noc_clk),
    .async_in (mc_reset_seen_n),
    .sync_out (mc_up)
  );

  // ---------------------------------------------------------------------
  // Ring clear handshake
  // ---------------------------------------------------------------------
  // clear_step is a two-bit Gray count that only this side advances and the
  // read side echoes once it has acted. Odd steps (01, 10) ask the read side
  // to stop and clear its pointers, even steps (11, 00) tell it that the
  // write pointers are 0 and it may read again. An echo always describes
  // the read side as it still is, so a reset of either side in mid-round
  // never leaves a stale answer behind.
  //
  // Either reset puts this side in DRAIN, where every stored descriptor is
  // released as a credit. The first request after a reset waits at least
  // DWELL_CYCLES, well past the read side seeing the reset status. The
  // write pointers are cleared one edge before the step that announces it.
  localparam int DWELL_CYCLES = 8;

  logic [1:0] clear_step_seen;
  logic [1:0] clear_step_next;
  logic       clear_echo_match;
  logic       power_up;
  state_t     state;
  logic [3:0] dwell;
  logic       write_pending;
  logic       drained;
  logic       ring_clear;

  sync_bus #(
    .WIDTH (2)
  ) u_echo_sync (
    .clk      (noc_clk),
    .async_in (clear_echo),
    .sync_out (clear_step_seen)
  );

  // The read pointers run on a gate of their own. A read pointer can only
  // move towards the write pointer, or be cleared by the handshake or a
  // reset of both sides, so once every seen read pointer equals its write
  // pointer in the open state, the pointers and both stages hold still
  // until the next write.
  logic [RINGS-1:0] ring_unread;
  logic             ring_moving;
  logic             ring_active_next;

  always_comb begin
    for (int r = 0; r < RINGS; r++)
      ring_unread[r] = (write_ptr_gray[r] != read_ptr_seen[r]);
  end

  assign ring_moving = !mc_up || state != OPEN || write_pending || |ring_unread;

  // The registered level carries the reset, so no asynchronously asserted
  // reset reaches the gate enable, and keeps the stages running one edge
  // past every busy cycle.
  clock_gate u_read_ptr_gate (
    .clk         (noc_clk),
    .enable      (ring_moving || ring_active),
    .test_enable (scan_en),
    .gated_clk   (read_ptr_clk)
  );

  // The read side runs its write pointer synchronizers only while this
  // level, or its own region clock, is up. It rises at the edge that moves
  // a write pointer and falls only once every write has been read.
  assign ring_active_next = !noc_rst_n || ring_moving;

  always_ff @(posedge noc_clk) begin
    ring_active <= ring_active_next;
  end

  assign power_up         = !noc_rst_n && !mc_up;
  assign clear_step_next  = {clear_step[0], !clear_step[1]};
  assign clear_echo_match = (clear_step_seen == clear_step);
  assign ring_clear       = (state == REQUEST) && clear_echo_match;

  always_ff @(posedge noc_gclk) begin
    if (!noc_rst_n || !mc_up) begin
      state <= DRAIN;
      dwell <= '0;
    end else begin
      case (state)
        DRAIN: begin
          if (dwell != 4'(DWELL_CYCLES)) begin
            dwell <= dwell + 1'b1;
          end else if (!write_pending && drained) begin
            state <= REQUEST;
          end
        end
        REQUEST:  if (clear_echo_match) state <= ANNOUNCE;
        ANNOUNCE:                       state <= CONFIRM;
        CONFIRM:  if (clear_echo_match) state <= OPEN;
        default:                        state <= state;
      endcase
    end
  end

  // An odd step left by an interrupted round is asked again, not skipped
  always_ff @(posedge noc_gclk) begin
    if (power_up) begin
      clear_step <= '0;
    end else if ((state == DRAIN) && (dwell == 4'(DWELL_CYCLES)) && !write_pending && drained
                 && (clear_step[0] == clear_step[1])) begin
      clear_step <= clear_step_next;
    end else if (state == ANNOUNCE) begin
      clear_step <= clear_step_next;
    end
  end

  // ---------------------------------------------------------------------
  // Input register and write clock gates
  // ---------------------------------------------------------------------
  logic                  accept;
  logic                  input_clk;
  logic [DESC_WIDTH-1:0] desc_hold;

  assign accept = desc_valid && desc_ready;

  clock_gate u_input_gate (
    .clk         (noc_clk),
    .enable      (accept),
    .test_enable (scan_en),
    .gated_clk   (input_clk)
  );

  always_ff @(posedge input_clk) begin
    desc_hold <= desc_data;
  end

  always_ff @(posedge noc_clk) begin
    if (!noc_rst_n) begin
      write_pending <= 1'b0;
    end else begin
      write_pending <= accept;
    end
  end

  clock_gate u_write_gate (
    .clk         (noc_clk),
    .enable      (write_pending),
    .test_enable (scan_en),
    .gated_clk   (write_clk)
  );

  // ---------------------------------------------------------------------
  // Write pointers
  // ---------------------------------------------------------------------
  logic [1:0]           write_ring;
  pointer_t [RINGS-1:0] write_ptr;
  pointer_t             write_ptr_next;

  assign write_ring     = desc_hold[DESC_BG_HI:DESC_BG_LO];
  assign write_ptr_next = write_ptr[write_ring] + 1'b1;
  assign write_en       = write_pending;
  assign write_addr     = {write_ring, write_ptr[write_ring][3:0]};
  assign write_data     = desc_hold;

  always_ff @(posedge noc_gclk) begin
    if (!noc_rst_n || ring_clear) begin
      write_ptr <= '0;
    end else if (write_pending) begin
      write_ptr[write_ring] <= write_ptr_next;
    end
  end

  // Held through noc_rst_n and cleared only by the handshake, so that the
  // read side never sees a ring jump while it may still act on it.
  always_ff @(posedge noc_gclk) begin
    if (power_up || ring_clear) begin
      write_ptr_gray <= '0;
    end else if (write_pending) begin
      write_ptr_gray[write_ring] <= write_ptr_next ^ (write_ptr_next >> 1);
    end
  end

  // ---------------------------------------------------------------------
  // Slot release
  // ---------------------------------------------------------------------
  // In OPEN a slot is released once the read pointer has passed it. In DRAIN
  // the target is the write pointer, which drops the ring contents and
  // returns their credits.
  pointer_t [RINGS-1:0] release_ptr;
  logic     [RINGS-1:0] release_step;
  logic     [RINGS-1:0] ring_drained;

  always_comb begin
    for (int r = 0; r < RINGS; r++) begin
      ring_drained[r] = (release_ptr[r] == write_ptr[r]);
      case (state)
        OPEN:    release_step[r] = ((release_ptr[r] ^ (release_ptr[r] >> 1)) != read_ptr_seen[r]);
        DRAIN:   release_step[r] = !ring_drained[r];
        default: release_step[r] = 1'b0;
      endcase
    end
  end

  assign drained = &ring_drained;

  always_ff @(posedge noc_gclk) begin
    if (!noc_rst_n) begin
      release_ptr  <= '0;
      ring_release <= '0;
    end else begin
      ring_release <= release_step;
      for (int r = 0; r < RINGS; r++) begin
        if (ring_clear) begin
          release_ptr[r] <= '0;
        end else if (release_step[r]) begin
          release_ptr[r] <= release_ptr[r] + 1'b1;
        end
      end
    end
  end

  // ---------------------------------------------------------------------
  // Descriptor ready
  // ---------------------------------------------------------------------
  logic desc_ready_next;

  assign desc_ready_next = (state == OPEN) && mc_up && caps_valid && mc_ready_seen;

  // Kept on noc_clk, so that it falls at the first edge of a noc reset. The
  // branch takes the reset through a register and sees it an edge later.
  always_ff @(posedge noc_clk) begin
    if (!noc_rst_n) begin
      desc_ready <= 1'b0;
    end else begin
      desc_ready <= desc_ready_next;
    end
  end

  // ---------------------------------------------------------------------
  // Branch clock request
  // ---------------------------------------------------------------------
  // Every register on noc_gclk changes only under one of these terms, or
  // in the cycle after one, which the slice's registered copy covers. The
  // mc reset status opens the branch for the edge that moves to DRAIN, a
  // moved read pointer for the release of its slot, and a change of the
  // ready for the credit arbiter, which grants only to open rings.
  assign busy = !mc_up
                || (state != OPEN)
                || write_pending
                || (|release_step)
                || (desc_ready != desc_ready_next);

endmodule
