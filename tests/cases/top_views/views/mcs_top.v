// ----------------------------------------------------------------------
// mcs_top.v
// Top netlist ports excerpt, release 1.1
// ----------------------------------------------------------------------

module mcs_top (mc_clk,
    mc_rst_n,
    noc_clk,
    scan_en,
    cmd_col_valid,
    cpl_valid,
    desc_ready,
    desc_valid);
 input mc_clk;
 input mc_rst_n;
 input noc_clk;
 input scan_en;
 output [0:0] cmd_col_valid;
 input [1:0] cpl_valid;
 output [0:0] desc_ready;
 input [0:0] desc_valid;

endmodule
