run,date,level,stage,wns_ps,tns_ps,hold_ps,overflow,drc,cells,area_um2,note
part-synth-1,2026-12-24,rgr_part,synthesis,-28,,,,,28885,6671.5,first synthesis of the partition RTL at full size; estimate misses by 28 ps on lane_rsp_valid into the lane data clock gate
part-place-1,2026-12-24,rgr_part,placement,18.2,0,-8.2,0,,33700,7436.6,first placement; utilization 61.5% under the 64% target; repair grew the scan netlist by 3% and taps took 2%
part-place-2,2026-12-24,rgr_part,placement,11.8,0,-9.4,62,,33680,7439.7,growth allowance set from part-place-1; utilization 63.8%; signal layers held to M6; a trial clock tree shows the lane clock gate enables 71 ps late
