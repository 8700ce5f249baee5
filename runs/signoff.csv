name,figure,value
brr_beam,bench_cycles,2185
brr_beam,bench_line_cycles,2185
brr_beam,cell_area_um2,321804
brr_beam,core_area_um2,2.56525e+06
brr_beam,die_area_um2,2.5988e+06
brr_beam,excepted_endpoints,397
brr_beam,exceptions,13
brr_beam,hold_slack_ns,0.046851
brr_beam,max_delays_ns,59.523
brr_beam,period_ns,9.523
brr_beam,power_mw,7.95007
brr_beam,setup_slack_ns,0.215642
brr_beam,synth_cells,15954
brr_beam,timed_endpoints,13108
brr_beam,wire_length_um,1.13875e+06
brr_top,bench_cycles,2185
brr_top,bench_line_cycles,2185
brr_top,cell_area_um2,580497
brr_top,core_area_um2,1.61085e+07
brr_top,die_area_um2,1.62026e+07
brr_top,excepted_endpoints,152
brr_top,exceptions,24
brr_top,hold_slack_ns,0.060109
brr_top,max_delays_ns,32.023
brr_top,period_ns,9.523
brr_top,power_mw,51.4708
brr_top,setup_slack_ns,0.642641
brr_top,synth_cells,22334
brr_top,timed_endpoints,24062
brr_top,wire_length_um,2.84374e+06
