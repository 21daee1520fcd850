# ----------------------------------------------------------------------
# flat_timing.tcl
# Flat timing of the top with its eight partitions
# ----------------------------------------------------------------------

# Settings by environment: MODE, CORNER (SS or FF), SDC, TOP_NETLIST,
# PARTITION_NETLIST, TOP_SPEF, PARTITION_SPEF, CLOCK_TREE (built or none),
# OUT (folder), THREADS. Routed netlists (6_final.v) are timed only with
# both SPEF files, and a placed pair may go without.

proc fail {message} {
  puts "FAIL $message"
  exit 1
}

proc setting {name {default ""}} {
  if {[info exists ::env($name)] && $::env($name) ne ""} {
    return $::env($name)
  }
  if {$default eq ""} {
    fail "$name is not set"
  }
  return $default
}

# ----------------------------------------------------------------------
# Inputs
# ----------------------------------------------------------------------

set mode      [setting MODE]
set corner    [setting CORNER]
set sdc       [setting SDC]
set top_v     [setting TOP_NETLIST]
set part_v    [setting PARTITION_NETLIST]
set out_dir   [setting OUT]
set lib_dir   [setting FLOW_HOME]/platforms/asap7/lib/NLDM
set partition chan_sched
set copies    {0 1 2 3 4 5 6 7}

if {$corner ni {SS FF}} {
  fail "corner $corner is neither SS nor FF"
}
foreach path [list $sdc $top_v $part_v] {
  if {![file readable $path]} {
    fail "missing file $path"
  }
}

set routed [expr {[file tail $top_v] eq "6_final.v" || [file tail $part_v] eq "6_final.v"}]
set spefs {}
foreach name {TOP_SPEF PARTITION_SPEF} {
  set path [setting $name none]
  if {$path eq "none"} {
    if {$routed} {
      fail "$name is required with routed netlists"
    }
  } elseif {![file readable $path]} {
    fail "missing file $path"
  }
  lappend spefs $path
}
lassign $spefs top_spef part_spef
if {($top_spef eq "none") != ($part_spef eq "none")} {
  fail "SPEF given for one level only"
}

set clock_tree [setting CLOCK_TREE [expr {$routed ? "built" : "none"}]]
if {$clock_tree ni {built none}} {
  fail "CLOCK_TREE $clock_tree is neither built nor none"
}

set_thread_count [setting THREADS 4]
file mkdir $out_dir

# ----------------------------------------------------------------------
# Libraries
# ----------------------------------------------------------------------

# Standard cells first, so that their picoseconds set the units
foreach flavor {RVT LVT SLVT} {
  read_liberty $lib_dir/asap7sc7p5t_SEQ_${flavor}_${corner}_nldm_220123.lib
  read_liberty $lib_dir/asap7sc7p5t_INVBUF_${flavor}_${corner}_nldm_220122.lib.gz
  foreach family {AO OA SIMPLE} {
    read_liberty $lib_dir/asap7sc7p5t_${family}_${flavor}_${corner}_nldm_211120.lib.gz
  }
}

# Typical views only, which the constraints derate by 10%
foreach macro {fakeregfile_64x64 fakeram7_128x64} {
  read_liberty $lib_dir/$macro.lib
}

# ----------------------------------------------------------------------
# Netlists
# ----------------------------------------------------------------------

# No Liberty view of the partition is read, so every copy links to the
# partition's own netlist
read_verilog $top_v
read_verilog $part_v
link_design -hier mcs_top

foreach copy $copies {
  set instance [get_cells -quiet u_chan_$copy]
  if {[llength $instance] != 1} {
    fail "no instance u_chan_$copy"
  }
  if {[get_property $instance ref_name] ne $partition || ![get_property $instance is_hierarchical]} {
    fail "u_chan_$copy is not linked to the netlist of $partition"
  }
}

# Tap, fill and decap cells link as empty boxes, and every other cell
# must have a timing view
set views {}
set leaf_cells 0
foreach cell [get_cells -hierarchical *] {
  set master [get_property $cell ref_name]
  if {$master eq $partition} {
    continue
  }
  if {![dict exists $views $master]} {
    dict set views $master [llength [get_lib_cells -quiet */$master]]
  }
  if {[dict get $views $master]} {
    incr leaf_cells
  } elseif {[llength [get_pins -quiet -of_objects $cell]]} {
    fail "[get_full_name $cell] ($master) is connected but has no timing view"
  }
}

