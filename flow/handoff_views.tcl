# ----------------------------------------------------------------------
# handoff_views.tcl
# Hand-off netlists, top LEF and top Liberty
# ----------------------------------------------------------------------

# VIEW=netlist writes both netlists of a level. VIEW=timing writes the
# Liberty view of one corner, and at SS also the LEF, so each corner gets a
# session of its own, as for the partition's views.
source flow/setup.tcl

# Release 1.1's top lies in a folder of its own
set layout_dir [expr {[info exists ::env(LAYOUT_DIR)] ? $::env(LAYOUT_DIR) : $build_dir}]
read_db $layout_dir/6_final.odb

set out_dir $::env(HANDOFF_DIR)
file mkdir $out_dir

# ----------------------------------------------------------------------
# Netlists
# ----------------------------------------------------------------------

# Fill, decap and tap cells have no timing view and leave the timing
# netlist. The supply netlist keeps them, because the decaps hold devices
# that LVS finds in the layout.
if {$::env(VIEW) eq "netlist"} {
  set physical_only {}
  foreach library [[ord::get_db] getLibs] {
    foreach master [$library getMasters] {
      set signals 0
      foreach terminal [$master getMTerms] {
        if {[$terminal getSigType] ni {POWER GROUND}} {
          incr signals
        }
      }
      if {$signals == 0} {
        lappend physical_only [$master getName]
      }
    }
  }
  write_verilog -remove_cells $physical_only $out_dir/$level.v
  write_verilog -include_pwr_gnd $out_dir/$level.pg.v
  exit
}

# ----------------------------------------------------------------------
# Timing constraints without a driving cell
# ----------------------------------------------------------------------

set corner_name [string tolower $corner]
set source [open $::env(SDC)]
set text [string map [list "\\\n" " "] [read $source]]
close $source
file mkdir $::env(HANDOFF_LOGS)
set views_sdc_name $::env(HANDOFF_LOGS)/handoff_$corner_name.sdc
set views_sdc [open $views_sdc_name w]
foreach line [split $text \n] {
  if {![regexp {^\s*set_driving_cell\M} $line]} {
    puts $views_sdc $line
  }
}
close $views_sdc

set ::clock_tree_built 1
read_sdc $views_sdc_name
set_propagated_clock [all_clocks]
read_spef $layout_dir/6_final.spef

# ----------------------------------------------------------------------
# Liberty view
# ----------------------------------------------------------------------

set lib_name $out_dir/${level}_$corner_name.lib
write_timing_model -library_name ${level}_$corner_name -cell_name $level $lib_name

# The SRAMs have a typical view only, used at every corner with a 10%
# derate, so the top's arcs through them are marked as estimates in the file
if {[llength $macro_masters] > 0} {
  set view [open $lib_name]
  set body [read $view]
  close $view
  set view [open $lib_name w]
  puts $view "/* Estimate: arcs through [join $macro_masters {, }] rest on their typical-only timing views. */"
  puts -nonewline $view $body
  close $view
}

# ----------------------------------------------------------------------
# LEF abstract
# ----------------------------------------------------------------------

if {$corner eq "SS"} {
  write_abstract_lef -bloat_occupied_layers $out_dir/$level.lef
}
