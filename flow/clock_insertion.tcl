# ----------------------------------------------------------------------
# clock_insertion.tcl
# mc_clk arrivals moved into the insertion window
# ----------------------------------------------------------------------

# Every mc_clk flip-flop, the partitions' included, must arrive within the
# nominal window (SS, no derates). The partitions' registers are seen
# through the arrival at their clock pins and their own latency behind each
# pin, which the partition's abstract stage writes. Placement's and global
# routing's estimates put the top's clock 20 to 35 ps later than the
# extracted routes, so the arrivals are read on the routed design and the
# new buffers are routed incrementally.
source $::env(BUILD_DIR)/$partition_master/abstract/clock_latency.tcl

proc register_pin {pin} {
  set master [get_lib_cells -quiet -of_objects [get_cells -of_objects $pin]]
  if {[llength $master] != 1} {
    return 0
  }
  return [expr {[get_property $master is_sequential] && ![get_property $master is_clock_gate]
    && ![get_property $master is_macro] && ![get_property $master is_memory]}]
}

# Arrivals of the top's own flip-flops, and the earliest and latest arrival
# of all, the partitions' inner registers included
proc window_arrivals {clock_pattern} {
  global partition_latency_ps partition_master
  set own {}
  foreach pin [all_registers -rise_clock [get_clocks $clock_pattern] -edge_triggered -clock_pins] {
    if {[register_pin $pin]} {
      lappend own [list $pin [get_property $pin arrival_max_rise]]
    }
  }
  set inner {}
  foreach cell [get_cells -filter "ref_name == $partition_master" *] {
    foreach clock_pin [array names partition_latency_ps] {
      set arrival [get_property [get_pins [get_full_name $cell]/$clock_pin] arrival_max_rise]
      lassign $partition_latency_ps($clock_pin) least most
      lappend inner [expr {$arrival + $least}] [expr {$arrival + $most}]
    }
  }
  if {[llength $own] == 0 || [llength $inner] == 0} {
    error "no register of $clock_pattern found"
  }
  set own_times [lmap entry $own { lindex $entry 1 }]
  return [list $own [tcl::mathfunc::min {*}$own_times {*}$inner] \
    [tcl::mathfunc::max {*}$own_times {*}$inner] [tcl::mathfunc::min {*}$inner]]
}

set block [ord::get_db_block]
set old_instances {}
foreach inst [$block getInsts] {
  dict set old_instances [$inst getName] [$inst getPlacementStatus]
}

extract_parasitics -ext_model_file $platform/rcx_patterns.rules -for_timing
unset_timing_derate
global_route -start_incremental

# ----------------------------------------------------------------------
# Early top registers
# ----------------------------------------------------------------------

# Some leaves of the top's tree end earlier than any partition register.
# Their drivers take the slower threshold voltage of the same cell, which
# has the same footprint and pins, so nothing moves or needs a new route.
set changed_nets {}
lassign [window_arrivals $insertion_clocks] own earliest latest inner_earliest
set floor [expr {$inner_earliest - $insertion_lift_tolerance_ps}]
set early_drivers {}
foreach entry $own {
  lassign $entry pin arrival
  if {$arrival < $floor} {
    set driver [get_pins -of_objects [get_nets -of_objects $pin] -filter "direction == output"]
    dict set early_drivers [get_full_name [get_cells -of_objects $driver]] 1
  }
}
set lifted 0
foreach name [dict keys $early_drivers] {
  set master [get_property [get_cells $name] ref_name]
  if {[regsub {_ASAP7_75t_(L|SL)$} $master _ASAP7_75t_R slower] && [llength [get_lib_cells -quiet */$slower]]} {
    replace_cell $name $slower
    incr lifted
  }
}
puts [format "clock_insertion: %d of %d leaf drivers of registers before %.1f ps made slower" \
  $lifted [dict size $early_drivers] $floor]

# ----------------------------------------------------------------------
# Root delay
# ----------------------------------------------------------------------

# A chain after the clock port moves every arrival together until the
# middle of the spread reaches the middle of the window. The chain stands
# at the port, where its short nets need no parasitics to be timed.
lassign $insertion_window_ps window_low window_high
set target [expr {($window_low + $window_high) / 2.0}]
set port_box [[$block findBTerm $insertion_port] getBBox]
set core_box [$block getCoreArea]
set chain_location [list [ord::dbu_to_microns [$port_box xCenter]] \
  [ord::dbu_to_microns [expr {[$core_box yMin] + 2 * [$block getDbUnitsPerMicron]}]]]
set port_net [get_full_name [get_nets -of_objects [get_ports $insertion_port]]]
lappend changed_nets $port_net
set chain 0
set last_middle ""
set step ""
while {$chain < $insertion_chain_limit} {
  lassign [window_arrivals $insertion_clocks] own earliest latest inner_earliest
  set middle [expr {($earliest + $latest) / 2.0}]
  puts [format "clock_insertion: %d buffers, arrivals %.1f to %.1f ps" $chain $earliest $latest]
  if {$last_middle ne ""} {
    set step [expr {$middle - $last_middle}]
  }
  if {$step ne "" && $middle + $step / 2.0 >= $target} {
    break
  }
  set last_middle $middle
  set last_buffer [insert_buffer -net [get_nets $port_net] -buffer_cell $insertion_buffer \
    -location $chain_location -buffer_name ${insertion_port}_delay -net_name ${insertion_port}_delay]
  incr chain
}

# The first buffer of the chain, which drives the rest, takes the size
# that brings the middle of the spread nearest the target
if {$chain > 0} {
  set best_master $insertion_buffer
  set best_error [expr {abs($middle - $target)}]
  foreach master $insertion_trim_buffers {
    replace_cell $last_buffer $master
    lassign [window_arrivals $insertion_clocks] own earliest latest inner_earliest
    set error [expr {abs(($earliest + $latest) / 2.0 - $target)}]
    if {$error < $best_error} {
      set best_master $master
      set best_error $error
    }
  }
  replace_cell $last_buffer $best_master
  lassign [window_arrivals $insertion_clocks] own earliest latest inner_earliest
  puts [format "clock_insertion: %d buffers, the first %s, arrivals %.1f to %.1f ps" \
    $chain $best_master $earliest $latest]
}

# ----------------------------------------------------------------------
# Legalization and routing of the new buffers
# ----------------------------------------------------------------------

# Only the new buffers move
foreach inst [$block getInsts] {
  if {[dict exists $old_instances [$inst getName]] && [$inst getPlacementStatus] eq "PLACED"} {
    $inst setPlacementStatus LOCKED
  }
}
detailed_placement
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[dict exists $old_instances $name] && [dict get $old_instances $name] eq "PLACED"} {
    $inst setPlacementStatus PLACED
  }
}
check_placement
global_connect

foreach name $changed_nets {
  set net [$block findNet $name]
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
}
global_route -end_incremental
detailed_route \
  -bottom_routing_layer M2 \
  -top_routing_layer    $top_layer \
  -output_drc           $report_dir/6_route_drc_insertion.rpt \
  -verbose              1

# The derates and the port budgets, which count from the mean arrival,
# come back with the constraints
read_sdc $::env(SDC)
set_propagated_clock [all_clocks]
