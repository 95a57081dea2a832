name,figure,value
rgr_part,bench_first_flit_cycles,12
rgr_part,bench_get_cycles,33.195
rgr_part,bench_get_lanes,4
rgr_part,bench_local_read_cycles,3
rgr_part,cell_area_um2,5167.3
rgr_part,core_area_um2,12225.5
rgr_part,die_area_um2,12721
rgr_part,excepted_endpoints,0
rgr_part,exceptions,4
rgr_part,hold_slack_ns,0.007195
rgr_part,period_ns,0.8333
rgr_part,power_mw,95.1505
rgr_part,setup_slack_ns,0.015918
rgr_part,synth_cells,28015
rgr_part,timed_endpoints,31096
rgr_part,wire_length_um,249916
