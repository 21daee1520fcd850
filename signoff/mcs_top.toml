# ----------------------------------------------------------------------
# mcs_top.toml
# Sign-off configuration of the Leticia-MCS top level
# ----------------------------------------------------------------------

include = "signoff/mcs_top.limits.toml"
design  = "designs/mcs_top.json"
patience = 4

[files]
synth = "build/mcs_top/1_synth.v"
def   = "build/mcs_top/6_final.def"
gds   = "build/mcs_top/6_final.gds"

# ----------------------------------------------------------------------
# Modes
# ----------------------------------------------------------------------

[[mode]]
name = "func"
sdc  = ["constraints/mcs_top.func.sdc"]

[[mode]]
name = "shift"
sdc  = ["constraints/mcs_top.shift.sdc"]

# ----------------------------------------------------------------------
# Macros
# ----------------------------------------------------------------------

[[macro]]
name  = "fakeregfile_64x64"
model = ["tb/models/fakeregfile_64x64.v"]

[[macro]]
name  = "fakeram7_128x64"
model = ["tb/models/fakeram7_128x64.v"]

[[macro]]
name = "chan_sched"
lef  = "build/chan_sched/abstract/chan_sched.lef"
gds  = "build/chan_sched/6_final.gds"
lib  = { slow = "build/chan_sched/abstract/chan_sched_ss.lib", typical = "build/chan_sched/abstract/chan_sched_tt.lib", fast = "build/chan_sched/abstract/chan_sched_ff.lib" }

# ----------------------------------------------------------------------
# Coverage
# ----------------------------------------------------------------------

[[coverage.exclude]]
module = "credit_arbiter"
text   = ["end else if (cap_value > CAP_WIDTH'(MAX_CAP)) begin"]
reason = "the configuration unit clamps every cap to 8..128 before it is sent and the cap crossing resets to 128, so no cap above 128 reaches the arbiter"

# ----------------------------------------------------------------------
# Scan
# ----------------------------------------------------------------------

[[inserted]]
hold   = { scan_en = 0 }
ports  = ["scan_in*", "scan_out*"]
stage  = "layout"
reason = "scan flip-flops are swapped in and stitched by location after placement"

# ----------------------------------------------------------------------
# Ports
# ----------------------------------------------------------------------

# scan ports keep the shift budget in the functional mode too
[[timing.port]]
name       = ["scan_in*", "scan_out*"]
modes      = ["func"]
input_pct  = [0.0, 40.0]
output_pct = [0.0, 40.0]
