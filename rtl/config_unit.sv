// ----------------------------------------------------------------------
// config_unit.sv
// Configuration registers and parameter broadcast
// ----------------------------------------------------------------------

module config_unit
  import mcs_pkg::*;
(
  input  logic                              mc_clk,
  input  logic                              rst_n,

  // Descriptors from the retry lists
  input  logic [NUM_PCS-1:0]                request,
  input  logic [NUM_PCS*CFG_ADDR_WIDTH-1:0] request_addr,
  input  logic [NUM_PCS*CFG_DATA_WIDTH-1:0] request_data,
  output logic [NUM_PCS-1:0]                taken,

  // Region wake
  input  logic [NUM_CHANNELS-1:0]           gate_open,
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

  // ---------------------------------------------------------------------
  // Round-robin pick
  // ---------------------------------------------------------------------
  // Requests above the last grant go first, then the rest from the bottom.
  logic [NUM_PCS-1:0]         last_grant;
  logic [NUM_PCS-1:0]         above_last;
  logic [NUM_PCS-1:0]         upper;
  logic [NUM_PCS-1:0]         grant;
  logic [CFG_ADDR_WIDTH-1:0]  grant_addr;
  logic [CFG_DATA_WIDTH-1:0]  grant_data;
  logic                       pending;
  logic                       arbitrate;

  assign arbitrate = !pending && |request;

  always_comb begin
    above_last = '0;
    for (int i = 1; i < NUM_PCS; i++)
      above_last[i] = above_last[i-1] | last_grant[i-1];
    upper = request & above_last;
  end

  always_comb begin
    logic [NUM_PCS-1:0] pool;
    logic               found;
    pool  = (upper != '0) ? upper : request;
    grant = '0;
    found = 1'b0;
    for (int i = 0; i < NUM_PCS; i++) begin
      if (pool[i] && !found) begin
        grant[i] = 1'b1;
        found    = 1'b1;
      end
    end
  end

  always_comb begin
    grant_addr = '0;
    grant_data = '0;
    for (int i = 0; i < NUM_PCS; i++) begin
      grant_addr |= grant[i] ? request_addr[i*CFG_ADDR_WIDTH +: CFG_ADDR_WIDTH] : '0;
      grant_data |= grant[i] ? request_data[i*CFG_DATA_WIDTH +: CFG_DATA_WIDTH] : '0;
    end
  end

  // ---------------------------------------------------------------------
  // Pending write
  // ---------------------------------------------------------------------
  logic [CFG_ADDR_WIDTH-1:0] pending_addr;
  logic [CFG_DATA_WIDTH-1:0] pending_data;
  logic                      pending_timing;
  logic                      pending_cap;
  logic                      pending_wake_hold;
  logic                      launch;

  assign pending_timing    = pending && pending_addr <= REG_REF_URGENT;
  assign pending_wake_hold = pending && pending_addr == REG_WAKE_HOLD;
  assign pending_cap       = pending && pending_addr[7:3] == REG_CAP_BASE[7:3];

  always_ff @(posedge mc_clk) begin
    if (!rst_n) begin
      pending      <= 1'b0;
      pending_addr <= '0;
      pending_data <= '0;
      taken        <= '0;
      last_grant   <= '0;
    end else begin
      taken <= arbitrate ? grant : '0;
      if (arbitrate) begin
        pending      <= 1'b1;
        pending_addr <= grant_addr;
        pending_data <= grant_data;
        last_grant   <= grant;
      end else if (!pending_timing || launch) begin
        pending      <= 1'b0;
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

  always_ff @(posedge mc_clk) begin
    if (!rst_n) begin
      wake_hold  <= DEF_WAKE_HOLD;
      caps       <= {NUM_CHANNELS{DEF_CAP}};
      caps_write <= 1'b0;
    end else begin
      if (pending_wake_hold)
        wake_hold <= pending_data;
      if (pending_cap)
        caps[pending_addr[2:0]*CAP_WIDTH +: CAP_WIDTH] <= cap_clamped;
      caps_write <= pending_cap;
    end
  end

  // ---------------------------------------------------------------------
  // Wake and broadcast
  // ---------------------------------------------------------------------
  // The regions are woken first, and the write leaves only once the wake
  // has been seen for a cycle and every gate reports open. The wake is held
  // two cycles past the launch, until the slice stage and the partition
  // copy have both been clocked.
  logic       wake_seen;
  logic [1:0] tail;

  assign cfg_wake = pending_timing || tail != '0;
  assign launch   = pending_timing && wake_seen && &gate_open;

  always_ff @(posedge mc_clk) begin
    if (!rst_n) begin
      wake_seen   <= 1'b0;
      tail        <= '0;
      bcast_valid <= 1'b0;
      bcast_addr  <= '0;
      bcast_data  <= '0;
    end else begin
      wake_seen   <= cfg_wake;
      bcast_valid <= launch;
      if (launch) begin
        tail       <= 2'd2;
        bcast_addr <= pending_addr[4:0];
        bcast_data <= (pending_data == '0) ? CFG_DATA_WIDTH'(1) : pending_data;
      end else if (tail != '0) begin
        tail       <= tail - 2'd1;
      end
    end
  end

endmodule
