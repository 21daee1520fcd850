# ----------------------------------------------------------------------
# mcs_top.func.sdc
# Functional-mode constraints of the Leticia-MCS top level
# ----------------------------------------------------------------------

source /opt/signoff/sdc.tcl

# ----------------------------------------------------------------------
# mc_clk and the regional clocks
# ----------------------------------------------------------------------

create_clock -name mc_clk -period 1250 [get_ports mc_clk]

proc region_gate_output {region} {
    set pin [get_pins u_chan_$region/gclk]
    for {set depth 0} {$depth < 32} {incr depth} {
        set driver [get_pins -of_objects [get_nets -of_objects $pin] -filter "direction == output"]
        set cell [get_cells -of_objects $driver]
        if {[string match ICG* [get_property $cell ref_name]]} {
            return $driver
        }
        set pin [get_pins -of_objects $cell -filter "direction == input"]
    }
    error "no clock gate found before u_chan_$region/gclk"
}

# Each region's clock is created on the output of its clock gate, found by
# walking back from the partition's gclk pin through any clock buffers. A
# gate whose test enable is held at 1 passes no edge in the timer, so without
# these clocks the gated registers would go untimed in shift mode.
for {set region 0} {$region < 8} {incr region} {
    create_generated_clock -name "gclk_$region" -source [get_ports mc_clk] -divide_by 1 [region_gate_output $region]
}

set_clock_uncertainty -setup 40 [get_clocks {mc_clk gclk*}]
set_clock_uncertainty -hold  10 [get_clocks {mc_clk gclk*}]

# ----------------------------------------------------------------------
# noc_clk
# ----------------------------------------------------------------------

create_clock -name noc_clk -period 1000 [get_ports noc_clk]

set_clock_uncertainty -setup 30 [get_clocks noc_clk]
set_clock_uncertainty -hold  10 [get_clocks noc_clk]

# ----------------------------------------------------------------------
# Derates
# ----------------------------------------------------------------------

set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late  1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late  1.05 -net_delay

# Both SRAM macros have typical-corner views only
set_timing_derate -early 0.90 -cell_delay [get_lib_cells {*/fakeregfile_64x64 */fakeram7_128x64}]
set_timing_derate -late  1.10 -cell_delay [get_lib_cells {*/fakeregfile_64x64 */fakeram7_128x64}]

# ----------------------------------------------------------------------
# Mode
# ----------------------------------------------------------------------

# Functional mode: scan shift off and clock gates follow their enables
set_case_analysis 0 [get_ports scan_en]

# ----------------------------------------------------------------------
# Port drive and load
# ----------------------------------------------------------------------

set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_load 10 [all_outputs]

# ----------------------------------------------------------------------
# Descriptors and credits, noc_clk
# ----------------------------------------------------------------------

set mesh [at_mean_arrival noc_clk]
set_input_delay  {*}$mesh -max 400 [get_ports {desc_valid* desc_data*}]
set_input_delay  {*}$mesh -min 0   [get_ports {desc_valid* desc_data*}]
set_output_delay {*}$mesh -max 400 [get_ports desc_ready*]
set_output_delay {*}$mesh -min 0   [get_ports desc_ready*]
set_output_delay {*}$mesh -max 450 [get_ports credit_return*]
set_output_delay {*}$mesh -min 0   [get_ports credit_return*]

# ----------------------------------------------------------------------
# Commands and completions, mc_clk
# ----------------------------------------------------------------------

set phy [at_mean_arrival mc_clk]
set_output_delay {*}$phy -max 550 [get_ports cmd_*]
set_output_delay {*}$phy -min 0   [get_ports cmd_*]
set_input_delay  {*}$phy -max 500 [get_ports cpl_*]
set_input_delay  {*}$phy -min 0   [get_ports cpl_*]

# ----------------------------------------------------------------------
# Scan chain ends
# ----------------------------------------------------------------------

# Chains 0 to 8 run on mc_clk and its regions, chain 9 on noc_clk. They keep
# the shift mode's share of 40% of the period.
set mc_chain_in  {scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6] scan_in[7] scan_in[8]}
set mc_chain_out {scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6] scan_out[7] scan_out[8]}
set_input_delay  {*}$phy  -max 500 [get_ports $mc_chain_in]
set_input_delay  {*}$phy  -min 0   [get_ports $mc_chain_in]
set_output_delay {*}$phy  -max 500 [get_ports $mc_chain_out]
set_output_delay {*}$phy  -min 0   [get_ports $mc_chain_out]
set_input_delay  {*}$mesh -max 400 [get_ports {scan_in[9]}]
set_input_delay  {*}$mesh -min 0   [get_ports {scan_in[9]}]
set_output_delay {*}$mesh -max 400 [get_ports {scan_out[9]}]
set_output_delay {*}$mesh -min 0   [get_ports {scan_out[9]}]

# ----------------------------------------------------------------------
# Asynchronous resets
# ----------------------------------------------------------------------

# Both resets are asynchronous. They carry an input delay of 0 on their own
# domain's clock only so that every input is constrained, and a maximum delay
# below bounds each instead.
set_input_delay {*}[at_mean_arrival mc_clk]  0 [get_ports mc_rst_n]
set_input_delay {*}[at_mean_arrival noc_clk] 0 [get_ports noc_rst_n]

# Each reset reaches only the clear pins of reset synchronizers, in its own
# domain and in the other. The bound is one noc_clk period, the shorter of
# the two, so that every synchronizer sees a release within one cycle of its
# clock.
set_max_delay 1000 -ignore_clock_latency -from [get_ports {mc_rst_n noc_rst_n}]
# An asynchronous input has no hold relation to any clock
set_false_path -hold -from [get_ports {mc_rst_n noc_rst_n}]

# ----------------------------------------------------------------------
# Clock domain crossings
# ----------------------------------------------------------------------

# noc_clk into mc_clk and the regions carries Gray ring pointers, the cap
# handshake and the ring reset, each through a two-flop synchronizer. One
# noc_clk period bounds the spread between bits of a pointer, so the
# receiver never sees more than one step of it change at an edge.
set_max_delay 1000 -ignore_clock_latency -from [get_clocks noc_clk] -to [get_clocks {mc_clk gclk*}]
# Asynchronous clocks have no hold relation
set_false_path -hold -from [get_clocks noc_clk] -to [get_clocks {mc_clk gclk*}]

# mc_clk and the regions into noc_clk carry the read pointers, the caps and
# the ring reset, bounded the same way
set_max_delay 1000 -ignore_clock_latency -from [get_clocks {mc_clk gclk*}] -to [get_clocks noc_clk]
# Asynchronous clocks have no hold relation
set_false_path -hold -from [get_clocks {mc_clk gclk*}] -to [get_clocks noc_clk]

# win_ready of each partition is a level that the ingress write side takes
# through a two-flop synchronizer on noc_clk. It is named at the partition
# pins as well, so that the bound holds while the partition has no view.
set_max_delay 1000 -ignore_clock_latency -through [get_pins u_chan_*/win_ready*] -to [get_clocks noc_clk]
# Asynchronous clocks have no hold relation
set_false_path -hold -through [get_pins u_chan_*/win_ready*] -to [get_clocks noc_clk]
