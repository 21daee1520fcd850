# ----------------------------------------------------------------------
# chan_sched.toml
# Sign-off configuration of the channel scheduler partition
# ----------------------------------------------------------------------

include = "signoff/chan_sched.limits.toml"
design  = "designs/chan_sched.json"

[files]
synth = "build/chan_sched/1_synth.v"
def   = "build/chan_sched/6_final.def"
gds   = "build/chan_sched/6_final.gds"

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
