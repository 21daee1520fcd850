# ----------------------------------------------------------------------
# pdn_chan_sched.tcl
# Partition power grid, rails and M5 straps
# ----------------------------------------------------------------------

add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect

set_voltage_domain -name CORE -power VDD -ground VSS

# The M5 straps are also the supply pins that the top's M6 straps land on
define_pdn_grid -name core -voltage_domains CORE -pins $supply_pin_layer
add_pdn_stripe -grid core -layer M1 -width $rail_width_um -followpins
add_pdn_stripe -grid core -layer M2 -width $rail_width_um -followpins
add_pdn_stripe -grid core -layer $strap_layer \
  -width   $strap_width_um \
  -spacing $strap_spacing_um \
  -pitch   $strap_pitch_um \
  -offset  $strap_offset_um \
  -extend_to_boundary
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers [list M2 $strap_layer]

pdngen
