name,figure,value
chonburi_sch,bench_decision_interval_cycles,8
chonburi_sch,bench_event_latency_cycles,20
chonburi_sch,cell_area_um2,11935.6
chonburi_sch,core_area_um2,39576.7
chonburi_sch,die_area_um2,41497.7
chonburi_sch,excepted_endpoints,1232
chonburi_sch,exceptions,18
chonburi_sch,hold_slack_ns,0.01171
chonburi_sch,max_delays_ns,8.111
chonburi_sch,period_ns,1.111
chonburi_sch,power_mw,62.2818
chonburi_sch,setup_slack_ns,0.033908
chonburi_sch,synth_cells,65618
chonburi_sch,timed_endpoints,65108
chonburi_sch,wire_length_um,874894
chonburi_sch64,bench_decision_interval_cycles,8
chonburi_sch64,bench_event_latency_cycles,20
chonburi_sch64,bench_refresh_wait_intervals,103
chonburi_sch64,cell_area_um2,14239.7
chonburi_sch64,core_area_um2,42883.7
chonburi_sch64,die_area_um2,44881.1
chonburi_sch64,excepted_endpoints,1232
chonburi_sch64,exceptions,18
chonburi_sch64,hold_slack_ns,0.009053
chonburi_sch64,max_delays_ns,8.111
chonburi_sch64,period_ns,1.111
chonburi_sch64,power_mw,62.8872
chonburi_sch64,setup_slack_ns,0.04159
chonburi_sch64,synth_cells,77065
chonburi_sch64,timed_endpoints,76582
chonburi_sch64,wire_length_um,912743
chonburi_sch_eco1,bench_decision_interval_cycles,8
chonburi_sch_eco1,bench_event_latency_cycles,20
chonburi_sch_eco1,bench_refresh_wait_intervals,78
chonburi_sch_eco1,cell_area_um2,12159.7
chonburi_sch_eco1,core_area_um2,39576.7
chonburi_sch_eco1,die_area_um2,41497.7
chonburi_sch_eco1,excepted_endpoints,1232
chonburi_sch_eco1,exceptions,18
chonburi_sch_eco1,hold_slack_ns,0.011684
chonburi_sch_eco1,max_delays_ns,8.111
chonburi_sch_eco1,period_ns,1.111
chonburi_sch_eco1,power_mw,61.4521
chonburi_sch_eco1,setup_slack_ns,0.028218
chonburi_sch_eco1,synth_cells,65287
chonburi_sch_eco1,timed_endpoints,65230
chonburi_sch_eco1,wire_length_um,847198
