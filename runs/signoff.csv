name,figure,value
ebro_dwb,bench_cycles,32759
ebro_dwb,bench_pixels_per_cycle,1.62
ebro_dwb,cell_area_um2,11262.8
ebro_dwb,core_area_um2,37366.3
ebro_dwb,die_area_um2,38229.2
ebro_dwb,excepted_endpoints,102
ebro_dwb,exceptions,8
ebro_dwb,hold_slack_ns,0.007787
ebro_dwb,max_delays_ns,10.889
ebro_dwb,multicycles,3
ebro_dwb,period_ns,0.889
ebro_dwb,power_mw,45.4802
ebro_dwb,setup_slack_ns,0.007118
ebro_dwb,standard_cell_power_mw,20.9359
ebro_dwb,synth_cells,74821
ebro_dwb,timed_endpoints,47950
ebro_dwb,wire_length_um,454283
ebro_dwb_eco1,bench_cycles,32759
ebro_dwb_eco1,bench_pixels_per_cycle,1.62
ebro_dwb_eco1,cell_area_um2,11291.7
ebro_dwb_eco1,core_area_um2,37366.3
ebro_dwb_eco1,die_area_um2,38229.2
ebro_dwb_eco1,excepted_endpoints,108
ebro_dwb_eco1,exceptions,8
ebro_dwb_eco1,hold_slack_ns,0.006358
ebro_dwb_eco1,max_delays_ns,10.889
ebro_dwb_eco1,multicycles,3
ebro_dwb_eco1,period_ns,0.889
ebro_dwb_eco1,power_mw,46.2085
ebro_dwb_eco1,setup_slack_ns,0.006625
ebro_dwb_eco1,synth_cells,74694
ebro_dwb_eco1,timed_endpoints,47514
ebro_dwb_eco1,wire_length_um,457305
