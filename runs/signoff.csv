name,figure,value
lancelet,bench_chirps_end_ns,87685.8
lancelet,bench_chirps_start_ns,81866.1
lancelet,bench_samples_per_cycle,4
lancelet,cell_area_um2,14134
lancelet,core_area_um2,34579.2
lancelet,die_area_um2,36302
lancelet,excepted_endpoints,812
lancelet,exceptions,6
lancelet,hold_slack_ns,0.001809
lancelet,max_delays_ns,8.17797
lancelet,period_ns,0.677966
lancelet,power_mw,119.173
lancelet,sample_rate_gsps,5.9
lancelet,setup_slack_ns,0.014278
lancelet,synth_cells,83381
lancelet,timed_endpoints,66314
lancelet,wire_length_um,632402
lancelet-eco1,bench_chirps_end_ns,87685.8
lancelet-eco1,bench_chirps_start_ns,81866.1
lancelet-eco1,bench_samples_per_cycle,4
lancelet-eco1,cell_area_um2,14136.9
lancelet-eco1,core_area_um2,34579.2
lancelet-eco1,die_area_um2,36302
lancelet-eco1,excepted_endpoints,826
lancelet-eco1,exceptions,7
lancelet-eco1,hold_slack_ns,0.001913
lancelet-eco1,max_delays_ns,8.17797
lancelet-eco1,period_ns,0.677966
lancelet-eco1,power_mw,119.178
lancelet-eco1,sample_rate_gsps,5.9
lancelet-eco1,setup_slack_ns,0.014278
lancelet-eco1,synth_cells,82839
lancelet-eco1,timed_endpoints,66326
lancelet-eco1,wire_length_um,633759
lancelet-eco2,bench_chirps_end_ns,87765.8
lancelet-eco2,bench_chirps_start_ns,81946.1
lancelet-eco2,bench_samples_per_cycle,4
lancelet-eco2,cell_area_um2,14153.2
lancelet-eco2,core_area_um2,34579.2
lancelet-eco2,die_area_um2,36302
lancelet-eco2,excepted_endpoints,834
lancelet-eco2,exceptions,7
lancelet-eco2,hold_slack_ns,0.001343
lancelet-eco2,max_delays_ns,8.17797
lancelet-eco2,period_ns,0.677966
lancelet-eco2,power_mw,119.207
lancelet-eco2,sample_rate_gsps,5.9
lancelet-eco2,setup_slack_ns,0.014278
lancelet-eco2,synth_cells,83675
lancelet-eco2,timed_endpoints,66410
lancelet-eco2,wire_length_um,636034
lancelet-eco3,bench_chirps_end_ns,87765.8
lancelet-eco3,bench_chirps_start_ns,81946.1
lancelet-eco3,bench_samples_per_cycle,4
lancelet-eco3,cell_area_um2,14404.5
lancelet-eco3,core_area_um2,34579.2
lancelet-eco3,die_area_um2,36302
lancelet-eco3,excepted_endpoints,834
lancelet-eco3,exceptions,7
lancelet-eco3,hold_slack_ns,0.001551
lancelet-eco3,max_delays_ns,8.17797
lancelet-eco3,period_ns,0.677966
lancelet-eco3,power_mw,120.233
lancelet-eco3,sample_rate_gsps,5.9
lancelet-eco3,setup_slack_ns,0.016292
lancelet-eco3,synth_cells,85278
lancelet-eco3,timed_endpoints,66666
lancelet-eco3,wire_length_um,654351
