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

foreach chain $scan_chains {
  lassign $chain in_port out_port clocks
  set label [string map {[ _ ] {}} $out_port]

  # Scan flops of the chain's clocks
  if {$clocks eq "*"} {
    set registers [all_registers -cells -edge_triggered]
  } else {
    set registers [all_registers -cells -edge_triggered -clock [get_clocks $clocks]]
  }
  set flops {}
  foreach register $registers {
    set inst [$block findInst [get_full_name $register]]
    if {[string match SDFH* [[$inst getMaster] getName]]} {
      set box [$inst getBBox]
      lappend flops [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}] $inst]
    }
  }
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
