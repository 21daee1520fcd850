// ----------------------------------------------------------------------
// mcs_encoding_tb.sv
// Descriptor encodings at the ports of mcs_top, written from the interface
// specification
// ----------------------------------------------------------------------
// The main bench takes the descriptor encodings from the design's own
// package, so a wrong encoding there is shared by design and bench and no
// test sees it. This bench imports no package: every opcode, field and
// register address below is written from the interface specification, and
// it drives the ports and reads the command buses itself.
//
// Sequence, all at the default timings but one:
//   1. a RD request to each of pseudo-channels 0 and 11; each ACT to RD
//      distance must be at least the default t_rcd of 12 cycles;
//   2. a configuration descriptor (opcode 0xF) on ring 3 of pseudo-channel
//      11 that writes t_rcd (address 0x00) to 40, its other bits random;
//   3. after the write has been broadcast, a RD request to another bank of
//      each pseudo-channel; each ACT to RD distance must be at least 40.
// The only column commands allowed on the pins are these four RDs, in order
// per pseudo-channel: a configuration descriptor produces no command. The
// run ends on BENCH PASS or on BENCH FAIL with the number of errors.

module mcs_encoding_tb;

  timeunit 1ns;
  timeprecision 1ps;

  // ---------------------------------------------------------------------
  // Encodings (Interface specification, Sections 3.1, 3.2 and 5.1)
  // ---------------------------------------------------------------------
  localparam logic [3:0] OP_RD      = 4'h0;
  localparam logic [3:0] OP_CFG     = 4'hF;
  localparam logic [7:0] ADDR_T_RCD = 8'h00;
  localparam int         T_RCD_DEF  = 12;
  localparam int         T_RCD_SET  = 40;
  localparam logic [1:0] ROW_OP_ACT = 2'd0;
  localparam logic       COL_OP_WR  = 1'b1;

  // A broadcast write takes effect at most 8 cycles after its descriptor
  // leaves the ring (Section 3.2); the bench waits far longer.
  localparam int SETTLE_CYCLES = 200;
  localparam int TIMEOUT_CYCLES = 20000;

  // Pseudo-channels under test and their requests: bank, row, column
  localparam int NUM_TESTED = 2;
  localparam int TESTED_PC [NUM_TESTED] = '{0, 11};
  localparam logic [3:0]  BANK_BEFORE [NUM_TESTED] = '{4'd5, 4'd14};
  localparam logic [14:0] ROW_BEFORE  [NUM_TESTED] = '{15'h0123, 15'h7ABC};
  localparam logic [5:0]  COL_BEFORE  [NUM_TESTED] = '{6'd7, 6'd60};
  localparam logic [3:0]  BANK_AFTER  [NUM_TESTED] = '{4'd9, 4'd2};
  localparam logic [14:0] ROW_AFTER   [NUM_TESTED] = '{15'h0456, 15'h1001};
  localparam logic [5:0]  COL_AFTER   [NUM_TESTED] = '{6'd21, 6'd33};

  // ---------------------------------------------------------------------
  // Clocks, resets and ports
  // ---------------------------------------------------------------------
  logic           mc_clk        = 1'b0;
  logic           noc_clk       = 1'b0;
  logic           mc_rst_n      = 1'b0;
  logic           noc_rst_n     = 1'b0;
  int             mc_cycle      = 0;
  real            mc_half_ns    = 0.0;

  logic [15:0]    desc_valid    = '0;
  logic [15:0]    desc_ready;
  logic [1023:0]  desc_data     = '0;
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
  logic [9:0]     scan_out;

  initial begin
    real period_ns;
    if (!$value$plusargs("period_ns=%f", period_ns))
      period_ns = 1.25;
    mc_half_ns = period_ns / 2.0;
  end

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
      #0.500;
      noc_clk = 1'b0;
    end
  end

  always @(posedge mc_clk)
    mc_cycle <= mc_cycle + 1;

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
    .cpl_valid      (16'b0),
    .cpl_parity_err (16'b0),
    .cpl_tag        (128'b0),
    .scan_en        (1'b0),
    .scan_in        (10'b0),
    .scan_out       (scan_out)
  );

  // ---------------------------------------------------------------------
  // Errors
  // ---------------------------------------------------------------------
  int errors = 0;

  function automatic void error(string message);
    errors++;
    $display("BENCH ERROR at %0.3f ns: %s", $realtime, message);
  endfunction

  // ---------------------------------------------------------------------
  // Credits (Section 4): counted from the pulses, spent by transfers
  // ---------------------------------------------------------------------
  int credits [64];

  initial
    foreach (credits[r])
      credits[r] = 0;

  // A pulse lasts one noc_clk cycle, so it is seen at exactly one falling edge.
  always @(negedge noc_clk)
    for (int r = 0; r < 64; r++)
      if (noc_rst_n && credit_return[r] === 1'b1)
        credits[r]++;

  // Sends one descriptor on pseudo-channel pc once a credit of its ring is
  // held; the transfer is the rising edge where desc_valid and desc_ready
  // are both 1, and desc_ready does not change between edges.
  task automatic send(int pc, logic [63:0] desc);
    int ring;
    int waited;
    ring = 4 * pc + int'(desc[59:58]);
    waited = 0;
    while (credits[ring] < 1 || desc_ready[pc] !== 1'b1) begin
      @(negedge noc_clk);
      if (++waited > TIMEOUT_CYCLES) begin
        error($sformatf("PC %0d ring %0d: no credit or no desc_ready in %0d noc_clk cycles", pc, ring % 4, TIMEOUT_CYCLES));
        return;
      end
    end
    credits[ring]--;
    desc_data[pc*64 +: 64] = desc;
    desc_valid[pc]         = 1'b1;
    @(posedge noc_clk);
    #0.1;
    desc_valid[pc]         = 1'b0;
  endtask

  function automatic logic [63:0] request(logic [3:0] op, logic [3:0] bank, logic [14:0] row, logic [5:0] col);
    logic [63:0] desc;
    desc        = {$urandom, $urandom};
    desc[63:60] = op;
    desc[59:56] = bank;
    desc[55:41] = row;
    desc[40:35] = col;
    return desc;
  endfunction

  function automatic logic [63:0] config_write(logic [1:0] ring, logic [7:0] address, logic [11:0] value);
    logic [63:0] desc;
    desc        = {$urandom, $urandom};
    desc[63:60] = OP_CFG;
    desc[59:58] = ring;
    desc[47:40] = address;
    desc[11:0]  = value;
    return desc;
  endfunction

  // ---------------------------------------------------------------------
  // Command monitor (Section 5.1): outputs change at the rising edge, so
  // each cycle's slots are read at the falling edge that follows it
  // ---------------------------------------------------------------------
  // Last ACT cycle per pseudo-channel and bank, with its row
  int          act_cycle [16][16];
  logic [14:0] act_row   [16][16];
  // Column commands seen per pseudo-channel, and the RDs expected in order
  int          col_seen  [16];
  int          distance  [16][2];

  initial
    foreach (act_cycle[p, b]) begin
      act_cycle[p][b] = -1;
      act_row[p][b]   = '0;
    end

  initial
    foreach (col_seen[p])
      col_seen[p] = 0;

  function automatic int tested_index(int pc);
    for (int i = 0; i < NUM_TESTED; i++)
      if (TESTED_PC[i] == pc)
        return i;
    return -1;
  endfunction

  always @(negedge mc_clk) begin
    if (mc_rst_n) begin
      for (int channel = 0; channel < 8; channel++) begin
        // An ACT takes both phases; phase 0's slot is read
        if (cmd_row_valid[2*channel] === 1'b1 && cmd_row_op[4*channel +: 2] === ROW_OP_ACT) begin
          int pc;
          int bank;
          pc   = 2 * channel + int'(cmd_row_pc[2*channel]);
          bank = int'(cmd_row_bank[8*channel +: 4]);
          act_cycle[pc][bank] = mc_cycle;
          act_row[pc][bank]   = cmd_row_addr[30*channel +: 15];
        end
        for (int phase = 0; phase < 2; phase++) begin
          int slot;
          slot = 2 * channel + phase;
          if (cmd_col_valid[slot] === 1'b1)
            column_seen(slot, cmd_col_op[slot], cmd_col_bank[4*slot +: 4], cmd_col_addr[6*slot +: 6]);
          else if (cmd_col_valid[slot] !== 1'b0)
            error($sformatf("cmd_col_valid[%0d] is %b", slot, cmd_col_valid[slot]));
        end
      end
    end
  end

  // The column slot of phase 0 carries pseudo-channel 0 of the channel and
  // that of phase 1 pseudo-channel 1, so the slot number is the
  // pseudo-channel.
  function automatic void column_seen(int pc, logic op, logic [3:0] bank, logic [5:0] col);
    int index;
    int n;
    int need;
    logic [3:0]  want_bank;
    logic [14:0] want_row;
    logic [5:0]  want_col;
    index = tested_index(pc);
    n     = col_seen[pc]++;
    if (index < 0 || n > 1) begin
      error($sformatf("PC %0d %s bank %0d col %0d: no such request was sent", pc, op == COL_OP_WR ? "WR" : "RD", bank, col));
      return;
    end
    want_bank = (n == 0) ? BANK_BEFORE[index] : BANK_AFTER[index];
    want_row  = (n == 0) ? ROW_BEFORE[index]  : ROW_AFTER[index];
    want_col  = (n == 0) ? COL_BEFORE[index]  : COL_AFTER[index];
    need      = (n == 0) ? T_RCD_DEF : T_RCD_SET;
    if (op !== 1'b0 || bank !== want_bank || col !== want_col) begin
      error($sformatf("PC %0d column command %0d is %s bank %0d col %0d, expected RD bank %0d col %0d",
                      pc, n, op === COL_OP_WR ? "WR" : "RD", bank, col, want_bank, want_col));
      return;
    end
    if (act_cycle[pc][bank] < 0 || act_row[pc][bank] !== want_row) begin
      error($sformatf("PC %0d RD bank %0d: no ACT of row 0x%0h before it", pc, bank, want_row));
      return;
    end
    distance[pc][n] = mc_cycle - act_cycle[pc][bank];
    if (distance[pc][n] < need)
      error($sformatf("PC %0d RD bank %0d: %0d cycles after its ACT, t_rcd is %0d", pc, bank, distance[pc][n], need));
    else
      $display("PC %0d RD %0d bank %0d: %0d cycles after its ACT, t_rcd %0d", pc, n, bank, distance[pc][n], need);
  endfunction

  // ---------------------------------------------------------------------
  // Sequence
  // ---------------------------------------------------------------------
  function automatic bit all_seen(int count);
    for (int i = 0; i < NUM_TESTED; i++)
      if (col_seen[TESTED_PC[i]] < count)
        return 1'b0;
    return 1'b1;
  endfunction

  task automatic wait_columns(int count);
    int start;
    start = mc_cycle;
    while (!all_seen(count)) begin
      @(posedge mc_clk);
      if (mc_cycle - start > TIMEOUT_CYCLES) begin
        for (int i = 0; i < NUM_TESTED; i++)
          if (col_seen[TESTED_PC[i]] < count)
            error($sformatf("PC %0d: %0d column commands in %0d cycles, expected %0d",
                            TESTED_PC[i], col_seen[TESTED_PC[i]], TIMEOUT_CYCLES, count));
        return;
      end
    end
  endtask

  initial begin
    void'($urandom(36));
    wait (mc_half_ns > 0.0);
    repeat (10) @(posedge mc_clk);
    mc_rst_n  = 1'b1;
    noc_rst_n = 1'b1;

    // 1. Defaults
    for (int i = 0; i < NUM_TESTED; i++)
      send(TESTED_PC[i], request(OP_RD, BANK_BEFORE[i], ROW_BEFORE[i], COL_BEFORE[i]));
    wait_columns(1);

    // 2. t_rcd written to 40 through ring 3 of pseudo-channel 11
    send(11, config_write(2'd3, ADDR_T_RCD, 12'(T_RCD_SET)));
    repeat (SETTLE_CYCLES) @(posedge mc_clk);

    // 3. New rows under the written t_rcd
    for (int i = 0; i < NUM_TESTED; i++)
      send(TESTED_PC[i], request(OP_RD, BANK_AFTER[i], ROW_AFTER[i], COL_AFTER[i]));
    wait_columns(2);

    // Any command the configuration descriptor made would have shown by now
    repeat (SETTLE_CYCLES) @(posedge mc_clk);
    for (int p = 0; p < 16; p++)
      if (col_seen[p] != ((tested_index(p) < 0) ? 0 : 2))
        error($sformatf("PC %0d: %0d column commands, expected %0d", p, col_seen[p], (tested_index(p) < 0) ? 0 : 2));

    $display("summary: test encodings, %0d mc_clk cycles", mc_cycle);
    if (errors == 0)
      $display("BENCH PASS");
    else
      $display("BENCH FAIL: %0d errors", errors);
    $finish;
  end

endmodule
