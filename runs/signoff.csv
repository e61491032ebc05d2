name,figure,value
xe_tile,bench_cycles,16545
xe_tile,bench_vectors_per_cycle,1
xe_tile,cell_area_um2,412691
xe_tile,core_area_um2,542839
xe_tile,die_area_um2,555489
xe_tile,excepted_endpoints,0
xe_tile,exceptions,1
xe_tile,hold_slack_ns,0.074087
xe_tile,period_ns,8.51
xe_tile,power_mw,19.7911
xe_tile,setup_slack_ns,0.24562
xe_tile,synth_cells,21611
xe_tile,timed_endpoints,22585
xe_tile,wire_length_um,929270
xe_top,bench_cycles,16545
xe_top,bench_vectors_per_cycle,1
xe_top,cell_area_um2,480674
xe_top,core_area_um2,5.32741e+06
xe_top,die_area_um2,5.46541e+06
xe_top,excepted_endpoints,320
xe_top,exceptions,9
xe_top,hold_slack_ns,0.031132
xe_top,max_delays_ns,8
xe_top,period_ns,8.51
xe_top,power_mw,150.462
xe_top,setup_slack_ns,0.67096
xe_top,synth_cells,11638
xe_top,timed_endpoints,38041
xe_top,wire_length_um,1.70038e+06
