# ----------------------------------------------------------------------
# place_global.tcl
# Global placement and scan chains, without legalization
# ----------------------------------------------------------------------

source flow/setup.tcl

read_db $build_dir/2_floorplan.odb
read_sdc $::env(SDC)

set_routing_layers -signal M2-$top_layer -clock $clock_layers
set_global_routing_layer_adjustment M2-$top_layer $layer_adjustment
set_dont_use $dont_use_cells

# ----------------------------------------------------------------------
# Placement and scan chains
# ----------------------------------------------------------------------

global_placement -density $place_density
source flow/scan_stitch.tcl

# Every port that switches gets its own buffer, at the edge, for the
# partition's timing views and the port drive the constraints assume
buffer_ports

# scan_en is held at 0 by case analysis in the functional constraints, which
# would leave its thousands of loads unbuffered. Without the timing-driven
# pass of the full placement, its tree came out with 65 loads on one net, so
# the fanout is bounded here below the floorplan check's 64.
estimate_parasitics -placement
set_max_fanout 48 [current_design]
repair_design -case_ports

# The chain's output buffer and the repair buffers are new: they are placed
# and joined to the supply
global_placement -incremental -density $place_density
global_connect

# ----------------------------------------------------------------------
# Save
# ----------------------------------------------------------------------

write_db  $build_dir/3_global.odb
write_def $build_dir/3_global.def

# Taps and end caps have no function and no pins
write_verilog -remove_cells TAPCELL_ASAP7_75t_R $build_dir/3_global.v
