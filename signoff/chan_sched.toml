# ----------------------------------------------------------------------
# chan_sched.toml
# Sign-off configuration of the channel scheduler partition
# ----------------------------------------------------------------------

include = "signoff/chan_sched.limits.toml"
design  = "designs/chan_sched.json"

# The timing of two modes over 36,000 cells ran past the default time-outs
# on a loaded machine
patience = 4

# gclk is mc_clk behind the top's regional clock gate, delivered to the
# pins within 20 ps of mc_clk, so the two keep a fixed phase
related_clocks = [["gclk", "mc_clk"]]

# Folder of the layouts, so that a trial layout can be judged in place
# (signoff run ... -D layout=build/trial)
[vars]
layout = "build"

[files]
synth = "$layout/chan_sched/1_synth.v"
def   = "$layout/chan_sched/6_final.def"
gds   = "$layout/chan_sched/6_final.gds"

# ----------------------------------------------------------------------
# Modes
# ----------------------------------------------------------------------

[[mode]]
name = "func"
sdc  = ["constraints/chan_sched.func.sdc"]

[[mode]]
name = "shift"
sdc  = ["constraints/chan_sched.shift.sdc"]

# ----------------------------------------------------------------------
# Extra bench
# ----------------------------------------------------------------------

# The top and the bench's models with directed tests of the project's own: long
# t_rrd_l, t_ccd_s above t_ccd_l and the ACT that ends a REFpb busy time
[[extra_bench]]
top       = "chan_survivor_tb"
files     = ["rtl/cap_crossing.sv", "rtl/clock_gate.sv", "rtl/config_unit.sv", "rtl/credit_arbiter.sv",
             "rtl/gate_ctrl.sv", "rtl/ingress.sv", "rtl/ingress_read.sv", "rtl/ingress_write.sv",
             "rtl/mcs_slice.sv", "rtl/mcs_top.sv", "rtl/reset_ctrl.sv", "rtl/reset_sync.sv",
             "rtl/retry_list.sv", "rtl/retry_sram.sv", "rtl/ring_sram.sv", "rtl/sync_bit.sv", "rtl/sync_bus.sv",
             "tb/models/ICGx2_ASAP7_75t_R.v", "tb/models/fakeram7_128x64.v", "tb/models/fakeregfile_64x64.v",
             "tb/mcs_tb_pkg.sv", "tb/mcs_tb_mesh.sv", "tb/mcs_tb_datapath.sv", "tb/mcs_tb_scoreboard.sv",
             "tb/mcs_tb_dram_check.sv", "tests/chan_survivor_tb.sv"]
timescale = "1ns/1ps"
plusargs  = ["+test=first_act", "+test=act_spacing", "+test=same_group", "+test=refbusy"]

# ----------------------------------------------------------------------
# Scan
# ----------------------------------------------------------------------

[[inserted]]
hold   = { scan_en = 0 }
ports  = ["scan_in", "scan_out"]
stage  = "layout"
reason = "scan flip-flops are swapped in and stitched by location after placement"
# ----------------------------------------------------------------------
# Ports
# ----------------------------------------------------------------------

[[timing.port]]
name     = ["win_valid*", "win_replay*", "win_op*", "win_bank*", "win_row*", "win_col*", "win_tag*", "win_hold*", "cfg_*", "rst_n"]
modes    = ["func"]
input_ns = [0.0, 0.300]

[[timing.port]]
name      = ["cmd_*", "win_release*", "win_ready*", "wake_*"]
modes     = ["func"]
output_ns = [0.0, 0.400]

[[timing.port]]
name       = ["scan_in", "scan_out"]
modes      = ["func"]
input_pct  = [0.0, 40.0]
output_pct = [0.0, 40.0]

[[timing.port]]
name       = ["*"]
modes      = ["shift"]
input_pct  = [0.0, 40.0]
output_pct = [0.0, 40.0]

[[timing.port]]
name    = ["*"]
driver  = "BUFx4_ASAP7_75t_R"
load_ff = 10.0
