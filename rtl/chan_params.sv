// ----------------------------------------------------------------------
// chan_params.sv
// Local copy of the broadcast timing parameters
// ----------------------------------------------------------------------

module chan_params
  import mcs_pkg::*;
#(
  parameter int NUM_PARAMS = int'(REG_REF_URGENT) + 1
) (
  input  logic                      clk,
  input  logic                      rst_n,
  input  logic                      cfg_valid,
  input  logic [4:0]                cfg_addr,
  input  logic [CFG_DATA_WIDTH-1:0] cfg_data,
  output logic [CFG_DATA_WIDTH-1:0] value  [NUM_PARAMS],
  output logic [CFG_DATA_WIDTH-1:0] reload [NUM_PARAMS],
  output logic [CFG_DATA_WIDTH-1:0] rcd_next,

  output logic [CFG_DATA_WIDTH-1:0] wr_rd_l,
  output logic [CFG_DATA_WIDTH-1:0] wr_rd_s,
  output logic [CFG_DATA_WIDTH-1:0] rd_wr_l,
  output logic [CFG_DATA_WIDTH-1:0] rd_wr_s,
  output logic [CFG_DATA_WIDTH-1:0] rtp_late,
  output logic [CFG_DATA_WIDTH-1:0] wrpre_late
);

  // ---------------------------------------------------------------------
  // Defaults by register address
  // ---------------------------------------------------------------------
  localparam logic [CFG_DATA_WIDTH-1:0] DEFAULTS [NUM_PARAMS] = '{
    DEF_T_RCD,    DEF_T_RP,     DEF_T_RAS,    DEF_T_RRD_S,
    DEF_T_RRD_L,  DEF_T_FAW,    DEF_T_CCD_S,  DEF_T_CCD_L,
    DEF_T_WTR_S,  DEF_T_WTR_L,  DEF_T_RTW,    DEF_T_WRPRE,
    DEF_T_RTP,    DEF_T_RFCPB,  DEF_T_RREFD,  DEF_T_REFI,
    DEF_REF_WAKE, DEF_REF_URGENT
  };

  // ---------------------------------------------------------------------
  // Registers
  // ---------------------------------------------------------------------
  logic                      write   [NUM_PARAMS];
  logic [CFG_DATA_WIDTH-1:0] written;
  logic [CFG_DATA_WIDTH-1:0] written_reload;

  // A written 0 is kept as 1, so every wait lasts at least one cycle
  assign written        = (cfg_data == '0) ? CFG_DATA_WIDTH'(1) : cfg_data;
  assign written_reload = written - 1'b1;

  always_comb begin
    for (int k = 0; k < NUM_PARAMS; k++)
      write[k] = cfg_valid && (cfg_addr == 5'(k));
  end

  always_ff @(posedge clk) begin
    for (int k = 0; k < NUM_PARAMS; k++) begin
      if (!rst_n) begin
        value[k]  <= DEFAULTS[k];
        reload[k] <= DEFAULTS[k] - 1'b1;
      end else if (write[k]) begin
        value[k]  <= written;
        reload[k] <= written_reload;
      end
    end
  end

  // ---------------------------------------------------------------------
  // Combined waits
  // ---------------------------------------------------------------------
  // Registered once more to keep the comparators off the rule paths, so a
  // write reaches these waits one cycle after the others.
  // The t_rcd reload of the next cycle, against which the bank state
  // compares its row ages a cycle ahead
  assign rcd_next = !rst_n ? DEFAULTS[int'(REG_T_RCD)] - 1'b1
                  : write[int'(REG_T_RCD)] ? written_reload : reload[int'(REG_T_RCD)];

  function automatic logic [CFG_DATA_WIDTH-1:0] longest(logic [CFG_DATA_WIDTH-1:0] a,
                                                        logic [CFG_DATA_WIDTH-1:0] b);
    return (a > b) ? a : b;
  endfunction

  // Load for a wait that starts one cycle after its command
  function automatic logic [CFG_DATA_WIDTH-1:0] shorter(logic [CFG_DATA_WIDTH-1:0] a);
    return (a == '0) ? '0 : a - 1'b1;
  endfunction

  logic [CFG_DATA_WIDTH-1:0] wr_rd_l_next;
  logic [CFG_DATA_WIDTH-1:0] wr_rd_s_next;
  logic [CFG_DATA_WIDTH-1:0] rd_wr_l_next;
  logic [CFG_DATA_WIDTH-1:0] rd_wr_s_next;

  assign wr_rd_l_next = longest(reload[int'(REG_T_CCD_L)], reload[int'(REG_T_WTR_L)]);
  assign wr_rd_s_next = longest(reload[int'(REG_T_CCD_S)], reload[int'(REG_T_WTR_S)]);
  assign rd_wr_l_next = longest(reload[int'(REG_T_CCD_L)], reload[int'(REG_T_RTW)]);
  assign rd_wr_s_next = longest(reload[int'(REG_T_CCD_S)], reload[int'(REG_T_RTW)]);

  always_ff @(posedge clk) begin
    wr_rd_l       <= wr_rd_l_next;
    wr_rd_s       <= wr_rd_s_next;
    rd_wr_l       <= rd_wr_l_next;
    rd_wr_s       <= rd_wr_s_next;
    rtp_late      <= shorter(reload[int'(REG_T_RTP)]);
    wrpre_late    <= shorter(reload[int'(REG_T_WRPRE)]);
  end

endmodule
