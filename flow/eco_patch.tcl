# ----------------------------------------------------------------------
# eco_patch.tcl
# Functional patch of the released routed database
# ----------------------------------------------------------------------

source flow/setup.tcl

set eco_dir $::env(ECO_DIR)
file mkdir $eco_dir/reports

read_db $build_dir/6_final.odb
set_extraction_rules_file $platform/rcx_patterns.rules

set ::clock_tree_built 1
read_sdc $::env(SDC)
set_propagated_clock [all_clocks]

set block [ord::get_db_block]
set db    [ord::get_db]

# ----------------------------------------------------------------------
# Timing of the released layout
# ----------------------------------------------------------------------

read_spef $build_dir/6_final.spef
foreach corner [string tolower $corners] {
  puts [format "released %s: setup WNS %.1f TNS %.1f, hold WNS %.1f TNS %.1f" $corner \
    [worst_slack -max -corner $corner] [total_negative_slack -max -corner $corner] \
    [worst_slack -min -corner $corner] [total_negative_slack -min -corner $corner]]
}

# Cells and wires of the released layout, for the change report
proc write_layout_table {block path} {
  set table [open $path w]
  foreach inst [$block getInsts] {
    lassign [$inst getLocation] x y
    puts $table "inst [$inst getName] [[$inst getMaster] getName] $x $y [$inst getOrient]"
  }
  foreach net [$block getNets] {
    set wire [$net getWire]
    if {$wire ne "NULL"} {
      puts $table "net [$net getName] [$wire getLength] [$wire length]"
    }
  }
  close $table
}

write_layout_table $block $eco_dir/reports/released_layout.txt

# ----------------------------------------------------------------------
# Edits
# ----------------------------------------------------------------------

# Objects of the patch are found by name; a name that the database lacks
# stops the step.
proc find_instance {block name} {
  set inst [$block findInst $name]
  if {$inst eq "NULL"} {
    error "the patch names instance $name, which the database lacks"
  }
  return $inst
}

proc find_net {block name} {
  set net [$block findNet $name]
  if {$net eq "NULL"} {
    error "the patch names net $name, which the database lacks"
  }
  return $net
}

proc find_pin {inst pin} {
  set iterm [$inst findITerm $pin]
  if {$iterm eq "NULL"} {
    error "instance [$inst getName] has no pin $pin"
  }
  return $iterm
}

set added   0
set removed 0
set rewired 0
set touched [dict create]
set patch [open $eco_dir/patch.txt]
while {[gets $patch line] >= 0} {
  set words [split $line]
  switch -- [lindex $words 0] {
    net {
      odb::dbNet_create $block [lindex $words 1]
    }
    inst {
      set master [$db findMaster [lindex $words 2]]
      if {$master eq "NULL"} {
        error "no cell [lindex $words 2] in the libraries"
      }
      odb::dbInst_create $block $master [lindex $words 1]
      incr added
    }
    connect {
      set iterm [find_pin [find_instance $block [lindex $words 1]] [lindex $words 2]]
      $iterm connect [find_net $block [lindex $words 3]]
      dict set touched [lindex $words 3] 1
    }
    rewire {
      set iterm [find_pin [find_instance $block [lindex $words 1]] [lindex $words 2]]
      set old_net [$iterm getNet]
      $iterm disconnect
      $iterm connect [find_net $block [lindex $words 3]]
      puts "rewired [lindex $words 1]/[lindex $words 2] from [$old_net getName] to [lindex $words 3]"
      dict set touched [$old_net getName] 1
      dict set touched [lindex $words 3] 1
      incr rewired
    }
    remove {
      set inst [find_instance $block [lindex $words 1]]
      set nets {}
      foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net ne "NULL" && [$iterm isOutputSignal]} {
          lappend nets $net
        } elseif {$net ne "NULL" && [$net getSigType] eq "SIGNAL"} {
          dict set touched [$net getName] 1
        }
      }
      odb::dbInst_destroy $inst
      # The removed gate's output nets are left without a driver or a load
      foreach net $nets {
        if {[llength [$net getITerms]] == 0 && [llength [$net getBTerms]] == 0} {
          odb::dbNet_destroy $net
        }
      }
      incr removed
    }
    default {
      if {$line ne ""} {
        error "unreadable patch line: $line"
      }
    }
  }
}
close $patch
global_connect
puts "patch: $added cells added, $removed removed, $rewired pins rewired"

# Nets whose pins changed, which the route step routes again
set touched_file [open $eco_dir/touched_nets.txt w]
foreach name [lsort [dict keys $touched]] {
  if {[$block findNet $name] ne "NULL"} {
    puts $touched_file $name
  }
}
close $touched_file

write_db $eco_dir/7_patch.odb
