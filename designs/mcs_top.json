{
 "top": "mcs_top",
 "files": [
  "rtl/mcs_pkg.sv",
  "rtl/cap_crossing.sv",
  "rtl/chan_age.sv",
  "rtl/chan_free_count.sv",
  "rtl/chan_bank_state.sv",
  "rtl/chan_cmd_out.sv",
  "rtl/chan_params.sv",
  "rtl/chan_pick.sv",
  "rtl/chan_refresh.sv",
  "rtl/chan_sched.sv",
  "rtl/chan_timer.sv",
  "rtl/chan_window.sv",
  "rtl/clock_gate.sv",
  "rtl/config_unit.sv",
  "rtl/credit_arbiter.sv",
  "rtl/gate_ctrl.sv",
  "rtl/ingress.sv",
  "rtl/ingress_read.sv",
  "rtl/ingress_write.sv",
  "rtl/mcs_slice.sv",
  "rtl/mcs_top.sv",
  "rtl/reset_ctrl.sv",
  "rtl/reset_sync.sv",
  "rtl/retry_list.sv",
  "rtl/retry_sram.sv",
  "rtl/ring_sram.sv",
  "rtl/sync_bit.sv",
  "rtl/sync_bus.sv"
 ],
 "inc": [],
 "clocks": [
  {
   "port": "mc_clk",
   "period_ns": 1.25,
   "target_ns": 1.25
  },
  {
   "port": "noc_clk",
   "period_ns": 1.0,
   "target_ns": 1.0
  }
 ],
 "reset": {
  "port": "mc_rst_n",
  "active": "low",
  "sync": false
 },
 "more_resets": [
  {
   "port": "noc_rst_n",
   "active": "low",
   "sync": false
  }
 ],
 "bench": {
  "top": "mcs_tb",
  "files": [
   "tb/models/ICGx2_ASAP7_75t_R.v",
   "tb/models/fakeram7_128x64.v",
   "tb/models/fakeregfile_64x64.v",
   "tb/mcs_tb_pkg.sv",
   "tb/mcs_tb_mesh.sv",
   "tb/mcs_tb_datapath.sv",
   "tb/mcs_tb_scoreboard.sv",
   "tb/mcs_tb_dram_check.sv",
   "tb/mcs_tb.sv"
  ],
  "inc": [],
  "data": [
   "model/random_traffic.hex",
   "model/random_expect.hex"
  ],
  "seconds": 40,
  "plusargs": [
   "+test=workload",
   "+test=idle,midround,saturate",
   "+test=noc_reset,pairs,refill",
   "+test=mc_reset,gate_precharge,turnaround,rfclow",
   "+test=parity,replay",
   "+test=config,caps,long_waits",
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
 "macros": [
  "fakeregfile_64x64",
  "fakeram7_128x64",
  "chan_sched"
 ],
 "platform": "asap7",
 "flow": {
  "config": "flow/mcs_top.cfg",
  "sdc": [
   "constraints/mcs_top.func.sdc"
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
