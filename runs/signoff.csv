name,figure,value
xe_tile,bench_cycles,16545
xe_tile,bench_vectors_per_cycle,1
xe_tile,cell_area_um2,402254
xe_tile,core_area_um2,542839
xe_tile,die_area_um2,555489
xe_tile,excepted_endpoints,0
xe_tile,exceptions,1
xe_tile,hold_slack_ns,0.058097
xe_tile,period_ns,8.51
xe_tile,power_mw,19.2321
xe_tile,setup_slack_ns,0.221956
xe_tile,synth_cells,21611
xe_tile,timed_endpoints,22489
xe_tile,wire_length_um,886059
