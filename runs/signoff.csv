name,figure,value
ebro_dwb,bench_cycles,32759
ebro_dwb,bench_pixels_per_cycle,1.62
ebro_dwb,cell_area_um2,11291.7
ebro_dwb,core_area_um2,37366.3
ebro_dwb,die_area_um2,38229.2
ebro_dwb,excepted_endpoints,108
ebro_dwb,exceptions,8
ebro_dwb,hold_slack_ns,0.006384
ebro_dwb,max_delays_ns,10.889
ebro_dwb,multicycles,3
ebro_dwb,period_ns,0.889
ebro_dwb,power_mw,46.2076
ebro_dwb,setup_slack_ns,0.006633
ebro_dwb,synth_cells,73905
ebro_dwb,timed_endpoints,47514
ebro_dwb,wire_length_um,456597
