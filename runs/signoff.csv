name,figure,value
vai_partition,bench_pixel_cycles,16
vai_partition,bench_vertex_cycles,32
vai_partition,cell_area_um2,4585.13
vai_partition,core_area_um2,11490.4
vai_partition,die_area_um2,11612.7
vai_partition,excepted_endpoints,0
vai_partition,exceptions,2
vai_partition,hold_slack_ns,0.007598
vai_partition,period_ns,1
vai_partition,power_mw,54.4251
vai_partition,setup_slack_ns,0.045526
vai_partition,synth_cells,30121
vai_partition,timed_endpoints,17454
vai_partition,wire_length_um,156043
vai_top,bench_pixel_cycles,16
vai_top,bench_vertex_cycles,32
vai_top,cell_area_um2,4891.27
vai_top,core_area_um2,76772
vai_top,die_area_um2,76772
vai_top,excepted_endpoints,0
vai_top,exceptions,2
vai_top,hold_slack_ns,0.001587
vai_top,period_ns,1
vai_top,power_mw,231.832
vai_top,setup_slack_ns,0.055522
vai_top,synth_cells,26903
vai_top,timed_endpoints,26870
vai_top,wire_length_um,250267
