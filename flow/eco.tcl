# ----------------------------------------------------------------------
# eco.tcl
# Timing repair on the routed, extracted layout
# ----------------------------------------------------------------------

source flow/setup.tcl

read_db $build_dir/6_route.odb
set_extraction_rules_file $platform/rcx_patterns.rules

set ::clock_tree_built 1
read_sdc $::env(SDC)
set_propagated_clock [all_clocks]
set_dont_use $dont_use_cells

set_routing_layers -signal M2-$top_layer -clock $clock_layers
set_global_routing_layer_adjustment M2-$top_layer $route_adjustment

set report_dir $build_dir/reports
file mkdir $report_dir
set block [ord::get_db_block]

# Slack of each loaded corner, in the order setup WNS, setup TNS, hold WNS, hold TNS
proc corner_slacks {} {
  upvar corners corners
  set slacks {}
  foreach corner [string tolower $corners] {
    dict set slacks $corner [list \
      [worst_slack -max -corner $corner] [total_negative_slack -max -corner $corner] \
      [worst_slack -min -corner $corner] [total_negative_slack -min -corner $corner]]
  }
  return $slacks
}

proc instance_masters {block} {
  set masters {}
  foreach inst [$block getInsts] {
    dict set masters [$inst getName] [[$inst getMaster] getName]
  }
  return $masters
}

proc net_wires {block} {
  set wires {}
  foreach net [$block getNets] {
    set wire [$net getWire]
    if {$wire ne "NULL"} {
      dict set wires [$net getName] [list [$wire getLength] [$wire length]]
    }
  }
  return $wires
}

# ----------------------------------------------------------------------
# Extracted timing before the repair
# ----------------------------------------------------------------------

# Fill from an earlier round goes first, so that new cells find room
remove_fillers

extract_parasitics -ext_model_file $platform/rcx_patterns.rules -for_timing
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1
report_check_types -max_slew -max_capacitance -violators

set slacks_before  [corner_slacks]
set masters_before [instance_masters $block]
set wires_before   [net_wires $block]
set slew_before    [sta::max_slew_violation_count]
set cap_before     [sta::max_capacitance_violation_count]

# ----------------------------------------------------------------------
# Repair
# ----------------------------------------------------------------------

# Setup, hold, slew and load on extracted wires. Each round reroutes the
# touched nets globally and in detail and extracts them again, and a round
# that loses slack is taken back.
repair_routed_timing \
  -hold_margin  $eco_hold_margin \
  -extract_args [list -ext_model_file $platform/rcx_patterns.rules]

# ----------------------------------------------------------------------
# Fill and routing check
# ----------------------------------------------------------------------

set masters_after [instance_masters $block]
set wires_after   [net_wires $block]

filler_placement $fill_cells
global_connect
check_placement

set wiring_faults [check_wiring]
set route_markers [finish_route]
detailed_route -check_only -output_drc $report_dir/6_eco_drc.rpt
puts "wiring faults $wiring_faults, router markers $route_markers"

# A dirty route stops the stage before any final view is written. The
# database is kept under a name of its own, since make takes 6_eco.odb
# for a finished stage.
if {$wiring_faults != 0 || $route_markers != 0 || [file size $report_dir/6_eco_drc.rpt] != 0} {
  write_db $build_dir/6_eco_failed.odb
  error "routing is not clean after the repair: $wiring_faults wiring faults,\
         $route_markers markers, see $report_dir/6_eco_drc.rpt"
}

# ----------------------------------------------------------------------
# Final timing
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

set slacks_after [corner_slacks]
set slew_after   [sta::max_slew_violation_count]
set cap_after    [sta::max_capacitance_violation_count]

# ----------------------------------------------------------------------
# Change report
# ----------------------------------------------------------------------

set added   {}
set resized {}
set removed {}
dict for {name master} $masters_after {
  if {![dict exists $masters_before $name]} {
    dict incr added $master
  } elseif {[dict get $masters_before $name] ne $master} {
    dict incr resized "[dict get $masters_before $name] -> $master"
  }
}
dict for {name master} $masters_before {
  if {![dict exists $masters_after $name]} {
    dict incr removed $master
  }
}

set rerouted 0
dict for {name wire} $wires_after {
  if {![dict exists $wires_before $name] || [dict get $wires_before $name] ne $wire} {
    incr rerouted
  }
}

proc count_table {channel title counts} {
  set total 0
  foreach count [dict values $counts] { incr total $count }
  puts $channel "\n$title: $total"
  foreach {kind count} [lsort -stride 2 -index 1 -integer -decreasing $counts] {
    puts $channel [format "  %-56s %6d" $kind $count]
  }
}

set report [open $report_dir/6_eco.rpt w]
puts $report "Routed ECO of $level, hold margin $eco_hold_margin ps"
puts $report [format "\n%-7s %-6s %12s %12s %12s %12s" corner when "setup WNS" "setup TNS" "hold WNS" "hold TNS"]
foreach corner [dict keys $slacks_before] {
  foreach when {before after} {
    set slacks [dict get [set slacks_$when] $corner]
    puts $report [format "%-7s %-6s %12.1f %12.1f %12.1f %12.1f" $corner $when {*}$slacks]
  }
}
puts $report [format "\n%-24s %8s %8s" limit before after]
puts $report [format "%-24s %8d %8d" "slew violations" $slew_before $slew_after]
puts $report [format "%-24s %8d %8d" "capacitance violations" $cap_before $cap_after]
count_table $report "Cells added" $added
count_table $report "Cells resized" $resized
count_table $report "Cells removed" $removed
puts $report "\nNets whose wiring changed: $rerouted of [dict size $wires_after]"
puts $report "Router markers after fill: $route_markers, wiring faults: $wiring_faults"
close $report

# ----------------------------------------------------------------------
# Final views
# ----------------------------------------------------------------------

write_db      $build_dir/6_final.odb
write_def     $build_dir/6_final.def
write_verilog $build_dir/6_final.v

# Checkpoint last, so that it stands for a finished stage
write_db      $build_dir/6_eco.odb
