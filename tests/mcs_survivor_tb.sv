// ----------------------------------------------------------------------
// mcs_survivor_tb.sv
// Directed tests of refresh wake level, top level
// ----------------------------------------------------------------------

module mcs_survivor_tb;

  timeunit 1ns;
  timeprecision 1ps;

  import mcs_tb_pkg::*;

  // ---------------------------------------------------------------------
  // Clocks, resets and ports
  // ---------------------------------------------------------------------
  logic           mc_clk        = 1'b0;
  logic           noc_clk       = 1'b0;
  logic           mc_rst_n      = 1'b0;
  logic           noc_rst_n     = 1'b0;
  int unsigned    mc_cycle      = 0;
  real            mc_half_ns    = 0.0;

  logic [15:0]    desc_valid;
  logic [15:0]    desc_ready;
  logic [1023:0]  desc_data;
  logic [63:0]    credit_return;
  logic [15:0]    cmd_row_valid;
  logic [31:0]    cmd_row_op;
  logic [15:0]    cmd_row_pc;
  logic [63:0]    cmd_row_bank;
  logic [239:0]   cmd_row_addr;
  logic [15:0]    cmd_col_valid;
  logic [15:0]    cmd_col_op;
  logic [63:0]    cmd_col_bank;
  logic [95:0]    cmd_col_addr;
  logic [127:0]   cmd_col_tag;
  logic [15:0]    cpl_valid;
  logic [15:0]    cpl_parity_err;
  logic [127:0]   cpl_tag;
  logic [9:0]     scan_out;

  string          test_name;

  initial begin
    wait (mc_half_ns > 0.0);
    forever begin
      #(mc_half_ns);
      mc_clk = ~mc_clk;
    end
  end

  initial begin
    wait (mc_half_ns > 0.0);
    #0.13;
    forever begin
      #0.500;
      noc_clk = 1'b1;
      #0.501;
      noc_clk = 1'b0;
    end
  end

  always @(posedge mc_clk)
    mc_cycle <= mc_cycle + 1;

  // ---------------------------------------------------------------------
  // Design and bench models
  // ---------------------------------------------------------------------
  mcs_top dut (
    .mc_clk         (mc_clk),
    .noc_clk        (noc_clk),
    .mc_rst_n       (mc_rst_n),
    .noc_rst_n      (noc_rst_n),
    .desc_valid     (desc_valid),
    .desc_ready     (desc_ready),
    .desc_data      (desc_data),
    .credit_return  (credit_return),
    .cmd_row_valid  (cmd_row_valid),
    .cmd_row_op     (cmd_row_op),
    .cmd_row_pc     (cmd_row_pc),
    .cmd_row_bank   (cmd_row_bank),
    .cmd_row_addr   (cmd_row_addr),
    .cmd_col_valid  (cmd_col_valid),
    .cmd_col_op     (cmd_col_op),
    .cmd_col_bank   (cmd_col_bank),
    .cmd_col_addr   (cmd_col_addr),
    .cmd_col_tag    (cmd_col_tag),
    .cpl_valid      (cpl_valid),
    .cpl_parity_err (cpl_parity_err),
    .cpl_tag        (cpl_tag),
    .scan_en        (1'b0),
    .scan_in        (10'b0),
    .scan_out       (scan_out)
  );

  mcs_tb_mesh u_mesh (
    .noc_clk       (noc_clk),
    .noc_rst_n     (noc_rst_n),
    .mc_rst_n      (mc_rst_n),
    .desc_ready    (desc_ready),
    .credit_return (credit_return),
    .desc_valid    (desc_valid),
    .desc_data     (desc_data)
  );

  mcs_tb_datapath u_datapath (
    .mc_clk         (mc_clk),
    .cycle          (mc_cycle),
    .cpl_valid      (cpl_valid),
    .cpl_parity_err (cpl_parity_err),
    .cpl_tag        (cpl_tag)
  );

  mcs_tb_scoreboard u_scoreboard (
    .mc_clk         (mc_clk),
    .mc_rst_n       (mc_rst_n),
    .cycle          (mc_cycle),
    .cmd_row_valid  (cmd_row_valid),
    .cmd_row_op     (cmd_row_op),
    .cmd_row_pc     (cmd_row_pc),
    .cmd_row_bank   (cmd_row_bank),
    .cmd_row_addr   (cmd_row_addr),
    .cmd_col_valid  (cmd_col_valid),
    .cmd_col_op     (cmd_col_op),
    .cmd_col_bank   (cmd_col_bank),
    .cmd_col_addr   (cmd_col_addr),
    .cmd_col_tag    (cmd_col_tag),
    .cpl_valid      (cpl_valid),
    .cpl_parity_err (cpl_parity_err),
    .cpl_tag        (cpl_tag)
  );

  for (genvar channel = 0; channel < NUM_CHANNELS; channel++) begin : g_dram
    mcs_tb_dram_check u_check (
      .channel   (channel),
      .mc_clk    (mc_clk),
      .mc_rst_n  (mc_rst_n),
      .cycle     (mc_cycle),
      .row_valid (cmd_row_valid[2*channel +: 2]),
      .row_op    (cmd_row_op[4*channel +: 4]),
      .row_pc    (cmd_row_pc[2*channel +: 2]),
      .row_bank  (cmd_row_bank[8*channel +: 8]),
      .row_addr  (cmd_row_addr[30*channel +: 30]),
      .col_valid (cmd_col_valid[2*channel +: 2]),
      .col_op    (cmd_col_op[2*channel +: 2]),
      .col_bank  (cmd_col_bank[8*channel +: 8]),
      .col_addr  (cmd_col_addr[12*channel +: 12]),
      .col_tag   (cmd_col_tag[16*channel +: 16])
    );
  end

  // ---------------------------------------------------------------------
  // Steps
  // ---------------------------------------------------------------------
  task automatic finish(string text);
    void'(bench::unfinished_requests(1));
    $display("summary: %s, %0d requests, %0d mc_clk cycles", text, request_count, mc_cycle);
    if (errors == 0)
      $display("BENCH PASS");
    else begin
      $display("BENCH FAIL: %0d errors", errors);
      $error("%0d errors in test %s", errors, test_name);
    end
    $finish;
  endtask

  initial begin
    #50000;
    bench::fail("watchdog: the run is still going at 50 us");
    finish("stopped by the watchdog");
  end

  task automatic wait_cycles(int count);
    repeat (count)
      @(posedge mc_clk);
  endtask

  task automatic wait_drained(int timeout);
    int waited;
    int stable;
    waited = 0;
    stable = 0;
    while (stable < 100) begin
      @(posedge mc_clk);
      stable = (waiting_count == 0 && desc_valid == '0) ? stable + 1 : 0;
      for (int pc = 0; pc < NUM_PCS; pc++)
        if (transmit[pc].size() != 0)
          stable = 0;
      if (++waited > timeout) begin
        bench::fail($sformatf("traffic did not drain in %0d cycles: %0d requests open", timeout, waiting_count));
        finish("traffic stuck");
      end
    end
  endtask

  function automatic void send(int pc, logic [63:0] desc);
    transmit_t entry;
    entry.desc  = desc;
    entry.user  = '0;
    entry.gap   = '0;
    entry.flags = '0;
    transmit[pc].push_back(entry);
  endfunction

  task automatic power_up();
    int waited;
    mc_rst_n  = 1'b0;
    noc_rst_n = 1'b0;
    bench::mc_reset_begin();
    repeat (10) @(posedge mc_clk);
    #0.3;
    noc_rst_n = 1'b1;
    mc_rst_n  = 1'b1;
    waited = 0;
    while (desc_ready !== '1) begin
      @(posedge mc_clk);
      if (++waited > 1500) begin
        bench::fail("desc_ready did not rise after reset");
        finish("no ready");
      end
    end
    repeat (300) @(posedge noc_clk);
  endtask

  // ---------------------------------------------------------------------
  // wake_level: a debt that reaches ref_wake keeps its region awake
  // ---------------------------------------------------------------------
  // Interface specification, Section 7: a debt rises once per t_refi, a
  // region wakes once any bank's debt reaches ref_wake, and it then
  // refreshes every bank that owes one before it may sleep. Section 8: a
  // region with no work sleeps after wake_hold.
  //
  // A stream of WR to one bank keeps it from its refresh while the stream
  // keeps the region awake, and the other banks are refreshed as they fall
  // due. Once the bank has gone WAKE_LEVEL intervals without a REFpb it
  // owes at least WAKE_LEVEL, so when the stream ends the region must stay
  // awake to precharge the bank after t_wrpre and refresh it t_rp later. A
  // wake_hold of 1 and short completion times leave nothing else to keep
  // the region awake.
  //
  // A region holds two pseudo-channels, and any bank at the level keeps it
  // awake for all, so one bank per channel is tested at a time and 32
  // phases cover every bank. Sparse RD to eight other banks in turn first
  // keep the region awake until the bank under test has taken a REFpb, so
  // that its debt is known. The stream then ends just after WAKE_LEVEL
  // intervals, so the debt is WAKE_LEVEL and not more, and a level read as
  // 6 would leave the bank waiting for two more intervals. WAKE_LEVEL has
  // bit 1 clear, unlike the default of 2.
  //
  // t_refi is short to keep the phases quick, but its step of 8 cycles
  // must leave the region time to sleep between two dues. At 4 cycles the
  // REFpb alone keep it awake. t_rcd + t_ras + t_rp + t_rfcpb stays below
  // t_refi, and a t_rrefd of 2 lets a REFpb go every row cycle.
  localparam int WAKE_REFI   = 128;
  localparam int WAKE_RCD    = 8;
  localparam int WAKE_RAS    = 16;
  localparam int WAKE_RP     = 8;
  localparam int WAKE_RFCPB  = 8;
  localparam int WAKE_RREFD  = 2;
  localparam int WAKE_WRPRE  = 30;
  localparam int WAKE_LEVEL  = 4;
  localparam int WAKE_URGENT = 8;
  localparam int WAKE_LIMIT  = WAKE_WRPRE + WAKE_RP + WAKE_REFI / 4;

  // A region that slept between phases first refreshes what its banks owe,
  // at most one REFpb per bank and row cycle. A REFpb of the bank under
  // test after that follows its debt closely.
  localparam int WAKE_CATCH_UP = 2 * NUM_BANKS + 16;

  int last_stream_write [NUM_PCS][NUM_BANKS];
  int longest_wake;
  int shortest_stream;
  int longest_stream;

  always @(posedge mc_clk)
    for (int pc = 0; pc < NUM_PCS; pc++)
      if (cmd_col_valid[pc] === 1'b1 && cmd_col_op[pc] === 1'b1)
        last_stream_write[pc][cmd_col_bank[pc*BANK_WIDTH +: BANK_WIDTH]] = int'(mc_cycle);

  task automatic configure(int address, int value);
    int waited;
    send(0, bench::config_descriptor(0, address, value));
    waited = 0;
    while (transmit[0].size() != 0 || !bench::config_settled()) begin
      @(posedge mc_clk);
      if (++waited > 3000) begin
        bench::fail("configuration writes did not settle");
        finish("no configuration");
      end
    end
  endtask

  function automatic int refresh_before(int pc, int bank, int cycle);
    int found;
    found = NEVER;
    for (int i = 0; i < refresh_cycles[pc].size(); i++)
      if (refresh_banks[pc][i] == bank && refresh_cycles[pc][i] < cycle)
        found = refresh_cycles[pc][i];
    return found;
  endfunction

  function automatic int refresh_after(int pc, int bank, int cycle);
    for (int i = 0; i < refresh_cycles[pc].size(); i++)
      if (refresh_banks[pc][i] == bank && refresh_cycles[pc][i] > cycle)
        return refresh_cycles[pc][i];
    return NEVER;
  endfunction

  // Channel c tests bank (first_bank + c) % 16 of its pseudo-channel of
  // the given parity
  task automatic wake_phase(int parity, int first_bank);
    int start;
    int column;
    int pc;
    int bank;
    int waited;
    int waiting;
    int step [NUM_CHANNELS];
    bit running;

    for (int channel = 0; channel < NUM_CHANNELS; channel++) begin
      step[channel] = 0;
      for (int other = 0; other < NUM_BANKS; other++)
        last_stream_write[2 * channel + parity][other] = NEVER;
    end

    // The stream runs at full rate, so that the window always holds a WR
    // to the bank, and ends once the WR queued would issue at WAKE_LEVEL
    // intervals
    start   = int'(mc_cycle);
    column  = 0;
    running = 1'b1;
    while (running) begin
      running = 1'b0;
      for (int channel = 0; channel < NUM_CHANNELS; channel++) begin
        pc   = 2 * channel + parity;
        bank = (first_bank + channel) % NUM_BANKS;
        if (step[channel] == 0 && last_refresh[pc][bank] > start + WAKE_CATCH_UP)
          step[channel] = 1;
        if (step[channel] == 1) begin
          waiting = unissued[pc].size() + transmit[pc].size();
          if (int'(mc_cycle) + int'(DEF_T_CCD_L) * waiting >= last_refresh[pc][bank] + WAKE_LEVEL * WAKE_REFI + 8)
            step[channel] = 2;
        end
        if (step[channel] == 0) begin
          running = 1'b1;
          if (column % 4 == 0)
            send(pc, bench::request_descriptor(1'b0, (bank + 4 + (column / 4) % 8) % NUM_BANKS, 'h300 + pc,
                                               column % 64));
        end
        else if (step[channel] == 1) begin
          running = 1'b1;
          if (transmit[pc].size() < 2)
            send(pc, bench::request_descriptor(1'b1, bank, 'h200 + pc, column % 64));
        end
      end
      if (int'(mc_cycle) - start > (WAKE_LEVEL + 3) * WAKE_REFI) begin
        bench::fail($sformatf("streams of PCs of parity %0d did not end in %0d cycles", parity,
                              (WAKE_LEVEL + 3) * WAKE_REFI));
        finish("stream stuck");
      end
      column++;
      @(posedge mc_clk);
    end
    waited = 0;
    while (waiting_count != 0) begin
      @(posedge mc_clk);
      if (++waited > 1000) begin
        bench::fail($sformatf("stream did not drain in 1000 cycles: %0d requests open", waiting_count));
        finish("stream stuck");
      end
    end
    wait_cycles(WAKE_LIMIT);

    // Judge
    for (int channel = 0; channel < NUM_CHANNELS; channel++) begin
      int last_write;
      int earlier;
      int later;
      pc         = 2 * channel + parity;
      bank       = (first_bank + channel) % NUM_BANKS;
      last_write = last_stream_write[pc][bank];
      earlier    = refresh_before(pc, bank, last_write);
      later      = refresh_after(pc, bank, last_write);
      if (last_write == NEVER || last_write - earlier < WAKE_LEVEL * WAKE_REFI)
        bench::fail($sformatf("PC %0d bank %0d: the stream ended %0d cycles after the last REFpb, short of %0d",
                              pc, bank, last_write - earlier, WAKE_LEVEL * WAKE_REFI));
      else if (later == NEVER || later - last_write > WAKE_LIMIT)
        bench::fail($sformatf("PC %0d bank %0d: no REFpb in the %0d cycles after the last WR, %0d cycles after the one before, at ref_wake %0d and t_refi %0d",
                              pc, bank, WAKE_LIMIT, last_write - earlier, WAKE_LEVEL, WAKE_REFI));
      else begin
        if (later - last_write > longest_wake)
          longest_wake = later - last_write;
        if (last_write - earlier < shortest_stream)
          shortest_stream = last_write - earlier;
        if (last_write - earlier > longest_stream)
          longest_stream = last_write - earlier;
      end
    end
  endtask

  task automatic test_wake_level();
    completion_latency_min = 2;
    completion_latency_max = 6;
    longest_wake           = 0;
    shortest_stream        = HOLD_FOREVER;
    longest_stream         = 0;
    configure(int'(REG_T_REFI),     WAKE_REFI);
    configure(int'(REG_T_RCD),      WAKE_RCD);
    configure(int'(REG_T_RAS),      WAKE_RAS);
    configure(int'(REG_T_RP),       WAKE_RP);
    configure(int'(REG_T_RFCPB),    WAKE_RFCPB);
    configure(int'(REG_T_RREFD),    WAKE_RREFD);
    configure(int'(REG_T_WRPRE),    WAKE_WRPRE);
    configure(int'(REG_REF_URGENT), WAKE_URGENT);
    configure(int'(REG_REF_WAKE),   WAKE_LEVEL);
    configure(int'(REG_WAKE_HOLD),  1);
    for (int first_bank = 0; first_bank < NUM_BANKS; first_bank++) begin
      wake_phase(1, first_bank);
      wake_phase(0, first_bank);
    end
    $display("wake_level: last WR %0d to %0d cycles after the bank's REFpb before, next REFpb at most %0d cycles later, limit %0d",
             shortest_stream, longest_stream, longest_wake, WAKE_LIMIT);
  endtask

  // ---------------------------------------------------------------------
  // Test selection
  // ---------------------------------------------------------------------
  initial begin
    real period_ns;
    period_ns = 1.25;
    void'($value$plusargs("period_ns=%f", period_ns));
    if (!$value$plusargs("test=%s", test_name))
      test_name = "";
    mc_half_ns = period_ns / 2.0;
    bench::seed_random(29);
    bench::reset_state();
    bench::config_power_up();
    power_up();

    case (test_name)
      "wake_level": test_wake_level();
      default: begin
        bench::fail($sformatf("unknown test '%s'", test_name));
        finish("no test");
      end
    endcase

    wait_drained(8000);
    repeat (300) @(posedge noc_clk);
    bench::check_credit_levels(0, NUM_CHANNELS - 1, "at the end");
    finish(test_name);
  end

endmodule
