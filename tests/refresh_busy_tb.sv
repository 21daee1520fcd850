// ----------------------------------------------------------------------
// refresh_busy_tb.sv
// Exact REFpb busy time of the refresh unit's gated timers
// ----------------------------------------------------------------------

module refresh_busy_tb;

  // Register defaults of the interface specification, Table 3, not taken
  // from the design's package
  localparam logic [11:0] DEF_T_RFCPB    = 12'd128;
  localparam logic [11:0] DEF_REF_WAKE   = 12'd2;
  localparam logic [11:0] DEF_REF_URGENT = 12'd6;

  logic        clk = 1'b0;
  logic        rst_n = 1'b0;
  logic [7:0]  refresh_step = '1;
  logic [11:0] busy_reload = DEF_T_RFCPB - 12'd1;
  logic        ref_toggle = 1'b0;
  logic [3:0]  ref_index = '0;
  logic [15:0] refresh_busy;
  int          errors = 0;

  // Longest busy time counted; a bank still busy then fails its case
  localparam int BUSY_LIMIT = 1000;

  chan_refresh dut (
    .clk           (clk),
    .rst_n         (rst_n),
    .scan_en       (1'b0),
    .refresh_step  (refresh_step),
    .busy_reload   (busy_reload),
    .wake_level    (DEF_REF_WAKE),
    .urgent_level  (DEF_REF_URGENT),
    .ref_toggle    (ref_toggle),
    .ref_index     (ref_index),
    .refresh_due   (),
    .urgent        (),
    .urgent_next   (),
    .refresh_busy  (refresh_busy),
    .wake_reached  (),
    .debt_clear    (),
    .quiet_done    (),
    .sequence_done ()
  );

  always #5 clk = ~clk;

  // Cycles from the edge that issues a REFpb to bank 3 until its busy flag
  // falls, with t_rfcpb changed `lead` cycles ahead of the REFpb. Inputs
  // change on the falling edge, so that no gated clock of the unit, which
  // rises a delta after clk, sees a new value at the edge that sets it.
  task automatic busy_cycles(input int t_rfcpb, input int lead, output int cycles);
    repeat (lead) @(posedge clk);
    @(negedge clk) busy_reload = 12'(t_rfcpb - 1);
    repeat (lead) @(posedge clk);
    @(negedge clk) begin
      ref_index  = 4'd3;
      ref_toggle = ~ref_toggle;
    end
    cycles = 0;
    @(posedge clk);
    while ((refresh_busy[3] || cycles < 2) && cycles < BUSY_LIMIT) begin
      @(posedge clk);
      cycles++;
    end
    repeat (20) @(posedge clk);
  endtask

  // The same with t_rfcpb changed `after` cycles behind the REFpb, while
  // the bank's timer runs
  task automatic busy_cycles_running(input int t_rfcpb, input int after, output int cycles);
    repeat (8) @(posedge clk);
    @(negedge clk) begin
      ref_index  = 4'd3;
      ref_toggle = ~ref_toggle;
    end
    cycles = 0;
    @(posedge clk);
    while ((refresh_busy[3] || cycles < 2) && cycles < BUSY_LIMIT) begin
      if (cycles == after)
        @(negedge clk) busy_reload = 12'(t_rfcpb - 1);
      @(posedge clk);
      cycles++;
    end
    repeat (20) @(posedge clk);
  endtask

  // A running wait takes the new value as if the REFpb had been issued
  // with it, and ends at once where that end has passed
  task automatic expect_running(input int from, input int t_rfcpb, input int after, input int reference);
    int cycles;
    int expected;
    @(negedge clk) busy_reload = 12'(from - 1);
    repeat (20) @(posedge clk);
    busy_cycles_running(t_rfcpb, after, cycles);
    // The timer takes the value at the edge after the write, and the count
    // sees its flag fall one edge later, as in the reference
    expected = reference + t_rfcpb - int'(DEF_T_RFCPB);
    if (expected < after + 2)
      expected = after + 2;
    if (cycles != expected) begin
      $display("FAIL refresh_busy: t_rfcpb %0d -> %0d written %0d cycles after the REFpb gives %0d busy cycles, expected %0d",
               from, t_rfcpb, after, cycles, expected);
      errors++;
    end else begin
      $display("pass t_rfcpb %0d -> %0d written %0d cycles after the REFpb: %0d busy cycles",
               from, t_rfcpb, after, cycles);
    end
  endtask

  task automatic expect_busy(input int t_rfcpb, input int lead, input int reference, input int reference_t_rfcpb);
    int cycles;
    busy_cycles(t_rfcpb, lead, cycles);
    if (cycles - reference != t_rfcpb - reference_t_rfcpb) begin
      $display("FAIL refresh_busy: t_rfcpb %0d written %0d cycles ahead gives %0d busy cycles, expected %0d",
               t_rfcpb, lead, cycles, reference + t_rfcpb - reference_t_rfcpb);
      errors++;
    end else begin
      $display("pass t_rfcpb %0d written %0d cycles ahead: %0d busy cycles", t_rfcpb, lead, cycles);
    end
  endtask

  initial begin
    int reference;
    repeat (4) @(posedge clk);
    @(negedge clk) rst_n = 1'b1;
    repeat (300) @(posedge clk);

    // Default value, timers idle
    busy_cycles(int'(DEF_T_RFCPB), 8, reference);
    $display("reference: t_rfcpb %0d gives %0d busy cycles", DEF_T_RFCPB, reference);

    // New values written while every timer is done and no REFpb comes
    expect_busy(100, 10, reference, int'(DEF_T_RFCPB));
    expect_busy(40, 30, reference, int'(DEF_T_RFCPB));
    expect_busy(200, 3, reference, int'(DEF_T_RFCPB));
    expect_busy(int'(DEF_T_RFCPB), 12, reference, int'(DEF_T_RFCPB));

    // New values written while the bank's timer runs: raised, kept,
    // lowered, and lowered below the cycles already passed
    expect_running(int'(DEF_T_RFCPB), 200, 20, reference);
    expect_running(int'(DEF_T_RFCPB), int'(DEF_T_RFCPB), 50, reference);
    expect_running(int'(DEF_T_RFCPB), 100, 20, reference);
    expect_running(int'(DEF_T_RFCPB), 100, 90, reference);
    expect_running(int'(DEF_T_RFCPB), 40, 60, reference);
    expect_running(int'(DEF_T_RFCPB), 3, 10, reference);
    expect_running(3, 60, 0, reference);

    if (errors == 0) $display("PASS refresh_busy: busy time follows every written t_rfcpb exactly, also in a running wait");
    else $fatal(1, "FAIL refresh_busy: %0d cases", errors);
    $finish;
  end

endmodule
