# ----------------------------------------------------------------------
# eco_power_short.tcl
# Routed partition with a supply strap shorting its wires
# ----------------------------------------------------------------------

source flow/setup.tcl

read_db $build_dir/6_route.odb

# The routers never move supply wires, so the short outlasts every repair
set block  [ord::get_db_block]
set layer  [[ord::get_db_tech] findLayer M3]
set core   [$block getCoreArea]
set middle [expr {([$core yMin] + [$core yMax]) / 2}]
set wire   [odb::dbSWire_create [$block findNet VSS] ROUTED]
odb::dbSBox_create $wire $layer [$core xMin] $middle [$core xMax] [expr {$middle + 72}] STRIPE

write_db $build_dir/6_route.odb
