# ----------------------------------------------------------------------
# power_breakdown.tcl
# Power of every cell for one activity and corner
# ----------------------------------------------------------------------

set corner   $::env(CORNER)
set lib_dir  $::env(FLOW_HOME)/platforms/asap7/lib/NLDM
set out_file $::env(OUT)

set_thread_count $::env(THREADS)

# ----------------------------------------------------------------------
# Libraries
# ----------------------------------------------------------------------

foreach flavor {RVT LVT SLVT} {
  read_liberty $lib_dir/asap7sc7p5t_SEQ_${flavor}_${corner}_nldm_220123.lib
  read_liberty $lib_dir/asap7sc7p5t_INVBUF_${flavor}_${corner}_nldm_220122.lib.gz
  foreach family {AO OA SIMPLE} {
    read_liberty $lib_dir/asap7sc7p5t_${family}_${flavor}_${corner}_nldm_211120.lib.gz
  }
}

foreach macro {fakeregfile_64x64 fakeram7_128x64} {
  read_liberty $lib_dir/$macro.lib
}

# ----------------------------------------------------------------------
# Netlists, constraints and parasitics
# ----------------------------------------------------------------------

read_verilog $::env(PARTITION_NETLIST)
read_verilog $::env(TOP_NETLIST)
link_design mcs_top

# The gate outputs keep their simulated activity, as in the power runs
read_sdc $::env(SDC)
foreach clock [get_clocks -quiet gclk*] {
  delete_generated_clock $clock
}

read_spef $::env(TOP_SPEF)
foreach partition [get_cells -filter "ref_name == chan_sched" *] {
  read_spef -path [get_full_name $partition] $::env(PARTITION_SPEF)
}

read_saif -scope $::env(SAIF_SCOPE) $::env(SAIF)

# ----------------------------------------------------------------------
# Every cell
# ----------------------------------------------------------------------

set leaves [get_cells -hierarchical -filter "is_hierarchical == false" *]
set cells {}
foreach cell $leaves {
  if {![regexp {^(DECAP|FILLER|TAPCELL)} [get_property $cell ref_name]]} {
    lappend cells $cell
  }
}

report_power -format json -digits 6 > $out_file.groups.json
report_power -instances $cells -format json -digits 6 > $out_file.cells.json

# ----------------------------------------------------------------------
# Flip-flops with their clock alone
# ----------------------------------------------------------------------

# Every other pin of a flip-flop is held still at its simulated duty, so
# that the state terms of the clock pin's power keep their weights. The
# duties are all read before the first change, because each change makes
# the next read propagate the activities of the whole design again.
set flops [concat [get_cells -hierarchical -filter "ref_name =~ SDF*"] \
                  [get_cells -hierarchical -filter "ref_name =~ DFF*"]]
set held {}
foreach pin [get_pins -of_objects $flops] {
  if {[get_property $pin lib_pin_name] ne "CLK"} {
    lappend held $pin [lindex [get_property $pin activity] 1]
  }
}
foreach {pin duty} $held {
  set_power_activity -pins $pin -density 0 -duty $duty
}
puts "flip-flops [llength $flops], pins held [expr {[llength $held] / 2}]"

report_power -instances $flops -format json -digits 6 > $out_file.clock_pins.json
