# ----------------------------------------------------------------------
# chan_sched_v1_1.toml
# Sign-off configuration of the partition in release 1.1
# ----------------------------------------------------------------------

include = "signoff/chan_sched.limits.toml"
design  = "designs/chan_sched_v1_1.json"

# The timing of two modes over 36,000 cells ran past the default time-outs
# on a loaded machine
patience = 4

# gclk is mc_clk behind the top's regional clock gate, delivered to the
# pins within 20 ps of mc_clk, so the two keep a fixed phase
related_clocks = [["gclk", "mc_clk"]]

[files]
synth = "build/chan_sched/1_synth.v"
def   = "build/chan_sched/6_final.def"
gds   = "build/chan_sched/6_final.gds"

# Release 1.1 changes the top alone. The partition is judged on release
# 1.0's own routed files with the release 1.1 bench, so no [frozen] table
# stands here: sign-off refuses a start that is the final layout itself.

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
