// ----------------------------------------------------------------------
// mcs_xtb.sv
// Extra top-level testbench for caps, timer ceilings, window order
// ----------------------------------------------------------------------

module mcs_xtb;

  timeunit 1ns;
  timeprecision 1ps;

  import mcs_pkg::*;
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
  real            noc_offset_ns = 0.0;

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
  logic           scan_en       = 1'b0;
  logic [9:0]     scan_in;
  logic [9:0]     scan_out;

  string          test_name;
  int unsigned    seed;

  initial begin
    wait (mc_half_ns > 0.0);
    forever begin
      #(mc_half_ns);
      mc_clk = ~mc_clk;
    end
  end

  // noc_clk runs at 1.001 ns so that its phase drifts against mc_clk
  initial begin
    wait (mc_half_ns > 0.0);
    #(noc_offset_ns);
    forever begin
      #0.500;
      noc_clk = 1'b1;
      #0.501;
      noc_clk = 1'b0;
    end
  end

  always @(posedge mc_clk)
    mc_cycle <= mc_cycle + 1;

  always @(posedge mc_clk)
    scan_in <= 10'(bench::random32());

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
    .scan_en        (scan_en),
    .scan_in        (scan_in),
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
  // Watchdog
  // ---------------------------------------------------------------------
  real  deadline_ns;
  event abort_run;

  initial forever begin
    #500;
    if ($realtime > deadline_ns) begin
      bench::fail($sformatf("watchdog: test %s still running at %0.0f ns", test_name, $realtime));
      -> abort_run;
    end
  end

  initial begin
    @(abort_run);
    void'(bench::unfinished_requests(1));
    end_run();
  end

  task automatic abandon();
    -> abort_run;
    forever
      @(posedge mc_clk);
  endtask

  // ---------------------------------------------------------------------
  // Waits and resets
  // ---------------------------------------------------------------------
  task automatic wait_cycles(int count);
    repeat (count)
      @(posedge mc_clk);
  endtask

  task automatic wait_noc_cycles(int count);
    repeat (count)
      @(posedge noc_clk);
  endtask

  task automatic wait_ready(int timeout);
    int waited;
    waited = 0;
    while (desc_ready !== '1 || mc_reset_epoch.or() != 0) begin
      @(posedge mc_clk);
      if (++waited > timeout) begin
        bench::fail($sformatf("desc_ready is 0x%04h %0d cycles after reset release", desc_ready, timeout));
        abandon();
      end
    end
  endtask

  task automatic power_up();
    mc_rst_n  = 1'b0;
    noc_rst_n = 1'b0;
    bench::mc_reset_begin();
    wait_cycles(10);
    #0.3;
    noc_rst_n = 1'b1;
    mc_rst_n  = 1'b1;
    wait_ready(1500);
    wait_noc_cycles(100);
    bench::check_credit_levels(0, NUM_CHANNELS - 1, "after power-up");
  endtask

  task automatic reset_noc(int cycles);
    @(posedge noc_clk);
    #0.3;
    noc_rst_n = 1'b0;
    wait_noc_cycles(cycles);
    #0.3;
    noc_rst_n = 1'b1;
  endtask

  // ---------------------------------------------------------------------
  // Traffic
  // ---------------------------------------------------------------------
  function automatic int row_of(int pc, int bank, int variant);
    return 'h300 + 'h200 * variant + 'h10 * bank + pc;
  endfunction

  int next_user;

  function automatic void send_request(int pc, bit op, int bank, int row, int col, int flags = 0, int user = 0);
    transmit_t entry;
    entry.desc  = bench::request_descriptor(op, bank, row, col);
    entry.user  = 32'(user);
    entry.gap   = '0;
    entry.flags = 8'(flags);
    transmit[pc].push_back(entry);
  endfunction

  function automatic int send_tracked(int pc, bit op, int bank, int row, int col, int flags = 0);
    int user;
    user = next_user++;
    send_request(pc, op, bank, row, col, flags, user);
    return user;
  endfunction

  function automatic void send_config(int pc, int ring, int address, int value);
    transmit_t entry;
    entry.desc  = bench::config_descriptor(ring, address, value);
    entry.user  = '0;
    entry.gap   = '0;
    entry.flags = '0;
    transmit[pc].push_back(entry);
  endfunction

  // Configuration writes go through pseudo-channel 0
  task automatic wait_config(int timeout);
    int waited;
    waited = 0;
    while (transmit[0].size() != 0 || desc_valid[0] || !bench::config_settled()) begin
      @(posedge mc_clk);
      if (++waited > timeout) begin
        bench::fail("configuration writes did not settle");
        return;
      end
    end
  endtask

  function automatic bit all_sent();
    for (int pc = 0; pc < NUM_PCS; pc++)
      if (transmit[pc].size() != 0 || desc_valid[pc])
        return 0;
    return 1;
  endfunction

  task automatic wait_drained(int timeout);
    int waited;
    int stable;
    waited = 0;
    stable = 0;
    while (stable < 100) begin
      @(posedge mc_clk);
      if (all_sent() && waiting_count == 0)
        stable++;
      else
        stable = 0;
      if (++waited > timeout) begin
        bench::fail($sformatf("traffic did not drain in %0d cycles: %0d requests open", timeout, waiting_count));
        abandon();
      end
    end
  endtask

  task automatic wait_issued(int user, int timeout);
    int waited;
    int id;
    waited = 0;
    forever begin
      id = bench::find_user(user);
      if (id >= 0 && requests[id].state != REQ_QUEUED)
        return;
      @(posedge mc_clk);
      if (++waited > timeout) begin
        bench::fail($sformatf("request of user %0d did not issue in %0d cycles", user, timeout));
        abandon();
      end
    end
  endtask

  // Reads streamed over every bank group with rows open
  bit streaming [NUM_PCS];
  int stream_index [NUM_PCS];

  initial forever begin
    @(posedge noc_clk);
    for (int pc = 0; pc < NUM_PCS; pc++)
      if (streaming[pc] && transmit[pc].size() < 8) begin
        int index;
        int bank;
        index = stream_index[pc]++;
        bank  = (index % 4) * 4 + (index / 4) % 4;
        send_request(pc, 1'b0, bank, row_of(pc, bank, 0), (index / 16) % 64);
      end
  end

  function automatic void set_streaming(bit on);
    for (int pc = 0; pc < NUM_PCS; pc++)
      streaming[pc] = on;
  endfunction

  // ---------------------------------------------------------------------
  // End of run
  // ---------------------------------------------------------------------
  task automatic end_run();
    int columns;
    int replays;
    columns = 0;
    replays = 0;
    for (int pc = 0; pc < NUM_PCS; pc++) begin
      columns += column_commands[pc];
      replays += replays_issued[pc];
    end
    $display("summary: %0d requests, %0d column commands, %0d replays", request_count, columns, replays);
    $display("summary: test %s, seed %0d, %0d mc_clk cycles, %0.1f ns", test_name, seed, mc_cycle, $realtime);
    if (errors == 0)
      $display("BENCH PASS");
    else
      $display("BENCH FAIL: %0d errors", errors);
    $finish;
  endtask

  task automatic finish_test();
    set_streaming(1'b0);
    wait_drained(4000);
    wait_noc_cycles(300);
    bench::check_credit_levels(0, NUM_CHANNELS - 1, "at the end");
    void'(bench::unfinished_requests(1));
    end_run();
  endtask

  // ---------------------------------------------------------------------
  // caps: every channel's cap reached and never exceeded
  // ---------------------------------------------------------------------
  // The first set is lower than the default and is applied over a reset of
  // noc_clk, so that every channel refills from no charge. The second set
  // is higher and is reached with no reset. Bit 3 is set in every cap of
  // the first set and clear in every cap of the second, and no cap sits at
  // a clamp.
  localparam int CAPS_LOWER  [NUM_CHANNELS] = '{9, 24, 40, 57, 72, 90, 105, 104};
  localparam int CAPS_HIGHER [NUM_CHANNELS] = '{16, 34, 49, 66, 81, 98, 113, 119};
  localparam int STREAM_CYCLES = 700;

  // Each write crosses to noc_clk on its own before the next is sent
  localparam int CAP_SPACING = 80;

  task automatic program_caps(input int values [NUM_CHANNELS]);
    for (int channel = 0; channel < NUM_CHANNELS; channel++) begin
      send_config(0, channel % NUM_BANK_GROUPS, REG_CAP_BASE + channel, values[channel]);
      wait_cycles(CAP_SPACING);
    end
    wait_config(1500);
  endtask

  // Traffic on every pseudo-channel under the caps. The mesh model fails
  // any credit that takes a channel past its cap.
  task automatic stream_under_caps(string when);
    int first [NUM_RINGS];
    foreach (first[ring])
      first[ring] = credits_returned[ring];
    set_streaming(1'b1);
    wait_cycles(STREAM_CYCLES);
    set_streaming(1'b0);
    wait_drained(3000);
    wait_noc_cycles(300);
    for (int ring = 0; ring < NUM_RINGS; ring++)
      if (credits_returned[ring] == first[ring])
        bench::fail($sformatf("ring %0d of PC %0d: no credit returned %s", ring % 4, ring / 4, when));
    bench::check_credit_levels(0, NUM_CHANNELS - 1, $sformatf("after traffic %s", when));
  endtask

  task automatic test_caps();
    int lower  [NUM_CHANNELS];
    int higher [NUM_CHANNELS];
    deadline_ns = 12000.0;
    lower  = CAPS_LOWER;
    higher = CAPS_HIGHER;

    // Lower caps, then a fresh start of the noc_clk domain
    program_caps(lower);
    reset_noc(8);
    wait_ready(600);
    wait_noc_cycles(300);
    bench::check_credit_levels(0, NUM_CHANNELS - 1, "after a reset of noc_clk under lowered caps");
    stream_under_caps("under lowered caps");

    // Higher caps reached from the lower ones
    program_caps(higher);
    wait_noc_cycles(300);
    bench::check_credit_levels(0, NUM_CHANNELS - 1, "after the caps were raised");
    stream_under_caps("under raised caps");
  endtask

  // ---------------------------------------------------------------------
  // ceiling: precharge waits that a timing write meets in progress
  // ---------------------------------------------------------------------
  // t_ras and then t_rtp are set long, with bit 8 set in the load, and a
  // row miss waits behind every open row. A write to another precharge
  // parameter arrives while those waits run, and the PRE must still keep
  // the long t_ras or t_rtp of the command before it.
  localparam int RAS_LONG    = 400;
  localparam int RTP_LONG    = 300;
  localparam int OPEN_SETTLE = 100;

  task automatic open_every_bank(int variant, int col);
    for (int pc = 0; pc < NUM_PCS; pc++)
      for (int bank = 0; bank < NUM_BANKS; bank++)
        send_request(pc, 1'b0, bank, row_of(pc, bank, variant), col);
  endtask

  // The write leaves first, so that it is broadcast while the row misses
  // still wait for their PRE.
  task automatic misses_with_write(int variant, int col, int address, int value);
    send_config(0, 3, address, value);
    open_every_bank(variant, col);
  endtask

  task automatic test_ceiling();
    deadline_ns = 12000.0;
    completion_latency_min = 16;
    completion_latency_max = 30;

    // ACT to PRE
    send_config(0, 3, REG_T_RAS, RAS_LONG);
    wait_config(600);
    open_every_bank(0, 1);
    wait_cycles(OPEN_SETTLE);
    misses_with_write(1, 2, REG_T_RTP, DEF_T_RTP);
    wait_drained(2500);

    // RD to PRE
    send_config(0, 3, REG_T_RAS, DEF_T_RAS);
    send_config(0, 3, REG_T_RTP, RTP_LONG);
    wait_config(600);
    open_every_bank(2, 3);
    wait_cycles(OPEN_SETTLE);
    misses_with_write(3, 4, REG_T_RAS, DEF_T_RAS);
    wait_drained(2500);

    for (int pc = 0; pc < NUM_PCS; pc++)
      if (row_commands[pc][ROW_PRE] < 3 * NUM_BANKS)
        bench::fail($sformatf("PC %0d issued %0d PRE, expected at least %0d", pc, row_commands[pc][ROW_PRE],
                              3 * NUM_BANKS));
  endtask

  // ---------------------------------------------------------------------
  // window: same-address order with the window full
  // ---------------------------------------------------------------------
  // Four addresses in one bank group take random RD and WR, so the ring
  // keeps the window full and most entries have an older one to the same
  // address. Long turnarounds let the younger of a pair be ready first,
  // and parity errors put replays into the entry kept for them.
  localparam int WINDOW_REQUESTS = 360;
  localparam int WINDOW_RTW      = 14;
  localparam int WINDOW_WTR      = 16;

  task automatic test_window();
    deadline_ns = 14000.0;
    completion_latency_min = 16;
    completion_latency_max = 40;
    send_config(0, 3, REG_T_RTW, WINDOW_RTW);
    send_config(0, 3, REG_T_WTR_S, WINDOW_WTR);
    send_config(0, 3, REG_T_WTR_L, WINDOW_WTR);
    wait_config(600);
    for (int pc = 0; pc < NUM_PCS; pc++)
      for (int bank = 0; bank < 2; bank++)
        send_request(pc, 1'b0, bank, row_of(pc, bank, 0), 63);
    wait_drained(1500);

    error_per_mille = 60;
    for (int pc = 0; pc < NUM_PCS; pc++)
      for (int i = 0; i < WINDOW_REQUESTS; i++) begin
        int bank;
        bank = bench::random_range(0, 1);
        send_request(pc, bench::chance(500), bank, row_of(pc, bank, 0), bench::random_range(0, 1));
      end
    wait_drained(8000);
    error_per_mille = 0;

    for (int pc = 0; pc < NUM_PCS; pc++)
      if (errors_taken[pc] == 0)
        bench::fail($sformatf("PC %0d: no parity error was taken", pc));
  endtask

  // ---------------------------------------------------------------------
  // replay: a replay in the last window entry, younger same-address RD
  // ---------------------------------------------------------------------
  // A WR whose completion is held issues, and fifteen requests fill the
  // window behind it. A row miss to its bank goes first and closes the bank
  // to column commands, since t_wrpre holds the PRE back. Row hits follow,
  // one of which reads the WR's address. A RD to another bank group issues
  // just before the error, so the replay lands in the entry kept for
  // replays with t_rtw still running. The replay makes the bank's oldest
  // request a hit again, and the younger RD to its address must then wait
  // for it while the other hits issue. The RD moves one entry per round.
  localparam int SLOT_RTW     = 60;
  localparam int SLOT_WRPRE   = 160;
  localparam int SLOT_ROUNDS  = WINDOW_DEPTH - 2;
  localparam int HIT_BANK     = 0;
  localparam int TRIGGER_BANK = 4;
  localparam int ADDRESS_COL  = 40;

  function automatic int hit_column(int entry, int position);
    return (entry == position) ? ADDRESS_COL : entry;
  endfunction

  task automatic test_replay();
    int held     [NUM_PCS];
    int trigger  [NUM_PCS];
    int position [NUM_PCS];
    deadline_ns = 16000.0;
    completion_latency_min = 16;
    completion_latency_max = 30;
    send_config(0, 3, REG_T_RTW, SLOT_RTW);
    send_config(0, 3, REG_T_WRPRE, SLOT_WRPRE);
    wait_config(600);
    for (int pc = 0; pc < NUM_PCS; pc++) begin
      strict_order[pc] = 1'b1;
      send_request(pc, 1'b0, TRIGGER_BANK, row_of(pc, TRIGGER_BANK, 0), 0);
    end
    wait_drained(1500);

    for (int round = 0; round < SLOT_ROUNDS; round++) begin
      // Held WR
      for (int pc = 0; pc < NUM_PCS; pc++) begin
        position[pc] = 1 + (pc + round) % SLOT_ROUNDS;
        held[pc]     = send_tracked(pc, 1'b1, HIT_BANK, row_of(pc, HIT_BANK, 0), ADDRESS_COL, FLAG_HOLD);
      end
      for (int pc = 0; pc < NUM_PCS; pc++)
        wait_issued(held[pc], 400);

      // Row miss, then row hits in entries 1 to 13
      for (int pc = 0; pc < NUM_PCS; pc++) begin
        send_request(pc, 1'b0, HIT_BANK, row_of(pc, HIT_BANK, 1), 0);
        for (int entry = 1; entry < SLOT_ROUNDS; entry++)
          send_request(pc, 1'b0, HIT_BANK, row_of(pc, HIT_BANK, 0), hit_column(entry, position[pc]));
      end
      wait_cycles(40);

      // RD to another bank group passes through entry 14, and a last row
      // hit takes the entry after it
      for (int pc = 0; pc < NUM_PCS; pc++)
        trigger[pc] = send_tracked(pc, 1'b0, TRIGGER_BANK, row_of(pc, TRIGGER_BANK, 0), round);
      for (int pc = 0; pc < NUM_PCS; pc++)
        wait_issued(trigger[pc], 100);
      for (int pc = 0; pc < NUM_PCS; pc++)
        send_request(pc, 1'b0, HIT_BANK, row_of(pc, HIT_BANK, 0), hit_column(SLOT_ROUNDS, position[pc]));
      wait_cycles(12);

      // Parity error on the held WR
      for (int pc = 0; pc < NUM_PCS; pc++) begin
        int id;
        id = bench::find_user(held[pc]);
        if (id < 0 || !bench::release_completion(id, int'(mc_cycle) + 1, 1))
          bench::fail($sformatf("PC %0d: held completion not found", pc));
      end
      wait_drained(2000);
    end

    for (int pc = 0; pc < NUM_PCS; pc++)
      if (replays_issued[pc] != SLOT_ROUNDS)
        bench::fail($sformatf("PC %0d issued %0d replays, expected %0d", pc, replays_issued[pc], SLOT_ROUNDS));
  endtask

  // ---------------------------------------------------------------------
  // Test selection
  // ---------------------------------------------------------------------
  initial begin
    real period_ns;
    period_ns = 1.25;
    void'($value$plusargs("period_ns=%f", period_ns));
    if (!$value$plusargs("seed=%d", seed))
      seed = 1;
    if (!$value$plusargs("test=%s", test_name))
      test_name = "caps";
    noc_offset_ns = 0.05 + 0.037 * (seed % 17);
    mc_half_ns    = period_ns / 2.0;
    bench::seed_random(seed * 7919 + test_name.len());
    bench::reset_state();
    bench::config_power_up();
    deadline_ns = 20000.0;
    next_user   = 1;
    for (int pc = 0; pc < NUM_PCS; pc++) begin
      streaming[pc]    = 1'b0;
      stream_index[pc] = 0;
    end
    $display("test %s, seed %0d, mc_clk %0.3f ns", test_name, seed, 2.0 * mc_half_ns);
    power_up();

    case (test_name)
      "caps":    test_caps();
      "ceiling": test_ceiling();
      "window":  test_window();
      "replay":  test_replay();
      default:
        bench::fail($sformatf("unknown test %s", test_name));
    endcase
    finish_test();
  end

endmodule
