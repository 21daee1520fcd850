# ----------------------------------------------------------------------
# route_global.tcl
# Global route, congestion and repair on its wires
# ----------------------------------------------------------------------

source flow/setup.tcl

read_db $build_dir/4_cts.odb
estimate_parasitics -placement

# The tree is built, so port budgets count from the mean clock arrival
set ::clock_tree_built 1
read_sdc $::env(SDC)
set_propagated_clock [all_clocks]

set report_dir $build_dir/reports
file mkdir $report_dir

# ----------------------------------------------------------------------
# Global route
# ----------------------------------------------------------------------

set_routing_layers -signal M2-$top_layer -clock $clock_layers
set_global_routing_layer_adjustment M2-$top_layer $route_adjustment

global_route -verbose -congestion_report_file $report_dir/5_grt_congestion_first.rpt

# ----------------------------------------------------------------------
# Timing repair
# ----------------------------------------------------------------------

estimate_parasitics -global_routing
report_worst_slack -max -digits 1
report_tns -max -digits 1
report_worst_slack -min -digits 1
report_tns -min -digits 1

repair_timing -setup
repair_timing -hold -hold_margin $hold_margin

detailed_placement
check_placement
global_connect

# The repair's own updates leave no congestion report, and a second full
# route takes seconds here, so the repaired design is routed again whole.
global_route -verbose -congestion_report_file $report_dir/5_grt_congestion.rpt

# ----------------------------------------------------------------------
# Reports
# ----------------------------------------------------------------------

estimate_parasitics -global_routing

report_clock_latency -digits 1
report_clock_skew -setup -digits 1
report_clock_skew -hold -digits 1
report_worst_slack -max -digits 1
report_tns -max -digits 1
report_worst_slack -min -digits 1
report_tns -min -digits 1
report_design_area

report_checks -path_delay max -group_path_count 5 -fields {slew capacitance fanout} -digits 1 \
  > $report_dir/5_grt_setup.txt
report_checks -path_delay min -group_path_count 5 -digits 1 > $report_dir/5_grt_hold.txt
report_failing_paths -format tsv -max_count 200 -file $report_dir/5_grt_failing.tsv

# ----------------------------------------------------------------------
# Save
# ----------------------------------------------------------------------

write_db $build_dir/5_grt.odb
