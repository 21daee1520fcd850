# ----------------------------------------------------------------------
# scan_stitch.tcl
# Scan chains ordered by placed location
# ----------------------------------------------------------------------

set block [ord::get_db_block]
set dbu   [[ord::get_db_tech] getDbUnitsPerMicron]
set band  [expr {round($scan_band_um * $dbu)}]

# Removes a cell that drives nothing, and then any driver of its inputs
# that is left without loads
proc remove_unloaded {inst} {
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {[$iterm isOutputSignal] && $net ne "NULL" && [llength [$net getITerms]] + [llength [$net getBTerms]] > 1} {
      return
    }
  }
  set inputs {}
  foreach iterm [$inst getITerms] {
    if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
      lappend inputs [$iterm getNet]
    }
  }
  odb::dbInst_destroy $inst
  foreach net $inputs {
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        remove_unloaded [$iterm getInst]
      }
    }
  }
}

# Scan flops of a chain's clocks as {x y instance}, less those taken already
proc chain_flops {clocks taken} {
  upvar block block
  if {$clocks eq "*"} {
    set registers [all_registers -cells -edge_triggered]
  } else {
    set registers [all_registers -cells -edge_triggered -clock [get_clocks $clocks]]
  }
  set flops {}
  foreach register $registers {
    set inst [$block findInst [get_full_name $register]]
    if {[string match SDFH* [[$inst getMaster] getName]] && ![dict exists $taken [$inst getName]]} {
      set box [$inst getBBox]
      lappend flops [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}] $inst]
    }
  }
  return $flops
}

set taken [dict create]

# ----------------------------------------------------------------------
# Partition segments
# ----------------------------------------------------------------------

# A segment of the top's own flops runs ahead of or after each partition's
# chain, so that the partitions' chains and the chain that keeps the rest
# come out equal. Each partition takes the flops nearest its scan pin, in
# bands between the south edge, where its scan port is, and the pin.
if {[info exists scan_segments]} {
  lassign $scan_segments shared_port partition_pin
  set shared_clocks [lindex [lsearch -exact -inline -index 0 $scan_chains $shared_port] 2]

  # The partition's chain holds every scan flop of its routed netlist
  set partition_netlist $::env(BUILD_DIR)/$partition_master/6_final.v
  set stream [open $partition_netlist]
  set partition_flops [regexp -all -line {^\s*SDFH} [read $stream]]
  close $stream
  if {$partition_flops == 0} {
    error "scan: no scan flops in $partition_netlist"
  }

  set partitions {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] eq $partition_master} {
      regexp $partition_pattern [$inst getName] -> channel
      lappend partitions [list $channel $inst]
    }
  }
  set partitions [lsort -integer -index 0 $partitions]
  set shared [chain_flops $shared_clocks $taken]
  set segment [expr {max(0, round(double([llength $shared] - $partition_flops) / ([llength $partitions] + 1)))}]

  foreach entry $partitions {
    set inst [lindex $entry 1]
    set pin [$inst findITerm $partition_pin]
    set pin_box [$pin getBBox]
    set pin_x [expr {([$pin_box xMin] + [$pin_box xMax]) / 2}]
    set pin_y [expr {([$pin_box yMin] + [$pin_box yMax]) / 2}]

    set near {}
    foreach flop [chain_flops $shared_clocks $taken] {
      lassign $flop x y
      lappend near [list [expr {abs($x - $pin_x) + abs($y - $pin_y)}] {*}$flop]
    }
    set near [lrange [lsort -integer -index 0 $near] 0 [expr {$segment - 1}]]

    # South to north in bands, each band crossed the other way from the last
    set keyed {}
    set south [lindex [lsort -integer [lmap flop $near {lindex $flop 2}]] 0]
    foreach flop $near {
      lassign $flop distance x y segment_flop
      set lane [expr {($y - $south) / $band}]
      lappend keyed [list $lane [expr {$lane % 2 ? -$x : $x}] $segment_flop]
    }
    set keyed [lsort -integer -index 1 $keyed]
    set keyed [lsort -integer -index 0 $keyed]

    # A segment after the partition's scan output runs from the pin back to
    # the port, so the partition's input stays as synthesis left it. Its
    # last flop then drives whatever the pin drove.
    if {[$pin isOutputSignal]} {
      set keyed [lreverse $keyed]
      set downstream [$pin getNet]
      $pin disconnect
      set previous [odb::dbNet_create $block "[$inst getName]_${partition_pin}_segment"]
      $pin connect $previous
    } else {
      set previous [$pin getNet]
      $pin disconnect
    }
    foreach flop $keyed {
      set segment_flop [lindex $flop 2]
      [$segment_flop findITerm SI] connect $previous
      set previous [[$segment_flop findITerm QN] getNet]
      if {$previous eq "NULL"} {
        set previous [odb::dbNet_create $block "[$segment_flop getName]_chain"]
        [$segment_flop findITerm QN] connect $previous
      }
      dict set taken [$segment_flop getName] 1
    }
    if {[$pin isOutputSignal]} {
      foreach load [$downstream getITerms] {
        $load disconnect
        $load connect $previous
      }
      foreach port [$downstream getBTerms] {
        $port disconnect
        $port connect $previous
      }
      odb::dbNet_destroy $downstream
      puts "scan: [llength $keyed] flops after [$inst getName]/$partition_pin, $partition_flops within"
    } else {
      $pin connect $previous
      puts "scan: [llength $keyed] flops ahead of [$inst getName]/$partition_pin, $partition_flops within"
    }
  }
}

