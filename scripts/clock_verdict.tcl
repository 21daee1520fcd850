# ----------------------------------------------------------------------
# clock_verdict.tcl
# Clock report verdict against the pending list
# ----------------------------------------------------------------------

# The clock report sources this file in its session. Run alone, it judges
# the figures file of an earlier report again, without a layout:
#   tclsh scripts/clock_verdict.tcl build/flat/clock/clock_figures.txt signoff/pending

# Figures that a clock-report row of the pending list may hold open
set pending_key     clock-report
set listed_figures  {{mc_clk nominal earliest} {mc_clk nominal latest}}

# Reasons of the rows under $key, blank lines and comments skipped
proc pending_rows {path key} {
  set file [open $path]
  set text [read $file]
  close $file
  set rows {}
  foreach line [split $text \n] {
    set line [string trim $line]
    if {$line eq "" || [string index $line 0] eq "#"} {
      continue
    }
    regexp {^(\S+)\s*(.*)$} $line -> row_key reason
    if {$row_key eq $key} {
      lappend rows $reason
    }
  }
  return $rows
}

proc plural {count word} {
  return [expr {$count == 1 ? "1 $word" : "$count ${word}s"}]
}

# Judges the records {figure NAME VALUE UNIT max|min LIMIT} and
# {fault TEXT}, and returns the exit status and the report lines
proc clock_verdict {records pending_path} {
  global pending_key listed_figures
  set lines {}
  set failures 0
  set misses 0
  set figures 0

  # Pending row
  set rows {}
  if {![file readable $pending_path]} {
    lappend lines "FAIL  missing pending list $pending_path"
    incr failures
  } else {
    set rows [pending_rows $pending_path $pending_key]
    if {[llength $rows] > 1} {
      lappend lines "FAIL  $pending_path lists $pending_key [llength $rows] times"
      incr failures
    }
  }
  set listed [expr {[llength $rows] > 0}]

  # Figures and faults
  set measured {}
  foreach record $records {
    lassign $record kind figure value unit sense limit
    if {$kind eq "fault" && [llength $record] == 2} {
      lappend lines "FAIL  $figure"
      incr failures
      continue
    }
    if {$kind ne "figure" || [llength $record] != 6 || $sense ni {max min}
        || ![string is double -strict $value] || ![string is double -strict $limit]} {
      lappend lines "FAIL  unreadable figure record: $record"
      incr failures
      continue
    }
    incr figures
    set pass [expr {$sense eq "max" ? $value <= $limit : $value >= $limit}]
    if {$pass} {
      set verdict PASS
    } elseif {$listed && $figure in $listed_figures} {
      set verdict MISS
      incr misses
    } else {
      set verdict FAIL
      incr failures
    }
    if {$figure in $listed_figures} {
      dict set measured $figure [format %.1f $value]
    }
    set bound [expr {$sense eq "max" ? "at most" : "at least"}]
    lappend lines [format "%-4s  %-26s %8.1f %-2s  %s %s %s" \
      $verdict $figure $value $unit $bound $limit $unit]
  }

  # A row must state the figures measured, and goes once they are met
  if {$listed} {
    set row [lindex $rows 0]
    set number {([0-9]+(?:\.[0-9]+)?)}
    if {$misses == 0} {
      lappend lines "FAIL  $pending_path lists $pending_key, but no nominal figure misses, so the row must be removed"
      incr failures
    } elseif {![regexp "between $number and $number ps nominal" $row -> earliest latest]} {
      lappend lines "FAIL  the $pending_key row of $pending_path states no nominal figures (between X and Y ps nominal)"
      incr failures
    } elseif {[dict size $measured] != [llength $listed_figures]} {
      lappend lines "FAIL  the nominal figures of the $pending_key row were not measured"
      incr failures
    } else {
      set stated [list [format %.1f $earliest] [format %.1f $latest]]
      set found [lmap figure $listed_figures { dict get $measured $figure }]
      if {$stated ne $found} {
        lappend lines [format "FAIL  the %s row states %s to %s ps nominal, measured %s to %s ps" \
          $pending_key {*}$stated {*}$found]
        incr failures
      }
    }
  }

  # Verdict
  if {$figures == 0} {
    lappend lines "FAIL  no figure measured"
    incr failures
  }
  if {$failures > 0} {
    lappend lines "FAIL $pending_key: [plural $failures failure]"
    return [list 1 $lines]
  }
  if {$misses > 0} {
    lappend lines "OPEN $pending_key: [plural $misses figure] missed, listed in $pending_path"
    return [list 0 $lines]
  }
  lappend lines "PASS $pending_key: every figure within its limits"
  return [list 0 $lines]
}

# ----------------------------------------------------------------------
# Alone: a figures file and a pending list
# ----------------------------------------------------------------------

if {[info exists argv0] && [file tail $argv0] eq "clock_verdict.tcl"} {
  if {[llength $argv] != 2} {
    puts "FAIL usage: tclsh clock_verdict.tcl FIGURES PENDING"
    exit 1
  }
  lassign $argv figures_path pending_path
  if {![file readable $figures_path]} {
    puts "FAIL missing file $figures_path"
    exit 1
  }
  set file [open $figures_path]
  set records {}
  foreach line [split [read $file] \n] {
    if {[string trim $line] eq ""} {
      continue
    }
    if {![string is list $line]} {
      puts "FAIL unreadable line of $figures_path: $line"
      exit 1
    }
    lappend records $line
  }
  close $file
  lassign [clock_verdict $records $pending_path] status lines
  puts [join $lines \n]
  exit $status
}
