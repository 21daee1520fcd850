// ----------------------------------------------------------------------
// mcs_pkg.sv
// Shared sizes, formats and register defaults
// ----------------------------------------------------------------------

package mcs_pkg;

  // ---------------------------------------------------------------------
  // Sizes
  // ---------------------------------------------------------------------
  localparam int NUM_CHANNELS     = 8;
  localparam int NUM_PCS          = 16;
  localparam int PCS_PER_CHANNEL  = 2;
  localparam int NUM_BANK_GROUPS  = 4;
  localparam int NUM_BANKS        = 16;
  localparam int WINDOW_DEPTH     = 16;
  localparam int RING_DEPTH       = 16;
  localparam int RETRY_SLOTS      = 128;
  localparam int REPLAY_DEPTH     = 16;
  localparam int NUM_SCAN_CHAINS  = 10;

  // ---------------------------------------------------------------------
  // Field widths
  // ---------------------------------------------------------------------
  localparam int DESC_WIDTH       = 64;
  localparam int BANK_WIDTH       = 4;
  localparam int ROW_WIDTH        = 15;
  localparam int COL_WIDTH        = 6;
  localparam int SLOT_WIDTH       = 7;
  localparam int TAG_WIDTH        = 8;
  localparam int RING_PTR_WIDTH   = 5;
  localparam int CFG_ADDR_WIDTH   = 8;
  localparam int CFG_DATA_WIDTH   = 12;
  localparam int CAP_WIDTH        = 8;

  // ---------------------------------------------------------------------
  // Descriptor fields
  // ---------------------------------------------------------------------
  localparam int DESC_OPCODE_HI   = 63;
  localparam int DESC_OPCODE_LO   = 60;
  localparam int DESC_BG_HI       = 59;
  localparam int DESC_BG_LO       = 58;
  localparam int DESC_BANK_HI     = 59;
  localparam int DESC_BANK_LO     = 56;
  localparam int DESC_ROW_HI      = 55;
  localparam int DESC_ROW_LO      = 41;
  localparam int DESC_COL_HI      = 40;
  localparam int DESC_COL_LO      = 35;
  localparam int DESC_REG_HI      = 47;
  localparam int DESC_REG_LO      = 40;
  localparam int DESC_VALUE_HI    = 11;
  localparam int DESC_VALUE_LO    = 0;

  localparam logic [3:0] OPCODE_RD  = 4'h0;
  localparam logic [3:0] OPCODE_WR  = 4'h1;
  localparam logic [3:0] OPCODE_CFG = 4'hF;

  // ---------------------------------------------------------------------
  // Command encodings
  // ---------------------------------------------------------------------
  localparam logic [1:0] ROW_ACT    = 2'd0;
  localparam logic [1:0] ROW_PRE    = 2'd1;
  localparam logic [1:0] ROW_REFPB  = 2'd2;

  localparam logic       COL_RD     = 1'b0;
  localparam logic       COL_WR     = 1'b1;

  // ---------------------------------------------------------------------
  // Configuration registers
  // ---------------------------------------------------------------------
  localparam logic [7:0] REG_T_RCD        = 8'h00;
  localparam logic [7:0] REG_T_RP         = 8'h01;
  localparam logic [7:0] REG_T_RAS        = 8'h02;
  localparam logic [7:0] REG_T_RRD_S      = 8'h03;
  localparam logic [7:0] REG_T_RRD_L      = 8'h04;
  localparam logic [7:0] REG_T_FAW        = 8'h05;
  localparam logic [7:0] REG_T_CCD_S      = 8'h06;
  localparam logic [7:0] REG_T_CCD_L      = 8'h07;
  localparam logic [7:0] REG_T_WTR_S      = 8'h08;
  localparam logic [7:0] REG_T_WTR_L      = 8'h09;
  localparam logic [7:0] REG_T_RTW        = 8'h0A;
  localparam logic [7:0] REG_T_WRPRE      = 8'h0B;
  localparam logic [7:0] REG_T_RTP        = 8'h0C;
  localparam logic [7:0] REG_T_RFCPB      = 8'h0D;
  localparam logic [7:0] REG_T_RREFD      = 8'h0E;
  localparam logic [7:0] REG_T_REFI       = 8'h0F;
  localparam logic [7:0] REG_REF_WAKE     = 8'h10;
  localparam logic [7:0] REG_REF_URGENT   = 8'h11;
  localparam logic [7:0] REG_WAKE_HOLD    = 8'h12;
  localparam logic [7:0] REG_CAP_BASE     = 8'h20;

  // Defaults in mc_clk cycles (two CK each)
  localparam logic [11:0] DEF_T_RCD       = 12'd12;
  localparam logic [11:0] DEF_T_RP        = 12'd12;
  localparam logic [11:0] DEF_T_RAS       = 12'd27;
  localparam logic [11:0] DEF_T_RRD_S     = 12'd2;
  localparam logic [11:0] DEF_T_RRD_L     = 12'd3;
  localparam logic [11:0] DEF_T_FAW       = 12'd12;
  localparam logic [11:0] DEF_T_CCD_S     = 12'd1;
  localparam logic [11:0] DEF_T_CCD_L     = 12'd2;
  localparam logic [11:0] DEF_T_WTR_S     = 12'd8;
  localparam logic [11:0] DEF_T_WTR_L     = 12'd10;
  localparam logic [11:0] DEF_T_RTW       = 12'd6;
  localparam logic [11:0] DEF_T_WRPRE     = 12'd20;
  localparam logic [11:0] DEF_T_RTP       = 12'd4;
  localparam logic [11:0] DEF_T_RFCPB     = 12'd128;
  localparam logic [11:0] DEF_T_RREFD     = 12'd6;
  localparam logic [11:0] DEF_T_REFI      = 12'd3120;
  localparam logic [11:0] DEF_REF_WAKE    = 12'd2;
  localparam logic [11:0] DEF_REF_URGENT  = 12'd6;
  localparam logic [11:0] DEF_WAKE_HOLD   = 12'd16;
  localparam logic [7:0]  DEF_CAP         = 8'd128;
  localparam logic [7:0]  MIN_CAP         = 8'd8;

  // ---------------------------------------------------------------------
  // Reset sequencing
  // ---------------------------------------------------------------------
  localparam int QUIET_CYCLES      = 256;
  localparam int REFRESH_DEBT_MAX  = 8;

endpackage
