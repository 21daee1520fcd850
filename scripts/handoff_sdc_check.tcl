# ----------------------------------------------------------------------
# handoff_sdc_check.tcl
# Endpoint slacks of a hand-off netlist under a plain SDC
# ----------------------------------------------------------------------

set level  $::env(LEVEL)
set corner $::env(CORNER)
set sdc    $::env(SDC)

source scripts/handoff_timing.tcl

foreach name {NETLIST SPEF SDC REFERENCE SIGNOFF_TABLE} {
  if {![file readable $::env($name)]} {
    puts "FAIL missing $name file $::env($name)"
    exit 1
  }
}

# ----------------------------------------------------------------------
# Netlist, constraints and parasitics
# ----------------------------------------------------------------------

read_corner_libraries $level $corner $::env(BLOCK_DIR)
read_verilog $::env(NETLIST)
link_design $level

# The file must stand alone: it may source nothing and define no command
proc defined {} {
  concat [info procs ::*] [namespace children ::]
}
set commands [defined]
rename source source_file
proc source {args} {
  error "the SDC sources [lindex $args end]"
}
sta::redirect_string_begin
set failed [catch {read_sdc $sdc} message]
set said [sta::redirect_string_end]
if {$failed} {
  puts "FAIL $sdc: $message"
  exit 1
}
foreach line [split $said \n] {
  if {[regexp {^(Warning|Error)} $line]} {
    puts "FAIL $line"
    exit 1
  }
}
rename source {}
rename source_file source
set added {}
foreach command [lsort [defined]] {
  if {$command ni $commands} {
    lappend added $command
  }
}
if {[llength $added]} {
  puts "FAIL $sdc defines [join $added {, }]"
  exit 1
}

enable_signoff_checks
read_spef $::env(SPEF)

# ----------------------------------------------------------------------
# Slack
# ----------------------------------------------------------------------

write_endpoint_slacks $::env(TABLE)

proc lines {path} {
  set stream [open $path]
  set found [split [string trim [read $stream]] \n]
  close $stream
  return $found
}

# Slacks of each endpoint and check, from table lines
proc slacks {lines} {
  set found {}
  foreach line $lines {
    set fields [split $line \t]
    dict lappend found [join [lrange $fields 0 2] \t] [lindex $fields 3]
  }
  dict map {key values} $found {lsort -real $values}
}

# Endpoints that the other table lacks or that differ by more than the
# tolerance, and the largest difference of those that agree
proc differences {ours theirs name} {
  set ours [slacks $ours]
  set theirs [slacks $theirs]
  set differ {}
  set largest 0.0
  dict for {key values} $ours {
    if {![dict exists $theirs $key] || [llength [dict get $theirs $key]] != [llength $values]} {
      lappend differ "hand-off only: $key $values"
      continue
    }
    foreach value $values other [dict get $theirs $key] {
      set gap [expr {abs($value - $other)}]
      if {$gap > $::tolerance} {
        lappend differ "differs: $key $value, $name $other"
      } elseif {$gap > $largest} {
        set largest $gap
      }
    }
  }
  dict for {key values} $theirs {
    if {![dict exists $ours $key]} {
      lappend differ "$name only: $key $values"
    }
  }
  list [lsort $differ] $largest
}

# Two clock gate enables of the partition came out 4 fs apart in shift mode
# at TT, so slacks agree within 10 fs
set tolerance 0.00001

# Every endpoint must have the check and slack of the session on the
# source constraints
set ours [lines $::env(TABLE)]
set theirs [lines $::env(REFERENCE)]
lassign [differences [lrange $ours 1 end] [lrange $theirs 1 end] source] differ source_gap
if {[llength $differ]} {
  puts [join [lrange $differ 0 9] \n]
  puts "FAIL $sdc: [llength $differ] endpoint lines differ from the source constraints on the routed layout"
  exit 1
}

# and those of the sign-off run's own timing table
set signoff {}
foreach line [lines $::env(SIGNOFF_TABLE)] {
  set fields [split $line \t]
  if {[lindex $fields 0] eq "slack"} {
    lappend signoff [join [list [lindex $fields 1] [lindex $fields 2] [lindex $fields 5] [lindex $fields 4]] \t]
  }
}
if {![llength $signoff]} {
  puts "FAIL $::env(SIGNOFF_TABLE) holds no endpoint slack"
  exit 1
}
lassign [differences [lrange $ours 1 end] $signoff sign-off] differ signoff_gap
if {[llength $differ]} {
  puts [join [lrange $differ 0 9] \n]
  puts "FAIL $sdc: [llength $differ] endpoint lines differ from the sign-off run's timing"
  exit 1
}
puts [format "PASS %s: %s, as the source constraints and the sign-off run within %.0f fs and %.0f fs" \
  $sdc [lindex $ours 0] [expr {$source_gap * 1e6}] [expr {$signoff_gap * 1e6}]]
