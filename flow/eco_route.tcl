# ----------------------------------------------------------------------
# eco_route.tcl
# Incremental route of the nets that the patch touched
# ----------------------------------------------------------------------

source flow/setup.tcl

set eco_dir    $::env(ECO_DIR)
set report_dir $eco_dir/reports
read_db $eco_dir/7_place.odb
set block [ord::get_db_block]

set ::clock_tree_built 1
read_sdc $::env(SDC)
set_propagated_clock [all_clocks]

set_routing_layers -signal M2-$top_layer -clock $clock_layers
set_global_routing_layer_adjustment M2-$top_layer $route_adjustment

# ----------------------------------------------------------------------
# Global route of the touched nets
# ----------------------------------------------------------------------

set touched {}
set names [open $eco_dir/touched_nets.txt]
while {[gets $names name] >= 0} {
  set net [$block findNet $name]
  if {$net eq "NULL"} {
    error "touched net $name is not in the database"
  }
  lappend touched $net
}
close $names

# Each touched net loses its wires and has its pins joined again inside the
# session, so that the session's end routes it and no other net.
global_route -start_incremental
foreach net $touched {
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
  foreach iterm [$net getITerms] {
    $iterm disconnect
    $iterm connect $net
  }
}
global_route -end_incremental -congestion_report_file $report_dir/7_route_congestion.rpt
puts "nets routed again: [llength $touched]"

# ----------------------------------------------------------------------
# Detailed route
# ----------------------------------------------------------------------

detailed_route \
  -bottom_routing_layer M2 \
  -top_routing_layer    $top_layer \
  -output_drc           $report_dir/7_route_drc.rpt \
  -verbose              1

foreach net $touched {
  if {[$net getWire] eq "NULL"} {
    error "touched net [$net getName] has no wires after the detailed route"
  }
}

write_db $eco_dir/7_route.odb
