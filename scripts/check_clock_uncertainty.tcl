# ----------------------------------------------------------------------
# check_clock_uncertainty.tcl
# Clock uncertainty of every clock against the limits
# ----------------------------------------------------------------------

# Stands in for the sign-off command's uncertainty items of the gclk
# clocks, which it reads back without braces. Settings by environment:
# NETLIST, TOP, SDC, LIMITS (name pattern, least setup, least hold in ps;
# the first pattern that matches binds), OUT (folder), LIBS (Liberty files).

foreach lib $::env(LIBS) {
  read_liberty $lib
}
read_verilog $::env(NETLIST)
link_design $::env(TOP)
read_sdc $::env(SDC)

set written $::env(OUT)/uncertainty.sdc
write_sdc -no_timestamp $written

# Uncertainty as the timer holds it, clock names taken literally
set found {}
set handle [open $written]
while {[gets $handle line] >= 0} {
  if {[regexp {^set_clock_uncertainty -(setup|hold) ([0-9.eE+-]+) (.+)$} $line -> kind value names]} {
    regexp {^\[get_clocks (.*)\]$} $names -> names
    foreach name [split [string map {"\{" "" "\}" ""} $names]] {
      if {$name ne ""} {
        dict set found $name $kind $value
      }
    }
  }
}
close $handle

set failures 0
set clocks [lsort [lmap clock [all_clocks] { get_name $clock }]]
if {[llength $clocks] == 0} {
  puts "FAIL no clock was created"
  exit 1
}
foreach name $clocks {
  set limit {}
  foreach {pattern setup hold} $::env(LIMITS) {
    if {[string match $pattern $name]} {
      set limit [list $setup $hold]
      break
    }
  }
  if {$limit eq {}} {
    puts "FAIL $name: no limit names this clock"
    incr failures
    continue
  }
  lassign $limit least_setup least_hold
  foreach kind {setup hold} least [list $least_setup $least_hold] {
    set value 0
    if {[dict exists $found $name $kind]} {
      set value [dict get $found $name $kind]
    }
    if {$value < $least} {
      puts "FAIL $name $kind uncertainty $value ps, at least $least ps"
      incr failures
    } else {
      puts "pass $name $kind uncertainty $value ps, at least $least ps"
    }
  }
}
if {$failures} {
  puts "FAIL $failures uncertainty items under their limits"
  exit 1
}
puts "PASS uncertainty of [llength $clocks] clocks"
exit 0
