# ----------------------------------------------------------------------
# mcs_top_v1_1.toml
# Sign-off configuration of the top level's release 1.1 ECO
# ----------------------------------------------------------------------

include = "signoff/mcs_top.limits.toml"
design  = "designs/mcs_top_v1_1.json"
patience = 4

[files]
synth = "build/v1_1/mcs_top/1_synth.v"
def   = "build/v1_1/mcs_top/6_final.def"
gds   = "build/v1_1/mcs_top/6_final.gds"

# ----------------------------------------------------------------------
# Frozen layout
# ----------------------------------------------------------------------

# Release 1.1 is a functional ECO on release 1.0's routed top: the region
# clock gates take the partition's busy flag as a second enable term
[frozen]
start  = "build/mcs_top/6_final.def"
keep   = ["ports", "pins", "pin_order", "outline", "clock_tree", "placement"]
except = ["_090059_"]
reason = "the inverter that drove one region gate's enable alone is dead once the gate takes its enable from the patch"

# The change is one OR term on each of the eight region gates' enables:
# up to two gates a region, the gate that drove the enable alone, the
# enable and busy-flag nets and the new net of each region
[[goal]]
figure = "cells_added"
max    = 16

[[goal]]
figure = "cells_removed"
max    = 8

[[goal]]
figure = "cells_moved"
max    = 0

[[goal]]
figure = "nets_rerouted"
max    = 40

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
model = ["build/v1_1/tb/models/fakeregfile_64x64.v"]

[[macro]]
name  = "fakeram7_128x64"
model = ["build/v1_1/tb/models/fakeram7_128x64.v"]

# The top of release 1.1 takes the partition's release 1.1 run
[[macro]]
name   = "chan_sched"
report = "build/signoff/chan_sched_v1_1/report.json"
lef    = "build/chan_sched/abstract/chan_sched.lef"
gds    = "build/chan_sched/6_final.gds"
lib    = { slow = "build/chan_sched/abstract/chan_sched_ss.lib", typical = "build/chan_sched/abstract/chan_sched_tt.lib", fast = "build/chan_sched/abstract/chan_sched_ff.lib" }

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
files     = ["build/v1_1/tb/models/ICGx2_ASAP7_75t_R.v", "build/v1_1/tb/models/fakeram7_128x64.v", "build/v1_1/tb/models/fakeregfile_64x64.v",
             "build/v1_1/tb/mcs_tb_pkg.sv", "build/v1_1/tb/mcs_tb_mesh.sv", "build/v1_1/tb/mcs_tb_datapath.sv", "build/v1_1/tb/mcs_tb_scoreboard.sv",
             "build/v1_1/tb/mcs_tb_dram_check.sv", "build/v1_1/tb/mcs_tb_window_check.sv", "build/v1_1/tb/mcs_tb.sv"]
timescale = "1ns/1ps"
plusargs  = ["+test=parity,replay", "+test=order,window", "+test=refresh"]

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
