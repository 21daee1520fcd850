# ----------------------------------------------------------------------
# check_ci.tcl
# Constraint, placement and supply checks of a placed level
# ----------------------------------------------------------------------

source flow/setup.tcl

# Views of blocks that a test layout places beyond the level's own
if {[info exists ::env(BLOCK_LEFS)]} {
  foreach lef $::env(BLOCK_LEFS) {
    read_lef $lef
  }
}

if {[file extension $::env(DESIGN)] eq ".def"} {
  read_def $::env(DESIGN)
} else {
  read_db $::env(DESIGN)
}
set block [ord::get_db_block]
set dbu   [[ord::get_db_tech] getDbUnitsPerMicron]

set known  {sdc endpoints placement supply grid}
set checks [expr {[info exists ::env(CHECKS)] ? $::env(CHECKS) : $known}]
set failed 0
foreach name $checks {
  if {$name ni $known} {
    error "no check named $name"
  }
}

# Runs one check whose script ends in {ok detail}. A check that stops
# with an error counts as failed.
proc run_check {name body} {
  if {$name ni $::checks} {
    return
  }
  if {[catch {uplevel #0 $body} outcome]} {
    set outcome [list 0 "could not run: [lindex [split $outcome \n] 0]"]
  }
  lassign $outcome ok detail
  if {!$ok} {
    incr ::failed
  }
  puts "[expr {$ok ? "pass" : "FAIL"}] $name: $detail"
}

# Count of the faults beyond the first, for a report of one line
proc more {faults} {
  expr {[llength $faults] > 1 ? ", and [expr {[llength $faults] - 1}] more" : ""}
}

proc micron {value} {
  format %.3f [expr {$value / double($::dbu)}]
}

# ----------------------------------------------------------------------
# Constraints
# ----------------------------------------------------------------------

# Every warning of the read fails the check. An object that matches
# nothing only warns, and the constraint on it is silently lost.
run_check sdc {
  utl::teeStringBegin
  set status [catch {read_sdc $::env(SDC)} message]
  set text [utl::teeStringEnd]
  set warnings [lsearch -all -inline -regexp [split $text \n] {^\[(WARNING|ERROR) }]
  if {$status} {
    list 0 "$::env(SDC) stops: $message"
  } elseif {[llength $warnings]} {
    list 0 "[lindex $warnings 0][more $warnings]"
  } else {
    list 1 "$::env(SDC) read without a warning"
  }
}

# check_setup also finds ports without a delay, unclocked registers and
# loops. It prints a summary line for each fault, with the names indented.
run_check endpoints {
  if {"sdc" ni $::checks} {
    read_sdc $::env(SDC)
  }
  utl::redirectStringBegin
  set status [catch {check_setup -verbose} clean]
  set text [utl::redirectStringEnd]
  if {$status} {
    list 0 "check_setup stops: $clean"
  } elseif {$clean} {
    list 1 "every endpoint and port constrained, clocks on every register"
  } else {
    puts -nonewline $text
    list 0 [join [lsearch -all -inline -regexp [split $text \n] {^\S}] { }]
  }
}

# ----------------------------------------------------------------------
# Placement
# ----------------------------------------------------------------------

# Every instance is placed inside the core. Macros are also fixed,
# upright or mirrored, and clear of each other.
#
# Cells that are not legalized are judged by their centers, because the
# global placer leaves some a few nanometers over the core's edge, which
# legalization takes back. Fixed instances must lie wholly inside.
run_check placement {
  set core [$block getCoreArea]
  set faults {}
  set macros {}
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {![$inst isPlaced]} {
      lappend faults "$name is not placed"
      continue
    }
    set box [$inst getBBox]
    if {[$inst isFixed]} {
      set outside [expr {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] ||
                         [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]}]
    } else {
      set x [expr {([$box xMin] + [$box xMax]) / 2}]
      set y [expr {([$box yMin] + [$box yMax]) / 2}]
      set outside [expr {$x < [$core xMin] || $y < [$core yMin] || $x > [$core xMax] || $y > [$core yMax]}]
    }
    if {$outside} {
      lappend faults "$name at ([micron [$box xMin]], [micron [$box yMin]]) lies outside the core"
    }
    if {![[$inst getMaster] isBlock]} {
      continue
    }
    if {![$inst isFixed]} {
      lappend faults "macro $name is not fixed"
    }
    if {[$inst getOrient] ni {R0 R180 MX MY}} {
      lappend faults "macro $name is turned [$inst getOrient]"
    }
    lappend macros [list $name [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  }
  for {set i 0} {$i < [llength $macros]} {incr i} {
    lassign [lindex $macros $i] name x1 y1 x2 y2
    foreach other [lrange $macros [expr {$i + 1}] end] {
      lassign $other other u1 v1 u2 v2
      if {$x1 < $u2 && $u1 < $x2 && $y1 < $v2 && $v1 < $y2} {
        lappend faults "macros $name and $other overlap"
      }
    }
  }
  if {[llength $faults]} {
    list 0 "[lindex $faults 0][more $faults]"
  } else {
    list 1 "[llength [$block getInsts]] instances inside the core, [llength $macros] macros fixed and apart"
  }
}

# ----------------------------------------------------------------------
# Supply
# ----------------------------------------------------------------------

# Every power pin on VDD and every ground pin on VSS
run_check supply {
  set supplies {}
  set faults {}
  set pins 0
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {![dict exists $supplies [$master getName]]} {
      set terms {}
      foreach mterm [$master getMTerms] {
        switch [$mterm getSigType] {
          POWER  { lappend terms [$mterm getName] VDD }
          GROUND { lappend terms [$mterm getName] VSS }
        }
      }
      dict set supplies [$master getName] $terms
    }
    foreach {term wanted} [dict get $supplies [$master getName]] {
      incr pins
      set net [[$inst findITerm $term] getNet]
      set actual [expr {$net eq "NULL" ? "no net" : [$net getName]}]
      if {$actual ne $wanted} {
        lappend faults "[$inst getName]/$term on $actual"
      }
    }
  }
  if {$pins == 0} {
    list 0 "no supply pins"
  } elseif {[llength $faults]} {
    list 0 "[lindex $faults 0][more $faults]"
  } else {
    list 1 "$pins supply pins on VDD and VSS"
  }
}

# Cells are not legalized yet and sit across the rails, so the grid is
# checked on its own. The supply check above covers the cells' pins.
run_check grid {
  set nets {}
  foreach net [$block getNets] {
    if {[$net getSigType] in {POWER GROUND}} {
      lappend nets [$net getName]
    }
  }
  set faults {}
  foreach net [lsort $nets] {
    utl::redirectStringBegin
    set status [catch {check_power_grid -net $net -floorplanning} message]
    set text [utl::redirectStringEnd]
    if {$status} {
      lappend faults "$net: [lindex [lsearch -all -inline -regexp [split $text \n] {\S}] 0]"
    }
  }
  if {$nets eq ""} {
    list 0 "no supply nets"
  } elseif {[llength $faults]} {
    list 0 "[join $faults {; }]"
  } else {
    list 1 "every shape of [join [lsort $nets] { and }] joined"
  }
}

# ----------------------------------------------------------------------
# Verdict
# ----------------------------------------------------------------------

puts "[expr {[llength $checks] - $failed}] passed, $failed failed"
if {$failed || $checks eq ""} {
  exit 1
}
