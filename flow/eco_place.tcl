# ----------------------------------------------------------------------
# eco_place.tcl
# Placement of the patch's cells beside a locked layout
# ----------------------------------------------------------------------

source flow/setup.tcl

set eco_dir $::env(ECO_DIR)
read_db $eco_dir/7_patch.odb
set block [ord::get_db_block]
set_dont_use $dont_use_cells

# ----------------------------------------------------------------------
# New cells and their places
# ----------------------------------------------------------------------

# A new cell starts at the mean of the cells it connects to
set new_insts {}
set locked {}
foreach inst [$block getInsts] {
  if {[$inst getPlacementStatus] in {NONE UNPLACED}} {
    lappend new_insts $inst
  } elseif {[$inst getPlacementStatus] eq "PLACED"} {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}

proc target_location {inst} {
  set xs {}
  set ys {}
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] ne "SIGNAL"} {
      continue
    }
    foreach other [$net getITerms] {
      set neighbour [$other getInst]
      if {$neighbour ne $inst && [$neighbour isPlaced]} {
        lassign [$neighbour getLocation] x y
        lappend xs $x
        lappend ys $y
      }
    }
  }
  if {[llength $xs] == 0} {
    error "new cell [$inst getName] connects to no placed cell"
  }
  return [list [expr {int([tcl::mathop::+ {*}$xs] / [llength $xs])}] \
               [expr {int([tcl::mathop::+ {*}$ys] / [llength $ys])}]]
}

# Each new cell takes the place of the nearest fill or decap cell at least
# as wide, so no other cell moves. filler_placement closes the rest of the gap.
set spacers {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getType] eq "CORE_SPACER"} {
    lappend spacers $inst
  }
}

set freed {}
foreach inst $new_insts {
  lassign [target_location $inst] x y
  set width [[$inst getMaster] getWidth]
  set best ""
  set best_distance 0
  foreach spacer $spacers {
    if {[[$spacer getMaster] getWidth] < $width || [lsearch -exact $freed [$spacer getName]] >= 0} {
      continue
    }
    lassign [$spacer getLocation] spacer_x spacer_y
    set distance [expr {abs($spacer_x - $x) + abs($spacer_y - $y)}]
    if {$best eq "" || $distance < $best_distance} {
      set best $spacer
      set best_distance $distance
    }
  }
  if {$best eq ""} {
    error "no fill cell wide enough for [$inst getName]"
  }
  lassign [$best getLocation] spacer_x spacer_y
  set orient [$best getOrient]
  lappend freed [$best getName]
  puts "[$inst getName] [[$inst getMaster] getName] takes the place of [$best getName]\
        [[$best getMaster] getName] at ([expr {$spacer_x / 1000.0}], [expr {$spacer_y / 1000.0}]) um,\
        [expr {$best_distance / 1000.0}] um from its target"
  set locked [lsearch -all -inline -not -exact $locked $best]
  set spacers [lsearch -all -inline -not -exact $spacers $best]
  odb::dbInst_destroy $best
  $inst setOrient $orient
  $inst setLocation $spacer_x $spacer_y
  $inst setPlacementStatus PLACED
}
puts "fill cells removed for room: [llength $freed]"

# ----------------------------------------------------------------------
# Legalization
# ----------------------------------------------------------------------

detailed_placement -max_displacement {20 5}
foreach inst $new_insts {
  lassign [$inst getLocation] x y
  puts "placed [$inst getName] at ([expr {$x / 1000.0}], [expr {$y / 1000.0}]) um"
}
foreach inst $locked {
  $inst setPlacementStatus PLACED
}

filler_placement -prefix ECO_FILLER_ $fill_cells
global_connect
check_placement

write_db $eco_dir/7_place.odb
