# ----------------------------------------------------------------------
# route_detail.tcl
# Detailed route, routed repair, fill and final views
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

# ----------------------------------------------------------------------
# Repair on extracted wires
# ----------------------------------------------------------------------

extract_parasitics -for_timing
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1

repair_routed_timing \
  -hold_margin  $hold_margin \
  -extract_args [list -ext_model_file $platform/rcx_patterns.rules]

# ----------------------------------------------------------------------
# Fill
# ----------------------------------------------------------------------

filler_placement $fill_cells
global_connect
check_placement

set wiring_faults [check_wiring]
set route_markers [finish_route]
detailed_route -check_only -output_drc $report_dir/6_route_drc.rpt
puts "wiring faults $wiring_faults, router markers $route_markers"

# ----------------------------------------------------------------------
# Reports
# ----------------------------------------------------------------------

extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $build_dir/6_final.spef

report_clock_latency -digits 1
report_clock_skew -setup -digits 1
report_clock_skew -hold -digits 1
report_worst_slack -max -digits 1
report_tns -max -digits 1
report_worst_slack -min -digits 1
report_tns -min -digits 1
report_design_area

report_checks -path_delay max -group_path_count 5 -fields {slew capacitance fanout} -digits 1 \
  > $report_dir/6_final_setup.txt
report_checks -path_delay min -group_path_count 5 -digits 1 > $report_dir/6_final_hold.txt
report_failing_paths -format tsv -max_count 200 -file $report_dir/6_final_failing.tsv

# ----------------------------------------------------------------------
# Save
# ----------------------------------------------------------------------

write_db      $build_dir/6_final.odb
write_def     $build_dir/6_final.def
write_verilog $build_dir/6_final.v
