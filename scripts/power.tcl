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
# rate, so the regional clocks are removed and the gate outputs keep the
# activity of the simulation.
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

# Every cell pin of the gate-level run, over the window alone
read_saif -scope $::env(SAIF_SCOPE) $::env(SAIF)

# ----------------------------------------------------------------------
# Reports
# ----------------------------------------------------------------------

set macros [get_cells -hierarchical -filter "ref_name =~ fake*"]

report_activity_annotation > $out_file.annotation
report_parasitic_annotation > $out_file.parasitics
report_power -format json -digits 6 > $out_file.groups.json
report_power -instances $macros -format json -digits 6 > $out_file.macros.json
report_power -digits 4 > $out_file

# Regional clocks, at the cell that drives each partition's clock pin
set region_file [open $out_file.regions w]
foreach partition $partitions {
  set pin [get_pins [get_full_name $partition]/gclk]
  set driver [get_pins -quiet -of_objects [get_nets -of_objects $pin] \
      -filter "direction == output && is_hierarchical == false"]
  if {[llength $driver] != 1} {
    error "[get_full_name $pin] has [llength $driver] drivers"
  }
  puts $region_file "[get_full_name $pin] [get_full_name $driver] [get_property $driver activity]"
}
close $region_file
