# ----------------------------------------------------------------------
# floorplan_mcs_top.tcl
# Partition row, SRAM slices, clock gates and pins
# ----------------------------------------------------------------------

source flow/pins.tcl

set block [ord::get_db_block]
set dbu   [[ord::get_db_tech] getDbUnitsPerMicron]
foreach lib [[ord::get_db] getLibs] {
  if {[$lib findSite asap7sc7p5t] ne "NULL"} {
    set site [$lib findSite asap7sc7p5t]
  }
}
set site_width  [expr {[$site getWidth] / double($dbu)}]
set row_height  [expr {[$site getHeight] / double($dbu)}]

# ----------------------------------------------------------------------
# Outline
# ----------------------------------------------------------------------

# One slice per partition, as wide as the partition and its channel
set partition [[ord::get_db] findMaster $partition_master]
set partition_width  [expr {[$partition getWidth] / double($dbu)}]
set partition_height [expr {[$partition getHeight] / double($dbu)}]
set slice_pitch [expr {$partition_width + $channel_um}]

set partition_rows [expr {round(ceil($partition_height / $row_height))}]
set strip_rows     [expr {round(ceil(($strip_um + $strip_gap_um) / $row_height))}]
initialize_floorplan \
  -site       asap7sc7p5t \
  -sites      [expr {round(ceil(8 * $slice_pitch / $site_width))}] \
  -rows       [expr {$strip_rows + $partition_rows}] \
  -core_space $core_space_um
source $platform/openRoad/make_tracks.tcl
align_tracks

set core [$block getCoreArea]
set core_x [expr {[$core xMin] / double($dbu)}]
set core_y [expr {[$core yMin] / double($dbu)}]
set strip_top [expr {$core_y + $strip_um}]

# ----------------------------------------------------------------------
# Partitions
# ----------------------------------------------------------------------

# Along the north edge of the core, centered in their slices. Rows end a
# halo below them: the channels between partitions carry wires and straps,
# never the slice logic that the placer would otherwise spread into them.
set partition_y [expr {$core_y + $strip_rows * $row_height}]
foreach row [$block getRows] {
  if {[[$row getBBox] yMax] > round(($partition_y - $macro_row_halo_um) * $dbu)} {
    odb::dbRow_destroy $row
  }
}
set gate_nets {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne $partition_master} {
    continue
  }
  if {![regexp $partition_pattern [$inst getName] -> channel]} {
    error "partition [$inst getName] has no channel number"
  }
  set x [expr {$core_x + $channel * $slice_pitch + $channel_um / 2.0}]
  place_macro -macro_name [$inst getName] -location [list $x $partition_y] -orientation R0
  $inst setPlacementStatus FIRM
  dict set gate_nets [[[$inst findITerm gclk] getNet] getName] $channel
}

# ----------------------------------------------------------------------
# SRAMs
# ----------------------------------------------------------------------

# Each SRAM belongs to the channel whose gated clock it shares with the
# partition. Within a channel the pseudo-channels follow the name order.
set slice_srams {}
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {$master eq $ring_master} {
    set clock_pin rclk
    set role ring
  } elseif {$master eq $retry_master} {
    set clock_pin clk
    set role retry
  } else {
    continue
  }
  set net [[$inst findITerm $clock_pin] getNet]
  if {$net eq "NULL" || ![dict exists $gate_nets [$net getName]]} {
    error "[$inst getName] shares no gated clock with a partition"
  }
  dict lappend slice_srams "[dict get $gate_nets [$net getName]] $role" [$inst getName]
}

# Pins on the long edge face the slice logic: the west pair is mirrored so
# that its pins point east, the east pair keeps them on its west edge.
set ring  [[ord::get_db] findMaster $ring_master]
set retry [[ord::get_db] findMaster $retry_master]
set ring_width   [expr {[$ring getWidth] / double($dbu)}]
set ring_height  [expr {[$ring getHeight] / double($dbu)}]
set retry_width  [expr {[$retry getWidth] / double($dbu)}]
set retry_height [expr {[$retry getHeight] / double($dbu)}]

for {set channel 0} {$channel < 8} {incr channel} {
  set slice_x [expr {$core_x + $channel * $slice_pitch}]
  set rings   [lsort [dict get $slice_srams "$channel ring"]]
  set retries [lsort [dict get $slice_srams "$channel retry"]]
  if {[llength $rings] != 2 || [llength $retries] != 2} {
    error "slice $channel holds [llength $rings] rings and [llength $retries] retry lists"
  }

  set x [expr {$slice_x + $slice_edge_um}]
  place_macro -macro_name [lindex $retries 0] -location [list $x [expr {$strip_top - $retry_height}]] -orientation MY
  set x [expr {$x + $retry_width + $sram_gap_um}]
  place_macro -macro_name [lindex $rings 0] -location [list $x [expr {$strip_top - $ring_height}]] -orientation MY

  set x [expr {$slice_x + $slice_pitch - $slice_edge_um - $retry_width}]
  place_macro -macro_name [lindex $retries 1] -location [list $x [expr {$strip_top - $retry_height}]] -orientation R0
  set x [expr {$x - $sram_gap_um - $ring_width}]
  place_macro -macro_name [lindex $rings 1] -location [list $x [expr {$strip_top - $ring_height}]] -orientation R0
}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] in [list $ring_master $retry_master]} {
    $inst setPlacementStatus FIRM
  }
}

