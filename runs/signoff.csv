name,figure,value
chan_sched,bench_col_cmd_rate,0.95
chan_sched,cell_area_um2,6148.14
chan_sched,core_area_um2,12168.9
chan_sched,die_area_um2,12422.9
chan_sched,excepted_endpoints,0
chan_sched,exceptions,2
chan_sched,hold_slack_ns,0.017573
chan_sched,period_ns,1.25
chan_sched,power_mw,7.20049
chan_sched,setup_slack_ns,0.030232
chan_sched,synth_cells,36033
chan_sched,timed_endpoints,26190
chan_sched,wire_length_um,287030
mcs_top,bench_col_cmd_rate,0.95
mcs_top,cell_area_um2,14342.5
mcs_top,core_area_um2,41936.3
mcs_top,die_area_um2,157449
mcs_top,excepted_endpoints,3324
mcs_top,exceptions,18
mcs_top,hold_slack_ns,0.013492
mcs_top,max_delays_ns,1
mcs_top,period_ns,1.25
mcs_top,power_mw,240.456
mcs_top,setup_slack_ns,0.15397
mcs_top,synth_cells,77000
mcs_top,timed_endpoints,72726
mcs_top,wire_length_um,604535
