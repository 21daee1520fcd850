name,figure,value
chan_sched,bench_col_cmd_rate,1
chan_sched,cell_area_um2,6269.53
chan_sched,core_area_um2,12168.9
chan_sched,die_area_um2,12422.9
chan_sched,excepted_endpoints,0
chan_sched,exceptions,2
chan_sched,hold_slack_ns,0.01815
chan_sched,period_ns,1.25
chan_sched,power_mw,6.81911
chan_sched,setup_slack_ns,0.037621
chan_sched,synth_cells,35806
chan_sched,timed_endpoints,29808
chan_sched,wire_length_um,272717
mcs_top,bench_col_cmd_rate,1
mcs_top,cell_area_um2,14303
mcs_top,core_area_um2,41936.3
mcs_top,die_area_um2,157449
mcs_top,excepted_endpoints,3324
mcs_top,exceptions,18
mcs_top,hold_slack_ns,0.014252
mcs_top,max_delays_ns,1
mcs_top,period_ns,1.25
mcs_top,power_mw,247.912
mcs_top,setup_slack_ns,0.120865
mcs_top,synth_cells,77745
mcs_top,timed_endpoints,72726
mcs_top,wire_length_um,607664
