// ----------------------------------------------------------------------
// chan_sched_tb.sv
// Directed partition tests of the channel scheduler
// ----------------------------------------------------------------------

`timescale 1ps/1ps

module chan_sched_tb;

  parameter int WINDOW_DEPTH = 16;

  // ---------------------------------------------------------------------
  // Figures of the interface
  // ---------------------------------------------------------------------
  // Written from the interface specification rather than taken from the
  // design's package, so that a wrong figure in the design fails the checks
  // instead of moving them with it.

  // Sizes and field widths
  localparam int PCS_PER_CHANNEL  = 2;
  localparam int BANK_WIDTH       = 4;
  localparam int ROW_WIDTH        = 15;
  localparam int COL_WIDTH        = 6;
  localparam int TAG_WIDTH        = 8;
  localparam int REFRESH_DEBT_MAX = 8;

  // Row commands
  localparam logic [1:0] ROW_ACT   = 2'd0;
  localparam logic [1:0] ROW_PRE   = 2'd1;
  localparam logic [1:0] ROW_REFPB = 2'd2;

  // Register addresses
  localparam logic [7:0] REG_T_RCD      = 8'h00;
  localparam logic [7:0] REG_T_RP       = 8'h01;
  localparam logic [7:0] REG_T_RAS      = 8'h02;
  localparam logic [7:0] REG_T_RRD_S    = 8'h03;
  localparam logic [7:0] REG_T_RRD_L    = 8'h04;
  localparam logic [7:0] REG_T_FAW      = 8'h05;
  localparam logic [7:0] REG_T_CCD_S    = 8'h06;
  localparam logic [7:0] REG_T_CCD_L    = 8'h07;
  localparam logic [7:0] REG_T_WTR_S    = 8'h08;
  localparam logic [7:0] REG_T_WTR_L    = 8'h09;
  localparam logic [7:0] REG_T_RTW      = 8'h0A;
  localparam logic [7:0] REG_T_WRPRE    = 8'h0B;
  localparam logic [7:0] REG_T_RTP      = 8'h0C;
  localparam logic [7:0] REG_T_RFCPB    = 8'h0D;
  localparam logic [7:0] REG_T_RREFD    = 8'h0E;
  localparam logic [7:0] REG_T_REFI     = 8'h0F;
  localparam logic [7:0] REG_REF_WAKE   = 8'h10;
  localparam logic [7:0] REG_REF_URGENT = 8'h11;
  localparam logic [7:0] REG_WAKE_HOLD  = 8'h12;

  // Register defaults
  localparam logic [11:0] DEF_T_RCD      = 12'd12;
  localparam logic [11:0] DEF_T_RP       = 12'd12;
  localparam logic [11:0] DEF_T_RAS      = 12'd27;
  localparam logic [11:0] DEF_T_RRD_S    = 12'd2;
  localparam logic [11:0] DEF_T_RRD_L    = 12'd3;
  localparam logic [11:0] DEF_T_FAW      = 12'd12;
  localparam logic [11:0] DEF_T_CCD_S    = 12'd1;
  localparam logic [11:0] DEF_T_CCD_L    = 12'd2;
  localparam logic [11:0] DEF_T_WTR_S    = 12'd8;
  localparam logic [11:0] DEF_T_WTR_L    = 12'd10;
  localparam logic [11:0] DEF_T_RTW      = 12'd6;
  localparam logic [11:0] DEF_T_WRPRE    = 12'd20;
  localparam logic [11:0] DEF_T_RTP      = 12'd4;
  localparam logic [11:0] DEF_T_RFCPB    = 12'd128;
  localparam logic [11:0] DEF_T_RREFD    = 12'd6;
  localparam logic [11:0] DEF_T_REFI     = 12'd3120;
  localparam logic [11:0] DEF_REF_WAKE   = 12'd2;
  localparam logic [11:0] DEF_REF_URGENT = 12'd6;
  localparam logic [11:0] DEF_WAKE_HOLD  = 12'd16;

  localparam int PCS        = PCS_PER_CHANNEL;
  localparam int NUM_PARAMS = int'(REG_WAKE_HOLD) + 1;
  localparam int NO_CYCLE   = -1000000;

  // ---------------------------------------------------------------------
  // Clock, reset and region gate
  // ---------------------------------------------------------------------
  logic mc_clk = 1'b0;
  logic rst_n  = 1'b0;
  logic gate_modeled = 1'b0;
  logic gated_clk;
  logic gclk;

  always #625 mc_clk = ~mc_clk;

  // ---------------------------------------------------------------------
  // Partition ports
  // ---------------------------------------------------------------------
  logic [1:0]              win_valid = '0;
  logic [1:0]              win_replay = '0;
  logic [1:0]              win_op = '0;
  logic [2*BANK_WIDTH-1:0] win_bank = '0;
  logic [2*ROW_WIDTH-1:0]  win_row = '0;
  logic [2*COL_WIDTH-1:0]  win_col = '0;
  logic [2*TAG_WIDTH-1:0]  win_tag = '0;
  logic [1:0]              win_hold = '0;
  logic [1:0]              win_release;
  logic [1:0]              win_ready;
  logic                    cfg_valid = 1'b0;
  logic [4:0]              cfg_addr = '0;
  logic [11:0]             cfg_data = '0;
  logic [1:0]              cmd_row_valid;
  logic [3:0]              cmd_row_op;
  logic [1:0]              cmd_row_pc;
  logic [2*BANK_WIDTH-1:0] cmd_row_bank;
  logic [2*ROW_WIDTH-1:0]  cmd_row_addr;
  logic [1:0]              cmd_col_valid;
  logic [1:0]              cmd_col_op;
  logic [2*BANK_WIDTH-1:0] cmd_col_bank;
  logic [2*COL_WIDTH-1:0]  cmd_col_addr;
  logic [2*TAG_WIDTH-1:0]  cmd_col_tag;
  logic                    wake_busy;
  logic                    wake_refresh;
  logic                    scan_out;

  chan_sched #(
    .WINDOW_DEPTH (WINDOW_DEPTH)
  ) dut (
    .gclk          (gclk),
    .mc_clk        (mc_clk),
    .rst_n         (rst_n),
    .win_valid     (win_valid),
    .win_replay    (win_replay),
    .win_op        (win_op),
    .win_bank      (win_bank),
    .win_row       (win_row),
    .win_col       (win_col),
    .win_tag       (win_tag),
    .win_hold      (win_hold),
    .win_release   (win_release),
    .win_ready     (win_ready),
    .cfg_valid     (cfg_valid),
    .cfg_addr      (cfg_addr),
    .cfg_data      (cfg_data),
    .cmd_row_valid (cmd_row_valid),
    .cmd_row_op    (cmd_row_op),
    .cmd_row_pc    (cmd_row_pc),
    .cmd_row_bank  (cmd_row_bank),
    .cmd_row_addr  (cmd_row_addr),
    .cmd_col_valid (cmd_col_valid),
    .cmd_col_op    (cmd_col_op),
    .cmd_col_bank  (cmd_col_bank),
    .cmd_col_addr  (cmd_col_addr),
    .cmd_col_tag   (cmd_col_tag),
    .wake_busy     (wake_busy),
    .wake_refresh  (wake_refresh),
    .scan_en       (1'b0),
    .scan_in       (1'b0),
    .scan_out      (scan_out)
  );

  // The gate is open unless a test asks for the region's own gate, which
  // wakes on the partition's wake outputs and on a configuration write
  logic cfg_wake = 1'b0;
  logic region_open;

  gate_ctrl u_gate (
    .mc_clk        (mc_clk),
    .rst_n         (rst_n),
    .scan_en       (1'b0),
    .reset_active  (!rst_n),
    .ring_nonempty (2'b00),
    .retry_busy    (2'b00),
    .output_busy   (1'b0),
    .wake_busy     (wake_busy),
    .wake_refresh  (wake_refresh),
    .cfg_wake      (cfg_wake),
    .wake_hold     (DEF_WAKE_HOLD),
    .gclk          (gated_clk),
    .region_open   (region_open)
  );

  assign gclk = gate_modeled ? gated_clk : mc_clk;

  // ---------------------------------------------------------------------
  // Edge count
  // ---------------------------------------------------------------------
  // Edge 0 is the first edge that samples rst_n high. A command "appears
  // in cycle e" when the partition's output register takes it at edge e,
  // and the monitor reads it at the falling edge that follows.
  int edge_index = -1;

  always @(posedge mc_clk) begin
    if (rst_n)
      edge_index <= edge_index + 1;
  end

  // ---------------------------------------------------------------------
  // Register table in force
  // ---------------------------------------------------------------------
  int param [NUM_PARAMS];

  function automatic int taken(input int value);
    return (value == 0) ? 1 : value;
  endfunction

  task automatic reset_params();
    param[REG_T_RCD]      = int'(DEF_T_RCD);
    param[REG_T_RP]       = int'(DEF_T_RP);
    param[REG_T_RAS]      = int'(DEF_T_RAS);
    param[REG_T_RRD_S]    = int'(DEF_T_RRD_S);
    param[REG_T_RRD_L]    = int'(DEF_T_RRD_L);
    param[REG_T_FAW]      = int'(DEF_T_FAW);
    param[REG_T_CCD_S]    = int'(DEF_T_CCD_S);
    param[REG_T_CCD_L]    = int'(DEF_T_CCD_L);
    param[REG_T_WTR_S]    = int'(DEF_T_WTR_S);
    param[REG_T_WTR_L]    = int'(DEF_T_WTR_L);
    param[REG_T_RTW]      = int'(DEF_T_RTW);
    param[REG_T_WRPRE]    = int'(DEF_T_WRPRE);
    param[REG_T_RTP]      = int'(DEF_T_RTP);
    param[REG_T_RFCPB]    = int'(DEF_T_RFCPB);
    param[REG_T_RREFD]    = int'(DEF_T_RREFD);
    param[REG_T_REFI]     = int'(DEF_T_REFI);
    param[REG_REF_WAKE]   = int'(DEF_REF_WAKE);
    param[REG_REF_URGENT] = int'(DEF_REF_URGENT);
    param[REG_WAKE_HOLD]  = int'(DEF_WAKE_HOLD);
  endtask

  // ---------------------------------------------------------------------
  // Configuration writes
  // ---------------------------------------------------------------------
  // Writes are driven at the falling edge, so the partition samples each
  // at the next rising edge. The monitor applies a write to the table in
  // force only after it has checked the commands of that edge, so a
  // command is judged by the writes sampled at earlier edges.
  typedef struct {
    int addr;
    int value;
  } write_type;

  write_type write_queue [$];
  write_type write_driven;

  task automatic write_register(input logic [7:0] addr, input int value);
    write_type entry;
    entry.addr  = int'(addr);
    entry.value = value;
    write_queue.push_back(entry);
    do
      @(posedge mc_clk);
    while (write_queue.size() != 0 || cfg_valid);
  endtask

  // ---------------------------------------------------------------------
  // Request sender
  // ---------------------------------------------------------------------
  // The sender keeps the top's window credits. It starts with
  // WINDOW_DEPTH, a new request needs two in hand, and a release pulse
  // counts in the cycle it arrives, as in the top's retry list.
  typedef struct {
    int  bank;
    int  row;
    int  col;
    bit  write;
  } request_type;

  typedef enum int {SOURCE_QUEUE, SOURCE_TURN, SOURCE_RANDOM, SOURCE_ONE_BANK} source_type;

  source_type  source       [PCS];
  request_type queue        [PCS][$];
  int          credits      [PCS];
  int          sent         [PCS];
  int          stream_index [PCS];
  int unsigned random_state [PCS];
  request_type outstanding  [PCS][int];
  logic [1:0]  ready_seen = '0;

  localparam int TURN_ORDER [16] = '{0, 4, 8, 12, 1, 5, 9, 13, 2, 6, 10, 14, 3, 7, 11, 15};

  function automatic int row_of_bank(input int p, input int bank);
    return 1000 + 100 * p + bank;
  endfunction

  function automatic int unsigned xorshift(input int unsigned state);
    int unsigned next;
    next = state ^ (state << 13);
    next = next ^ (next >> 17);
    next = next ^ (next << 5);
    return next;
  endfunction

  function automatic logic has_request(input int p);
    return (source[p] != SOURCE_QUEUE) || (queue[p].size() != 0);
  endfunction

  function automatic request_type next_request(input int p);
    request_type request;
    request.write = 1'b0;
    request.col   = stream_index[p] % 64;
    case (source[p])
      SOURCE_TURN:     request.bank = TURN_ORDER[stream_index[p] % 16];
      SOURCE_RANDOM:   request.bank = int'(random_state[p] % 16);
      SOURCE_ONE_BANK: request.bank = 5;
      default:         request.bank = 0;
    endcase
    request.row = row_of_bank(p, request.bank);
    if (source[p] == SOURCE_QUEUE)
      request = queue[p][0];
    return request;
  endfunction

  always @(posedge mc_clk) begin
    if (!rst_n) begin
      win_valid  <= '0;
      ready_seen <= '0;
      for (int p = 0; p < PCS; p++)
        credits[p] = WINDOW_DEPTH;
    end else begin
      ready_seen <= win_ready;
      for (int p = 0; p < PCS; p++) begin
        logic        enter;
        request_type request;
        int          tag;
        enter = ready_seen[p] && has_request(p)
             && (credits[p] >= 2 || (credits[p] == 1 && win_release[p]));
        credits[p] = credits[p] - int'(enter) + int'(win_release[p]);
        win_valid[p] <= enter;
        if (enter) begin
          request = next_request(p);
          tag     = sent[p] % 256;
          if (source[p] == SOURCE_QUEUE)
            void'(queue[p].pop_front());
          if (source[p] == SOURCE_RANDOM)
            random_state[p] = xorshift(random_state[p]);
          stream_index[p]++;
          if (outstanding[p].exists(tag))
            fail_later($sformatf("pc %0d tag %0d sent again while outstanding", p, tag));
          outstanding[p][tag] = request;
          sent[p]++;
          if (trace)
            $display("cycle %0d pc %0d enter bank %0d row %0d tag %0d credits %0d", edge_index + 1, p, request.bank,
                     request.row, tag, credits[p]);
          win_replay[p]                        <= 1'b0;
          win_op[p]                            <= request.write;
          win_bank[p*BANK_WIDTH +: BANK_WIDTH] <= BANK_WIDTH'(request.bank);
          win_row[p*ROW_WIDTH +: ROW_WIDTH]    <= ROW_WIDTH'(request.row);
          win_col[p*COL_WIDTH +: COL_WIDTH]    <= COL_WIDTH'(request.col);
          win_tag[p*TAG_WIDTH +: TAG_WIDTH]    <= TAG_WIDTH'(tag);
        end
      end
    end
  end

  // ---------------------------------------------------------------------
  // Protocol check
  // ---------------------------------------------------------------------
  // Bank state and the rules of Table 5 for every command seen, judged
  // with the registers in force, independent of the partition.
  int          errors      = 0;
  logic        trace       = 1'b0;
  string       first_error = "";

  function automatic void fail_later(input string message);
    if (errors == 0)
      first_error = message;
    errors++;
    if (errors <= 10)
      $display("ERROR cycle %0d: %s", edge_index, message);
  endfunction

  logic        bank_open              [PCS][16];
  int          open_row               [PCS][16];
  int          last_act               [PCS][16];
  int          last_pre               [PCS][16];
  int          last_ref               [PCS][16];
  int          last_read              [PCS][16];
  int          last_write             [PCS][16];
  int          act_times              [PCS][$];
  int          last_col_group         [PCS][4];
  int          last_act_group         [PCS][4];
  int          last_act_bank_of_group [PCS][4];
  int          last_write_group       [PCS][4];
  int          last_ref_any           [PCS];
  int          last_ref_bank          [PCS];
  int          last_read_any          [PCS];
  int          row_parity             [PCS];

  // Counters used by the tests
  int          column_count  [PCS];
  int          refresh_count [PCS][16];
  int          refresh_gap   [PCS][16];
  int          act_count     [PCS];
  int          act_log       [PCS][$];
  int          count_start = 0;
  int          count_end   = 0;

  // Row command events for the tests
  int          watch_pc          = -1;
  int          watch_group       = -1;
  int          watch_bank        = -1;
  int          watch_acts        = 0;
  int          watch_write_addr  = 0;
  int          watch_write_value = 0;
  int          watch_edge        = NO_CYCLE;

  task automatic reset_checker();
    for (int p = 0; p < PCS; p++) begin
      for (int b = 0; b < 16; b++) begin
        bank_open[p][b]  = 1'b0;
        open_row[p][b]   = -1;
        last_act[p][b]   = NO_CYCLE;
        last_pre[p][b]   = NO_CYCLE;
        last_ref[p][b]   = NO_CYCLE;
        last_read[p][b]  = NO_CYCLE;
        last_write[p][b] = NO_CYCLE;
        refresh_count[p][b] = 0;
        refresh_gap[p][b]   = 0;
      end
      for (int g = 0; g < 4; g++) begin
        last_col_group[p][g]   = NO_CYCLE;
        last_act_group[p][g]   = NO_CYCLE;
        last_act_bank_of_group[p][g] = -1;
        last_write_group[p][g] = NO_CYCLE;
      end
      act_times[p].delete();
      last_ref_any[p]  = NO_CYCLE;
      last_ref_bank[p] = -1;
      last_read_any[p] = NO_CYCLE;
      row_parity[p]    = -1;
      column_count[p]  = 0;
      act_count[p]     = 0;
    end
  endtask

  function automatic void need(input logic condition, input string message);
    if (!condition)
      fail_later(message);
  endfunction

  function automatic void check_row(input int e, input int p, input int op, input int b, input int row);
    int    g = b / 4;
    string where = $sformatf("pc %0d bank %0d", p, b);

    if (trace)
      $display("cycle %0d pc %0d %s bank %0d row %0d", e, p, (op == 0) ? "ACT" : (op == 1) ? "PRE" : "REFpb", b, row);

    if (row_parity[p] < 0)
      row_parity[p] = e % 2;
    need(e % 2 == row_parity[p], $sformatf("%s row command out of its row cycle", where));
    need(row_parity[1 - p] < 0 || row_parity[1 - p] != row_parity[p],
         "both pseudo-channels issue row commands in the same cycle parity");
    need(e - last_ref[p][b] >= param[REG_T_RFCPB], $sformatf("%s row command within t_rfcpb of REFpb", where));

    case (op)
      int'(ROW_ACT): begin
        need(!bank_open[p][b], $sformatf("%s ACT to an open bank", where));
        need(e - last_pre[p][b] >= param[REG_T_RP], $sformatf("%s ACT within t_rp of PRE", where));
        for (int other = 0; other < 4; other++) begin
          if (other == g)
            need(last_act_bank_of_group[p][g] == b || e - last_act_group[p][g] >= param[REG_T_RRD_L],
                 $sformatf("%s ACT %0d cycles after ACT to bank %0d of its group, t_rrd_l %0d",
                           where, e - last_act_group[p][g], last_act_bank_of_group[p][g], param[REG_T_RRD_L]));
          else
            need(e - last_act_group[p][other] >= param[REG_T_RRD_S],
                 $sformatf("%s ACT within t_rrd_s of group %0d", where, other));
        end
        if (act_times[p].size() >= 4)
          need(e - act_times[p][act_times[p].size() - 4] >= param[REG_T_FAW],
               $sformatf("%s fifth ACT %0d cycles after the first of four, t_faw %0d",
                         where, e - act_times[p][act_times[p].size() - 4], param[REG_T_FAW]));
        need(last_ref_bank[p] == b || e - last_ref_any[p] >= param[REG_T_RREFD],
             $sformatf("%s ACT within t_rrefd of REFpb", where));
        bank_open[p][b] = 1'b1;
        open_row[p][b]  = row;
        last_act[p][b]  = e;
        last_act_group[p][g] = e;
        last_act_bank_of_group[p][g] = b;
        act_times[p].push_back(e);
        if (act_times[p].size() > 8)
          void'(act_times[p].pop_front());
        act_count[p]++;
        act_log[p].push_back(e);
      end
      int'(ROW_PRE): begin
        if (bank_open[p][b]) begin
          need(e - last_act[p][b] >= param[REG_T_RAS],
               $sformatf("%s PRE %0d cycles after ACT, t_ras %0d", where, e - last_act[p][b], param[REG_T_RAS]));
          need(e - last_read[p][b] >= param[REG_T_RTP], $sformatf("%s PRE within t_rtp of RD", where));
          need(e - last_write[p][b] >= param[REG_T_WRPRE], $sformatf("%s PRE within t_wrpre of WR", where));
        end
        bank_open[p][b] = 1'b0;
        open_row[p][b]  = -1;
        last_pre[p][b]  = e;
      end
      int'(ROW_REFPB): begin
        need(!bank_open[p][b], $sformatf("%s REFpb to an open bank", where));
        need(e - last_pre[p][b] >= param[REG_T_RP], $sformatf("%s REFpb within t_rp of PRE", where));
        need(last_ref_bank[p] == b || e - last_ref_any[p] >= param[REG_T_RREFD],
             $sformatf("%s REFpb within t_rrefd of REFpb to bank %0d", where, last_ref_bank[p]));
        if (e > count_start && e <= count_end) begin
          int since = (last_ref[p][b] > count_start) ? last_ref[p][b] : count_start;
          if (e - since > refresh_gap[p][b])
            refresh_gap[p][b] = e - since;
          refresh_count[p][b]++;
        end
        last_ref[p][b]   = e;
        last_ref_any[p]  = e;
        last_ref_bank[p] = b;
      end
      default: fail_later($sformatf("%s row op %0d", where, op));
    endcase
  endfunction

  function automatic void check_column(input int e, input int p, input bit write, input int b, input int col,
                                       input int tag);
    int          g = b / 4;
    string       where = $sformatf("pc %0d bank %0d", p, b);
    request_type request;

    if (!outstanding[p].exists(tag)) begin
      fail_later($sformatf("%s column command with tag %0d that is not in the window", where, tag));
      return;
    end
    request = outstanding[p][tag];
    if (trace)
      $display("cycle %0d pc %0d %s bank %0d col %0d", e, p, write ? "WR" : "RD", b, col);
    outstanding[p].delete(tag);
    need(request.bank == b && request.col == col && request.write == write,
         $sformatf("%s column command does not match its request (bank %0d col %0d)", where, request.bank, request.col));
    need(bank_open[p][b], $sformatf("%s column command to a closed bank", where));
    need(open_row[p][b] == request.row,
         $sformatf("%s column command for row %0d with row %0d open", where, request.row, open_row[p][b]));
    need(e - last_act[p][b] >= param[REG_T_RCD], $sformatf("%s column command within t_rcd of ACT", where));
    for (int other = 0; other < 4; other++)
      need(e - last_col_group[p][other] >= ((other == g) ? param[REG_T_CCD_L] : param[REG_T_CCD_S]),
           $sformatf("%s column command within t_ccd of group %0d", where, other));
    if (write)
      need(e - last_read_any[p] >= param[REG_T_RTW], $sformatf("%s WR within t_rtw of RD", where));
    else
      for (int other = 0; other < 4; other++)
        need(e - last_write_group[p][other] >= ((other == g) ? param[REG_T_WTR_L] : param[REG_T_WTR_S]),
             $sformatf("%s RD within t_wtr of WR", where));

    last_col_group[p][g] = e;
    if (write) begin
      last_write[p][b]       = e;
      last_write_group[p][g] = e;
    end else begin
      last_read[p][b]  = e;
      last_read_any[p] = e;
    end
    if (e > count_start && e <= count_end)
      column_count[p]++;
  endfunction

  // ---------------------------------------------------------------------
  // Monitor and configuration driver
  // ---------------------------------------------------------------------
  always @(negedge mc_clk) begin
    int    e;
    int    op;
    int    pc;
    int    bank;
    int    row;
    int    row_pc_seen;
    int    row_bank_seen;

    e             = edge_index;
    row_pc_seen   = -1;
    row_bank_seen = -1;

    if (rst_n && e >= 0) begin
      if (cmd_row_valid[0]) begin
        op   = int'(cmd_row_op[1:0]);
        pc   = int'(cmd_row_pc[0]);
        bank = int'(cmd_row_bank[3:0]);
        row  = int'(cmd_row_addr[14:0]);
        if (op == int'(ROW_ACT))
          need(cmd_row_valid[1] && cmd_row_op[3:2] == cmd_row_op[1:0] && cmd_row_pc[1] == cmd_row_pc[0]
               && cmd_row_bank[7:4] == cmd_row_bank[3:0] && cmd_row_addr[29:15] == cmd_row_addr[14:0],
               "ACT does not fill both phases alike");
        else
          need(!cmd_row_valid[1], "PRE or REFpb in phase 1");
        check_row(e, pc, op, bank, row);
        row_pc_seen   = pc;
        row_bank_seen = bank;

        // Write triggered by an ACT, driven for the next edge
        if (op == int'(ROW_ACT) && pc == watch_pc && (watch_group < 0 || bank / 4 == watch_group)
            && (watch_bank < 0 || bank == watch_bank)) begin
          watch_acts--;
          if (watch_acts == 0) begin
            write_type entry;
            entry.addr  = watch_write_addr;
            entry.value = watch_write_value;
            write_queue.push_front(entry);
            watch_edge = e;
            watch_pc   = -1;
          end
        end
      end else begin
        need(!cmd_row_valid[1], "phase 1 row slot without phase 0");
      end

      for (int p = 0; p < PCS; p++) begin
        if (cmd_col_valid[p]) begin
          bank = int'(cmd_col_bank[p*BANK_WIDTH +: BANK_WIDTH]);
          need(!(row_pc_seen == p && row_bank_seen == bank),
               $sformatf("pc %0d bank %0d row and column command in one cycle", p, bank));
          check_column(e, p, cmd_col_op[p], bank, int'(cmd_col_addr[p*COL_WIDTH +: COL_WIDTH]),
                       int'(cmd_col_tag[p*TAG_WIDTH +: TAG_WIDTH]));
        end
        need(credits[p] <= WINDOW_DEPTH, $sformatf("pc %0d holds more window credits than entries", p));
      end
    end

    // The write driven at the last falling edge was sampled at edge e and
    // binds commands from edge e + 1 on
    if (cfg_valid) begin
      param[write_driven.addr] = taken(write_driven.value);
      cfg_valid  = 1'b0;
    end

    // With the region's gate a write waits until the gate is open
    if (rst_n && write_queue.size() != 0 && (!gate_modeled || region_open)) begin
      write_driven = write_queue.pop_front();
      cfg_valid    = 1'b1;
      cfg_addr     = 5'(write_driven.addr);
      cfg_data     = 12'(write_driven.value);
    end
    cfg_wake = cfg_valid || write_queue.size() != 0;
  end

  // ---------------------------------------------------------------------
  // Helpers
  // ---------------------------------------------------------------------
  string test_name;
  int    time_limit = 40000;

  task automatic cycles(input int count);
    repeat (count) @(posedge mc_clk);
  endtask

  task automatic finish_test(input logic passed, input string text);
    if (errors != 0) begin
      passed = 1'b0;
      text   = $sformatf("%s, %0d protocol errors, first: %s", text, errors, first_error);
    end
    if (passed) begin
      $display("PASS chan_sched %s %s", test_name, text);
      $finish;
    end else begin
      $display("FAIL chan_sched %s %s", test_name, text);
      $fatal(1, "test %s failed", test_name);
    end
  endtask

  task automatic wait_ready();
    do
      @(negedge mc_clk);
    while (win_ready != 2'b11);
  endtask

  task automatic wait_refresh(input int p);
    int seen = last_ref_any[p];
    do
      @(negedge mc_clk);
    while (last_ref_any[p] == seen);
  endtask

  // Counts the commands of the next `length` edges and returns once the
  // monitor has seen the last of them
  task automatic count_cycles(input int length);
    @(negedge mc_clk);
    count_start = edge_index;
    count_end   = edge_index + length;
    do
      @(negedge mc_clk);
    while (edge_index <= count_end);
  endtask

  // ---------------------------------------------------------------------
  // Column rate
  // ---------------------------------------------------------------------
  task automatic run_rate(input source_type kind);
    real lowest;
    real rate [PCS];
    wait_ready();
    for (int p = 0; p < PCS; p++) begin
      random_state[p] = 32'h2545_F491 + 32'(p) * 32'h9E37_79B9;
      source[p]       = kind;
    end
    cycles(1500);
    count_cycles(16000);
    lowest   = 2.0;
    for (int p = 0; p < PCS; p++) begin
      rate[p] = real'(column_count[p]) / 16000.0;
      if (rate[p] < lowest)
        lowest = rate[p];
    end
    finish_test(lowest >= 0.95,
                $sformatf("%.3f (depth %0d, pc 0 %.3f, pc 1 %.3f, at least 0.950)",
                          lowest, WINDOW_DEPTH, rate[0], rate[1]));
  endtask

  // ---------------------------------------------------------------------
  // Refresh
  // ---------------------------------------------------------------------
  // Each bank owes one REFpb per t_refi and its debt must never pass 8.
  // In any stretch of n * t_refi cycles at least n refreshes fall due to
  // a bank, so at least n - 8 REFpb must reach it, and a bank can go at
  // most 9 * t_refi without one, since a ninth due refresh would make the
  // debt 9. Counting starts 200 cycles after the last write, once the
  // stagger step of the old t_refi (at most 195 cycles) has run out.
  task automatic check_refresh(input int t_refi, input int window, input int only_bank);
    int    due_least = window / t_refi;
    int    count_least = due_least - REFRESH_DEBT_MAX;
    int    gap_most = (REFRESH_DEBT_MAX + 1) * t_refi;
    int    fewest = 1000000;
    int    longest = 0;
    int    total = 0;
    string fewest_where = "";
    string longest_where = "";

    for (int p = 0; p < PCS; p++) begin
      for (int b = 0; b < 16; b++) begin
        int gap;
        int tail;
        if (only_bank >= 0 && b != only_bank)
          continue;
        gap  = refresh_gap[p][b];
        tail = count_end - ((last_ref[p][b] > count_start) ? last_ref[p][b] : count_start);
        if (tail > gap)
          gap = tail;
        total += refresh_count[p][b];
        if (refresh_count[p][b] < fewest) begin
          fewest       = refresh_count[p][b];
          fewest_where = $sformatf("pc %0d bank %0d", p, b);
        end
        if (gap > longest) begin
          longest       = gap;
          longest_where = $sformatf("pc %0d bank %0d", p, b);
        end
      end
    end
    finish_test(fewest >= count_least && longest <= gap_most,
                $sformatf("%0d REFpb in %0d cycles, fewest %0d per bank at %s (at least %0d), longest gap %0d at %s (at most %0d)",
                          total, window, fewest, fewest_where, count_least, longest, longest_where, gap_most));
  endtask

  // This test runs behind the region's gate. With the gate held open the
  // partition refreshes every bank at a debt of one, and ref_wake is never
  // needed to wake it.
  task automatic run_refresh_wake9();
    gate_modeled = 1'b1;
    wait_ready();
    write_register(REG_T_REFI, 800);
    write_register(REG_REF_WAKE, 9);
    write_register(REG_REF_URGENT, 8);
    cycles(200);
    count_cycles(9600);
    check_refresh(800, 9600, -1);
  endtask

  task automatic run_refresh_urgent9();
    wait_ready();
    write_register(REG_T_REFI, 640);
    write_register(REG_REF_WAKE, 2);
    write_register(REG_REF_URGENT, 9);
    for (int p = 0; p < PCS; p++)
      source[p] = SOURCE_ONE_BANK;
    cycles(200);
    count_cycles(6400);
    check_refresh(640, 6400, 5);
  endtask

  // ---------------------------------------------------------------------
  // Timing registers written after a command
  // ---------------------------------------------------------------------
  // The partition's cfg port is the broadcast, so the write takes effect
  // for every command issued after the edge that samples cfg_valid. The
  // write is sampled at edge k + 1 for an ACT at edge k, and the later
  // command of pseudo-channel 0 cannot come before its next row cycle at
  // k + 2, so it is always issued after the write. Each bound is counted
  // from the earlier command (the ACT at edge k, or the first of four),
  // as Table 5 counts it.
  function automatic request_type request_at(input int bank, input int row);
    request_type request;
    request.bank  = bank;
    request.row   = row;
    request.col   = bank;
    request.write = 1'b0;
    return request;
  endfunction

  task automatic arm(input int group, input int bank, input int acts, input logic [7:0] addr, input int value);
    watch_group       = group;
    watch_bank        = bank;
    watch_acts        = acts;
    watch_write_addr  = int'(addr);
    watch_write_value = value;
    watch_edge        = NO_CYCLE;
    watch_pc          = 0;
  endtask

  // Start once the busy time of the reset sequence's REFpb has run out,
  // right after a REFpb of pseudo-channel 0, so that no other refresh
  // falls due on it for t_refi / 16 cycles
  task automatic quiet_start();
    wait_ready();
    cycles(int'(DEF_T_RFCPB) + 20);
    wait_refresh(0);
  endtask

  task automatic run_timing_ras();
    int pre_edge = NO_CYCLE;
    int act_edge;
    quiet_start();
    write_register(REG_T_RAS, 2);
    cycles(4);
    arm(-1, 9, 1, REG_T_RAS, 60);
    queue[0].push_back(request_at(9, 100));
    queue[0].push_back(request_at(9, 200));
    do
      @(negedge mc_clk);
    while (watch_edge == NO_CYCLE);
    act_edge = watch_edge;
    while (pre_edge == NO_CYCLE && edge_index < act_edge + 400) begin
      @(negedge mc_clk);
      if (last_pre[0][9] > act_edge)
        pre_edge = last_pre[0][9];
    end
    cycles(100);
    finish_test(pre_edge - act_edge >= 60,
                $sformatf("PRE %0d cycles after ACT (at least 60, t_ras 60 sampled at edge %0d, ACT at edge %0d)",
                          pre_edge - act_edge, act_edge + 1, act_edge));
  endtask

  task automatic run_timing_rrd_l();
    int act_edge;
    int next_edge = NO_CYCLE;
    quiet_start();
    arm(2, -1, 1, REG_T_RRD_L, 11);
    queue[0].push_back(request_at(8, 300));
    queue[0].push_back(request_at(9, 300));
    do
      @(negedge mc_clk);
    while (watch_edge == NO_CYCLE);
    act_edge = watch_edge;
    while (next_edge == NO_CYCLE && edge_index < act_edge + 400) begin
      @(negedge mc_clk);
      if (last_act_group[0][2] > act_edge)
        next_edge = last_act_group[0][2];
    end
    cycles(100);
    finish_test(next_edge - act_edge >= 11,
                $sformatf("next ACT of the group %0d cycles after ACT (at least 11, t_rrd_l 3 to 11 sampled at edge %0d)",
                          next_edge - act_edge, act_edge + 1));
  endtask

  task automatic run_timing_faw();
    int first;
    int first_edge;
    int fifth_edge;
    quiet_start();
    first = act_log[0].size();
    arm(-1, -1, 4, REG_T_FAW, 23);
    // The four ACT are spread out, so the wait of the first has ended
    // before the write reaches the timers. The fifth request is sent only
    // after the write, so its ACT cannot come in the first cycles after it.
    queue[0].push_back(request_at(8, 400));
    cycles(4);
    queue[0].push_back(request_at(12, 400));
    cycles(4);
    queue[0].push_back(request_at(4, 400));
    cycles(4);
    queue[0].push_back(request_at(0, 400));
    do
      @(negedge mc_clk);
    while (watch_edge == NO_CYCLE);
    queue[0].push_back(request_at(9, 400));
    first_edge = act_log[0][first];
    while (act_log[0].size() < first + 5 && edge_index < first_edge + 400)
      @(negedge mc_clk);
    fifth_edge = (act_log[0].size() >= first + 5) ? act_log[0][first + 4] : NO_CYCLE;
    cycles(100);
    finish_test(fifth_edge - first_edge >= 23,
                $sformatf("fifth ACT %0d cycles after the first (at least 23, t_faw 12 to 23 sampled at edge %0d)",
                          fifth_edge - first_edge, watch_edge + 1));
  endtask

  // ---------------------------------------------------------------------
  // Timing registers written with a value that binds no command
  // ---------------------------------------------------------------------
  // A write that keeps or lowers a value, or raises one whose rule has no
  // earlier command to count from, gives a RD to an open row no reason to
  // wait. Each sample sends one RD to the open row of SAMPLE_BANK and
  // counts the edges from the edge that samples its entry to the edge of
  // its column command. The offset of a sample is the number of edges from
  // the edge that samples the write to the one that samples the entry.
  // Every sample with a write is paired with one without, and both are
  // taken right after a REFpb of pseudo-channel 0, because no other
  // refresh falls due on it for t_refi / 16 cycles.
  localparam int SAMPLE_BANK  = 6;
  localparam int SAMPLE_ROW   = 600;
  localparam int OFFSET_LAST  = 20;
  localparam int SAMPLE_TRIES = 3;

  typedef enum int {WRITE_KEPT, WRITE_LOWERED, WRITE_RAISED} write_kind_type;

  int write_edge = NO_CYCLE;
  int entry_edge = NO_CYCLE;

  // Edges that sample a write and an entry of pseudo-channel 0
  always @(posedge mc_clk) begin
    if (rst_n && cfg_valid)
      write_edge = edge_index + 1;
    if (rst_n && win_valid[0])
      entry_edge = edge_index + 1;
  end

  function automatic string register_name(input int addr);
    case (addr)
      int'(REG_T_RCD):   return "t_rcd";
      int'(REG_T_RP):    return "t_rp";
      int'(REG_T_RAS):   return "t_ras";
      int'(REG_T_RRD_S): return "t_rrd_s";
      int'(REG_T_RRD_L): return "t_rrd_l";
      int'(REG_T_FAW):   return "t_faw";
      int'(REG_T_CCD_S): return "t_ccd_s";
      int'(REG_T_CCD_L): return "t_ccd_l";
      int'(REG_T_WTR_S): return "t_wtr_s";
      int'(REG_T_WTR_L): return "t_wtr_l";
      int'(REG_T_RTW):   return "t_rtw";
      int'(REG_T_WRPRE): return "t_wrpre";
      int'(REG_T_RTP):   return "t_rtp";
      int'(REG_T_RFCPB): return "t_rfcpb";
      int'(REG_T_RREFD): return "t_rrefd";
      default:           return $sformatf("0x%02x", addr);
    endcase
  endfunction

  function automatic int last_row_command(input int p);
    int latest = last_ref_any[p];
    for (int b = 0; b < 16; b++) begin
      if (last_act[p][b] > latest)
        latest = last_act[p][b];
      if (last_pre[p][b] > latest)
        latest = last_pre[p][b];
    end
    return latest;
  endfunction

  // A request or write queued between a rising and a falling edge is
  // taken at the next edge, with no race against the sender or the monitor
  task automatic mid_cycle();
    @(posedge mc_clk);
    #300;
  endtask

  task automatic wait_served(input int limit, input string what);
    int first = edge_index;
    while ((queue[0].size() != 0 || outstanding[0].size() != 0) && edge_index < first + limit)
      @(negedge mc_clk);
    if (queue[0].size() != 0 || outstanding[0].size() != 0)
      finish_test(1'b0, $sformatf("no RD to bank %0d within %0d cycles of %s", SAMPLE_BANK, limit, what));
  endtask

  // Waits for a REFpb of pseudo-channel 0 with the sample row open, and
  // opens the row again wherever a refresh has closed it
  task automatic sample_gap_start();
    forever begin
      wait_refresh(0);
      if (bank_open[0][SAMPLE_BANK] && open_row[0][SAMPLE_BANK] == SAMPLE_ROW)
        break;
      queue[0].push_back(request_at(SAMPLE_BANK, SAMPLE_ROW));
      wait_served(400, "the RD that opens its row");
    end
  endtask

  // One RD to the open row, with a write of value to addr sampled offset
  // edges before its entry, or with no write for a negative addr. The
  // result is NO_CYCLE when a row command of pseudo-channel 0 came during
  // the sample.
  task automatic sample_read(input int addr, input int value, input int offset, output int latency);
    write_type entry;
    int        start;

    entry.addr  = addr;
    entry.value = value;
    mid_cycle();
    start = edge_index;
    for (int k = 0; k <= offset || k <= 1; k++) begin
      if (k == 1 && addr >= 0)
        write_queue.push_back(entry);
      if (k == offset)
        queue[0].push_back(request_at(SAMPLE_BANK, SAMPLE_ROW));
      mid_cycle();
    end
    wait_served(200, "its request");

    if (addr >= 0 && entry_edge - write_edge != offset)
      fail_later($sformatf("%s write sampled at edge %0d and RD entry at edge %0d, offset %0d intended",
                           register_name(addr), write_edge, entry_edge, offset));
    if (last_row_command(0) >= start - 4)
      latency = NO_CYCLE;
    else
      latency = last_read[0][SAMPLE_BANK] - entry_edge;
  endtask

  task automatic run_timing_write(input write_kind_type kind);
    int    registers [$];
    int    samples = 0;
    int    later = 0;
    int    skipped = 0;
    int    worst = 0;
    string first_late = "";
    string worst_late = "";
    string header = "";
    string summary;

    // No WR is ever sent, so a raised t_wtr binds no RD
    time_limit = 150000;
    if (kind == WRITE_RAISED)
      registers = '{int'(REG_T_WTR_S), int'(REG_T_WTR_L)};
    else
      for (int addr = int'(REG_T_RCD); addr <= int'(REG_T_RREFD); addr++)
        registers.push_back(addr);

    quiet_start();
    for (int offset = 0; offset <= OFFSET_LAST; offset++)
      header = {header, $sformatf("%4d", offset)};
    $display("register  value         offset %s", header);

    foreach (registers[index]) begin
      int    addr = registers[index];
      int    present = param[addr];
      int    value;
      string name = register_name(addr);
      string with_write = "";
      string without_write = "";

      case (kind)
        WRITE_KEPT:    value = present;
        WRITE_LOWERED: value = (present > 1) ? present - 1 : 1;
        default:       value = present + 30;
      endcase

      for (int offset = 0; offset <= OFFSET_LAST; offset++) begin
        int    plain = NO_CYCLE;
        int    written = NO_CYCLE;
        string sample;

        for (int attempt = 1; attempt <= SAMPLE_TRIES && (plain == NO_CYCLE || written == NO_CYCLE); attempt++) begin
          sample_gap_start();
          cycles(8);
          sample_read(-1, 0, offset, plain);
          cycles(30);
          sample_read(addr, value, offset, written);
          if (value != present)
            write_register(8'(addr), present);
          if (plain == NO_CYCLE || written == NO_CYCLE)
            $display("NOTE %s offset %0d attempt %0d skipped, a row command of pc 0 came during the sample",
                     name, offset, attempt);
        end

        samples++;
        if (plain == NO_CYCLE || written == NO_CYCLE) begin
          skipped++;
          with_write    = {with_write, "   -"};
          without_write = {without_write, "   -"};
          continue;
        end
        with_write    = {with_write, $sformatf("%4d", written)};
        without_write = {without_write, $sformatf("%4d", plain)};

        sample = $sformatf("%s written %0d (was %0d) at offset %0d, RD %0d edges after entry, %0d without the write",
                           name, value, present, offset, written, plain);
        if (written > plain) begin
          later++;
          if (first_late == "")
            first_late = sample;
          if (written - plain > worst) begin
            worst      = written - plain;
            worst_late = sample;
          end
        end
      end

      $display("%-9s %-13s with   %s", name, $sformatf("%0d to %0d", present, value), with_write);
      $display("%-23s without%s", "", without_write);
    end

    summary = $sformatf("%0d samples (%0d registers, offsets 0 to %0d, %0d skipped for refresh)",
                        samples, registers.size(), OFFSET_LAST, skipped);
    if (skipped == samples)
      summary = {"every sample skipped, none of ", summary, " measured"};
    else if (later == 0)
      summary = {"no RD later with the write in ", summary};
    else
      summary = $sformatf("RD later with the write in %0d of %s, first %s", later, summary, first_late);
    if (later != 0 && worst_late != first_late)
      summary = {summary, ", worst ", worst_late};
    finish_test(skipped != samples && later == 0, summary);
  endtask

  // ---------------------------------------------------------------------
  // Test selection
  // ---------------------------------------------------------------------
  initial begin
    reset_params();
    reset_checker();
    for (int p = 0; p < PCS; p++) begin
      source[p]       = SOURCE_QUEUE;
      sent[p]         = 0;
      stream_index[p] = 0;
      credits[p]      = WINDOW_DEPTH;
    end
    trace = $test$plusargs("trace");
    if (!$value$plusargs("test=%s", test_name)) begin
      $display("FAIL chan_sched none no +test=NAME given");
      $fatal(1, "no test");
    end

    repeat (6) @(posedge mc_clk);
    @(negedge mc_clk) rst_n = 1'b1;

    fork
      case (test_name)
        "rate_turn":                 run_rate(SOURCE_TURN);
        "rate_random":               run_rate(SOURCE_RANDOM);
        "refresh_wake9":             run_refresh_wake9();
        "refresh_urgent9":           run_refresh_urgent9();
        "timing_ras":                run_timing_ras();
        "timing_rrd_l":              run_timing_rrd_l();
        "timing_faw":                run_timing_faw();
        "timing_write_kept":         run_timing_write(WRITE_KEPT);
        "timing_write_lowered":      run_timing_write(WRITE_LOWERED);
        "timing_write_raised_other": run_timing_write(WRITE_RAISED);
        default:                     finish_test(1'b0, "unknown test");
      endcase
      begin
        while (edge_index < time_limit)
          @(posedge mc_clk);
        finish_test(1'b0, "timed out");
      end
    join_any
  end

endmodule
