# ----------------------------------------------------------------------
# pins.tcl
# Port ordering and placement along one die edge
# ----------------------------------------------------------------------

# Bits of port NAME in slice SLOT of SLOTS equal slices, lowest bit first
proc port_slice {name slot slots} {
  set block [ord::get_db_block]
  set scalar [$block findBTerm $name]
  if {$scalar ne "NULL"} {
    return [list $name]
  }
  set bits {}
  foreach bterm [$block getBTerms] {
    if {[regexp {^(.*)\[([0-9]+)\]$} [$bterm getName] -> base index] && $base eq $name} {
      lappend bits [list $index [$bterm getName]]
    }
  }
  if {$bits eq ""} {
    error "no port $name"
  }
  set bits [lsort -integer -index 0 $bits]
  set width [expr {[llength $bits] / $slots}]
  set names {}
  foreach bit [lrange $bits [expr {$slot * $width}] [expr {($slot + 1) * $width - 1}]] {
    lappend names [lindex $bit 1]
  }
  return $names
}

# Ports of an ordered group list, for the slices of CHANNEL
proc ordered_ports {groups channel slots} {
  set ports {}
  foreach group $groups {
    set slice [lindex $group 0]
    foreach name [lrange $group 1 end] {
      if {$slice eq "-"} {
        lappend ports {*}[port_slice $name 0 1]
      } else {
        lappend ports {*}[port_slice $name [expr {2 * $channel + $slice}] $slots]
      }
    }
  }
  return $ports
}

# One row of pins on the south edge, from X_START at PITCH; place_pin puts
# each on the nearest free track of the layer
proc place_south_row {ports x_start pitch layer} {
  set x $x_start
  foreach port $ports {
    place_pin -pin_name $port -layer $layer -location [list $x 0] -force_to_die_boundary
    set x [expr {$x + $pitch}]
  }
  return $x
}
