// ----------------------------------------------------------------------
// bank_state_equiv_tb.sv
// The bank state against release 1.4's, cycle by cycle
// ----------------------------------------------------------------------
// Both take the same random commands, timing values and resets, and every
// output must agree in every cycle. Commands come in bursts between quiet
// stretches of up to 12,000 cycles, so that rules stay met long past the
// largest wait, and timing values change now and then, to every value a
// register holds, t_rcd the most often. The inputs change between clock
// edges and both designs sample them at the next edge, where the parameter
// copy gives the bank state the t_rcd of the next cycle; here that is the
// value the reference reads with the state after that edge. Commands need
// not keep the protocol: any input pattern must give equal outputs.

module bank_state_equiv_tb;
  import mcs_pkg::*;

  localparam int NUM_PARAMS = int'(REG_REF_URGENT) + 1;
  localparam int W          = CFG_DATA_WIDTH;

  logic                       clk = 1'b0;
  logic                       rst_n;
  logic [W-1:0]               reload [NUM_PARAMS];
  logic [W-1:0]               wr_rd_l, wr_rd_s, rd_wr_l, rd_wr_s, rtp_late, wrpre_late;
  logic [NUM_BANKS-1:0]       act_bank, pre_bank, drain_bank, ref_bank, col_bank;
  logic [ROW_WIDTH-1:0]       act_row;
  logic [NUM_BANK_GROUPS-1:0] col_group;
  logic                       col_any, col_write;

  typedef struct packed {
    logic [NUM_BANKS-1:0]       bank_open;
    logic [NUM_BANKS-1:0]       drained;
    logic [NUM_BANKS-1:0]       row_ending;
    logic                       rcd_single;
    logic [NUM_BANK_GROUPS-1:0] read_done;
    logic [NUM_BANK_GROUPS-1:0] write_done;
    logic [NUM_BANKS-1:0]       act_ready;
    logic [NUM_BANKS-1:0]       pre_ready;
    logic [NUM_BANKS-1:0]       ref_ready;
    logic                       ref_toggle;
    logic [BANK_WIDTH-1:0]      ref_index;
  } outputs_t;

  outputs_t             dut_out, ref_out;
  logic [ROW_WIDTH-1:0] dut_row [NUM_BANKS];
  logic [ROW_WIDTH-1:0] ref_row [NUM_BANKS];

  chan_bank_state dut (
    .clk (clk), .rst_n (rst_n), .reload (reload), .rcd_next (reload[int'(REG_T_RCD)]),
    .wr_rd_l (wr_rd_l), .wr_rd_s (wr_rd_s), .rd_wr_l (rd_wr_l), .rd_wr_s (rd_wr_s),
    .rtp_late (rtp_late), .wrpre_late (wrpre_late),
    .act_bank (act_bank), .pre_bank (pre_bank), .drain_bank (drain_bank), .ref_bank (ref_bank),
    .act_row (act_row), .col_bank (col_bank), .col_group (col_group), .col_any (col_any),
    .col_write (col_write),
    .bank_open (dut_out.bank_open), .drained (dut_out.drained), .open_row (dut_row),
    .row_ending (dut_out.row_ending), .rcd_single (dut_out.rcd_single),
    .read_done (dut_out.read_done), .write_done (dut_out.write_done),
    .act_ready (dut_out.act_ready), .pre_ready (dut_out.pre_ready), .ref_ready (dut_out.ref_ready),
    .ref_toggle (dut_out.ref_toggle), .ref_index (dut_out.ref_index)
  );

  chan_bank_state_v1_4 ref_state (
    .clk (clk), .rst_n (rst_n), .reload (reload),
    .wr_rd_l (wr_rd_l), .wr_rd_s (wr_rd_s), .rd_wr_l (rd_wr_l), .rd_wr_s (rd_wr_s),
    .rtp_late (rtp_late), .wrpre_late (wrpre_late),
    .act_bank (act_bank), .pre_bank (pre_bank), .drain_bank (drain_bank), .ref_bank (ref_bank),
    .act_row (act_row), .col_bank (col_bank), .col_group (col_group), .col_any (col_any),
    .col_write (col_write),
    .bank_open (ref_out.bank_open), .drained (ref_out.drained), .open_row (ref_row),
    .row_ending (ref_out.row_ending), .rcd_single (ref_out.rcd_single),
    .read_done (ref_out.read_done), .write_done (ref_out.write_done),
    .act_ready (ref_out.act_ready), .pre_ready (ref_out.pre_ready), .ref_ready (ref_out.ref_ready),
    .ref_toggle (ref_out.ref_toggle), .ref_index (ref_out.ref_index)
  );

  always #1 clk = ~clk;

  // A timing value: mostly small, sometimes any value a register holds
  function automatic logic [W-1:0] draw_wait();
    int kind = $urandom_range(0, 9);
    if (kind < 6)
      return W'($urandom_range(0, 6));
    else if (kind < 9)
      return W'($urandom_range(0, 40));
    else
      return W'($urandom_range(0, (1 << W) - 1));
  endfunction

  // A one-hot bank or none
  function automatic logic [NUM_BANKS-1:0] draw_bank(int percent);
    if ($urandom_range(0, 99) < percent)
      return NUM_BANKS'(1) << $urandom_range(0, NUM_BANKS - 1);
    return '0;
  endfunction

  int unsigned cycles;
  int unsigned compared;
  int unsigned mismatches;
  int unsigned seed;
  int          quiet;
  int          busy;

  initial begin
    if (!$value$plusargs("seed=%d", seed))
      seed = 1;
    void'($urandom(seed));
    if (!$value$plusargs("cycles=%d", cycles))
      cycles = 2000000;
    foreach (reload[i])
      reload[i] = draw_wait();
    {wr_rd_l, wr_rd_s, rd_wr_l, rd_wr_s, rtp_late, wrpre_late} = '0;
    {act_bank, pre_bank, drain_bank, ref_bank, col_bank, col_group, col_any, col_write} = '0;
    act_row = '0;
    rst_n = 1'b0;
    quiet = 0;
    busy = 400;
    repeat (3) @(negedge clk);
    rst_n = 1'b1;
    for (int unsigned c = 0; c < cycles; c++) begin
      @(negedge clk);
      // Outputs of the cycle that ends at the next edge, judged here
      if (rst_n) begin
        compared++;
        if (dut_out !== ref_out || dut_row != ref_row) begin
          mismatches++;
          if (mismatches <= 5)
            $display("MISMATCH cycle %0d: %h against %h (row_ending %h against %h, rcd %0d)", c, dut_out, ref_out, dut_out.row_ending, ref_out.row_ending, reload[int'(REG_T_RCD)]);
        end
      end
      // Next inputs
      rst_n = ($urandom_range(0, 49999) != 0);
      if ($urandom_range(0, 1999) == 0)
        reload[$urandom_range(0, NUM_PARAMS - 1)] = draw_wait();
      if ($urandom_range(0, 999) == 0)
        reload[int'(REG_T_RCD)] = draw_wait();
      if ($urandom_range(0, 1999) == 0)
        case ($urandom_range(0, 5))
          0: wr_rd_l    = draw_wait();
          1: wr_rd_s    = draw_wait();
          2: rd_wr_l    = draw_wait();
          3: rd_wr_s    = draw_wait();
          4: rtp_late   = draw_wait();
          default: wrpre_late = draw_wait();
        endcase
      if (busy > 0) begin
        busy--;
        act_bank   = draw_bank(15);
        pre_bank   = draw_bank(10);
        ref_bank   = draw_bank(3);
        drain_bank = draw_bank(3);
        col_bank   = draw_bank(50);
        act_row    = ROW_WIDTH'($urandom());
        col_write  = $urandom_range(0, 1);
        if (busy == 0)
          quiet = $urandom_range(0, 3) == 0 ? $urandom_range(4000, 12000) : $urandom_range(0, 300);
      end else begin
        {act_bank, pre_bank, ref_bank, drain_bank, col_bank} = '0;
        // One lone command now and then in a quiet stretch
        if ($urandom_range(0, 2999) == 0)
          act_bank = draw_bank(100);
        if ($urandom_range(0, 2999) == 0)
          col_bank = draw_bank(100);
        if (quiet > 0)
          quiet--;
        else
          busy = $urandom_range(20, 600);
      end
      col_any = |col_bank;
      for (int g = 0; g < NUM_BANK_GROUPS; g++)
        col_group[g] = |col_bank[g*(NUM_BANKS/NUM_BANK_GROUPS) +: NUM_BANKS/NUM_BANK_GROUPS];
    end
    if (mismatches != 0 || compared < cycles / 2)
      $error("FAIL bank_state_equiv seed %0d: %0d of %0d cycles differ", seed, mismatches, compared);
    else
      $display("PASS bank_state_equiv seed %0d: %0d cycles equal", seed, compared);
    $finish;
  end

endmodule
