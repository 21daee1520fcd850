# ----------------------------------------------------------------------
# report_place.tcl
# Placed timing, area and congestion at the slow corner
# ----------------------------------------------------------------------

set report_dir $build_dir/reports
file mkdir $report_dir

# Worst slack and total negative slack of one path group
proc group_slack {group} {
  set worst ""
  set total 0.0
  foreach path [find_timing_paths -path_group $group -path_delay max -group_path_count 100000 -endpoint_path_count 1 -slack_max 0] {
    set slack [get_property $path slack]
    set total [expr {$total + $slack}]
    if {$worst eq "" || $slack < $worst} {
      set worst $slack
    }
  }
  if {$worst eq ""} {
    set paths [find_timing_paths -path_group $group -path_delay max]
    set worst [expr {[llength $paths] ? [get_property [lindex $paths 0] slack] : "none"}]
  }
  return [list $worst $total]
}

# ----------------------------------------------------------------------
# Timing by clock
# ----------------------------------------------------------------------

set lines [list [format "%-12s %10s %12s" clock wns_ps tns_ps]]
foreach clock [get_clocks *] {
  set name [get_name $clock]
  lassign [group_slack $name] worst total
  if {[string is double -strict $worst]} {
    set worst [format %.1f $worst]
  }
  lappend lines [format "%-12s %10s %12.1f" $name $worst $total]
}

# ----------------------------------------------------------------------
# Area
# ----------------------------------------------------------------------

set cell_area 0.0
set tap_area 0.0
set block [ord::get_db_block]
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {[$master getWidth] * [$master getHeight] / double($dbu * $dbu)}]
  if {[$master isBlock]} {
    continue
  } elseif {[string match TAPCELL* [$master getName]]} {
    set tap_area [expr {$tap_area + $area}]
  } else {
    set cell_area [expr {$cell_area + $area}]
  }
}
# Rows stop at macros and halos, so their area is the room for cells
set row_area 0.0
foreach row [$block getRows] {
  set box [$row getBBox]
  set row_area [expr {$row_area + [$box dx] * [$box dy] / double($dbu * $dbu)}]
}
lappend lines [format "%-12s %10.1f um2" cells $cell_area]
lappend lines [format "%-12s %10.1f um2" taps $tap_area]
lappend lines [format "%-12s %10.1f um2" rows $row_area]
lappend lines [format "%-12s %10.1f %%" utilization [expr {100.0 * $cell_area / $row_area}]]

set summary [open $report_dir/3_place_summary.txt w]
foreach line $lines {
  puts $line
  puts $summary $line
}
close $summary

# ----------------------------------------------------------------------
# Paths and congestion
# ----------------------------------------------------------------------

report_checks -path_delay max -group_path_count 5 -fields {slew capacitance fanout} -digits 1 \
  > $report_dir/3_place_setup.txt
report_checks -path_delay min -group_path_count 3 -digits 1 > $report_dir/3_place_hold.txt
report_failing_paths -format tsv -max_count 200 -file $report_dir/3_place_failing.tsv
check_routability -report_file $report_dir/3_place_congestion.rpt
