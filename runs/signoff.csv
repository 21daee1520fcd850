name,figure,value
chan_sched,bench_col_cmd_rate,1
chan_sched,cell_area_um2,6212.42
chan_sched,core_area_um2,12168.9
chan_sched,die_area_um2,12422.9
chan_sched,excepted_endpoints,0
chan_sched,exceptions,2
chan_sched,hold_slack_ns,0.017221
chan_sched,period_ns,1.25
chan_sched,power_mw,8.16848
chan_sched,setup_slack_ns,0.055781
chan_sched,synth_cells,37101
chan_sched,timed_endpoints,26322
chan_sched,wire_length_um,281968
mcs_top,bench_col_cmd_rate,1
mcs_top,cell_area_um2,14169.1
mcs_top,core_area_um2,41936.3
mcs_top,die_area_um2,157449
mcs_top,excepted_endpoints,3324
mcs_top,exceptions,18
mcs_top,hold_slack_ns,0.013074
mcs_top,max_delays_ns,1
mcs_top,period_ns,1.25
mcs_top,power_mw,258.42
mcs_top,setup_slack_ns,0.158817
mcs_top,synth_cells,77685
mcs_top,timed_endpoints,72726
mcs_top,wire_length_um,598853
