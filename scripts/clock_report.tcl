# ----------------------------------------------------------------------
# clock_report.tcl
# Clock insertion, skew and gated share of the flat design
# ----------------------------------------------------------------------

# Settings by environment: SDC (functional), TOP_NETLIST, PARTITION_NETLIST,
# TOP_SPEF, PARTITION_SPEF, OUT (folder), THREADS, PENDING (the pending
# list) and tighter limits. Routed netlists (6_final.v) are timed only
# with both SPEF files.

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
# Limits
# ----------------------------------------------------------------------

# The specification's limits. A setting can tighten one, as the tests do,
# and never loosen it.
proc limit {name bound sense} {
  set value [setting $name $bound]
  if {![string is double -strict $value]} {
    fail "$name $value is not a number"
  }
  return [expr {$sense eq "max" ? min($value, $bound) : max($value, $bound)}]
}

# mc_clk insertion lies in a window below 600 ps, the neighbor's figure:
# at least the 560 ps that the segments of the budget add up to before its
# margin, and every flip-flop between 500 and 550 ps without derates.
set mc_insertion_ps      [limit MC_INSERTION_PS      600 max]
set mc_insertion_min_ps  [limit MC_INSERTION_MIN_PS  560 min]
set mc_nominal_min_ps    [limit MC_NOMINAL_MIN_PS    500 min]
set mc_nominal_max_ps    [limit MC_NOMINAL_MAX_PS    550 max]
set mc_skew_ps           [limit MC_SKEW_PS           100 max]
set mc_partition_skew_ps [limit MC_PARTITION_SKEW_PS  80 max]
set noc_insertion_ps     [limit NOC_INSERTION_PS     350 max]
set noc_skew_ps          [limit NOC_SKEW_PS           80 max]
set gated_share_pct      [limit GATED_SHARE_PCT       80 min]

# ----------------------------------------------------------------------
# Inputs
# ----------------------------------------------------------------------

set sdc       [setting SDC]
set top_v     [setting TOP_NETLIST]
set part_v    [setting PARTITION_NETLIST]
set out_dir   [setting OUT]
set pending   [setting PENDING signoff/pending]
set lib_dir   [setting FLOW_HOME]/platforms/asap7/lib/NLDM
set partition chan_sched
set copies    {0 1 2 3 4 5 6 7}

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

set_thread_count [setting THREADS 4]
file mkdir $out_dir

# ----------------------------------------------------------------------
# Libraries, netlists and parasitics
# ----------------------------------------------------------------------

foreach flavor {RVT LVT SLVT} {
  read_liberty $lib_dir/asap7sc7p5t_SEQ_${flavor}_SS_nldm_220123.lib
  read_liberty $lib_dir/asap7sc7p5t_INVBUF_${flavor}_SS_nldm_220122.lib.gz
  foreach family {AO OA SIMPLE} {
    read_liberty $lib_dir/asap7sc7p5t_${family}_${flavor}_SS_nldm_211120.lib.gz
  }
}
foreach macro {fakeregfile_64x64 fakeram7_128x64} {
  read_liberty $lib_dir/$macro.lib
}

read_verilog $top_v
read_verilog $part_v
link_design -hier mcs_top

foreach copy $copies {
  set instance [get_cells -quiet u_chan_$copy]
  if {[llength $instance] != 1 || [get_property $instance ref_name] ne $partition
      || ![get_property $instance is_hierarchical]} {
    fail "u_chan_$copy is not linked to the netlist of $partition"
  }
}

# Tap, fill and decap cells link as empty boxes, and every other cell
# must have a timing view
set views {}
foreach cell [get_cells -hierarchical *] {
  set master [get_property $cell ref_name]
  if {$master eq $partition} {
    continue
  }
  if {![dict exists $views $master]} {
    dict set views $master [llength [get_lib_cells -quiet */$master]]
  }
  if {![dict get $views $master] && [llength [get_pins -quiet -of_objects $cell]]} {
    fail "[get_full_name $cell] ($master) is connected but has no timing view"
  }
}

if {$top_spef ne "none"} {
  read_spef $top_spef
  foreach copy $copies {
    read_spef -path u_chan_$copy $part_spef
  }
}

# The port budgets play no part in the latencies, so the constraints are
# read as before the tree
read_sdc $sdc
set_propagated_clock [all_clocks]

# ----------------------------------------------------------------------
# Regional clock gates
# ----------------------------------------------------------------------

# Walks back from a partition's gclk pin through buffers and inverters to
# the clock gate that drives it
proc region_gate {copy} {
  set pin [get_pins u_chan_$copy/gclk]
  for {set depth 0} {$depth < 32} {incr depth} {
    set driver [get_pins -quiet -of_objects [get_nets -of_objects $pin] -filter "direction == output"]
    if {[llength $driver] != 1} {
      return ""
    }
    set cell [get_lib_cells -quiet -of_objects [get_cells -of_objects $driver]]
    if {[llength $cell] != 1} {
      return ""
    }
    if {[get_property $cell is_clock_gate]} {
      return $driver
    }
    if {![get_property $cell is_buffer] && ![get_property $cell is_inverter]} {
      return ""
    }
    set pin [get_pins -of_objects [get_cells -of_objects $driver] -filter "direction == input"]
  }
  return ""
}

# Figures and faults are recorded here and judged at the end, against
# the pending list, by scripts/clock_verdict.tcl
set records {}

proc judge {figure value limit unit {sense max}} {
  lappend ::records [list figure $figure $value $unit $sense $limit]
}

proc fault {text} {
  lappend ::records [list fault $text]
}

set gate_outputs {}
foreach copy $copies {
  set output [region_gate $copy]
  if {$output eq ""} {
    fault "no clock gate drives u_chan_$copy/gclk"
  } else {
    lappend gate_outputs [get_full_name $output]
  }
}

