# ----------------------------------------------------------------------
# place.tcl
# Global placement, scan stitching, repair and legalization
# ----------------------------------------------------------------------

source flow/setup.tcl

read_db $build_dir/2_floorplan.odb
read_sdc $::env(SDC)

set_routing_layers -signal M2-$top_layer -clock $clock_layers
set_global_routing_layer_adjustment M2-$top_layer $layer_adjustment
set_dont_use $dont_use_cells

# ----------------------------------------------------------------------
# First placement and scan chains
# ----------------------------------------------------------------------

global_placement -density $place_density
source flow/scan_stitch.tcl

# Every port that switches gets its own buffer, at the edge, for the
# partition's timing views and the port drive the constraints assume
buffer_ports

# ----------------------------------------------------------------------
# Window port branches
# ----------------------------------------------------------------------

# Each window input's buffer feeds the window's entry registers and the
# pick comparators. The comparators move to a buffer of their own, so that
# hold padding for the registers lands on their branch and the comparators
# keep the port's arrival.
if {[info exists branch_ports]} {
  set branches 0
  foreach port [get_ports $branch_ports] {
    if {[get_property $port direction] ne "input"} {
      continue
    }
    set port_net [get_nets -of_objects $port]
    set port_buffer [get_cells -of_objects [get_pins -of_objects $port_net -filter "direction == input"]]
    if {[llength $port_buffer] != 1} {
      error "port [get_full_name $port] has [llength $port_buffer] loads after buffer_ports"
    }
    set stem [get_nets -of_objects [get_pins -of_objects $port_buffer -filter "direction == output"]]

    # Hold repair would otherwise pad the wire from the pin to the port
    # buffer, ahead of both branches
    set_dont_touch $port_net
    set registers {}
    set pick {}
    foreach pin [get_pins -of_objects $stem -filter "direction == input"] {
      set cell [get_cells -of_objects $pin]
      if {[string match SDFH* [get_property $cell ref_name]] && [get_property $pin lib_pin_name] eq "D"} {
        lappend registers $pin
      } else {
        lappend pick $pin
      }
    }
    if {$registers eq "" || $pick eq ""} {
      continue
    }
    set label [string map {[ _ ] {}} [get_full_name $port]]
    set buffer [insert_buffer -buffer_cell $branch_buffer -load_pins $pick \
                  -buffer_name ${label}_pick -net_name ${label}_pick]

    # Setup repair would take the buffer out again and rebuild one tree
    set_dont_touch $buffer
    incr branches
  }
  puts "place: $branches window ports split into entry and pick branches"
}

# ----------------------------------------------------------------------
# Timing-driven placement
# ----------------------------------------------------------------------

global_placement -incremental -timing_driven -routability_driven -density $place_density \
  -routability_target_rc_metric $routability_target
estimate_parasitics -placement

# scan_en is held at 0 by case analysis in the functional constraints, which
# would leave its thousands of loads unbuffered
repair_design -case_ports

# ----------------------------------------------------------------------
# Legalization
# ----------------------------------------------------------------------

detailed_placement
improve_placement
check_placement
estimate_parasitics -placement

# The chain's buffer and the repair buffers are new instances
global_connect

# ----------------------------------------------------------------------
# Reports
# ----------------------------------------------------------------------

source flow/report_place.tcl

# ----------------------------------------------------------------------
# Save
# ----------------------------------------------------------------------

write_db  $build_dir/3_place.odb
write_def $build_dir/3_place.def
