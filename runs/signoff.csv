name,figure,value
adapazari_intc,bench_cycles,19999
adapazari_intc,bench_events_per_kcycle,2000
adapazari_intc,bench_latency_max_cycles,136
adapazari_intc,bench_window_end_ns,22469
adapazari_intc,bench_window_start_ns,5448
adapazari_intc,cell_area_um2,12809.1
adapazari_intc,core_area_um2,20156
adapazari_intc,die_area_um2,20787
adapazari_intc,excepted_endpoints,24438
adapazari_intc,exceptions,20
adapazari_intc,hold_slack_ns,0.010079
adapazari_intc,max_delays_ns,12.553
adapazari_intc,period_ns,0.851
adapazari_intc,power_mw,98.7084
adapazari_intc,setup_slack_ns,0.022513
adapazari_intc,synth_cells,83765
adapazari_intc,timed_endpoints,146440
adapazari_intc,wire_length_um,576777
adapazari_intc_eco,bench_cycles,19999
adapazari_intc_eco,bench_events_per_kcycle,2000
adapazari_intc_eco,bench_latency_max_cycles,136
adapazari_intc_eco,bench_window_end_ns,22469
adapazari_intc_eco,bench_window_start_ns,5448
adapazari_intc_eco,cell_area_um2,12816.5
adapazari_intc_eco,core_area_um2,20156
adapazari_intc_eco,die_area_um2,20787
adapazari_intc_eco,excepted_endpoints,24354
adapazari_intc_eco,exceptions,20
adapazari_intc_eco,hold_slack_ns,0.010538
adapazari_intc_eco,max_delays_ns,12.553
adapazari_intc_eco,period_ns,0.851
adapazari_intc_eco,power_mw,98.191
adapazari_intc_eco,setup_slack_ns,0.024296
adapazari_intc_eco,synth_cells,83593
adapazari_intc_eco,timed_endpoints,146043
adapazari_intc_eco,wire_length_um,604382
adapazari_intc_eco2,bench_cycles,19999
adapazari_intc_eco2,bench_events_per_kcycle,2000
adapazari_intc_eco2,bench_latency_max_cycles,136
adapazari_intc_eco2,bench_window_end_ns,22469
adapazari_intc_eco2,bench_window_start_ns,5448
adapazari_intc_eco2,cell_area_um2,12818.2
adapazari_intc_eco2,core_area_um2,20156
adapazari_intc_eco2,die_area_um2,20787
adapazari_intc_eco2,excepted_endpoints,24354
adapazari_intc_eco2,exceptions,20
adapazari_intc_eco2,hold_slack_ns,0.010538
adapazari_intc_eco2,max_delays_ns,12.553
adapazari_intc_eco2,period_ns,0.851
adapazari_intc_eco2,power_mw,98.1922
adapazari_intc_eco2,setup_slack_ns,0.024395
adapazari_intc_eco2,synth_cells,83562
adapazari_intc_eco2,timed_endpoints,146048
adapazari_intc_eco2,wire_length_um,604749
adapazari_intc_eco3,bench_cycles,19999
adapazari_intc_eco3,bench_events_per_kcycle,2000
adapazari_intc_eco3,bench_latency_max_cycles,136
adapazari_intc_eco3,bench_window_end_ns,22469
adapazari_intc_eco3,bench_window_start_ns,5448
adapazari_intc_eco3,cell_area_um2,12883.5
adapazari_intc_eco3,core_area_um2,20156
adapazari_intc_eco3,die_area_um2,20787
adapazari_intc_eco3,excepted_endpoints,24354
adapazari_intc_eco3,exceptions,20
adapazari_intc_eco3,hold_slack_ns,0.010537
adapazari_intc_eco3,max_delays_ns,12.553
adapazari_intc_eco3,period_ns,0.851
adapazari_intc_eco3,power_mw,98.1929
adapazari_intc_eco3,setup_slack_ns,0.024396
adapazari_intc_eco3,synth_cells,83562
adapazari_intc_eco3,timed_endpoints,146048
adapazari_intc_eco3,wire_length_um,605579
adapazari_intc_eco4,bench_cycles,19999
adapazari_intc_eco4,bench_events_per_kcycle,2000
adapazari_intc_eco4,bench_latency_max_cycles,136
adapazari_intc_eco4,bench_window_end_ns,22469
adapazari_intc_eco4,bench_window_start_ns,5448
adapazari_intc_eco4,cell_area_um2,12883.5
adapazari_intc_eco4,core_area_um2,20156
adapazari_intc_eco4,die_area_um2,20787
adapazari_intc_eco4,excepted_endpoints,24372
adapazari_intc_eco4,exceptions,20
adapazari_intc_eco4,hold_slack_ns,0.010546
adapazari_intc_eco4,max_delays_ns,12.553
adapazari_intc_eco4,period_ns,0.851
adapazari_intc_eco4,power_mw,98.1927
adapazari_intc_eco4,setup_slack_ns,0.02428
adapazari_intc_eco4,synth_cells,84311
adapazari_intc_eco4,timed_endpoints,146057
adapazari_intc_eco4,wire_length_um,605737
