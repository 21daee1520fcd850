# ----------------------------------------------------------------------
# handoff_sourced.sdc
# Hand-off constraints that still source the port budget procedures
# ----------------------------------------------------------------------

source /opt/signoff/sdc.tcl

create_clock -name gclk -period 1250 [get_ports gclk]

set launch [at_mean_arrival gclk]
set_input_delay {*}$launch -max 300 [get_ports cfg_valid]
set_input_delay {*}$launch -min 0   [get_ports cfg_valid]
