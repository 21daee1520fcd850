// ----------------------------------------------------------------------
// top.v
// Top of the breakdown check with one partition
// ----------------------------------------------------------------------
module mcs_top (mc_clk,
    noc_clk,
    desc_valid,
    wake);
 input mc_clk;
 input noc_clk;
 input [1:0] desc_valid;
 output wake;

 wire clknet_0_mc_clk;
 wire gclk0;
 wire net2;
 wire net3;

 BUFx12f_ASAP7_75t_L clkbuf_0_mc_clk (.A(mc_clk),
    .Y(clknet_0_mc_clk));
 ICGx2_ASAP7_75t_R \u_slice_0.u_gate_ctrl.u_gate.u_icg  (.CLK(clknet_0_mc_clk),
    .ENA(net3),
    .GCLK(gclk0),
    .SE(1'b0));
 chan_sched u_chan_0 (.gclk(gclk0),
    .mc_clk(clknet_0_mc_clk),
    .win_valid({net2,
    desc_valid[0]}),
    .wake_refresh(net3));
 DFFHQNx1_ASAP7_75t_R \u_slice_0.g_pc[0].u_ingress.u_write.u_read_ptr_sync.g_bit[0].u_sync.stage_1$_DFF_P_  (.CLK(noc_clk),
    .D(desc_valid[1]),
    .QN(net2));
 HB1xp67_ASAP7_75t_R hold1 (.A(net3),
    .Y(wake));
 FILLER_ASAP7_75t_R FILLER_0_1 ();
endmodule
