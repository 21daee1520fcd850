// ----------------------------------------------------------------------
// mcs_rule_tb.sv
// Timing rules at long parameter values, top level
// ----------------------------------------------------------------------

module mcs_rule_tb;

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
  // Steps
  // ---------------------------------------------------------------------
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
    #30000;
    bench::fail("watchdog: the run is still going at 30 us");
    finish("stopped by the watchdog");
  end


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

  // ---------------------------------------------------------------------
  // Test
  // ---------------------------------------------------------------------
  // t_rtp and t_wrpre far above their defaults, with a power of two as
  // the stored count (value - 1), then in every pseudo-channel a RD and a
  // WR to one row each, each followed by a request to another row of the
  // same bank. The PRE between must keep the long value at the pins.
  initial begin
    int  waited;
    real period_ns;
    period_ns = 1.25;
    void'($value$plusargs("period_ns=%f", period_ns));
    mc_half_ns = period_ns / 2.0;
    bench::seed_random(17);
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

    send(0, bench::config_descriptor(0, int'(REG_T_RTP), 1025));
    send(0, bench::config_descriptor(0, int'(REG_T_WRPRE), 1025));
    waited = 0;
    while (transmit[0].size() != 0 || !bench::config_settled()) begin
      @(posedge mc_clk);
      if (++waited > 3000) begin
        bench::fail("configuration writes did not settle");
        finish("no configuration");
      end
    end

    for (int pc = 0; pc < NUM_PCS; pc++) begin
      send(pc, bench::request_descriptor(1'b0, 3, 'h120 + pc, 1));
      send(pc, bench::request_descriptor(1'b0, 3, 'h520 + pc, 2));
      send(pc, bench::request_descriptor(1'b1, 9, 'h190 + pc, 3));
      send(pc, bench::request_descriptor(1'b1, 9, 'h590 + pc, 4));
    end
    wait_drained(8000);
    repeat (300) @(posedge noc_clk);
    bench::check_credit_levels(0, NUM_CHANNELS - 1, "at the end");
    finish("t_rtp and t_wrpre 1025");
  end

endmodule