# ----------------------------------------------------------------------
# Chains
# ----------------------------------------------------------------------

foreach chain $scan_chains {
  lassign $chain in_port out_port clocks
  set label [string map {[ _ ] {}} $out_port]
  set flops [chain_flops $clocks $taken]
  if {$flops eq ""} {
    error "scan: no flops for chain $in_port"
  }

  # The chain snakes out along one half of its flops' area and back along
  # the other, in bands of scan_band_um across the long side, so that it
  # ends next to where it starts
  set xs [lsort -integer [lmap flop $flops {lindex $flop 0}]]
  set ys [lsort -integer [lmap flop $flops {lindex $flop 1}]]
  if {[lindex $xs end] - [lindex $xs 0] > [lindex $ys end] - [lindex $ys 0]} {
    set along_index 0
    set across_index 1
    set start [lindex $xs 0]
    set middle [expr {([lindex $ys 0] + [lindex $ys end]) / 2}]
    set lanes [expr {([lindex $xs end] - $start) / $band + 1}]
  } else {
    set along_index 1
    set across_index 0
    set start [lindex $ys 0]
    set middle [expr {([lindex $xs 0] + [lindex $xs end]) / 2}]
    set lanes [expr {([lindex $ys end] - $start) / $band + 1}]
  }
  set keyed {}
  foreach flop $flops {
    set along [lindex $flop $along_index]
    set across [lindex $flop $across_index]
    set lane [expr {($along - $start) / $band}]
    if {$across > $middle} {
      set position [expr {2 * $lanes - 1 - $lane}]
    } else {
      set position $lane
    }
    lappend keyed [list $position [expr {$position % 2 ? -$across : $across}] [lindex $flop 2]]
  }
  set flops [lsort -integer -index 1 $keyed]
  set flops [lsort -integer -index 0 $flops]

  # Flops behind one clock gate of at most scan_gate_group sinks follow one
  # another, at the place of the group's middle flop, so that a shift step
  # crosses from one clock's arrival to another's once per group rather
  # than at every flop
  if {[info exists scan_gate_group] && $scan_gate_group > 0} {
    set group_flops [dict create]
    set rank 0
    foreach flop $flops {
      set clock_net [[[lindex $flop 2] findITerm CLK] getNet]
      if {$clock_net ne "NULL" && [llength [$clock_net getITerms]] <= $scan_gate_group + 1} {
        dict lappend group_flops [$clock_net getName] $rank
      }
      incr rank
    }
    set group_rank [dict create]
    dict for {name ranks} $group_flops {
      set middle [lindex $ranks [expr {[llength $ranks] / 2}]]
      foreach member $ranks {
        dict set group_rank $member $middle
      }
    }
    set ordered {}
    set rank 0
    foreach flop $flops {
      set key [expr {[dict exists $group_rank $rank] ? [dict get $group_rank $rank] : $rank}]
      lappend ordered [list $key $rank [lindex $flop 2]]
      incr rank
    }
    set ordered [lsort -integer -index 1 $ordered]
    set ordered [lsort -integer -index 0 $ordered]
    set flops $ordered
    puts "scan: [dict size $group_flops] clock gate groups of at most $scan_gate_group flops kept together"
  }

  # Scan input
  set in_term [$block findBTerm $in_port]
  set previous [$in_term getNet]
  if {$previous eq "NULL"} {
    set previous [odb::dbNet_create $block "${label}_in"]
    $in_term connect $previous
  }

  # Flop to flop, QN into the next SI
  foreach flop $flops {
    set inst [lindex $flop 2]
    [$inst findITerm SI] connect $previous
    set previous [[$inst findITerm QN] getNet]
    if {$previous eq "NULL"} {
      set previous [odb::dbNet_create $block "[$inst getName]_chain"]
      [$inst findITerm QN] connect $previous
    }
  }

  # Scan output, through a buffer so that the port's load stays off the
  # last flop's functional net. Whatever drove the port before (a tied
  # output in the netlist) is removed with its tie cell.
  set out_term [$block findBTerm $out_port]
  set out_net [$out_term getNet]
  if {$out_net eq "NULL"} {
    set out_net [odb::dbNet_create $block "${label}_out"]
    $out_term connect $out_net
  }
  foreach iterm [$out_net getITerms] {
    if {[$iterm isOutputSignal]} {
      set driver [$iterm getInst]
      $iterm disconnect
      remove_unloaded $driver
    }
  }
  set buffer [odb::dbInst_create $block [[ord::get_db] findMaster BUFx2_ASAP7_75t_R] "${label}_buffer"]
  [$buffer findITerm A] connect $previous
  [$buffer findITerm Y] connect $out_net

  puts "scan: chain $in_port -> $out_port, [llength $flops] flops"
}
