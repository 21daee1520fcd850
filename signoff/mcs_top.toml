# ----------------------------------------------------------------------
# mcs_top.toml
# Sign-off configuration of the Leticia-MCS top level
# ----------------------------------------------------------------------

include = "signoff/mcs_top.limits.toml"
design  = "designs/mcs_top.json"
patience = 4

# Folder of the layouts, so that a trial layout can be judged in place
# (signoff run ... -D layout=build/trial), and the partition's run that the
# top's levels check reads
[vars]
layout        = "build"
partition_run = "build/signoff/chan_sched"

[files]
synth = "$layout/mcs_top/1_synth.v"
def   = "$layout/mcs_top/6_final.def"
gds   = "$layout/mcs_top/6_final.gds"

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
# The top takes the partition's own sign-off run
name   = "chan_sched"
report = "$partition_run/report.json"
lef    = "$layout/chan_sched/abstract/chan_sched.lef"
gds    = "$layout/chan_sched/6_final.gds"
lib    = { slow = "$layout/chan_sched/abstract/chan_sched_ss.lib", typical = "$layout/chan_sched/abstract/chan_sched_tt.lib", fast = "$layout/chan_sched/abstract/chan_sched_ff.lib" }

# ----------------------------------------------------------------------
# Crossings
# ----------------------------------------------------------------------

[[crossing]]
scheme = "synchroniser"
from   = ["u_slice_*.g_pc[*].u_ingress.u_write.write_ptr_gray", "u_slice_*.g_pc[*].u_ingress.u_read.read_ptr_gray"]
reason = "Gray-coded ring pointers, one bit changing per step"

[[crossing]]
scheme = "synchroniser"
from   = ["u_slice_*.g_pc[*].u_ingress.u_write.clear_step", "u_slice_*.g_pc[*].u_ingress.u_read.clear_echo"]
reason = "step and echo levels of the ring clearing handshake after a one-sided reset, each held until the other side answers"

[[crossing]]
scheme = "synchroniser"
from   = ["u_chan_*.win_ready"]
reason = "window-ready level of each pseudo-channel, which only opens the noc_clk side's descriptor ready after reset"

[[crossing]]
scheme = "synchroniser"
from   = ["u_slice_*.g_pc[*].u_ingress.u_write.ring_active"]
reason = "level of the write side that keeps the read side's write pointer synchronizers clocked, registered on noc_clk and held for many cycles"

[[crossing]]
scheme = "synchroniser"
from   = ["u_cap_crossing.request", "u_cap_crossing.acknowledge", "u_cap_crossing.caps_valid"]
reason = "request and acknowledge levels of the cap handshake, and the noc_clk side's ask level that starts it"

[[crossing]]
scheme = "qualified"
from   = ["u_cap_crossing.send_caps"]
reason = "cap words held on the mc_clk side from request until acknowledge, taken on the noc_clk side only on the synchronized request edge"

[[crossing]]
scheme = "reset"
from   = ["mc_rst_n", "noc_rst_n"]
modes  = ["func"]
reason = "asynchronous resets, each taken through a reset synchronizer of its own domain and one of the other domain for the reset status"

# ----------------------------------------------------------------------
# Extra bench
# ----------------------------------------------------------------------

# The main bench with a checker bound into every chan_sched, which the
# main bench may not do since it must not reach inside the design. It
# judges the replay hold and the row cycles at the partition ports.
[[extra_bench]]
top       = "mcs_tb"
files     = ["tb/models/ICGx2_ASAP7_75t_R.v", "tb/models/fakeram7_128x64.v", "tb/models/fakeregfile_64x64.v",
             "tb/mcs_tb_pkg.sv", "tb/mcs_tb_mesh.sv", "tb/mcs_tb_datapath.sv", "tb/mcs_tb_scoreboard.sv",
             "tb/mcs_tb_dram_check.sv", "tb/mcs_tb_window_check.sv", "tb/mcs_tb.sv"]
timescale = "1ns/1ps"
plusargs  = ["+test=parity,replay", "+test=order,window", "+test=refresh"]

# The bench's models with a directed test of the project's own: t_rtp and
# t_wrpre of 1025, whose stored count has one bit set, must hold PRE back
# at the pins in every pseudo-channel
[[extra_bench]]
top       = "mcs_rule_tb"
files     = ["tb/models/ICGx2_ASAP7_75t_R.v", "tb/models/fakeram7_128x64.v", "tb/models/fakeregfile_64x64.v",
             "tb/mcs_tb_pkg.sv", "tb/mcs_tb_mesh.sv", "tb/mcs_tb_datapath.sv", "tb/mcs_tb_scoreboard.sv",
             "tb/mcs_tb_dram_check.sv", "tests/mcs_rule_tb.sv"]
timescale = "1ns/1ps"
plusargs  = ["+test=long_waits"]

# The bench's models with a stream that keeps one bank at a time from its
# refresh: once its debt reaches ref_wake, the region must wake to refresh it
[[extra_bench]]
top       = "mcs_survivor_tb"
files     = ["tb/models/ICGx2_ASAP7_75t_R.v", "tb/models/fakeram7_128x64.v", "tb/models/fakeregfile_64x64.v",
             "tb/mcs_tb_pkg.sv", "tb/mcs_tb_mesh.sv", "tb/mcs_tb_datapath.sv", "tb/mcs_tb_scoreboard.sv",
             "tb/mcs_tb_dram_check.sv", "tests/mcs_survivor_tb.sv"]
timescale = "1ns/1ps"
plusargs  = ["+test=wake_level"]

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
