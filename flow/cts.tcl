# ----------------------------------------------------------------------
# cts.tcl
# Clock trees, timing repair and legalization
# ----------------------------------------------------------------------

source flow/setup.tcl

read_db $build_dir/3_place.odb
read_sdc $::env(SDC)

set_routing_layers -signal M2-$top_layer -clock $clock_layers
set_global_routing_layer_adjustment M2-$top_layer $layer_adjustment
set_dont_use $dont_use_cells

set report_dir $build_dir/reports
file mkdir $report_dir

# ----------------------------------------------------------------------
# Clock trees
# ----------------------------------------------------------------------

estimate_parasitics -placement

clock_tree_synthesis \
  -root_buf $cts_root_buffer \
  -buf_list $cts_buffers \
  -max_skew $cts_max_skew

report_cts -out_file $report_dir/4_cts_tree.txt
estimate_parasitics -placement

# The port budgets count from the registers' mean clock arrival, which
# exists only now, so the constraints are read again with the tree built.
set ::clock_tree_built 1
read_sdc $::env(SDC)
set_propagated_clock [all_clocks]

if {[info exists cts_matched_clocks]} {
  source flow/cts_match.tcl
}

# ----------------------------------------------------------------------
# Timing repair
# ----------------------------------------------------------------------

report_clock_latency -digits 1
report_worst_slack -max -digits 1
report_tns -max -digits 1
report_worst_slack -min -digits 1
report_tns -min -digits 1

repair_timing -setup
repair_timing -hold -hold_margin $hold_margin

if {[info exists scan_enable_port]} {
  source flow/scan_enable.tcl
  mend_scan_enable $scan_enable_port $scan_enable_slew_ps $scan_enable_ceiling_ps 8
}

# ----------------------------------------------------------------------
# Legalization
# ----------------------------------------------------------------------

detailed_placement
check_placement
estimate_parasitics -placement

# Tree and repair buffers are new instances
global_connect

# ----------------------------------------------------------------------
# Reports
# ----------------------------------------------------------------------

report_clock_latency -digits 1
report_clock_skew -setup -digits 1
report_clock_skew -hold -digits 1
report_worst_slack -max -digits 1
report_tns -max -digits 1
report_worst_slack -min -digits 1
report_tns -min -digits 1
report_design_area

report_checks -path_delay max -group_path_count 5 -fields {slew capacitance fanout} -digits 1 \
  > $report_dir/4_cts_setup.txt
report_checks -path_delay min -group_path_count 5 -digits 1 > $report_dir/4_cts_hold.txt
report_failing_paths -format tsv -max_count 200 -file $report_dir/4_cts_failing.tsv

# ----------------------------------------------------------------------
# Save
# ----------------------------------------------------------------------

write_db  $build_dir/4_cts.odb
write_def $build_dir/4_cts.def
