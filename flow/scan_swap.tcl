# ----------------------------------------------------------------------
# scan_swap.tcl
# Plain flops replaced by their scan twins
# ----------------------------------------------------------------------

# Each DFFHQN becomes the SDFH of the same drive and flavor. Both have only
# QN, so the function and the polarity of every register stay as they were.
# Flops with an asynchronous reset have no scan twin in the library, and the
# synchronizer stages stay plain so that no chain passes through them.
set block [ord::get_db_block]
set scan_enable [[$block findBTerm scan_en] getNet]
set swapped 0
set kept 0

foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {![regexp {^DFFHQNx([1-3])_ASAP7_75t_(R|L|SL)$} $master -> drive flavor]} {
    continue
  }
  set name [$inst getName]
  set excluded 0
  foreach pattern $scan_exclude {
    if {[string match $pattern $name]} {
      set excluded 1
    }
  }
  if {$excluded} {
    incr kept
    continue
  }

  # The twin has two more pins, which swapMaster refuses, so the flop is
  # made anew under its own name and takes over the old connections.
  set twin [[ord::get_db] findMaster SDFHx${drive}_ASAP7_75t_${flavor}]
  $inst rename "${name}_plain"
  set scan_flop [odb::dbInst_create $block $twin $name]
  foreach pin {CLK D QN} {
    set net [[$inst findITerm $pin] getNet]
    if {$net ne "NULL"} {
      [$scan_flop findITerm $pin] connect $net
    }
  }
  odb::dbInst_destroy $inst
  [$scan_flop findITerm SE] connect $scan_enable
  incr swapped
}

# Clock gates from synthesis have their test enable tied low. In shift mode
# every gate must be open, so the test enable joins scan_en; a tie cell left
# without loads is removed.
set opened 0
foreach inst [$block getInsts] {
  if {![string match ICG* [[$inst getMaster] getName]]} {
    continue
  }
  set test_enable [$inst findITerm SE]
  set net [$test_enable getNet]
  if {$net eq "NULL" || $net eq $scan_enable} {
    continue
  }
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal] && [string match TIELO* [[[$iterm getInst] getMaster] getName]]} {
      $test_enable disconnect
      $test_enable connect $scan_enable
      incr opened
      break
    }
  }
}
set unused {}
foreach inst [$block getInsts] {
  if {![string match TIE* [[$inst getMaster] getName]]} {
    continue
  }
  set loads 0
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
      set net [$iterm getNet]
      incr loads [expr {[llength [$net getITerms]] + [llength [$net getBTerms]] - 1}]
    }
  }
  if {$loads == 0} {
    lappend unused $inst
  }
}
foreach inst $unused {
  odb::dbInst_destroy $inst
}

puts "scan: $swapped flops swapped, $kept synchronizer flops kept plain, $opened clock gates opened by scan_en"
