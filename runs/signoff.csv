name,figure,value
askeaton,bench_burst_cycles,3913
askeaton,bench_idle_end_ns,40472
askeaton,bench_idle_start_ns,11277
askeaton,cell_area_um2,1.11899e+06
askeaton,core_area_um2,3.09504e+06
askeaton,die_area_um2,3.17332e+06
askeaton,excepted_endpoints,2412
askeaton,exceptions,10
askeaton,hold_slack_ns,-0.15956
askeaton,max_delays_ns,23.3
askeaton,period_ns,7.3
askeaton,power_mw,75.1465
askeaton,setup_slack_ns,-0.676997
askeaton,synth_cells,54264
askeaton,timed_endpoints,32474
askeaton,wire_length_um,3.53334e+06
