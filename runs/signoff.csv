name,figure,value
lancelet,bench_chirps_end_ns,84941.9
lancelet,bench_chirps_start_ns,81766.1
lancelet,bench_samples_per_cycle,8
lancelet,cell_area_um2,23822
lancelet,core_area_um2,57831.3
lancelet,die_area_um2,60054
lancelet,excepted_endpoints,796
lancelet,exceptions,6
lancelet,hold_slack_ns,0.001947
lancelet,max_delays_ns,8.17797
lancelet,period_ns,0.677966
lancelet,power_mw,228.353
lancelet,sample_rate_gsps,11.8
lancelet,setup_slack_ns,0.011051
lancelet,synth_cells,145914
lancelet,timed_endpoints,97814
lancelet,wire_length_um,1.0543e+06
