// ----------------------------------------------------------------------
// config_unit.sv
// Configuration registers and parameter broadcast
// ----------------------------------------------------------------------

module config_unit
  import mcs_pkg::*;
(
  input  logic                              mc_clk,
  input  logic                              rst_n,
  input  logic                              scan_en,

  // Descriptors from the retry lists
  input  logic [NUM_PCS-1:0]                request,
  input  logic [NUM_PCS*CFG_ADDR_WIDTH-1:0] request_addr,
  input  logic [NUM_PCS*CFG_DATA_WIDTH-1:0] request_data,
  output logic [NUM_PCS-1:0]                taken,

  // Region wake
  output logic                              cfg_wake,
  output logic [CFG_DATA_WIDTH-1:0]         wake_hold,

  // Broadcast to the slices
  output logic                              bcast_valid,
  output logic [4:0]                        bcast_addr,
  output logic [CFG_DATA_WIDTH-1:0]         bcast_data,

  // Channel caps
  output logic [NUM_CHANNELS*CAP_WIDTH-1:0] caps,
  output logic                              caps_write
);

  // The retry lists forward only addresses that hold a register, and bits
  // 5:0 tell these apart. Bit 5 marks a cap, and bits 2:0 its channel.
  localparam int INDEX_WIDTH = 6;

  // ---------------------------------------------------------------------
  // Input registers
  // ---------------------------------------------------------------------
  // Requests come from every slice across the die, so they and their
  // descriptors are registered here before any logic. A retry list holds
  // its descriptor from the request until it sees the take, and the take
  // is masked for one more cycle, while the registered request still
  // shows the old one.
  logic [NUM_PCS-1:0]        request_q;
  logic [NUM_PCS-1:0]        taken_q;
  logic [INDEX_WIDTH-1:0]    index_q [NUM_PCS];
  logic [CFG_DATA_WIDTH-1:0] data_q  [NUM_PCS];

  always_ff @(posedge mc_clk) begin
    if (!rst_n) begin
      request_q <= '0;
      taken_q   <= '0;
    end else begin
      request_q <= request;
      taken_q   <= taken;
    end
  end

  // Each descriptor register runs on a gate of its own, opened by the
  // registered request, so it takes the descriptor one edge later than the
  // request. That is early enough, because the retry list holds its
  // descriptor until it sees the take, and the take and the pick's use of
  // the descriptor both come a cycle after the registered request.
  for (genvar i = 0; i < NUM_PCS; i++) begin : g_request

    logic                      request_clk;
    logic [INDEX_WIDTH-1:0]    index_held;
    logic [CFG_DATA_WIDTH-1:0] data_held;

    clock_gate u_request_gate (
      .clk         (mc_clk),
      .enable      (request_q[i]),
      .test_enable (scan_en),
      .gated_clk   (request_clk)
    );

    always_ff @(posedge request_clk) begin
      index_held <= request_addr[i*CFG_ADDR_WIDTH +: INDEX_WIDTH];
      data_held  <= request_data[i*CFG_DATA_WIDTH +: CFG_DATA_WIDTH];
    end

    assign index_q[i] = index_held;
    assign data_q[i]  = data_held;

  end

  // ---------------------------------------------------------------------
  // Unit clock
  // ---------------------------------------------------------------------
  // Beyond the input registers, every register of the unit holds its value
  // while no request is registered or taken and no pick, write, wake or
  // broadcast is under way, so the rest runs on a gate that opens for
  // these and for reset.
  // The reset reaches the enable through a register, since it is
  // asserted asynchronously. The gate opens from the second edge of a
  // reset, while the synchronized reset is still low.
  logic unit_clk;
  logic unit_busy;
  logic unit_reset;

  always_ff @(posedge mc_clk) begin
    unit_reset <= !rst_n;
  end

  clock_gate u_unit_gate (
    .clk         (mc_clk),
    .enable      (unit_reset || unit_busy),
    .test_enable (scan_en),
    .gated_clk   (unit_clk)
  );

  // ---------------------------------------------------------------------
  // Round-robin pick
  // ---------------------------------------------------------------------
  // Requests above the last grant go first, then the rest from the bottom.
  logic [NUM_PCS-1:0]        eligible;
  logic [NUM_PCS-1:0]        last_grant;
  logic [NUM_PCS-1:0]        above_last;
  logic [NUM_PCS-1:0]        upper;
  logic [NUM_PCS-1:0]        grant;
  logic [INDEX_WIDTH-1:0]    grant_index;
  logic [CFG_DATA_WIDTH-1:0] grant_data;
  logic                      grant_timing;
  logic                      pending;
  logic                      arbitrate;

  logic                      granting;
  logic [NUM_PCS-1:0]        grant_q;

  assign eligible  = request_q & ~taken_q;
  assign arbitrate = !pending && !granting && |eligible;

  always_comb begin
    above_last = '0;
    for (int i = 1; i < NUM_PCS; i++)
      above_last[i] = above_last[i-1] | last_grant[i-1];
    upper = eligible & above_last;
  end

  always_comb begin
    logic [NUM_PCS-1:0] pool;
    logic               found;
    pool  = (upper != '0) ? upper : eligible;
    grant = '0;
    found = 1'b0;
    for (int i = 0; i < NUM_PCS; i++) begin
      if (pool[i] && !found) begin
        grant[i] = 1'b1;
        found    = 1'b1;
      end
    end
  end

  // The pick and the gathering of its descriptor take a cycle each, since
  // the two in one cycle missed timing at placement.
  always_ff @(posedge unit_clk) begin
    if (!rst_n) begin
      granting <= 1'b0;
      grant_q  <= '0;
    end else begin
      granting <= arbitrate;
      if (arbitrate)
        grant_q <= grant;
    end
  end

  always_comb begin
    grant_index = '0;
    grant_data  = '0;
    for (int i = 0; i < NUM_PCS; i++) begin
      grant_index |= grant_q[i] ? index_q[i] : '0;
      grant_data  |= grant_q[i] ? data_q[i] : '0;
    end
  end

  assign grant_timing = !grant_index[5] && grant_index[4:0] <= REG_REF_URGENT[4:0];

  // ---------------------------------------------------------------------
  // Pending write
  // ---------------------------------------------------------------------
  logic [INDEX_WIDTH-1:0]    pending_index;
  logic [CFG_DATA_WIDTH-1:0] pending_data;
  logic                      pending_timing;
  logic                      pending_cap;
  logic                      pending_wake_hold;
  logic                      launch;

  assign pending_cap       = pending && pending_index[5];
  assign pending_wake_hold = pending && !pending_index[5] && pending_index[4:0] == REG_WAKE_HOLD[4:0];

  always_ff @(posedge unit_clk) begin
    if (!rst_n) begin
      pending        <= 1'b0;
      pending_timing <= 1'b0;
      pending_index  <= '0;
      pending_data   <= '0;
      taken          <= '0;
      last_grant     <= '0;
    end else begin
      taken <= arbitrate ? grant : '0;
      if (arbitrate)
        last_grant <= grant;
      if (granting) begin
        pending        <= 1'b1;
        pending_timing <= grant_timing;
        pending_index  <= grant_index;
        pending_data   <= grant_data;
      end else if (!pending_timing || launch) begin
        pending        <= 1'b0;
        pending_timing <= 1'b0;
      end
    end
  end

  // ---------------------------------------------------------------------
  // Local registers
  // ---------------------------------------------------------------------
  // Timing values are kept only in the partitions' copies, because the
  // registers cannot be read back and nothing here uses them.
  logic [CAP_WIDTH-1:0] cap_clamped;

  assign cap_clamped = (pending_data < CFG_DATA_WIDTH'(MIN_CAP)) ? MIN_CAP
                     : (pending_data > CFG_DATA_WIDTH'(DEF_CAP)) ? DEF_CAP
                     : pending_data[CAP_WIDTH-1:0];

  // Each channel's cap has its own write enable. A part-select at a
  // variable offset is written out by synthesis as a select at a negative
  // offset, which the simulator misreads, so the cap would arrive as zero.
  logic [NUM_CHANNELS-1:0] cap_write_enable;

  always_comb begin
    for (int c = 0; c < NUM_CHANNELS; c++)
      cap_write_enable[c] = pending_cap && pending_index[2:0] == 3'(c);
  end

  always_ff @(posedge unit_clk) begin
    if (!rst_n) begin
      wake_hold  <= DEF_WAKE_HOLD;
      caps       <= {NUM_CHANNELS{DEF_CAP}};
      caps_write <= 1'b0;
    end else begin
      if (pending_wake_hold)
        wake_hold <= pending_data;
      for (int c = 0; c < NUM_CHANNELS; c++)
        if (cap_write_enable[c])
          caps[c*CAP_WIDTH +: CAP_WIDTH] <= cap_clamped;
      caps_write <= pending_cap;
    end
  end

  // ---------------------------------------------------------------------
  // Wake and broadcast
  // ---------------------------------------------------------------------
  // The wake is registered here and once more in each slice, and the gate
  // enable follows it at the next edge. A timing write therefore leaves on
  // the second edge after it was taken, when every region's clock is
  // certain to run, and the wake is held two cycles past the launch, until
  // the slice stage and the partition copy have both been clocked.
  logic [1:0] wake_count;

  assign launch = pending_timing && wake_count == 2'd1;

  always_ff @(posedge unit_clk) begin
    if (!rst_n) begin
      cfg_wake   <= 1'b0;
      wake_count <= '0;
    end else if (granting && grant_timing) begin
      cfg_wake   <= 1'b1;
      wake_count <= '0;
    end else if (cfg_wake) begin
      cfg_wake   <= wake_count != 2'd3;
      wake_count <= wake_count + 2'd1;
    end
  end

  always_ff @(posedge unit_clk) begin
    if (!rst_n) begin
      bcast_valid <= 1'b0;
      bcast_addr  <= '0;
      bcast_data  <= '0;
    end else begin
      bcast_valid <= launch;
      if (launch) begin
        bcast_addr <= pending_index[4:0];
        bcast_data <= (pending_data == '0) ? CFG_DATA_WIDTH'(1) : pending_data;
      end
    end
  end

  assign unit_busy = |request_q || |taken_q || |taken || granting || pending || cfg_wake
                   || bcast_valid || caps_write;

endmodule
