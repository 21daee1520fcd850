# ----------------------------------------------------------------------
# synth.tcl
# Synthesis of one level at the slow corner
# ----------------------------------------------------------------------

# gatesyn tools/synth.tcl LEVEL OUT_DIR SDC PARTITION_LIB SOURCES..
lassign $argv level out_dir sdc partition_lib
set sources [lrange $argv 4 end]

set_thread_count 4

# ----------------------------------------------------------------------
# Libraries
# ----------------------------------------------------------------------

# Standard cells first, since the first library sets the time unit. Flip-flops
# and clock gates come from the RVT sequential library alone.
set lib_dir $env(FLOW_HOME)/platforms/asap7/lib/NLDM
foreach vt {RVT LVT SLVT} {
    foreach group {INVBUF SIMPLE AO OA} {
        read_liberty [glob $lib_dir/asap7sc7p5t_${group}_${vt}_SS_nldm_*.lib.gz]
    }
}
read_liberty $lib_dir/asap7sc7p5t_SEQ_RVT_SS_nldm_220123.lib

read_liberty $lib_dir/fakeregfile_64x64.lib
read_liberty $lib_dir/fakeram7_128x64.lib

# Flip-flops without a scan twin, latches, and the scan flip-flops that are
# swapped in after placement. The weak xp cells are barred as in layout.
set_dont_use {DFFHQx4_* DFFLQx4_* DHL* DLL* SDF* *x1p*_ASAP7* *xp*_ASAP7*}

# The reset synchronizers at the top need the one flip-flop with an
# asynchronous clear, and stay outside the scan chains.
if {$level ne "mcs_top"} {
    set_dont_use DFFASRHQNx1_*
}

# ----------------------------------------------------------------------
# Design
# ----------------------------------------------------------------------

set_register_policy keep
set_keep_registers
set_design_rules -same_polarity

# The partition is a hardened macro at the top. Its slow view, once the
# partition has been laid out, stands in for its text and times its pins.
if {$level ne "mcs_top"} {
    read_rtl -top $level {*}$sources
} elseif {[file exists $partition_lib]} {
    read_liberty $partition_lib
    read_rtl -top mcs_top {*}[lsearch -all -inline -not -glob $sources */chan_sched.sv]
} else {
    flow_warning "no view of chan_sched, its pins are timed by estimate"
    read_rtl -top mcs_top -blackbox chan_sched {*}$sources
}

# A gate of the partition may drive up to 16 flip-flops, so that each rule
# stamp of the bank state takes one gate rather than two; layout builds the
# tree behind a gate. Fewer gates keep the partition's cells within its
# core and take fewer clock pins.
if {$level eq "chan_sched"} {
    set_clock_gating -cells ICGx1_ASAP7_75t_R -max_bits 16
} else {
    set_clock_gating -cells ICGx1_ASAP7_75t_R
}

read_sdc -read_dir /opt/signoff $sdc

# ----------------------------------------------------------------------
# Synthesis
# ----------------------------------------------------------------------

# Paths between registers are built 5% longer than the constraints ask, as
# room for what placement, the clock tree and repair take later.
set_layout_estimate -figures {derate 0.05}

synthesize -stages $out_dir/1_synth.hints
write_hints $out_dir/1_synth.hints
write_netlist $out_dir/1_synth.v

# ----------------------------------------------------------------------
# Reports
# ----------------------------------------------------------------------

report_results > $out_dir/1_synth.rpt
report_estimate -path_count 4 >> $out_dir/1_synth.rpt
report_checks -path_count 5 >> $out_dir/1_synth.rpt
report_cell_usage -flat > $out_dir/1_synth.cells.rpt

# Threshold voltage mix, and logic cells apart from buffers, ties and macros
set flavors {R 0 L 0 SL 0}
set kinds {logic 0 buffer 0 tie 0 macro 0}
set cell_area 0.0
foreach cell [get_cells *] {
    set name [get_property $cell ref_name]
    if {![regexp {_ASAP7_75t_(R|L|SL)$} $name -> flavor]} {
        dict incr kinds macro
        continue
    }
    dict incr flavors $flavor
    set cell_area [expr {$cell_area + [get_property $cell area]}]
    if {[string match BUF* $name] || [string match HB* $name]} {
        dict incr kinds buffer
    } elseif {[string match TIE* $name]} {
        dict incr kinds tie
    } else {
        dict incr kinds logic
    }
}
set cells 0
dict for {flavor count} $flavors {
    incr cells $count
}
set report [open $out_dir/1_synth.mix.rpt w]
puts $report [format "%-12s %8s %7s" flavor cells share]
dict for {flavor count} $flavors {
    puts $report [format "%-12s %8d %6.1f%%" $flavor $count [expr {100.0 * $count / max($cells, 1)}]]
}
puts $report ""
puts $report [format "%-12s %8s" kind cells]
dict for {kind count} $kinds {
    puts $report [format "%-12s %8d" $kind $count]
}
puts $report ""
puts $report [format "%-12s %8.1f um2" "cell area" $cell_area]
close $report
