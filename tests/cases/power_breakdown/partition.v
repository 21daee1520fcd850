// ----------------------------------------------------------------------
// partition.v
// Partition of the breakdown check, four cells
// ----------------------------------------------------------------------
module chan_sched (gclk,
    mc_clk,
    win_valid,
    wake_refresh);
 input gclk;
 input mc_clk;
 input [1:0] win_valid;
 output wake_refresh;

 wire _1_;
 wire net1;
 wire clknet_0_gclk;

 BUFx4_ASAP7_75t_R clkbuf_0_gclk (.A(gclk),
    .Y(clknet_0_gclk));
 SDFHx1_ASAP7_75t_R \g_pc[0].u_window.valid[0]$_SDFF_PP0_  (.CLK(clknet_0_gclk),
    .D(_1_),
    .QN(net1),
    .SE(1'b0),
    .SI(1'b0));
 SDFHx1_ASAP7_75t_R \g_pc[0].u_refresh.debt[0][0]$_SDFF_PP0_  (.CLK(mc_clk),
    .D(net1),
    .QN(wake_refresh),
    .SE(1'b0),
    .SI(1'b0));
 NAND2xp5_ASAP7_75t_SL _2_ (.A(win_valid[0]),
    .B(win_valid[1]),
    .Y(_1_));
endmodule