# ----------------------------------------------------------------------
# Central units
# ----------------------------------------------------------------------

# A fence holds the registers of the shared units, at half their area's
# density. Their gates have no names of their own and gather around it.
set middle [expr {$core_x + 4 * $slice_pitch}]
set members {}
set member_area 0.0
foreach inst [$block getInsts] {
  foreach unit $center_units {
    if {[string match "$unit.*" [$inst getName]]} {
      lappend members $inst
      set master [$inst getMaster]
      set member_area [expr {$member_area + [$master getWidth] * [$master getHeight] / double($dbu * $dbu)}]
    }
  }
}
set fence_height [expr {round(ceil(sqrt(2.0 * $member_area / $center_aspect) / $row_height)) * $row_height}]
set fence_width  [expr {2.0 * $member_area / $fence_height}]
set region [odb::dbRegion_create $block center_units]
$region setRegionType EXCLUSIVE
odb::dbBox_create $region \
  [expr {round(($middle - $fence_width / 2.0) * $dbu)}] \
  [expr {round($core_y * $dbu)}] \
  [expr {round(($middle + $fence_width / 2.0) * $dbu)}] \
  [expr {round(($core_y + $fence_height) * $dbu)}]
set group [odb::dbGroup_create $region center_units]
foreach inst $members {
  $group addInst $inst
}
puts [format "floorplan: %d registers of the central units in a %.1f x %.1f um fence" \
  [llength $members] $fence_width $fence_height]

# ----------------------------------------------------------------------
# Pins
# ----------------------------------------------------------------------

suppress_message PPL 70
set track [expr {[[[ord::get_db_tech] findLayer $pin_layer] getPitchX] / double($dbu)}]
set pin_pitch [expr {$pin_pitch_tracks * $track}]

# Each channel's group is centered under its slice
for {set channel 0} {$channel < 8} {incr channel} {
  set ports [ordered_ports $pin_order $channel $pin_slots]
  foreach name $channel_bit_pins {
    lappend ports "$name\[$channel\]"
  }
  set center [expr {$core_x + ($channel + 0.5) * $slice_pitch}]
  place_south_row $ports [expr {$center - ([llength $ports] - 1) * $pin_pitch / 2.0}] $pin_pitch $pin_layer
}

# Clocks at the middle, between groups 3 and 4
place_south_row $clock_pins [expr {$middle - $clock_pin_gap_um / 2.0}] $clock_pin_gap_um $pin_layer

# Resets, scan enable and the top's own chains on the west edge
set y $side_start_um
foreach port [ordered_ports [list [concat - $side_pins]] 0 1] {
  place_pin -pin_name $port -layer $side_layer -location [list 0 $y] -force_to_die_boundary
  set y [expr {$y + $side_pitch_um}]
}

set unplaced 0
foreach bterm [$block getBTerms] {
  if {[llength [$bterm getBPins]] == 0} {
    incr unplaced
  }
}
if {$unplaced} {
  error "$unplaced ports have no place on the edge"
}

# ----------------------------------------------------------------------
# Taps
# ----------------------------------------------------------------------

tapcell \
  -tapcell_master TAPCELL_ASAP7_75t_R \
  -endcap_master  TAPCELL_ASAP7_75t_R \
  -distance       $tap_distance_um \
  -halo_width_x   $macro_row_halo_um \
  -halo_width_y   $macro_row_halo_um

# ----------------------------------------------------------------------
# Clock gates
# ----------------------------------------------------------------------

# Each region's gate stands just below its partition's gclk pin, so that the
# gated branch starts at the partition and the slice logic beneath it. The
# gates are placed after the taps, since a row that holds a cell is not cut
# around the macros.
foreach {net_name channel} $gate_nets {
  set gate ""
  foreach iterm [[$block findNet $net_name] getITerms] {
    if {[$iterm isOutputSignal]} {
      set gate [$iterm getInst]
    }
  }
  if {$gate eq "" || ![string match $gate_master [[$gate getMaster] getName]]} {
    error "gclk of channel $channel is not driven by a clock gate"
  }
  set pin_box ""
  foreach iterm [[$block findNet $net_name] getITerms] {
    if {[[[$iterm getInst] getMaster] getName] eq $partition_master} {
      set pin_box [$iterm getBBox]
    }
  }
  set x [expr {([$pin_box xMin] + [$pin_box xMax]) / 2.0 / $dbu}]
  set y [expr {$partition_y - $macro_row_halo_um - $row_height}]
  set x [expr {$core_x + round(($x - $core_x) / $site_width) * $site_width}]
  set y [expr {$core_y + floor(($y - $core_y) / $row_height) * $row_height}]
  set x [expr {round($x * $dbu)}]
  set y [expr {round($y * $dbu)}]
  set row_orient ""
  foreach row [$block getRows] {
    set box [$row getBBox]
    if {[$box yMin] == $y && [$box xMin] <= $x && $x < [$box xMax]} {
      set row_orient [$row getOrient]
    }
  }
  if {$row_orient eq ""} {
    error "no row under the clock gate of channel $channel"
  }
  $gate setOrient $row_orient
  $gate setLocation $x $y
  $gate setPlacementStatus FIRM
}
