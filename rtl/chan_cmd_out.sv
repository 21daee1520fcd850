// ----------------------------------------------------------------------
// chan_cmd_out.sv
// Phase slots and output registers of the channel
// ----------------------------------------------------------------------

module chan_cmd_out
  import mcs_pkg::*;
(
  input  logic                                  clk,
  input  logic                                  rst_n,

  input  logic [PCS_PER_CHANNEL-1:0]            col_valid,
  input  logic [PCS_PER_CHANNEL-1:0]            col_write,
  input  logic [BANK_WIDTH-1:0]                 col_bank [PCS_PER_CHANNEL],
  input  logic [COL_WIDTH-1:0]                  col_addr [PCS_PER_CHANNEL],
  input  logic [TAG_WIDTH-1:0]                  col_tag  [PCS_PER_CHANNEL],

  input  logic [PCS_PER_CHANNEL-1:0]            row_valid,
  input  logic [1:0]                            row_op   [PCS_PER_CHANNEL],
  input  logic [BANK_WIDTH-1:0]                 row_bank [PCS_PER_CHANNEL],
  input  logic [ROW_WIDTH-1:0]                  row_addr [PCS_PER_CHANNEL],

  input  logic                                  busy_next,

  output logic [1:0]                            cmd_row_valid,
  output logic [3:0]                            cmd_row_op,
  output logic [1:0]                            cmd_row_pc,
  output logic [2*BANK_WIDTH-1:0]               cmd_row_bank,
  output logic [2*ROW_WIDTH-1:0]                cmd_row_addr,
  output logic [1:0]                            cmd_col_valid,
  output logic [1:0]                            cmd_col_op,
  output logic [2*BANK_WIDTH-1:0]               cmd_col_bank,
  output logic [2*COL_WIDTH-1:0]                cmd_col_addr,
  output logic [2*TAG_WIDTH-1:0]                cmd_col_tag,
  output logic                                  wake_busy
);

  // ---------------------------------------------------------------------
  // Row slot
  // ---------------------------------------------------------------------
  // Row cycles alternate, so at most one pseudo-channel offers a command
  logic                  row_pc;
  logic [1:0]            row_op_sel;
  logic [BANK_WIDTH-1:0] row_bank_sel;
  logic [ROW_WIDTH-1:0]  row_addr_sel;
  logic                  row_any;
  logic                  row_act;

  assign row_pc       = row_valid[1];
  assign row_op_sel   = row_op[row_pc];
  assign row_bank_sel = row_bank[row_pc];
  assign row_addr_sel = (row_op_sel == ROW_ACT) ? row_addr[row_pc] : '0;
  assign row_any      = |row_valid;
  assign row_act      = row_any && (row_op_sel == ROW_ACT);

  // An ACT fills both phases with the same fields, PRE and REFpb phase 0
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      cmd_row_valid <= '0;
      cmd_row_op    <= '0;
      cmd_row_pc    <= '0;
      cmd_row_bank  <= '0;
      cmd_row_addr  <= '0;
    end else begin
      cmd_row_valid <= {row_act, row_any};
      cmd_row_op    <= {2{row_op_sel}};
      cmd_row_pc    <= {2{row_pc}};
      cmd_row_bank  <= {2{row_bank_sel}};
      cmd_row_addr  <= {2{row_addr_sel}};
    end
  end

  // ---------------------------------------------------------------------
  // Column slots, phase p for pseudo-channel p
  // ---------------------------------------------------------------------
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      cmd_col_valid <= '0;
      cmd_col_op    <= '0;
      cmd_col_bank  <= '0;
      cmd_col_addr  <= '0;
      cmd_col_tag   <= '0;
    end else begin
      cmd_col_valid <= col_valid;
      cmd_col_op    <= col_write;
      cmd_col_bank  <= {col_bank[1], col_bank[0]};
      cmd_col_addr  <= {col_addr[1], col_addr[0]};
      cmd_col_tag   <= {col_tag[1],  col_tag[0]};
    end
  end

  // ---------------------------------------------------------------------
  // Busy flag
  // ---------------------------------------------------------------------
  always_ff @(posedge clk) begin
    if (!rst_n)
      wake_busy <= 1'b1;
    else
      wake_busy <= busy_next | row_any | (|col_valid);
  end

endmodule
