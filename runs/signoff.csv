name,figure,value
rgr_part,bench_first_flit_cycles,13
rgr_part,bench_get_cycles,32.99
rgr_part,bench_get_lanes,4
rgr_part,bench_local_read_cycles,3
rgr_part,cell_area_um2,5195.67
rgr_part,core_area_um2,12230.2
rgr_part,die_area_um2,12725.8
rgr_part,excepted_endpoints,0
rgr_part,exceptions,4
rgr_part,hold_slack_ns,0.007543
rgr_part,period_ns,0.8333
rgr_part,power_mw,36.1332
rgr_part,setup_slack_ns,0.008813
rgr_part,synth_cells,28048
rgr_part,timed_endpoints,31096
rgr_part,wire_length_um,249490
rgr_top,bench_first_flit_cycles,13
rgr_top,bench_get_cycles,32.99
rgr_top,bench_get_lanes,4
rgr_top,bench_local_read_cycles,3
rgr_top,cell_area_um2,11021.5
rgr_top,core_area_um2,200268
rgr_top,die_area_um2,200953
rgr_top,excepted_endpoints,394
rgr_top,exceptions,16
rgr_top,get_efficiency,0.969991
rgr_top,hold_slack_ns,0.008172
rgr_top,max_delays_ns,0.8333
rgr_top,outline_aspect,2
rgr_top,period_ns,0.8333
rgr_top,power_mw,340.695
rgr_top,setup_slack_ns,0.018021
rgr_top,synth_cells,37937
rgr_top,timed_endpoints,72632
rgr_top,wire_length_um,1.69271e+06
rgr_top_eco,bench_first_flit_cycles,13
rgr_top_eco,bench_get_cycles,32.99
rgr_top_eco,bench_get_lanes,4
rgr_top_eco,bench_local_read_cycles,3
rgr_top_eco,cell_area_um2,11069.4
rgr_top_eco,core_area_um2,200268
rgr_top_eco,die_area_um2,200953
rgr_top_eco,excepted_endpoints,394
rgr_top_eco,exceptions,16
rgr_top_eco,get_efficiency,0.969991
rgr_top_eco,hold_slack_ns,0.006244
rgr_top_eco,max_delays_ns,0.8333
rgr_top_eco,outline_aspect,2
rgr_top_eco,period_ns,0.8333
rgr_top_eco,power_mw,339.7
rgr_top_eco,setup_slack_ns,0.040293
rgr_top_eco,synth_cells,37939
rgr_top_eco,timed_endpoints,72632
rgr_top_eco,wire_length_um,1.68203e+06
