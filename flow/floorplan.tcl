# ----------------------------------------------------------------------
# floorplan.tcl
# Die, pins, macros, taps, power grid and scan flops
# ----------------------------------------------------------------------

source flow/setup.tcl

read_verilog $::env(NETLIST)
link_design $level
read_sdc $::env(SDC)

# ----------------------------------------------------------------------
# Outline, macros, pins and taps
# ----------------------------------------------------------------------

source flow/floorplan_$level.tcl

# ----------------------------------------------------------------------
# Power grid
# ----------------------------------------------------------------------

source flow/pdn_$level.tcl

# ----------------------------------------------------------------------
# Scan flops
# ----------------------------------------------------------------------

source flow/scan_swap.tcl

# The scan twins are new instances, made after the grid joined the supply pins
global_connect

# ----------------------------------------------------------------------
# Save
# ----------------------------------------------------------------------

write_db  $build_dir/2_floorplan.odb
write_def $build_dir/2_floorplan.def
