name,figure,value
chan_sched,bench_col_cmd_rate,0.95
chan_sched,cell_area_um2,6046.81
chan_sched,core_area_um2,12168.9
chan_sched,die_area_um2,12422.9
chan_sched,excepted_endpoints,0
chan_sched,exceptions,2
chan_sched,hold_slack_ns,0.011953
chan_sched,period_ns,1.25
chan_sched,power_mw,7.68775
chan_sched,setup_slack_ns,0.053873
chan_sched,synth_cells,35934
chan_sched,timed_endpoints,25950
chan_sched,wire_length_um,262633
