name,figure,value
askeaton,bench_burst_cycles,5452
askeaton,bench_idle_end_ns,41874
askeaton,bench_idle_start_ns,12679
askeaton,cell_area_um2,972527
askeaton,core_area_um2,2.87144e+06
askeaton,die_area_um2,2.94686e+06
askeaton,excepted_endpoints,2010
askeaton,exceptions,10
askeaton,hold_slack_ns,0.076492
askeaton,max_delays_ns,23.3
askeaton,period_ns,7.3
askeaton,power_mw,71.047
askeaton,setup_slack_ns,0.211538
askeaton,synth_cells,48608
askeaton,timed_endpoints,28172
askeaton,wire_length_um,3.33275e+06
askeaton_150mhz,bench_burst_cycles,5452
askeaton_150mhz,bench_idle_end_ns,38237
askeaton_150mhz,bench_idle_start_ns,11578
askeaton_150mhz,cell_area_um2,908739
askeaton_150mhz,core_area_um2,2.87144e+06
askeaton_150mhz,die_area_um2,2.94686e+06
askeaton_150mhz,excepted_endpoints,2284
askeaton_150mhz,exceptions,10
askeaton_150mhz,hold_slack_ns,0.055602
askeaton_150mhz,max_delays_ns,22.666
askeaton_150mhz,period_ns,6.666
askeaton_150mhz,power_mw,60.9415
askeaton_150mhz,setup_slack_ns,0.232799
askeaton_150mhz,synth_cells,52264
askeaton_150mhz,timed_endpoints,28204
askeaton_150mhz,wire_length_um,3.29752e+06
askeaton_clock_power,bench_burst_cycles,5452
askeaton_clock_power,bench_idle_end_ns,41874
askeaton_clock_power,bench_idle_start_ns,12679
askeaton_clock_power,cell_area_um2,881588
askeaton_clock_power,core_area_um2,2.87144e+06
askeaton_clock_power,die_area_um2,2.94686e+06
askeaton_clock_power,excepted_endpoints,2030
askeaton_clock_power,exceptions,10
askeaton_clock_power,hold_slack_ns,0.077665
askeaton_clock_power,max_delays_ns,23.3
askeaton_clock_power,period_ns,7.3
askeaton_clock_power,power_mw,56.0585
askeaton_clock_power,setup_slack_ns,0.331307
askeaton_clock_power,synth_cells,48682
askeaton_clock_power,timed_endpoints,28208
askeaton_clock_power,wire_length_um,3.21464e+06
askeaton_eco_iterations,bench_burst_cycles,5452
askeaton_eco_iterations,bench_idle_end_ns,41874
askeaton_eco_iterations,bench_idle_start_ns,12679
askeaton_eco_iterations,cell_area_um2,973286
askeaton_eco_iterations,core_area_um2,2.87144e+06
askeaton_eco_iterations,die_area_um2,2.94686e+06
askeaton_eco_iterations,excepted_endpoints,2032
askeaton_eco_iterations,exceptions,10
askeaton_eco_iterations,hold_slack_ns,0.076572
askeaton_eco_iterations,max_delays_ns,23.3
askeaton_eco_iterations,period_ns,7.3
askeaton_eco_iterations,power_mw,71.0706
askeaton_eco_iterations,setup_slack_ns,0.211537
askeaton_eco_iterations,synth_cells,48682
askeaton_eco_iterations,timed_endpoints,28209
askeaton_eco_iterations,wire_length_um,3.33556e+06
