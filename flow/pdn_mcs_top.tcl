# ----------------------------------------------------------------------
# pdn_mcs_top.tcl
# Top power grid over the strip, SRAMs and partitions
# ----------------------------------------------------------------------

add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect

set_voltage_domain -name CORE -power VDD -ground VSS

# ----------------------------------------------------------------------
# Core grid
# ----------------------------------------------------------------------

# Rails and M5 straps feed the strip's cells; M6 and M7 run over the whole
# die, and only M7 reaches the die edge, where it forms the supply pins
define_pdn_grid -name core -voltage_domains CORE -pins $supply_pin_layer
add_pdn_stripe -grid core -layer M1 -width $rail_width_um -followpins
add_pdn_stripe -grid core -layer M2 -width $rail_width_um -followpins
add_pdn_stripe -grid core -layer M5 \
  -width $m5_width_um -spacing $m5_spacing_um -pitch $m5_pitch_um -offset $m5_offset_um
add_pdn_stripe -grid core -layer M6 \
  -width $m6_width_um -spacing $m6_spacing_um -pitch $m6_pitch_um -offset $m6_offset_um
# The M7 pairs are centered on the core: the M6 straps end at the last M7
# pair, so an off-center grid would leave one end of the strip unfed
set core_width [expr {[[[ord::get_db_block] getCoreArea] dx] / double([[ord::get_db_tech] getDbUnitsPerMicron])}]
set m7_pair    [expr {2 * $m7_width_um + $m7_spacing_um}]
set m7_offset  [expr {fmod($core_width - $m7_pair, $m7_pitch_um) / 2.0}]
add_pdn_stripe -grid core -layer M7 \
  -width $m7_width_um -spacing $m7_spacing_um -pitch $m7_pitch_um -offset $m7_offset \
  -extend_to_boundary
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}
add_pdn_connect -grid core -layers {M6 M7} -cut_pitch $m6_m7_cut_pitch

# ----------------------------------------------------------------------
# Partitions
# ----------------------------------------------------------------------

# The partition's M5 straps are its supply pins; the M6 straps above land
# on them wherever they cross
define_pdn_grid -name partitions -voltage_domains CORE -macro -cells $partition_master \
  -halo {0 0 0 0}
add_pdn_connect -grid partitions -layers {M5 M6}

# ----------------------------------------------------------------------
# SRAMs
# ----------------------------------------------------------------------

# Short M5 straps over each SRAM join its M4 supply bars to the M6 straps.
# The grid's halo is kept inside the rows' halo, so that the core straps still
# reach the last rail below each SRAM.
define_pdn_grid -name srams -voltage_domains CORE -macro \
  -cells [list $ring_master $retry_master] \
  -halo [lrepeat 4 $sram_grid_halo_um]
add_pdn_stripe -grid srams -layer M5 \
  -width $sram_strap_width_um -spacing $m5_spacing_um -pitch $sram_strap_pitch_um -offset 1.0
add_pdn_connect -grid srams -layers {M4 M5}
add_pdn_connect -grid srams -layers {M5 M6}

pdngen
