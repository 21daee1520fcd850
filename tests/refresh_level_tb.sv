// ----------------------------------------------------------------------
// refresh_level_tb.sv
// Refresh levels written above the debt limit
// ----------------------------------------------------------------------

module refresh_level_tb;

  // Register defaults and the debt limit of the interface specification,
  // Table 3 and Section 7, not taken from the design's package
  localparam logic [11:0] DEF_T_RFCPB      = 12'd128;
  localparam logic [11:0] DEF_REF_WAKE     = 12'd2;
  localparam logic [11:0] DEF_REF_URGENT   = 12'd6;
  localparam int          REFRESH_DEBT_MAX = 8;

  logic        clk = 1'b0;
  logic        rst_n = 1'b0;
  logic [11:0] wake_level;
  logic [11:0] urgent_level;
  logic [15:0] urgent;
  logic        wake_reached;
  int          errors = 0;

  // t_refi of 256, so each bank's debt grows every 256 cycles
  chan_refresh dut (
    .clk           (clk),
    .rst_n         (rst_n),
    .scan_en       (1'b0),
    .refresh_step  (8'd16),
    .busy_reload   (DEF_T_RFCPB - 12'd1),
    .wake_level    (wake_level),
    .urgent_level  (urgent_level),
    .ref_toggle    (1'b0),
    .ref_index     ('0),
    .refresh_due   (),
    .urgent        (urgent),
    .urgent_next   (),
    .refresh_busy  (),
    .wake_reached  (wake_reached),
    .debt_clear    (),
    .quiet_done    (),
    .sequence_done ()
  );

  always #5 clk = ~clk;

  // With no REFpb every debt stops at the limit, so any level must be met
  // within the limit's number of intervals after reset
  task automatic check_levels(input int wake, input int urgent_value);
    @(negedge clk) begin
      rst_n        = 1'b0;
      wake_level   = 12'(wake);
      urgent_level = 12'(urgent_value);
    end
    repeat (4) @(posedge clk);
    @(negedge clk) rst_n = 1'b1;
    repeat ((REFRESH_DEBT_MAX + 1) * 256 + 64) @(posedge clk);
    if (!wake_reached || !(&urgent)) begin
      $display("FAIL refresh_level: ref_wake %0d and ref_urgent %0d give wake %0b and urgent %h at the debt limit",
               wake, urgent_value, wake_reached, urgent);
      errors++;
    end else begin
      $display("pass ref_wake %0d and ref_urgent %0d are met at the debt limit", wake, urgent_value);
    end
  endtask

  initial begin
    check_levels(int'(DEF_REF_WAKE), int'(DEF_REF_URGENT));
    check_levels(9, 8);
    check_levels(2, 9);
    check_levels(16, 16);
    check_levels(4095, 4095);

    if (errors == 0) $display("PASS refresh_level: every level above the debt limit is met");
    else $fatal(1, "FAIL refresh_level: %0d cases", errors);
    $finish;
  end

endmodule
