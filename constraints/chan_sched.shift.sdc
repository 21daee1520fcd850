# ----------------------------------------------------------------------
# chan_sched.shift.sdc
# Scan shift constraints of the channel scheduler partition
# ----------------------------------------------------------------------

source /opt/signoff/sdc.tcl

# ----------------------------------------------------------------------
# Clocks
# ----------------------------------------------------------------------

create_clock -name gclk   -period 10000 [get_ports gclk]
create_clock -name mc_clk -period 10000 [get_ports mc_clk]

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

# Scan shift: every flip-flop takes its scan input and every clock gate is open
set_case_analysis 1 [get_ports scan_en]

# ----------------------------------------------------------------------
# Port drive and load
# ----------------------------------------------------------------------

set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_load 10 [all_outputs]

# ----------------------------------------------------------------------
# Port budgets, 40% of the shift period
# ----------------------------------------------------------------------

set launch [at_mean_arrival gclk]
set_input_delay {*}$launch -max 4000 [get_ports {win_valid* win_replay* win_op* win_bank* win_row* win_col* win_tag* win_hold*}]
set_input_delay {*}$launch -min 0    [get_ports {win_valid* win_replay* win_op* win_bank* win_row* win_col* win_tag* win_hold*}]
set_input_delay {*}$launch -max 4000 [get_ports {cfg_valid cfg_addr* cfg_data* scan_in}]
set_input_delay {*}$launch -min 0    [get_ports {cfg_valid cfg_addr* cfg_data* scan_in}]

set capture [at_mean_arrival gclk]
set_output_delay {*}$capture -max 4000 [get_ports {cmd_* win_release* win_ready* scan_out}]
set_output_delay {*}$capture -min 0    [get_ports {cmd_* win_release* win_ready* scan_out}]

set launch [at_mean_arrival mc_clk]
set_input_delay {*}$launch -max 4000 [get_ports rst_n]
set_input_delay {*}$launch -min 0    [get_ports rst_n]

set capture [at_mean_arrival mc_clk]
set_output_delay {*}$capture -max 4000 [get_ports {wake_busy wake_refresh}]
set_output_delay {*}$capture -min 0    [get_ports {wake_busy wake_refresh}]
