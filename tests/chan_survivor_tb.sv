// ----------------------------------------------------------------------
// chan_survivor_tb.sv
// Directed rule and refresh tests, top level
// ----------------------------------------------------------------------

module chan_survivor_tb;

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
  // Row commands at the pins
  // ---------------------------------------------------------------------
  int act_at     [NUM_PCS][NUM_BANKS];
  int refresh_at [NUM_PCS][NUM_BANKS];

  initial
    for (int pc = 0; pc < NUM_PCS; pc++)
      for (int bank = 0; bank < NUM_BANKS; bank++) begin
        act_at[pc][bank]     = NEVER;
        refresh_at[pc][bank] = NEVER;
      end

  always @(posedge mc_clk) begin
    for (int channel = 0; channel < NUM_CHANNELS; channel++)
      if (cmd_row_valid[2 * channel] === 1'b1) begin
        int pc;
        int bank;
        pc   = 2 * channel + int'(cmd_row_pc[2 * channel]);
        bank = int'(cmd_row_bank[8 * channel +: 4]);
        case (cmd_row_op[4 * channel +: 2])
          ROW_ACT:   act_at[pc][bank]     = int'(mc_cycle);
          ROW_REFPB: refresh_at[pc][bank] = int'(mc_cycle);
          default: ;
        endcase
      end
  end

  // ---------------------------------------------------------------------
  // Steps
  // ---------------------------------------------------------------------
  localparam int AWAKE_LIMIT  = 12;
  localparam int ASLEEP_LIMIT = 14;

  int next_user = 1;

  task automatic finish(string text);
    void'(bench::unfinished_requests(1));
    $display("summary: %s, %0d requests, %0d mc_clk cycles", text, request_count, mc_cycle);
    if (errors == 0)
      $display("BENCH PASS");
    else
      $display("BENCH FAIL: %0d errors", errors);
    $finish;
  endtask

  initial begin
    #40000;
    bench::fail("watchdog: the run is still going at 40 us");
    finish("stopped by the watchdog");
  end

  task automatic wait_cycles(int cycles);
    repeat (cycles) @(posedge mc_clk);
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

  function automatic void send_config(int address, int value);
    transmit_t entry;
    entry.desc  = bench::config_descriptor(0, address, value);
    entry.user  = '0;
    entry.gap   = '0;
    entry.flags = '0;
    transmit[0].push_back(entry);
  endfunction

  task automatic wait_config();
    int waited;
    waited = 0;
    while (transmit[0].size() != 0 || !bench::config_settled()) begin
      @(posedge mc_clk);
      if (++waited > 3000) begin
        bench::fail("configuration writes did not settle");
        finish("no configuration");
      end
    end
  endtask

  function automatic int send(int pc, bit op, int bank, int row, int col);
    transmit_t entry;
    entry.desc  = bench::request_descriptor(op, bank, row, col);
    entry.user  = 32'(next_user);
    entry.gap   = '0;
    entry.flags = '0;
    transmit[pc].push_back(entry);
    return next_user++;
  endfunction

  function automatic bit issued(int user);
    int id;
    id = bench::find_user(user);
    return id >= 0 && requests[id].state != REQ_QUEUED;
  endfunction

  // Waits for the column commands of a set of requests, and fails the
  // ones still missing after the timeout
  task automatic wait_issued(int users [$], int timeout, string what);
    int waited;
    bit all;
    for (waited = 0; waited <= timeout; waited++) begin
      all = 1'b1;
      foreach (users[i])
        if (!issued(users[i]))
          all = 1'b0;
      if (all)
        break;
      @(posedge mc_clk);
    end
    foreach (users[i])
      if (!issued(users[i]))
        bench::fail($sformatf("%s: %s has no column command %0d cycles on", what,
                              bench::request_text(bench::find_user(users[i])), timeout));
  endtask

  function automatic real latency_cycles(int user);
    int id;
    id = bench::find_user(user);
    return requests[id].latency_ps / 1000.0 / (2.0 * mc_half_ns);
  endfunction

  function automatic int accept_cycle(int user);
    int id;
    id = bench::find_user(user);
    return int'(real'(requests[id].accept_ps) / 1000.0 / (2.0 * mc_half_ns));
  endfunction

  // Bank b of group g for a pseudo-channel, moved by the pseudo-channel
  // so that the channels do not all use one bank
  function automatic int bank_in(int pc, int group, int index);
    return 4 * group + (pc + index) % 4;
  endfunction

  function automatic int row_of(int pc, int bank, int variant);
    return 'h100 + 'h200 * variant + 'h10 * bank + pc;
  endfunction

  // ---------------------------------------------------------------------
  // first_act: t_rrd_l at its largest, first ACT of every bank group
  // ---------------------------------------------------------------------
  // No ACT has gone to any bank group since reset, so t_rrd_l binds none
  // of these (Interface specification, Section 5.2, Table 5). Each RD goes
  // to a closed bank, so the ACT comes in a free row cycle and the column
  // command t_rcd later. The bound adds t_rcd to the gated-state limit of
  // Section 9, and a row cycle of two cycles (Section 5.1) for each of the
  // four ACT of the pseudo-channel and for its own. A bank that takes a
  // REFpb meanwhile is closed for t_rfcpb (Section 7) and is not judged.
  localparam int FIRST_RRD_L = 4095;
  localparam int FIRST_SLACK = 10;
  localparam int FIRST_WAIT  = 400;

  task automatic test_first_act();
    int users [NUM_PCS][4];
    int all   [$];
    int limit;
    int judged;
    real worst;
    send_config(int'(REG_T_RRD_L), FIRST_RRD_L);
    wait_config();
    wait_cycles(100);

    for (int pc = 0; pc < NUM_PCS; pc++)
      for (int group = 0; group < 4; group++) begin
        users[pc][group] = send(pc, 1'b0, bank_in(pc, group, 0), row_of(pc, bank_in(pc, group, 0), 0), 1);
        all.push_back(users[pc][group]);
      end
    limit = ASLEEP_LIMIT + int'(DEF_T_RCD) + FIRST_SLACK;
    wait_issued(all, FIRST_WAIT, "first ACT of a bank group with t_rrd_l 4095");
    judged = 0;
    worst  = 0.0;
    foreach (users[pc, group]) begin
      int bank;
      bank = bank_in(pc, group, 0);
      if (!issued(users[pc][group]) || refresh_at[pc][bank] > accept_cycle(users[pc][group]) - int'(DEF_T_RFCPB) - 4)
        continue;
      judged++;
      if (latency_cycles(users[pc][group]) > worst)
        worst = latency_cycles(users[pc][group]);
      if (latency_cycles(users[pc][group]) > real'(limit))
        bench::fail($sformatf("first ACT of group %0d with t_rrd_l %0d: %s took %0.2f cycles to its column command, limit %0d",
                              group, FIRST_RRD_L, bench::request_text(bench::find_user(users[pc][group])),
                              latency_cycles(users[pc][group]), limit));
    end
    if (judged < NUM_PCS * 2)
      bench::fail($sformatf("first ACT with t_rrd_l %0d: only %0d requests clear of refresh", FIRST_RRD_L, judged));
    $display("first_act: worst %0.2f cycles to the column command over %0d requests, limit %0d", worst, judged, limit);
    wait_drained(2000);
  endtask

  // ---------------------------------------------------------------------
  // act_spacing: two ACT to one bank group, t_rrd_l past 128
  // ---------------------------------------------------------------------
  // The second ACT of each group waits t_rrd_l after the first
  // (Interface specification, Section 5.2, Table 5) and then only for the
  // next row cycle of its pseudo-channel (Section 5.1). The groups are
  // apart by their first ACT, so their second ACT do not meet.
  localparam int SPACING_RRD_L = 200;

  task automatic test_act_spacing();
    int first  [NUM_PCS][4];
    int second [NUM_PCS][4];
    int all    [$];
    int widest;
    send_config(int'(REG_T_RRD_L), SPACING_RRD_L);
    wait_config();
    wait_cycles(100);

    for (int pc = 0; pc < NUM_PCS; pc++)
      for (int group = 0; group < 4; group++) begin
        first[pc][group]  = send(pc, 1'b0, bank_in(pc, group, 0), row_of(pc, bank_in(pc, group, 0), 1), 3);
        second[pc][group] = send(pc, 1'b0, bank_in(pc, group, 1), row_of(pc, bank_in(pc, group, 1), 1), 4);
        all.push_back(first[pc][group]);
        all.push_back(second[pc][group]);
      end
    wait_issued(all, SPACING_RRD_L + 300, "second ACT of a bank group with t_rrd_l 200");

    widest = 0;
    for (int pc = 0; pc < NUM_PCS; pc++)
      for (int group = 0; group < 4; group++) begin
        int gap;
        gap = act_at[pc][bank_in(pc, group, 1)] - act_at[pc][bank_in(pc, group, 0)];
        gap = (gap < 0) ? -gap : gap;
        if (gap > widest)
          widest = gap;
        if (gap > SPACING_RRD_L + SPACING_RRD_L % 2)
          bench::fail($sformatf("PC %0d group %0d: second ACT %0d cycles after the first, t_rrd_l %0d", pc, group,
                                gap, SPACING_RRD_L));
      end
    $display("act_spacing: widest ACT to ACT in one bank group %0d cycles, t_rrd_l %0d", widest, SPACING_RRD_L);
    wait_drained(2000);
  endtask

  // ---------------------------------------------------------------------
  // same_group: t_ccd_s above t_ccd_l
  // ---------------------------------------------------------------------
  // A RD and, once it has issued, a row hit to the same bank. Only t_ccd_l
  // binds the pair (Interface specification, Section 5.2, Table 5), and it
  // has passed when the hit arrives, so the hit meets the open-row limit
  // of Section 9. The region is awake, since the first RD still waits for
  // its completion. One bank group at a time, so t_ccd_s passes between.
  localparam int GROUP_CCD_S = 60;
  localparam int GROUP_CCD_L = 2;
  localparam int GROUP_GAP   = 8;

  task automatic test_same_group();
    int first  [NUM_PCS];
    int second [NUM_PCS];
    int all    [$];
    int judged;
    real worst;
    send_config(int'(REG_T_CCD_S), GROUP_CCD_S);
    send_config(int'(REG_T_CCD_L), GROUP_CCD_L);
    wait_config();
    wait_cycles(100);

    judged = 0;
    worst  = 0.0;
    for (int group = 0; group < 4; group++) begin
      all.delete();
      for (int pc = 0; pc < NUM_PCS; pc++) begin
        first[pc] = send(pc, 1'b0, bank_in(pc, group, 2), row_of(pc, bank_in(pc, group, 2), 2), 5);
        all.push_back(first[pc]);
      end
      wait_issued(all, 400, "first RD of a bank group");
      wait_cycles(GROUP_GAP);

      all.delete();
      for (int pc = 0; pc < NUM_PCS; pc++) begin
        second[pc] = send(pc, 1'b0, bank_in(pc, group, 2), row_of(pc, bank_in(pc, group, 2), 2), 6);
        all.push_back(second[pc]);
      end
      wait_issued(all, 400, "row hit in the same bank group");
      for (int pc = 0; pc < NUM_PCS; pc++) begin
        // A refresh that closed the bank in between leaves no row hit
        if (!issued(second[pc]) || act_at[pc][bank_in(pc, group, 2)] > accept_cycle(second[pc]) - 2)
          continue;
        judged++;
        if (latency_cycles(second[pc]) > worst)
          worst = latency_cycles(second[pc]);
        if (latency_cycles(second[pc]) > real'(AWAKE_LIMIT))
          bench::fail($sformatf("t_ccd_s %0d, t_ccd_l %0d: row hit %s took %0.2f cycles to its column command, limit %0d",
                                GROUP_CCD_S, GROUP_CCD_L, bench::request_text(bench::find_user(second[pc])),
                                latency_cycles(second[pc]), AWAKE_LIMIT));
      end
      wait_cycles(GROUP_CCD_S + 20);
    end
    if (judged < NUM_PCS * 2)
      bench::fail($sformatf("same_group: only %0d row hits found their row open", judged));
    $display("same_group: worst %0.2f cycles to the column command over %0d row hits, limit %0d", worst, judged,
             AWAKE_LIMIT);
    wait_drained(2000);
  endtask

  // ---------------------------------------------------------------------
  // refbusy: ACT to a bank as its REFpb busy time ends
  // ---------------------------------------------------------------------
  // Within its range a REFpb closes its bank for exactly t_rfcpb cycles
  // (Leticia-MCS specification, Section 13, decision 10). At every probed
  // REFpb a RD to another row of that bank is sent. While it waits, the
  // pseudo-channel starts refresh on no other bank (Interface
  // specification, Section 7) and has no other work, so its ACT must come
  // in the first row cycle of the pseudo-channel at or after t_rfcpb
  // (Section 5.1). The probes run in every pseudo-channel at once.
  localparam int BUSY_REFI   = 320;
  localparam int BUSY_PROBES = 4;
  localparam int BUSY_LATE   = 200;
  localparam int BUSY_VALUES [2] = '{64, 41};

  bit probing;
  int busy_value;
  int probe_bank   [NUM_PCS];
  int probe_refpb  [NUM_PCS];
  int probe_count  [NUM_PCS];
  int probe_row    [NUM_PCS];

  always @(posedge mc_clk) begin
    if (probing)
      for (int channel = 0; channel < NUM_CHANNELS; channel++)
        if (cmd_row_valid[2 * channel] === 1'b1) begin
          int pc;
          int bank;
          int since;
          int expected;
          pc   = 2 * channel + int'(cmd_row_pc[2 * channel]);
          bank = int'(cmd_row_bank[8 * channel +: 4]);
          if (cmd_row_op[4 * channel +: 2] == ROW_REFPB && probe_bank[pc] < 0 && probe_count[pc] < BUSY_PROBES) begin
            probe_bank[pc]  = bank;
            probe_refpb[pc] = int'(mc_cycle);
            probe_row[pc]++;
            void'(send(pc, 1'b0, bank, row_of(pc, bank, 8 + probe_row[pc]), 7));
          end
          else if (cmd_row_op[4 * channel +: 2] == ROW_ACT && bank == probe_bank[pc]) begin
            since    = int'(mc_cycle) - probe_refpb[pc];
            expected = busy_value + busy_value % 2;
            if (since != expected)
              bench::fail($sformatf("PC %0d bank %0d: ACT %0d cycles after its REFpb with t_rfcpb %0d, expected %0d",
                                    pc, bank, since, busy_value, expected));
            probe_bank[pc] = -1;
            probe_count[pc]++;
          end
        end
  end

  task automatic test_refbusy();
    send_config(int'(REG_T_REFI), BUSY_REFI);
    send_config(int'(REG_REF_WAKE), 1);
    foreach (BUSY_VALUES[step]) begin
      busy_value = BUSY_VALUES[step];
      send_config(int'(REG_T_RFCPB), busy_value);
      wait_config();
      wait_drained(2000);
      for (int pc = 0; pc < NUM_PCS; pc++) begin
        probe_bank[pc]  = -1;
        probe_count[pc] = 0;
      end
      probing = 1'b1;
      for (int waited = 0; waited < BUSY_PROBES * (BUSY_REFI + busy_value); waited++) begin
        bit done;
        done = 1'b1;
        for (int pc = 0; pc < NUM_PCS; pc++)
          if (probe_count[pc] < BUSY_PROBES)
            done = 1'b0;
        if (done)
          break;
        @(posedge mc_clk);
        for (int pc = 0; pc < NUM_PCS; pc++)
          if (probe_bank[pc] >= 0 && int'(mc_cycle) - probe_refpb[pc] > busy_value + BUSY_LATE) begin
            bench::fail($sformatf("PC %0d bank %0d: no ACT %0d cycles after its REFpb with t_rfcpb %0d", pc,
                                  probe_bank[pc], busy_value + BUSY_LATE, busy_value));
            probe_bank[pc]  = -1;
            probe_count[pc] = BUSY_PROBES;
          end
      end
      probing = 1'b0;
      for (int pc = 0; pc < NUM_PCS; pc++)
        if (probe_count[pc] < BUSY_PROBES)
          bench::fail($sformatf("PC %0d: %0d of %0d REFpb probes ended in an ACT with t_rfcpb %0d", pc,
                                probe_count[pc], BUSY_PROBES, busy_value));
      $display("refbusy: t_rfcpb %0d, %0d REFpb probes per pseudo-channel", busy_value, BUSY_PROBES);
    end
    wait_drained(2000);
  endtask

  // ---------------------------------------------------------------------
  // Test selection
  // ---------------------------------------------------------------------
  initial begin
    string tests;
    string name;
    int    waited;
    real   period_ns;
    period_ns = 1.25;
    void'($value$plusargs("period_ns=%f", period_ns));
    if (!$value$plusargs("test=%s", tests))
      tests = "first_act";
    mc_half_ns = period_ns / 2.0;
    bench::seed_random(23);
    bench::reset_state();
    bench::config_power_up();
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

    name = "";
    for (int i = 0; i <= tests.len(); i++) begin
      if (i < tests.len() && tests[i] != ",") begin
        name = {name, tests[i]};
        continue;
      end
      $display("test %s at cycle %0d", name, mc_cycle);
      case (name)
        "first_act":   test_first_act();
        "act_spacing": test_act_spacing();
        "same_group":  test_same_group();
        "refbusy":     test_refbusy();
        default: bench::fail($sformatf("unknown test %s", name));
      endcase
      name = "";
    end

    bench::check_credit_levels(0, NUM_CHANNELS - 1, "at the end");
    finish($sformatf("test %s", tests));
  end

endmodule