# The timer's clock propagation does the tracing. A flip-flop sits behind
# a regional gate when one of its clocks starts at that gate's output.
set gated_clocks {}
foreach clock [all_clocks] {
  foreach source [get_property $clock sources] {
    if {[get_full_name $source] in $gate_outputs} {
      lappend gated_clocks [get_name $clock]
    }
  }
}

# ----------------------------------------------------------------------
# Flip-flop clock arrivals
# ----------------------------------------------------------------------

# Late arrivals at the active edge, derates included, counted from the
# clock port's edge through the gates
set falling {}
foreach pin [all_registers -fall_clock [all_clocks] -edge_triggered -clock_pins] {
  dict set falling [get_full_name $pin] 1
}

set flop_masters {}
set arrivals {}
set mc_pins {}
set gated 0
set unclocked 0
foreach pin [all_registers -edge_triggered -clock_pins] {
  set master [get_property [get_cells -of_objects $pin] ref_name]
  if {![dict exists $flop_masters $master]} {
    set cell [get_lib_cells */$master]
    dict set flop_masters $master [expr {[get_property $cell is_sequential]
      && ![get_property $cell is_clock_gate] && ![get_property $cell is_macro]
      && ![get_property $cell is_memory]}]
  }
  if {![dict get $flop_masters $master]} {
    continue
  }

  set name [get_full_name $pin]
  set clocks [lmap clock [get_property $pin clocks] { get_name $clock }]
  if {"noc_clk" in $clocks} {
    set tree noc_clk
  } elseif {[llength [lsearch -all -inline -regexp $clocks {^(mc_clk|gclk_[0-7])$}]]} {
    set tree mc_clk
  } else {
    incr unclocked
    continue
  }
  set edge [expr {[dict exists $falling $name] ? "fall" : "rise"}]
  set arrival [get_property $pin arrival_max_$edge]

  set region top
  regexp {^(u_chan_[0-7])/} $name -> region
  dict lappend arrivals $tree $arrival
  if {$tree eq "mc_clk"} {
    lappend mc_pins [list $pin $edge]
  }
  dict lappend arrivals $tree/$region $arrival

  if {$tree eq "mc_clk"} {
    foreach clock $clocks {
      if {$clock in $gated_clocks} {
        incr gated
        break
      }
    }
  }
}

# Nominal arrivals of the mc_clk flip-flops, the same paths without derates
unset_timing_derate
foreach entry $mc_pins {
  lassign $entry pin edge
  dict lappend arrivals mc_clk_nominal [get_property $pin arrival_max_$edge]
}

# ----------------------------------------------------------------------
# Figures
# ----------------------------------------------------------------------

set table [list [format "%-20s %7s %8s %8s %8s %8s" group flops min_ps mean_ps max_ps skew_ps]]

proc spread {group} {
  global arrivals table
  if {![dict exists $arrivals $group]} {
    fault "no flip-flop found in $group"
    return {}
  }
  set times [dict get $arrivals $group]
  set least [tcl::mathfunc::min {*}$times]
  set most  [tcl::mathfunc::max {*}$times]
  set mean  [expr {[tcl::mathop::+ {*}$times] / [llength $times]}]
  lappend table [format "%-20s %7d %8.1f %8.1f %8.1f %8.1f" \
    $group [llength $times] $least $mean $most [expr {$most - $least}]]
  return [list $most [expr {$most - $least}]]
}

set regions [concat [lmap copy $copies { string cat u_chan_ $copy }] top]

set figure [spread mc_clk]
if {$figure ne {}} {
  judge "mc_clk insertion" [lindex $figure 0] $mc_insertion_ps ps
  judge "mc_clk insertion" [lindex $figure 0] $mc_insertion_min_ps ps min
  judge "mc_clk skew block" [lindex $figure 1] $mc_skew_ps ps
}
set figure [spread mc_clk_nominal]
if {$figure ne {}} {
  judge "mc_clk nominal earliest" [expr {[lindex $figure 0] - [lindex $figure 1]}] $mc_nominal_min_ps ps min
  judge "mc_clk nominal latest" [lindex $figure 0] $mc_nominal_max_ps ps
}
foreach region $regions {
  set figure [spread mc_clk/$region]
  if {$figure ne {}} {
    set limit [expr {$region eq "top" ? $mc_skew_ps : $mc_partition_skew_ps}]
    judge "mc_clk skew $region" [lindex $figure 1] $limit ps
  }
}

set figure [spread noc_clk]
if {$figure ne {}} {
  judge "noc_clk insertion" [lindex $figure 0] $noc_insertion_ps ps
  judge "noc_clk skew block" [lindex $figure 1] $noc_skew_ps ps
}

set mc_flops [expr {[dict exists $arrivals mc_clk] ? [llength [dict get $arrivals mc_clk]] : 0}]
if {$mc_flops > 0} {
  judge "gated share" [expr {100.0 * $gated / $mc_flops}] $gated_share_pct % min
}
if {$unclocked > 0} {
  fault "$unclocked flip-flops have neither mc_clk nor noc_clk"
}

# ----------------------------------------------------------------------
# Report
# ----------------------------------------------------------------------

set figures [open $out_dir/clock_figures.txt w]
foreach record $records {
  puts $figures $record
}
close $figures

source scripts/clock_verdict.tcl
lassign [clock_verdict $records $pending] status results

set lines [concat $table [list "" "gated flip-flops     $gated of $mc_flops" \
  "unclocked flip-flops $unclocked" ""] $results]
set report [open $out_dir/clock_report.txt w]
foreach line $lines {
  puts $line
  puts $report $line
}
close $report

exit $status
