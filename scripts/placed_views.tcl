# ----------------------------------------------------------------------
# placed_views.tcl
# Netlist and estimated parasitics of a placed level
# ----------------------------------------------------------------------

source flow/setup.tcl

read_db $build_dir/3_place.odb
read_sdc $::env(SDC)

# Physical-only cells have no timing view and carry no power
set physical_masters {}
foreach library [[ord::get_db] getLibs] {
  foreach master [$library getMasters] {
    if {[regexp {^(TAPCELL|FILLER|DECAP)} [$master getName]]} {
      lappend physical_masters [$master getName]
    }
  }
}
write_verilog -remove_cells $physical_masters $build_dir/3_place_power.v

estimate_parasitics -placement -spef_file $build_dir/3_place_power.spef
