# ----------------------------------------------------------------------
# floorplan_chan_sched.tcl
# Partition outline and south-edge pins
# ----------------------------------------------------------------------

source flow/pins.tcl

# ----------------------------------------------------------------------
# Outline
# ----------------------------------------------------------------------

initialize_floorplan \
  -site       asap7sc7p5t \
  -sites      $core_sites \
  -rows       $core_rows \
  -core_space $core_space_um
source $platform/openRoad/make_tracks.tcl
align_tracks

# ----------------------------------------------------------------------
# Pins
# ----------------------------------------------------------------------

# Every port sits on the south edge, facing the partition's own slice of the
# top. The order follows the slice below: commands out toward the channel's
# command pins, clocks and configuration in the middle, window entries
# toward the rings.
set ports [ordered_ports $pin_order 0 $pin_slots]
if {[llength $ports] != [llength [[ord::get_db_block] getBTerms]]} {
  error "pin order names [llength $ports] of [llength [[ord::get_db_block] getBTerms]] ports"
}

set die [[ord::get_db_block] getDieArea]
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
set die_width [expr {([$die xMax] - [$die xMin]) / double($dbu)}]
set track [expr {[[[ord::get_db_tech] findLayer $pin_layer] getPitchX] / double($dbu)}]
set pin_pitch [expr {$pin_pitch_tracks * $track}]
set row_width [expr {([llength $ports] - 1) * $pin_pitch}]
if {$row_width > $die_width - 2.0} {
  error "[llength $ports] pins at $pin_pitch um do not fit on $die_width um"
}
suppress_message PPL 70
place_south_row $ports [expr {($die_width - $row_width) / 2.0}] $pin_pitch $pin_layer

# ----------------------------------------------------------------------
# Taps
# ----------------------------------------------------------------------

tapcell \
  -tapcell_master TAPCELL_ASAP7_75t_R \
  -endcap_master  TAPCELL_ASAP7_75t_R \
  -distance       $tap_distance_um \
  -halo_width_x   $macro_row_halo_um \
  -halo_width_y   $macro_row_halo_um
