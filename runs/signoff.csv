name,figure,value
linth_rts,bench_frags_per_cycle,4
linth_rts,bench_one_buffer_frags_per_cycle,1
linth_rts,cell_area_um2,4480.33
linth_rts,core_area_um2,109214
linth_rts,die_area_um2,109971
linth_rts,excepted_endpoints,786
linth_rts,exceptions,17
linth_rts,hold_slack_ns,0.014997
linth_rts,max_delays_ns,10.851
linth_rts,period_ns,0.851
linth_rts,power_mw,202.752
linth_rts,setup_slack_ns,0.013248
linth_rts,synth_cells,14556
linth_rts,timed_endpoints,25724
linth_rts,wire_length_um,273920
linth_rts_eco,bench_frags_per_cycle,4
linth_rts_eco,bench_one_buffer_frags_per_cycle,1
linth_rts_eco,cell_area_um2,4480.33
linth_rts_eco,core_area_um2,109214
linth_rts_eco,die_area_um2,109971
linth_rts_eco,excepted_endpoints,786
linth_rts_eco,exceptions,17
linth_rts_eco,hold_slack_ns,0.014997
linth_rts_eco,max_delays_ns,10.851
linth_rts_eco,period_ns,0.851
linth_rts_eco,power_mw,202.903
linth_rts_eco,setup_slack_ns,0.013248
linth_rts_eco,synth_cells,14556
linth_rts_eco,timed_endpoints,25724
linth_rts_eco,wire_length_um,273920
rts_bufmgr,bench_allocs_per_cycle,8
rts_bufmgr,bench_writes_per_cycle,8
rts_bufmgr,cell_area_um2,829.033
rts_bufmgr,core_area_um2,3888.92
rts_bufmgr,die_area_um2,4072.34
rts_bufmgr,excepted_endpoints,0
rts_bufmgr,exceptions,2
rts_bufmgr,hold_slack_ns,0.014157
rts_bufmgr,period_ns,0.851
rts_bufmgr,power_mw,55.1305
rts_bufmgr,setup_slack_ns,0.099772
rts_bufmgr,synth_cells,4092
rts_bufmgr,timed_endpoints,6488
rts_bufmgr,wire_length_um,51533.3
rts_slice,bench_cycles,4650
rts_slice,bench_expiry_lateness_ticks,0
rts_slice,bench_frags_per_cycle,0.993
rts_slice,bench_framer_short_cycles,0
rts_slice,bench_guard_fires,0
rts_slice,bench_guard_hold_cycles,0
rts_slice,bench_guard_stop_cycles,0
rts_slice,bench_guard_stop_longest,7
rts_slice,bench_guard_stops,683
rts_slice,bench_guard_takeovers_at_release,3
rts_slice,bench_interval_backlog_end,1301
rts_slice,bench_interval_cycles,65536
rts_slice,bench_interval_frags_per_cycle,0.9702
rts_slice,bench_interval_offered_per_cycle,0.99
rts_slice,bench_link_latency_cycles,6
rts_slice,bench_load_frags_per_cycle,0.99
rts_slice,bench_reclaims_per_cycle,0.9884
rts_slice,bench_scan_tick_accepted_frags,3234
rts_slice,bench_scan_tick_backlog_end,1903
rts_slice,bench_scan_tick_backlog_start,4
rts_slice,bench_scan_tick_frags_per_cycle,0.6234
rts_slice,bench_scan_tick_guard_fires,500
rts_slice,bench_scan_tick_guard_hold_cycles,256
rts_slice,bench_scan_tick_guard_stop_cycles,1331
rts_slice,bench_scan_tick_offered_frags,5136
rts_slice,bench_scan_tick_offered_per_cycle,0.99
rts_slice,bench_scan_tick_visits,2020
rts_slice,bench_scan_tick_work_cycles,5188
rts_slice,bench_ticks_lost,0
rts_slice,bench_ticks_overrun,0
rts_slice,bench_walk_visits_max,996
rts_slice,cell_area_um2,9467.93
rts_slice,core_area_um2,19788
rts_slice,die_area_um2,20114
rts_slice,excepted_endpoints,0
rts_slice,exceptions,2
rts_slice,hold_slack_ns,0.011447
rts_slice,period_ns,0.851
rts_slice,power_mw,34.8712
rts_slice,setup_slack_ns,0.025504
rts_slice,synth_cells,44989
rts_slice,timed_endpoints,53226
rts_slice,wire_length_um,530095
rts_slice_eco,bench_cycles,4650
rts_slice_eco,bench_expiry_lateness_ticks,0
rts_slice_eco,bench_frags_per_cycle,0.993
rts_slice_eco,bench_framer_short_cycles,0
rts_slice_eco,bench_guard_fires,0
rts_slice_eco,bench_guard_hold_cycles,0
rts_slice_eco,bench_guard_stop_cycles,0
rts_slice_eco,bench_guard_stop_longest,7
rts_slice_eco,bench_guard_stops,676
rts_slice_eco,bench_guard_takeovers_at_release,1
rts_slice_eco,bench_interval_backlog_end,1301
rts_slice_eco,bench_interval_cycles,65536
rts_slice_eco,bench_interval_frags_per_cycle,0.9702
rts_slice_eco,bench_interval_offered_per_cycle,0.99
rts_slice_eco,bench_link_latency_cycles,6
rts_slice_eco,bench_load_frags_per_cycle,0.99
rts_slice_eco,bench_reclaims_per_cycle,0.9884
rts_slice_eco,bench_scan_tick_accepted_frags,3234
rts_slice_eco,bench_scan_tick_backlog_end,1903
rts_slice_eco,bench_scan_tick_backlog_start,4
rts_slice_eco,bench_scan_tick_frags_per_cycle,0.6234
rts_slice_eco,bench_scan_tick_guard_fires,500
rts_slice_eco,bench_scan_tick_guard_hold_cycles,256
rts_slice_eco,bench_scan_tick_guard_stop_cycles,1331
rts_slice_eco,bench_scan_tick_offered_frags,5136
rts_slice_eco,bench_scan_tick_offered_per_cycle,0.99
rts_slice_eco,bench_scan_tick_visits,2020
rts_slice_eco,bench_scan_tick_work_cycles,5188
rts_slice_eco,bench_ticks_lost,0
rts_slice_eco,bench_ticks_overrun,0
rts_slice_eco,bench_walk_visits_max,996
rts_slice_eco,cell_area_um2,9480.27
rts_slice_eco,core_area_um2,19788
rts_slice_eco,die_area_um2,20114
rts_slice_eco,excepted_endpoints,0
rts_slice_eco,exceptions,2
rts_slice_eco,hold_slack_ns,0.011263
rts_slice_eco,period_ns,0.851
rts_slice_eco,power_mw,34.909
rts_slice_eco,setup_slack_ns,0.008673
rts_slice_eco,synth_cells,45748
rts_slice_eco,timed_endpoints,53232
rts_slice_eco,wire_length_um,533622
