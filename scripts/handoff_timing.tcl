# ----------------------------------------------------------------------
# handoff_timing.tcl
# Timing views, settings and endpoint slacks of a level
# ----------------------------------------------------------------------

# Standard cells first, so that their picoseconds set the units. The
# memories have a typical view only, used at every corner.
proc read_corner_libraries {level corner block_dir} {
  source flow/$level.cfg

  # The kit's cells hold timing groups on output ports, one warning each
  if {[info commands suppress_message] ne ""} {
    suppress_message STA 1212
  } else {
    suppress_msg 1212
  }

  set lib_dir $::env(FLOW_HOME)/platforms/asap7/lib/NLDM
  set files {}
  foreach flavor {RVT LVT SLVT} {
    lappend files $lib_dir/asap7sc7p5t_SEQ_${flavor}_${corner}_nldm_220123.lib
    lappend files $lib_dir/asap7sc7p5t_INVBUF_${flavor}_${corner}_nldm_220122.lib.gz
    foreach family {AO OA SIMPLE} {
      lappend files $lib_dir/asap7sc7p5t_${family}_${flavor}_${corner}_nldm_211120.lib.gz
    }
  }
  foreach macro $macro_masters {
    lappend files $lib_dir/$macro.lib
  }

  # The sign-off run times with copies of some kit files, whose clock gates
  # lack the condition on their clock arc. A copy that the run left under
  # LIBERTY_COPIES, by the kit file's full path, is read in its place,
  # because in shift mode the condition moves the clock arrivals and so the
  # register that at_mean_arrival picks.
  foreach file $files {
    set copy [file join $::env(LIBERTY_COPIES) [string trimleft [file normalize $file] /]]
    if {[file exists $copy]} {
      set file $copy
    }
    read_liberty $file
  }
  foreach block $block_masters {
    read_liberty $block_dir/${block}_[string tolower $corner].lib
  }
}

# Technology, cells, memories and partition
proc read_layout_views {level block_dir} {
  source flow/$level.cfg
  set lef_dir $::env(FLOW_HOME)/platforms/asap7/lef
  read_lef $lef_dir/asap7_tech_1x_201209.lef
  foreach flavor {R L SL} {
    read_lef $lef_dir/asap7sc7p5t_28_${flavor}_1x_220121a.lef
  }
  foreach macro $macro_masters {
    read_lef $lef_dir/$macro.lef
  }
  foreach block $block_masters {
    read_lef $block_dir/$block.lef
  }
}

# Checks that the sign-off timing enables besides the constraints
proc enable_signoff_checks {} {
  sta::set_analysis_type_cmd on_chip_variation
  sta::set_recovery_removal_checks_enabled 1
  sta::set_gated_clk_checks_enabled 1
}

# One line per endpoint and check, setup and hold, in ns to the
# femtosecond, sorted so that two sessions compare line by line. The first
# line holds the worst of each side and the count.
proc write_endpoint_slacks {path} {
  set lines {}
  set worst {}
  foreach side {max min} {
    foreach end [sta::find_timing_paths -path_delay $side -group_path_count 100000000] {
      set slack [format %.6f [expr {[$end slack] * 1e9}]]
      lappend lines [join [list $side [$end check_role] [get_full_name [$end pin]] $slack] \t]
    }
    dict set worst $side [format %.6f [expr {[sta::worst_slack_cmd $side] * 1e9}]]
  }
  if {![llength $lines]} {
    error "no timed endpoint"
  }

  set stream [open $path w]
  puts $stream "worst setup [dict get $worst max] hold [dict get $worst min] endpoints [llength $lines]"
  puts $stream [join [lsort $lines] \n]
  close $stream
}

# Worst setup and hold slack of every path from an input port or to an
# output port, which is the slack of the port's own pin. An endpoint's line
# in the table above names only the startpoint of its worst path, so a port
# whose worst path ends where another startpoint is worse does not show its
# own slack there. A port on no timed path has none.
proc write_port_slacks {path {patterns *}} {
  set clock_ports {}
  foreach clock [all_clocks] {
    foreach source [get_property $clock sources] {
      lappend clock_ports [get_full_name $source]
    }
  }
  set lines {}
  foreach port [get_ports $patterns] {
    set name [get_full_name $port]
    if {[get_property $port direction] ni {input output} || $name in $clock_ports} {
      continue
    }
    foreach side {max min} {
      set slack [get_property $port slack_$side]
      if {[string is double -strict $slack] && abs($slack) < 1e6} {
        set slack [format %.6f [expr {[sta::time_ui_sta $slack] * 1e9}]]
      } else {
        set slack none
      }
      lappend lines [join [list port $name $side $slack] \t]
    }
  }
  if {![llength $lines]} {
    error "no port timed"
  }

  set stream [open $path w]
  puts $stream [join [lsort $lines] \n]
  puts $stream "end\t[llength $lines]"
  close $stream
}
