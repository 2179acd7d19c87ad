name,figure,value
queich_rrd,bench_cycles,10987
queich_rrd,bench_pass_latency_cycles,6
queich_rrd,bench_releases_per_kcycle,1907
queich_rrd,bench_requests_per_kcycle,1950
queich_rrd,cell_area_um2,2076.21
queich_rrd,core_area_um2,77454.6
queich_rrd,die_area_um2,78824.4
queich_rrd,excepted_endpoints,1436
queich_rrd,exceptions,14
queich_rrd,hold_slack_ns,0.010873
queich_rrd,max_delays_ns,1.176
queich_rrd,period_ns,1.176
queich_rrd,power_mw,167.196
queich_rrd,setup_slack_ns,0.069111
queich_rrd,synth_cells,9188
queich_rrd,timed_endpoints,9546
queich_rrd,wire_length_um,147729
queich_rrd_eco,bench_cycles,10988
queich_rrd_eco,bench_pass_latency_cycles,6
queich_rrd_eco,bench_releases_per_kcycle,1913
queich_rrd_eco,bench_requests_per_kcycle,1955
queich_rrd_eco,cell_area_um2,2076.21
queich_rrd_eco,core_area_um2,77454.6
queich_rrd_eco,die_area_um2,78824.4
queich_rrd_eco,excepted_endpoints,1436
queich_rrd_eco,exceptions,14
queich_rrd_eco,hold_slack_ns,0.010873
queich_rrd_eco,max_delays_ns,1.176
queich_rrd_eco,period_ns,1.176
queich_rrd_eco,power_mw,166.991
queich_rrd_eco,setup_slack_ns,0.069111
queich_rrd_eco,synth_cells,9188
queich_rrd_eco,timed_endpoints,9546
queich_rrd_eco,wire_length_um,147729
queich_rrd_g1000,bench_cycles,11184
queich_rrd_g1000,bench_pass_latency_cycles,6
queich_rrd_g1000,bench_releases_per_kcycle,1908
queich_rrd_g1000,bench_requests_per_kcycle,1952
queich_rrd_g1000,cell_area_um2,2153.36
queich_rrd_g1000,core_area_um2,77454.6
queich_rrd_g1000,die_area_um2,78824.4
queich_rrd_g1000,excepted_endpoints,1436
queich_rrd_g1000,exceptions,14
queich_rrd_g1000,hold_slack_ns,0.011209
queich_rrd_g1000,max_delays_ns,1
queich_rrd_g1000,period_ns,1
queich_rrd_g1000,power_mw,197.291
queich_rrd_g1000,setup_slack_ns,0.04515
queich_rrd_g1000,synth_cells,9441
queich_rrd_g1000,timed_endpoints,9546
queich_rrd_g1000,wire_length_um,147297
rrd_ordering,bench_cycles,10987
rrd_ordering,bench_pass_latency_cycles,6
rrd_ordering,bench_releases_per_kcycle,1907
rrd_ordering,bench_requests_per_kcycle,1950
rrd_ordering,cell_area_um2,8446.08
rrd_ordering,core_area_um2,14668.6
rrd_ordering,die_area_um2,15226.7
rrd_ordering,excepted_endpoints,0
rrd_ordering,exceptions,2
rrd_ordering,hold_slack_ns,0.011064
rrd_ordering,period_ns,1.176
rrd_ordering,power_mw,42.3078
rrd_ordering,setup_slack_ns,0.057954
rrd_ordering,synth_cells,47972
rrd_ordering,timed_endpoints,40012
rrd_ordering,wire_length_um,489949
rrd_ordering_g1000,bench_cycles,11173
rrd_ordering_g1000,bench_pass_latency_cycles,6
rrd_ordering_g1000,bench_releases_per_kcycle,1915
rrd_ordering_g1000,bench_requests_per_kcycle,1957
rrd_ordering_g1000,cell_area_um2,8793.26
rrd_ordering_g1000,core_area_um2,14668.6
rrd_ordering_g1000,die_area_um2,15226.7
rrd_ordering_g1000,excepted_endpoints,0
rrd_ordering_g1000,exceptions,2
rrd_ordering_g1000,hold_slack_ns,0.013763
rrd_ordering_g1000,period_ns,1
rrd_ordering_g1000,power_mw,50.3343
rrd_ordering_g1000,setup_slack_ns,0.021638
rrd_ordering_g1000,synth_cells,48866
rrd_ordering_g1000,timed_endpoints,40012
rrd_ordering_g1000,wire_length_um,520164
rrd_redirector,bench_cycles,10987
rrd_redirector,bench_pass_latency_cycles,6
rrd_redirector,bench_releases_per_kcycle,1907
rrd_redirector,bench_requests_per_kcycle,1950
rrd_redirector,cell_area_um2,2517.13
rrd_redirector,core_area_um2,5531.54
rrd_redirector,die_area_um2,5878.66
rrd_redirector,excepted_endpoints,0
rrd_redirector,exceptions,2
rrd_redirector,hold_slack_ns,0.010734
rrd_redirector,period_ns,1.176
rrd_redirector,power_mw,29.7829
rrd_redirector,setup_slack_ns,0.058531
rrd_redirector,synth_cells,15925
rrd_redirector,timed_endpoints,11098
rrd_redirector,wire_length_um,120945
rrd_redirector_eco,bench_cycles,10988
rrd_redirector_eco,bench_pass_latency_cycles,6
rrd_redirector_eco,bench_releases_per_kcycle,1913
rrd_redirector_eco,bench_requests_per_kcycle,1955
rrd_redirector_eco,cell_area_um2,2542.82
rrd_redirector_eco,core_area_um2,5531.54
rrd_redirector_eco,die_area_um2,5878.66
rrd_redirector_eco,eco_changed_cells,282
rrd_redirector_eco,excepted_endpoints,0
rrd_redirector_eco,exceptions,2
rrd_redirector_eco,hold_slack_ns,0.012455
rrd_redirector_eco,period_ns,1.176
rrd_redirector_eco,power_mw,29.7364
rrd_redirector_eco,setup_slack_ns,0.056576
rrd_redirector_eco,synth_cells,15784
rrd_redirector_eco,timed_endpoints,11098
rrd_redirector_eco,wire_length_um,123306
rrd_redirector_g1000,bench_cycles,11184
rrd_redirector_g1000,bench_pass_latency_cycles,6
rrd_redirector_g1000,bench_releases_per_kcycle,1908
rrd_redirector_g1000,bench_requests_per_kcycle,1952
rrd_redirector_g1000,cell_area_um2,2578.39
rrd_redirector_g1000,core_area_um2,5531.54
rrd_redirector_g1000,die_area_um2,5878.66
rrd_redirector_g1000,excepted_endpoints,0
rrd_redirector_g1000,exceptions,2
rrd_redirector_g1000,hold_slack_ns,0.014219
rrd_redirector_g1000,period_ns,1
rrd_redirector_g1000,power_mw,34.967
rrd_redirector_g1000,setup_slack_ns,0.044466
rrd_redirector_g1000,synth_cells,16152
rrd_redirector_g1000,timed_endpoints,11098
rrd_redirector_g1000,wire_length_um,131093
