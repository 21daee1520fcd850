# ----------------------------------------------------------------------
# chan_sched.func.sdc
# Functional-mode constraints of the channel scheduler partition
# ----------------------------------------------------------------------

source /opt/signoff/sdc.tcl

# ----------------------------------------------------------------------
# Clocks
# ----------------------------------------------------------------------

create_clock -name gclk   -period 1250 [get_ports gclk]
create_clock -name mc_clk -period 1250 [get_ports mc_clk]

set_clock_uncertainty -setup 40 [all_clocks]
set_clock_uncertainty -hold  10 [all_clocks]

# The top delivers gclk and mc_clk to the pins within 20 ps of each other,
# so paths between the two clocks carry that on top of the uncertainty.
set_clock_uncertainty -from [get_clocks gclk]   -to [get_clocks mc_clk] -setup 60
set_clock_uncertainty -from [get_clocks mc_clk] -to [get_clocks gclk]   -setup 60
set_clock_uncertainty -from [get_clocks gclk]   -to [get_clocks mc_clk] -hold  30
set_clock_uncertainty -from [get_clocks mc_clk] -to [get_clocks gclk]   -hold  30

# ----------------------------------------------------------------------
# Derates
# ----------------------------------------------------------------------

set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late  1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late  1.05 -net_delay

# ----------------------------------------------------------------------
# Mode
# ----------------------------------------------------------------------

# Functional mode: scan shift off
set_case_analysis 0 [get_ports scan_en]

# ----------------------------------------------------------------------
# Port drive and load
# ----------------------------------------------------------------------

set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_load 10 [all_outputs]

# ----------------------------------------------------------------------
# Port budgets
# ----------------------------------------------------------------------
#
# Every input comes straight from a register of the top's slice, and every
# output goes straight to one, across the channel below the partition. Both
# ends hang below the slice's clock gate. Figures are at the SS corner with
# the 5% late derate.
#
#   skew, top register against the partition's mean arrival
#     nominal spread 50 + OCV below the clock gate 30            80 ps
#   top register clock-to-output, DFFHQNx1 at 3 fF               105 ps
#   repeater BUFx4 driving the channel at 10 fF                  61 ps
#   channel wire, 60 um on M4 and M5 (32 ohm/um, 0.17 fF/um)     11 ps
#   input delay, sum 257 rounded up                             300 ps
#
#   skew                                                         80 ps
#   channel wire and repeater                                    72 ps
#   top logic behind the pin, 8 levels at 25 ps (credit count
#     behind win_release, wake terms into the gate enable)      210 ps
#   setup of the top register                                    20 ps
#   output delay, sum 382 rounded up                            400 ps
#
# The partition keeps 1250 - 40 - 300 = 910 ps from an input pin to its
# first register, and 1250 - 40 - 400 = 810 ps from a register to an output
# pin, of which the register and an output buffer take about 170 ps. The
# minimum delays are 0: at the FF corner the top register (48 ps) and its
# repeater (31 ps) take up the 80 ps of skew, and hold across the boundary
# is checked again in flat timing of the whole block.

# Window entries and parameter broadcast
set launch [at_mean_arrival gclk]
set_input_delay {*}$launch -max 300 [get_ports {win_valid* win_replay* win_op* win_bank* win_row* win_col* win_tag* win_hold*}]
set_input_delay {*}$launch -min 0   [get_ports {win_valid* win_replay* win_op* win_bank* win_row* win_col* win_tag* win_hold*}]
set_input_delay {*}$launch -max 300 [get_ports {cfg_valid cfg_addr* cfg_data*}]
set_input_delay {*}$launch -min 0   [get_ports {cfg_valid cfg_addr* cfg_data*}]

# Commands and window credits
set capture [at_mean_arrival gclk]
set_output_delay {*}$capture -max 400 [get_ports {cmd_* win_release* win_ready*}]
set_output_delay {*}$capture -min 0   [get_ports {cmd_* win_release* win_ready*}]

# Synchronous reset
set launch [at_mean_arrival mc_clk]
set_input_delay {*}$launch -max 300 [get_ports rst_n]
set_input_delay {*}$launch -min 0   [get_ports rst_n]

# Wake requests to the gate control
set capture [at_mean_arrival mc_clk]
set_output_delay {*}$capture -max 400 [get_ports {wake_busy wake_refresh}]
set_output_delay {*}$capture -min 0   [get_ports {wake_busy wake_refresh}]

# Scan chain ends keep the shift mode's share of 40% of the period
set launch [at_mean_arrival gclk]
set_input_delay  {*}$launch -max 500 [get_ports scan_in]
set_input_delay  {*}$launch -min 0   [get_ports scan_in]
set_output_delay {*}$launch -max 500 [get_ports scan_out]
set_output_delay {*}$launch -min 0   [get_ports scan_out]
