# ----------------------------------------------------------------------
# scan_enable.tcl
# Drive strength of the scan enable's buffer tree
# ----------------------------------------------------------------------

# The functional constraints hold the scan enable at 0, and under that case
# analysis the timer gives its nets a constant's slew, so the repairs leave
# its tree as placement built it. Sign-off judges the slew at the scan
# flip-flops' SE pins with the enable switching (R11: a BUFx2 with 48 loads
# gave 414 ps against their 320 ps limit). Here the case analysis is lifted,
# the tree is walked from the port through its buffers and inverters, and
# each driver whose worst load slew exceeds the target is moved up one
# size of its own family and threshold voltage, until no driver changes.
# A net that its wire, not its driver, holds above the target is split
# once, and none may stay above the ceiling. Only cells of the tree change
# or join it; legalization follows in the caller.

proc scan_enable_tree {block port} {
  set net  [$block findNet $port]
  if {$net eq "NULL"} {
    error "scan_enable_tree: no net $port"
  }
  set todo [list $net]
  set tree {}
  while {[llength $todo]} {
    set net  [lindex $todo 0]
    set todo [lrange $todo 1 end]
    set driver ""
    set worst 0.0
    foreach iterm [$net getITerms] {
      set inst   [$iterm getInst]
      set master [[$inst getMaster] getName]
      if {[$iterm isOutputSignal]} {
        set driver $inst
        continue
      }
      set slew [get_property [get_pins "[$inst getName]/[[$iterm getMTerm] getName]"] slew_max]
      if {$slew > $worst} {
        set worst $slew
      }
      if {[regexp {^(BUF|INV)x} $master]} {
        foreach out [$inst getITerms] {
          if {[$out isOutputSignal] && [$out getNet] ne "NULL"} {
            lappend todo [$out getNet]
          }
        }
      }
    }
    lappend tree [list $net $driver $worst]
  }
  return $tree
}

# The next size up within the same family and flavor, or "" at the top
proc scan_enable_next_size {master sizes} {
  if {![regexp {^(BUF|INV)(x[0-9a-z]+)(_ASAP7_75t_[A-Z]+)$} $master -> family size flavor]} {
    return ""
  }
  set index [lsearch -exact [dict get $sizes $family] $size]
  if {$index < 0 || $index + 1 >= [llength [dict get $sizes $family]]} {
    return ""
  }
  return $family[lindex [dict get $sizes $family] [expr {$index + 1}]]$flavor
}

proc mend_scan_enable {port target_ps ceiling_ps rounds} {
  set block [ord::get_db_block]
  set db    [ord::get_db]
  set sizes [dict create \
    BUF {x2 x3 x4f x5 x6f x8 x10 x12f} \
    INV {x1 x2 x3 x4 x5 x6 x8 x11 x13}]

  unset_case_analysis [get_ports $port]
  estimate_parasitics -placement
  set resized 0
  for {set round 1} {$round <= $rounds} {incr round} {
    set over 0
    set changed 0
    foreach entry [scan_enable_tree $block $port] {
      lassign $entry net driver worst
      if {$driver eq "" || $worst <= $target_ps} {
        continue
      }
      incr over
      set next [scan_enable_next_size [[$driver getMaster] getName] $sizes]
      if {$next eq ""} {
        continue
      }
      set master [$db findMaster $next]
      if {$master eq "NULL"} {
        error "mend_scan_enable: no master $next"
      }
      $driver swapMaster $master
      incr changed
    }
    puts "scan enable round $round: $over nets over $target_ps ps, $changed drivers resized"
    incr resized $changed
    if {$changed == 0} {
      break
    }
    estimate_parasitics -placement
  }

  # A net that its wire holds above the target with the largest driver of
  # its family is cut in two: a buffer at the mean position of the farther
  # half of the loads drives that half
  set split 0
  foreach entry [scan_enable_tree $block $port] {
    lassign $entry net driver worst
    if {$driver eq "" || $worst <= $target_ps
        || [scan_enable_next_size [[$driver getMaster] getName] $sizes] ne ""} {
      continue
    }
    regexp {_ASAP7_75t_[A-Z]+$} [[$driver getMaster] getName] flavor
    lassign [$driver getLocation] driver_x driver_y
    set loads {}
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        continue
      }
      lassign [$iterm getAvgXY] found x y
      set distance [expr {abs($x - $driver_x) + abs($y - $driver_y)}]
      lappend loads [list $distance $x $y "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"]
    }
    set far [lrange [lsort -real -decreasing -index 0 $loads] 0 [expr {([llength $loads] + 1) / 2 - 1}]]
    set sum_x 0.0
    set sum_y 0.0
    set pins {}
    foreach load $far {
      set sum_x [expr {$sum_x + [lindex $load 1]}]
      set sum_y [expr {$sum_y + [lindex $load 2]}]
      lappend pins [get_pins [lindex $load 3]]
    }
    set dbu [$block getDbUnitsPerMicron]
    set x [expr {$sum_x / [llength $far] / $dbu}]
    set y [expr {$sum_y / [llength $far] / $dbu}]
    insert_buffer -buffer_cell BUFx12f$flavor -load_pins $pins -location [list $x $y] \
      -buffer_name scan_enable_split_$split -net_name scan_enable_split_net_$split
    puts [format "scan enable: %s split, %d of %d loads to a buffer at (%.1f, %.1f) um" \
            [$net getName] [llength $far] [llength $loads] $x $y]
    incr split
  }
  if {$split > 0} {
    estimate_parasitics -placement
  }

  set over    0
  set left    0
  set highest 0.0
  foreach entry [scan_enable_tree $block $port] {
    set worst [lindex $entry 2]
    if {$worst > $target_ps} {
      incr over
      lassign $entry net driver
      set xs {}
      set ys {}
      foreach iterm [$net getITerms] {
        lassign [$iterm getAvgXY] found x y
        lappend xs [expr {$x / 1000.0}]
        lappend ys [expr {$y / 1000.0}]
      }
      puts [format "  %s: %s, %d pins in x %.1f to %.1f um, y %.1f to %.1f um, worst %.1f ps" \
              [$net getName] [expr {$driver eq "" ? "port" : [[$driver getMaster] getName]}] \
              [llength [$net getITerms]] [tcl::mathfunc::min {*}$xs] [tcl::mathfunc::max {*}$xs] \
              [tcl::mathfunc::min {*}$ys] [tcl::mathfunc::max {*}$ys] $worst]
    }
    if {$worst > $ceiling_ps} {
      incr left
    }
    if {$worst > $highest} {
      set highest $worst
    }
  }
  puts [format "scan enable: %d resizes, %d nets over %d ps, worst %.1f ps, %d slew violations with the enable switching" \
          $resized $over $target_ps $highest [sta::max_slew_violation_count]]
  set_case_analysis 0 [get_ports $port]
  if {$left > 0} {
    error "mend_scan_enable: $left nets of the scan enable tree stay over $ceiling_ps ps"
  }
}
