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
