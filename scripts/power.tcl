# ----------------------------------------------------------------------
# power.tcl
# Flat power of the block for one activity and corner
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

# The memories have a typical view only, used at every corner
foreach macro {fakeregfile_64x64 fakeram7_128x64} {
  read_liberty $lib_dir/$macro.lib
}

# ----------------------------------------------------------------------
# Netlists, constraints and parasitics
# ----------------------------------------------------------------------

read_verilog $::env(PARTITION_NETLIST)
read_verilog $::env(TOP_NETLIST)
link_design mcs_top

# A generated clock on a gate output would hold that pin at the full clock
# rate, so the regional clocks are removed and the gate outputs take the
# activity measured in simulation.
read_sdc $::env(SDC)
foreach clock [get_clocks -quiet gclk*] {
  delete_generated_clock $clock
}

read_spef $::env(TOP_SPEF)
set partitions [get_cells -filter "ref_name == chan_sched" *]
foreach partition $partitions {
  read_spef -path [get_full_name $partition] $::env(PARTITION_SPEF)
}

# ----------------------------------------------------------------------
# Activity
# ----------------------------------------------------------------------

# Register outputs, input ports and the clock gates of the RTL
source $::env(ACTIVITY)

# Clock gates added by synthesis have no RTL signal. Each passes its input
# clock while its enable is high. The timer's estimate of such an output is
# far from that, and it reads the clock pin of a gate apart from the other
# loads of the same net, so both pins are set here from the net's driver or
# a plain load. Two passes cover a gate that is fed by another.
proc input_clock_activity {pin} {
  set net [get_nets -of_objects $pin]
  set fallback ""
  foreach other [get_pins -of_objects $net] {
    if {[get_property $other is_hierarchical]} {
      continue
    }
    set cell [get_cells -of_objects $other]
    if {[string match ICG* [get_property $cell ref_name]]} {
      continue
    }
    if {[get_property $other direction] eq "output"} {
      return [get_property $other activity]
    }
    if {$fallback eq ""} {
      set fallback [get_property $other activity]
    }
  }
  if {$fallback eq ""} {
    error "no driver or plain load beside [get_full_name $pin]"
  }
  return $fallback
}

set added_gates {}
foreach gate [get_cells -hierarchical -filter "ref_name =~ ICG*"] {
  set output [get_pins -of_objects $gate -filter "lib_pin_name == GCLK"]
  if {[lindex [get_property $output activity] 2] ne "user"} {
    lappend added_gates $gate
  }
}

for {set pass 0} {$pass < 2} {incr pass} {
  set settings {}
  foreach gate $added_gates {
    set input  [get_pins -of_objects $gate -filter "lib_pin_name == CLK"]
    set clock  [input_clock_activity $input]
    set enable [get_property [get_pins -of_objects $gate -filter "lib_pin_name == ENA"] activity]
    set open   [lindex $enable 1]
    lappend settings $input [expr {[lindex $clock 0] * 1e-12}] [lindex $clock 1]
    lappend settings [get_pins -of_objects $gate -filter "lib_pin_name == GCLK"] \
        [expr {[lindex $clock 0] * $open * 1e-12}] [expr {[lindex $clock 1] * $open}]
  }
  foreach {pin density duty} $settings {
    set_power_activity -pins $pin -density $density -duty $duty
  }
}

# ----------------------------------------------------------------------
# Reports
# ----------------------------------------------------------------------

set macros [get_cells -hierarchical -filter "ref_name =~ fake*"]

report_activity_annotation > $out_file.annotation
report_parasitic_annotation > $out_file.parasitics
report_power -format json -digits 6 > $out_file.groups.json
report_power -instances $macros -format json -digits 6 > $out_file.macros.json
report_power -digits 4 > $out_file

# Regional clocks as the timer sees them
set region_file [open $out_file.regions w]
foreach partition $partitions {
  set pin [get_pins [get_full_name $partition]/gclk]
  puts $region_file "[get_full_name $pin] [get_property $pin activity]"
}
puts $region_file "added_clock_gates [llength $added_gates]"
close $region_file
