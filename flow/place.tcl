# ----------------------------------------------------------------------
# place.tcl
# Global placement, scan stitching, repair and legalization
# ----------------------------------------------------------------------

source flow/setup.tcl

read_db $build_dir/2_floorplan.odb
read_sdc $::env(SDC)

set_routing_layers -signal M2-$top_layer -clock $clock_layers
set_global_routing_layer_adjustment M2-$top_layer $layer_adjustment
set_dont_use $dont_use_cells

# ----------------------------------------------------------------------
# First placement and scan chains
# ----------------------------------------------------------------------

global_placement -density $place_density
source flow/scan_stitch.tcl

# Every port that switches gets its own buffer, at the edge, for the
# partition's timing views and the port drive the constraints assume
buffer_ports

# ----------------------------------------------------------------------
# Timing-driven placement
# ----------------------------------------------------------------------

global_placement -incremental -timing_driven -routability_driven -density $place_density
estimate_parasitics -placement

# scan_en is held at 0 by case analysis in the functional constraints, which
# would leave its thousands of loads unbuffered
repair_design -case_ports

# ----------------------------------------------------------------------
# Legalization
# ----------------------------------------------------------------------

detailed_placement
improve_placement
check_placement
estimate_parasitics -placement

# The chain's buffer and the repair buffers are new instances
global_connect

# ----------------------------------------------------------------------
# Reports
# ----------------------------------------------------------------------

source flow/report_place.tcl

# ----------------------------------------------------------------------
# Save
# ----------------------------------------------------------------------

write_db  $build_dir/3_place.odb
write_def $build_dir/3_place.def
