run,date,level,stage,wns_ps,tns_ps,hold_ps,overflow,drc,cells,area_um2,note
part-synth-1,2026-12-24,rgr_part,synthesis,-28,,,,,28885,6671.5,first synthesis of the partition RTL at full size; estimate misses by 28 ps on lane_rsp_valid into the lane data clock gate
part-place-1,2026-12-24,rgr_part,placement,18.2,0,-8.2,,,33700,7436.6,first placement; utilization 61.5% under the 64% target; repair grew the scan netlist by 3% and taps took 2%
part-place-2,2026-12-24,rgr_part,placement,11.8,0,-9.4,,,33680,7439.7,growth allowance set from part-place-1; utilization 63.8%; signal layers held to M6; a trial clock tree shows the lane clock gate enables 71 ps late
part-synth-2,2026-12-24,rgr_part,synthesis,1,,,,,27814,6652.5,RTL with the lane pins feeding plain registers and the data gate enabled by outstanding reads; the estimate meets 833 ps
part-place-3,2026-12-24,rgr_part,placement,48.4,0,-9.9,0,,32527,7430.8,placement of part-synth-2 at 63.4% utilization; a trial clock tree leaves 28.6 ps with no repair; global routing in a scratch session ends with no overflow
part-place-4,2026-12-24,rgr_part,placement,44.5,0,-9.9,0,,32535,7439.0,same netlist as part-place-3 with the placement stage on plain OpenROAD commands; scan_en buffered with its case analysis lifted during repair; global route after placement ends with no overflow
part-place-5,2026-12-24,rgr_part,placement,51.3,0,-9.9,0,,32538,7433.2,M5 supply straps at 1.8 um in place of 5.4 um; estimated static drop from 1.24% to 0.54% against the partition's 0.6%
part-place-6,2026-12-24,rgr_part,placement,53.7,0,-9.6,0,,32582,7417.0,RTL with clock gates in the reorder buffer (27807 cells); a trial clock tree leaves 25.6 ps with no repair; estimated static drop 0.39%
