name,figure,value
tsf,bench_latency_cycles,21
tsf,bench_pair_rate_pct,99.98
tsf,bench_steady_end_ns,92847
tsf,bench_steady_start_ns,5086
tsf,cell_area_um2,978392
tsf,core_area_um2,3.37067e+06
tsf,die_area_um2,3.47288e+06
tsf,excepted_endpoints,10370
tsf,exceptions,16
tsf,hold_slack_ns,0.080099
tsf,max_delays_ns,7.142
tsf,period_ns,7.142
tsf,power_mw,28.6769
tsf,setup_slack_ns,0.02213
tsf,synth_cells,37536
tsf,timed_endpoints,37818
tsf,wire_length_um,4.69513e+06
tsf-eco,bench_latency_cycles,21
tsf-eco,bench_pair_rate_pct,99.98
tsf-eco,bench_steady_end_ns,92847
tsf-eco,bench_steady_start_ns,5086
tsf-eco,cell_area_um2,997129
tsf-eco,core_area_um2,3.37067e+06
tsf-eco,die_area_um2,3.47288e+06
tsf-eco,excepted_endpoints,10296
tsf-eco,exceptions,16
tsf-eco,hold_slack_ns,0.080404
tsf-eco,max_delays_ns,7.142
tsf-eco,period_ns,7.142
tsf-eco,power_mw,28.6681
tsf-eco,setup_slack_ns,0.194692
tsf-eco,synth_cells,38286
tsf-eco,timed_endpoints,37780
tsf-eco,wire_length_um,5.00103e+06
