# ----------------------------------------------------------------------
# setup.tcl
# Libraries, corner and wire parasitics for every stage
# ----------------------------------------------------------------------

set level     $::env(LEVEL)
set build_dir $::env(BUILD_DIR)/$level
set platform  $::env(FLOW_HOME)/platforms/asap7
set lib_dir   $platform/lib/NLDM
set corner    [expr {[info exists ::env(CORNER)] ? $::env(CORNER) : "SS"}]

# Repair stages load the slow and the fast corner together, so that hold
# is mended where it is shortest. A view or report session loads one.
set corners   [expr {[info exists ::env(CORNERS)] ? $::env(CORNERS) : $corner}]

set_thread_count $::env(THREADS)
source flow/$level.cfg
file mkdir $build_dir

# ----------------------------------------------------------------------
# Physical views
# ----------------------------------------------------------------------

read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach flavor {R L SL} {
  read_lef $platform/lef/asap7sc7p5t_28_${flavor}_1x_220121a.lef
}
foreach macro $macro_masters {
  read_lef $platform/lef/$macro.lef
}
foreach block $block_masters {
  read_lef $::env(BUILD_DIR)/$block/abstract/$block.lef
}

# ----------------------------------------------------------------------
# Timing views
# ----------------------------------------------------------------------

# Standard cells first, so that their picoseconds set the units
proc read_corner_libraries {corner args} {
  upvar lib_dir lib_dir macro_masters macro_masters block_masters block_masters
  foreach flavor {RVT LVT SLVT} {
    read_liberty {*}$args $lib_dir/asap7sc7p5t_SEQ_${flavor}_${corner}_nldm_220123.lib
    read_liberty {*}$args $lib_dir/asap7sc7p5t_INVBUF_${flavor}_${corner}_nldm_220122.lib.gz
    foreach family {AO OA SIMPLE} {
      read_liberty {*}$args $lib_dir/asap7sc7p5t_${family}_${flavor}_${corner}_nldm_211120.lib.gz
    }
  }

  # The memories have a typical view only, used at every corner
  foreach macro $macro_masters {
    read_liberty {*}$args $lib_dir/$macro.lib
  }
  foreach block $block_masters {
    read_liberty {*}$args $::env(BUILD_DIR)/$block/abstract/${block}_[string tolower $corner].lib
  }
}

if {[llength $corners] > 1} {
  define_corners {*}[string tolower $corners]
  foreach each $corners {
    read_corner_libraries $each -corner [string tolower $each]
  }
} else {
  read_corner_libraries $corners
}

# ----------------------------------------------------------------------
# Wire parasitics
# ----------------------------------------------------------------------

source $platform/setRC.tcl

# Clock trunks are routed on M5, whose 19 ohm/um is far below the platform's clock estimate
set_wire_rc -clock -layer M5
