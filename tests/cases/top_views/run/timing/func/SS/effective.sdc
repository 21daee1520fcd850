# ----------------------------------------------------------------------
# effective.sdc
# Top constraints excerpt as the SS sign-off run timed them
# ----------------------------------------------------------------------

create_clock -name mc_clk -period 1.250000 [get_ports {mc_clk}]
set_clock_uncertainty -setup 0.040000 mc_clk
set_clock_uncertainty -hold 0.010000 mc_clk
set_propagated_clock [get_clocks {mc_clk}]
create_generated_clock -name gclk_0 -source [get_ports {mc_clk}] -divide_by 1 [get_pins {u_slice_0.u_gate_ctrl.u_gate.u_icg/GCLK}]
set_clock_uncertainty -setup 0.040000 gclk_0
set_clock_uncertainty -hold 0.010000 gclk_0
set_propagated_clock [get_clocks {gclk_0}]
create_generated_clock -name gclk_1 -source [get_ports {mc_clk}] -divide_by 1 [get_pins {u_slice_1.u_gate_ctrl.u_gate.u_icg/GCLK}]
set_clock_uncertainty -setup 0.040000 gclk_1
set_clock_uncertainty -hold 0.010000 gclk_1
set_propagated_clock [get_clocks {gclk_1}]
create_generated_clock -name gclk_2 -source [get_ports {mc_clk}] -divide_by 1 [get_pins {u_slice_2.u_gate_ctrl.u_gate.u_icg/GCLK}]
set_clock_uncertainty -setup 0.040000 gclk_2
set_clock_uncertainty -hold 0.010000 gclk_2
set_propagated_clock [get_clocks {gclk_2}]
create_generated_clock -name gclk_3 -source [get_ports {mc_clk}] -divide_by 1 [get_pins {u_slice_3.u_gate_ctrl.u_gate.u_icg/GCLK}]
set_clock_uncertainty -setup 0.040000 gclk_3
set_clock_uncertainty -hold 0.010000 gclk_3
set_propagated_clock [get_clocks {gclk_3}]
create_generated_clock -name gclk_4 -source [get_ports {mc_clk}] -divide_by 1 [get_pins {u_slice_4.u_gate_ctrl.u_gate.u_icg/GCLK}]
set_clock_uncertainty -setup 0.040000 gclk_4
set_clock_uncertainty -hold 0.010000 gclk_4
set_propagated_clock [get_clocks {gclk_4}]
create_generated_clock -name gclk_5 -source [get_ports {mc_clk}] -divide_by 1 [get_pins {u_slice_5.u_gate_ctrl.u_gate.u_icg/GCLK}]
set_clock_uncertainty -setup 0.040000 gclk_5
set_clock_uncertainty -hold 0.010000 gclk_5
set_propagated_clock [get_clocks {gclk_5}]
create_generated_clock -name gclk_6 -source [get_ports {mc_clk}] -divide_by 1 [get_pins {u_slice_6.u_gate_ctrl.u_gate.u_icg/GCLK}]
set_clock_uncertainty -setup 0.040000 gclk_6
set_clock_uncertainty -hold 0.010000 gclk_6
set_propagated_clock [get_clocks {gclk_6}]
create_generated_clock -name gclk_7 -source [get_ports {mc_clk}] -divide_by 1 [get_pins {u_slice_7.u_gate_ctrl.u_gate.u_icg/GCLK}]
set_clock_uncertainty -setup 0.040000 gclk_7
set_clock_uncertainty -hold 0.010000 gclk_7
set_propagated_clock [get_clocks {gclk_7}]
create_clock -name noc_clk -period 1.000000 [get_ports {noc_clk}]
set_clock_uncertainty -setup 0.030000 noc_clk
set_clock_uncertainty -hold 0.010000 noc_clk
set_propagated_clock [get_clocks {noc_clk}]
set_input_delay 0.000000 -clock [get_clocks {mc_clk}] -min -add_delay -reference_pin [get_pins {u_config.grant_q[11]$_DFFE_PP_/CLK}] [get_ports {cpl_valid[0]}]
set_input_delay 0.500000 -clock [get_clocks {mc_clk}] -max -add_delay -reference_pin [get_pins {u_config.grant_q[11]$_DFFE_PP_/CLK}] [get_ports {cpl_valid[0]}]
set_input_delay 0.000000 -clock [get_clocks {mc_clk}] -min -add_delay -reference_pin [get_pins {u_config.grant_q[11]$_DFFE_PP_/CLK}] [get_ports {cpl_valid[1]}]
set_input_delay 0.500000 -clock [get_clocks {mc_clk}] -max -add_delay -reference_pin [get_pins {u_config.grant_q[11]$_DFFE_PP_/CLK}] [get_ports {cpl_valid[1]}]
set_input_delay 0.000000 -clock [get_clocks {noc_clk}] -min -add_delay -reference_pin [get_pins {u_slice_1.g_pc[0].u_ingress.u_write.write_ptr[18]$_DFFE_PP_/CLK}] [get_ports {desc_valid[0]}]
set_input_delay 0.400000 -clock [get_clocks {noc_clk}] -max -add_delay -reference_pin [get_pins {u_slice_1.g_pc[0].u_ingress.u_write.write_ptr[18]$_DFFE_PP_/CLK}] [get_ports {desc_valid[0]}]
set_input_delay 0.000000 -clock [get_clocks {mc_clk}] -add_delay -reference_pin [get_pins {u_config.grant_q[11]$_DFFE_PP_/CLK}] [get_ports {mc_rst_n}]
set_output_delay 0.000000 -clock [get_clocks {mc_clk}] -min -add_delay -reference_pin [get_pins {u_config.grant_q[11]$_DFFE_PP_/CLK}] [get_ports {cmd_col_valid[0]}]
set_output_delay 0.550000 -clock [get_clocks {mc_clk}] -max -add_delay -reference_pin [get_pins {u_config.grant_q[11]$_DFFE_PP_/CLK}] [get_ports {cmd_col_valid[0]}]
set_output_delay 0.000000 -clock [get_clocks {noc_clk}] -min -add_delay -reference_pin [get_pins {u_slice_1.g_pc[0].u_ingress.u_write.write_ptr[18]$_DFFE_PP_/CLK}] [get_ports {desc_ready[0]}]
set_output_delay 0.400000 -clock [get_clocks {noc_clk}] -max -add_delay -reference_pin [get_pins {u_slice_1.g_pc[0].u_ingress.u_write.write_ptr[18]$_DFFE_PP_/CLK}] [get_ports {desc_ready[0]}]
set_max_delay -ignore_clock_latency -from [list [get_ports {mc_rst_n}] [get_ports {noc_rst_n}]] 1.000000
set_false_path -hold -from [list [get_ports {mc_rst_n}] [get_ports {noc_rst_n}]]
set_load -pin_load 10.000000 [get_ports {cmd_col_valid[0]}]
set_load -pin_load 10.000000 [get_ports {desc_ready[0]}]
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin {Y} -input_transition_rise 0.000000 -input_transition_fall 0.000000 [get_ports {mc_clk}]
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin {Y} -input_transition_rise 0.000000 -input_transition_fall 0.000000 [get_ports {mc_rst_n}]
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin {Y} -input_transition_rise 0.000000 -input_transition_fall 0.000000 [get_ports {noc_clk}]
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin {Y} -input_transition_rise 0.000000 -input_transition_fall 0.000000 [get_ports {scan_en}]
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin {Y} -input_transition_rise 0.000000 -input_transition_fall 0.000000 [get_ports {cpl_valid[1]}]
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin {Y} -input_transition_rise 0.000000 -input_transition_fall 0.000000 [get_ports {cpl_valid[0]}]
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin {Y} -input_transition_rise 0.000000 -input_transition_fall 0.000000 [get_ports {desc_valid[0]}]
set_case_analysis 0 [get_ports {scan_en}]
set_timing_derate -early 0.950000
set_timing_derate -late 1.050000