# ----------------------------------------------------------------------
# Parasitics
# ----------------------------------------------------------------------

# Nets without wire, such as unloaded outputs, stay unannotated
set unannotated none
if {$top_spef ne "none"} {
  read_spef $top_spef
  foreach copy $copies {
    read_spef -path u_chan_$copy $part_spef
  }
  with_output_to_variable annotation { report_parasitic_annotation }
  if {![regexp {Found (\d+) unannotated drivers} $annotation -> unannotated]} {
    fail "unreadable parasitic annotation report"
  }
}

# ----------------------------------------------------------------------
# Constraints and clocks
# ----------------------------------------------------------------------

# With the tree built the port budgets count from the registers' mean
# clock arrival
if {$clock_tree eq "built"} {
  set ::clock_tree_built 1
}
read_sdc $sdc
if {$clock_tree eq "built"} {
  set_propagated_clock [all_clocks]
}

# ----------------------------------------------------------------------
# Whole design
# ----------------------------------------------------------------------

set figures [dict create \
  mode                $mode \
  corner              $corner \
  parasitics          [expr {$top_spef eq "none" ? "none" : "spef"}] \
  unannotated_drivers $unannotated \
  clocks              [expr {$clock_tree eq "built" ? "propagated" : "ideal"}] \
  cells               $leaf_cells]

foreach {check side} {setup max hold min} {
  set worst [worst_slack -$side]
  if {abs($worst) > 1e20} {
    fail "no constrained $check path"
  }
  dict set figures ${check}_wns_ps [format %.1f $worst]
  dict set figures ${check}_tns_ps [format %.1f [total_negative_slack -$side]]
  report_checks -path_delay $side -group_path_count 3 -fields {slew capacitance fanout} -digits 1 \
    > $out_dir/${check}_worst.rpt
}

# ----------------------------------------------------------------------
# Partitions and their boundary
# ----------------------------------------------------------------------

# Endpoints inside any copy, whatever the start, and paths through the
# partition pins in either direction
set inside {}
foreach pin [all_registers -data_pins] {
  if {[string match {u_chan_[0-7]/*} [get_full_name $pin]]} {
    lappend inside $pin
  }
}
set boundary [get_pins u_chan_*/*]
if {[llength $inside] == 0 || [llength $boundary] == 0} {
  fail "no register or pin found inside the partitions"
}

proc worst_slack_of {side args} {
  set slacks [lmap end [find_timing_paths -path_delay $side -group_path_count 1 {*}$args] {
    get_property $end slack
  }]
  return [expr {[llength $slacks] ? [tcl::mathfunc::min {*}$slacks] : ""}]
}

foreach {check side} {setup max hold min} {
  foreach {group filter} [list inside [list -to $inside] boundary [list -through $boundary]] {
    set worst [worst_slack_of $side {*}$filter]
    if {$worst eq ""} {
      fail "no $check path $group the partitions"
    }
    dict set figures ${check}_${group}_ps [format %.1f $worst]
    report_checks -path_delay $side {*}$filter -group_path_count 1 -format full_clock_expanded \
      -fields {slew capacitance fanout} -digits 1 > $out_dir/${check}_${group}.rpt
  }
}

# ----------------------------------------------------------------------
# Summary
# ----------------------------------------------------------------------

set summary [open $out_dir/summary.txt w]
dict for {key value} $figures {
  puts $summary [format "%-20s %s" $key $value]
  puts [format "%-20s %s" $key $value]
}
close $summary

set failed 0
foreach check {setup hold} {
  set worst [dict get $figures ${check}_wns_ps]
  if {$worst < 0} {
    puts "FAIL $mode $corner $check slack $worst ps, TNS [dict get $figures ${check}_tns_ps] ps"
    set failed 1
  } else {
    puts "PASS $mode $corner $check slack $worst ps"
  }
}
exit $failed
