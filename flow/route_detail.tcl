# ----------------------------------------------------------------------
# route_detail.tcl
# Detailed route of the repaired global routes
# ----------------------------------------------------------------------

source flow/setup.tcl

read_db $build_dir/5_grt.odb
set_extraction_rules_file $platform/rcx_patterns.rules

set ::clock_tree_built 1
read_sdc $::env(SDC)
set_propagated_clock [all_clocks]
set_dont_use $dont_use_cells

set report_dir $build_dir/reports
file mkdir $report_dir

# ----------------------------------------------------------------------
# Detailed route
# ----------------------------------------------------------------------

set_routing_layers -signal M2-$top_layer -clock $clock_layers
set_global_routing_layer_adjustment M2-$top_layer $route_adjustment
global_route

detailed_route \
  -bottom_routing_layer M2 \
  -top_routing_layer    $top_layer \
  -output_drc           $report_dir/6_route_drc_first.rpt \
  -verbose              1

if {[info exists insertion_port]} {
  source flow/clock_insertion.tcl
}

# ----------------------------------------------------------------------
# Save
# ----------------------------------------------------------------------

write_db $build_dir/6_route.odb
