{
 "top": "chan_sched",
 "files": [
  "build/v1_1/rtl/mcs_pkg.sv",
  "build/v1_1/rtl/chan_bank_state.sv",
  "build/v1_1/rtl/chan_cmd_out.sv",
  "build/v1_1/rtl/chan_params.sv",
  "build/v1_1/rtl/chan_pick.sv",
  "build/v1_1/rtl/chan_refresh.sv",
  "build/v1_1/rtl/chan_sched.sv",
  "build/v1_1/rtl/chan_timer.sv",
  "build/v1_1/rtl/chan_window.sv"
 ],
 "inc": [],
 "clocks": [
  {
   "port": "gclk",
   "period_ns": 1.25,
   "target_ns": 1.25
  },
  {
   "port": "mc_clk",
   "period_ns": 1.25,
   "target_ns": 1.25
  }
 ],
 "reset": {
  "port": "rst_n",
  "active": "low",
  "sync": true
 },
 "bench": {
  "top": "mcs_tb",
  "files": [
   "build/v1_1/rtl/cap_crossing.sv",
   "build/v1_1/rtl/clock_gate.sv",
   "build/v1_1/rtl/config_unit.sv",
   "build/v1_1/rtl/credit_arbiter.sv",
   "build/v1_1/rtl/gate_ctrl.sv",
   "build/v1_1/rtl/ingress.sv",
   "build/v1_1/rtl/ingress_read.sv",
   "build/v1_1/rtl/ingress_write.sv",
   "build/v1_1/rtl/mcs_slice.sv",
   "build/v1_1/rtl/mcs_top.sv",
   "build/v1_1/rtl/reset_ctrl.sv",
   "build/v1_1/rtl/reset_sync.sv",
   "build/v1_1/rtl/retry_list.sv",
   "build/v1_1/rtl/retry_sram.sv",
   "build/v1_1/rtl/ring_sram.sv",
   "build/v1_1/rtl/sync_bit.sv",
   "build/v1_1/rtl/sync_bus.sv",
   "build/v1_1/tb/models/ICGx2_ASAP7_75t_R.v",
   "build/v1_1/tb/models/fakeram7_128x64.v",
   "build/v1_1/tb/models/fakeregfile_64x64.v",
   "build/v1_1/tb/mcs_tb_pkg.sv",
   "build/v1_1/tb/mcs_tb_mesh.sv",
   "build/v1_1/tb/mcs_tb_datapath.sv",
   "build/v1_1/tb/mcs_tb_scoreboard.sv",
   "build/v1_1/tb/mcs_tb_dram_check.sv",
   "build/v1_1/tb/mcs_tb.sv"
  ],
  "inc": [],
  "data": [
   "model/random_traffic.hex",
   "model/random_expect.hex"
  ],
  "seconds": 40,
  "instance": "dut.u_chan_0",
  "plusargs": [
   "+test=workload",
   "+test=idle,midround,saturate",
   "+test=noc_reset,pairs,refill",
   "+test=mc_reset,gate_precharge,turnaround,rfclow",
   "+test=parity,replay",
   "+test=config,caps",
   "+test=order,window",
   "+test=latency,slots,senders",
   "+test=random +seed=1",
   "+test=random +seed=2",
   "+test=wakehold,timing,ceiling,stretch",
   "+test=refresh,gate_refresh,refbusy"
  ],
  "timescale": "1ns/1ps"
 },
 "spec": "doc/spec.rst",
 "model": "model/mcs_model.py",
 "macros": [],
 "platform": "asap7",
 "flow": {
  "config": "flow/chan_sched.cfg",
  "sdc": [
   "constraints/chan_sched.func.sdc"
  ]
 },
 "goal": {
  "figure": "bench_col_cmd_rate",
  "claimed": null
 },
 "lineage": {
  "kind": "own",
  "documents": []
 }
}
