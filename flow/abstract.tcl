# ----------------------------------------------------------------------
# abstract.tcl
# Partition LEF and Liberty view of one corner
# ----------------------------------------------------------------------

# Run once per corner, each in its own session: with several corners
# loaded, every view takes the slow corner's clock-to-output.
source flow/setup.tcl

read_db $build_dir/6_final.odb

set view_dir $build_dir/abstract
file mkdir $view_dir

# The views are timed without set_driving_cell, which the model would
# otherwise count into every arc from a clock port
set source [open $::env(SDC)]
set text [string map [list "\\\n" " "] [read $source]]
close $source
set views_sdc [open $view_dir/views.sdc w]
foreach line [split $text \n] {
  if {![regexp {^\s*set_driving_cell\M} $line]} {
    puts $views_sdc $line
  }
}
close $views_sdc
set ::clock_tree_built 1
read_sdc $view_dir/views.sdc
set_propagated_clock [all_clocks]
read_spef $build_dir/6_final.spef

write_timing_model \
  -library_name ${level}_[string tolower $corner] \
  -cell_name    $level \
  $view_dir/${level}_[string tolower $corner].lib

# One LEF serves every corner
if {$corner eq "SS"} {
  write_abstract_lef -bloat_occupied_layers $view_dir/$level.lef
}

# Nominal clock arrival from each clock pin to the registers behind it, at
# SS without derates. The top's tree adds its own arrival at the pins and
# builds the block's insertion from both. The pins are driven as in the
# constraints, since an ideal edge at the pin made the arrivals 10 ps early.
if {$corner eq "SS"} {
  read_sdc $::env(SDC)
  set_propagated_clock [all_clocks]
  unset_timing_derate
  set latency [open $view_dir/clock_latency.tcl w]
  foreach clock {gclk mc_clk} {
    set pin_arrival [get_property [get_ports $clock] arrival_max_rise]
    set times {}
    foreach pin [all_registers -clock [get_clocks $clock] -edge_triggered -clock_pins] {
      if {![get_property [get_lib_cells -of_objects [get_cells -of_objects $pin]] is_clock_gate]} {
        lappend times [expr {[get_property $pin arrival_max_rise] - $pin_arrival}]
      }
    }
    if {[llength $times] == 0} {
      error "no register of clock $clock"
    }
    puts $latency [format "set partition_latency_ps(%s) {%.1f %.1f}" $clock \
      [tcl::mathfunc::min {*}$times] [tcl::mathfunc::max {*}$times]]
  }
  close $latency
}
