# ----------------------------------------------------------------------
# eco_final.tcl
# Extraction, timing and final views of the patched layout
# ----------------------------------------------------------------------

source flow/setup.tcl

set eco_dir    $::env(ECO_DIR)
set report_dir $eco_dir/reports
read_db $eco_dir/7_route.odb
set block [ord::get_db_block]
set_extraction_rules_file $platform/rcx_patterns.rules

set ::clock_tree_built 1
read_sdc $::env(SDC)
set_propagated_clock [all_clocks]

# A route step that left markers stops the stage before any final view
if {[file exists $report_dir/7_route_drc.rpt] && [file size $report_dir/7_route_drc.rpt] != 0} {
  error "the detailed route left markers, see $report_dir/7_route_drc.rpt"
}

# ----------------------------------------------------------------------
# Final views
# ----------------------------------------------------------------------

# The database and DEF are written before extraction, which drops the
# router's patches
write_db      $eco_dir/6_final.odb
write_def     $eco_dir/6_final.def
write_verilog $eco_dir/6_final.v

extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $eco_dir/6_final.spef
read_spef $eco_dir/6_final.spef

# ----------------------------------------------------------------------
# Timing
# ----------------------------------------------------------------------

set slacks {}
foreach corner [string tolower $corners] {
  set line [format "patched %s: setup WNS %.1f TNS %.1f, hold WNS %.1f TNS %.1f" $corner \
    [worst_slack -max -corner $corner] [total_negative_slack -max -corner $corner] \
    [worst_slack -min -corner $corner] [total_negative_slack -min -corner $corner]]
  puts $line
  lappend slacks $line
}

# Worst setup and hold through each input of the new cells
set eco_pins [get_pins -of_objects [get_cells eco_*] -filter "direction == input"]
report_checks -path_delay max -through $eco_pins -digits 1 > $report_dir/7_eco_setup.txt
report_checks -path_delay min -through $eco_pins -digits 1 > $report_dir/7_eco_hold.txt
set pin_report [open $report_dir/7_eco_pins.txt w]
foreach pin $eco_pins {
  foreach corner [string tolower $corners] {
    foreach delay {max min} {
      set path [find_timing_paths -through $pin -path_delay $delay -corner $corner]
      set slack [expr {[llength $path] ? [format %.1f [get_property [lindex $path 0] slack]] : "unconstrained"}]
      puts $pin_report [format "%-12s %-4s %-5s %s" [get_full_name $pin] $corner \
        [expr {$delay eq "max" ? "setup" : "hold"}] $slack]
    }
  }
}
close $pin_report
report_checks -path_delay max -group_path_count 5 -digits 1 > $report_dir/7_final_setup.txt
report_checks -path_delay min -group_path_count 5 -digits 1 > $report_dir/7_final_hold.txt

# ----------------------------------------------------------------------
# Change report
# ----------------------------------------------------------------------

set released [dict create]
set released_wires [dict create]
set table [open $report_dir/released_layout.txt]
while {[gets $table line] >= 0} {
  set words [split $line]
  if {[lindex $words 0] eq "inst"} {
    dict set released [lindex $words 1] [lrange $words 2 end]
  } else {
    dict set released_wires [lindex $words 1] [lrange $words 2 end]
  }
}
close $table

set added {}
set resized {}
set moved {}
set present [dict create]
foreach inst [$block getInsts] {
  set name [$inst getName]
  dict set present $name 1
  lassign [$inst getLocation] x y
  set master [[$inst getMaster] getName]
  if {![dict exists $released $name]} {
    lappend added "$name $master"
  } else {
    lassign [dict get $released $name] old_master old_x old_y old_orient
    if {$old_master ne $master} {
      lappend resized "$name $old_master -> $master"
    }
    if {$old_x != $x || $old_y != $y || $old_orient ne [$inst getOrient]} {
      lappend moved "$name $master"
    }
  }
}
set removed {}
dict for {name fields} $released {
  if {![dict exists $present $name]} {
    lappend removed "$name [lindex $fields 0]"
  }
}
set rerouted {}
foreach net [$block getNets] {
  set wire [$net getWire]
  set name [$net getName]
  if {$wire eq "NULL"} {
    continue
  }
  if {![dict exists $released_wires $name] ||
      [dict get $released_wires $name] ne [list [$wire getLength] [$wire length]]} {
    lappend rerouted $name
  }
}

set report [open $report_dir/7_eco.rpt w]
puts $report "Functional ECO of $level"
puts $report ""
puts $report [exec grep {^released } $eco_dir/logs/7_patch.log]
puts $report [join $slacks "\n"]
foreach {title items} [list "Cells added" $added "Cells removed" $removed "Cells resized" $resized \
                           "Cells moved" $moved "Nets routed again" $rerouted] {
  puts $report "\n$title: [llength $items]"
  foreach item [lsort $items] {
    puts $report "  $item"
  }
}
close $report

# Checkpoint last, so that it stands for a finished stage
write_db $eco_dir/7_final.odb
