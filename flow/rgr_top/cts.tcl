source flow/rgr_top/config.tcl

load_corner_libraries
read_db $build_dir/place/rgr_top.odb
read_sdc constraints/rgr_top.func.sdc
source $platform/setRC.tcl
set block [ord::get_db_block]
set reports $build_dir/cts/reports
file mkdir $reports

set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* DFF* SDFL* DHL* DLL* ICG*}
set_routing_layers -signal M2-M7 -clock M4-M7

# CLOCK WIRES
# The tree runs on M4 to M7. The platform's clock estimate of 51 ohm/um is far above what these
# layers have, so the tree is judged on M5.
set_wire_rc -clock -layer M5

# BANKS AND PARTITIONS
# The banks and the partitions stay on the clock net. The tree builder gives them a macro tree of
# their own, balanced against the flops with the insertion delay that the partitions' timing
# views give. A buffer in front of each bank's clock pin, balanced like a clock gate, left 800 ps
# slews on the banks' pins and 820 ps of skew.

# TREE
# LVT buffers keep the tree off the SLVT budget.
set tree_buffers [lmap size {4 6f 8 10 12 12f 16f 24} { set cell BUFx${size}_ASAP7_75t_L }]
free_columns
clock_tree_synthesis -max_skew 25 -buf_list $tree_buffers
follow_columns
detailed_placement

# PORT BUDGETS AFTER THE TREE
# The constraints are read again, now counting the ports from the registers' mean clock arrival.
# The scan enable is left free as in placement, so that shift paths get hold repair.
set ::clock_tree_built 1
read_sdc constraints/rgr_top.func.sdc
unset_case_analysis [get_ports scan_en]
estimate_parasitics -placement
report_clock_skew -digits 1 > $reports/tree.txt
report_clock_latency -digits 1 >> $reports/tree.txt

# REPAIR
# Hold repair takes RVT buffers and delay cells, which keep the SLVT share down and give the
# banks' inputs their 50 ps of hold at the fast corner with few cells.
free_columns
repair_design
repair_timing -setup -setup_margin 10 -repair_tns 100
follow_columns
detailed_placement

free_columns
set fast_buffers [get_lib_cells {*/BUF*_ASAP7_75t_L */BUF*_ASAP7_75t_SL}]
set delay_cells [get_lib_cells {*/HB1xp67_ASAP7_75t_R */HB2xp67_ASAP7_75t_R */HB3xp67_ASAP7_75t_R */HB4xp67_ASAP7_75t_R}]
set_dont_use $fast_buffers
unset_dont_use $delay_cells
repair_timing -hold -hold_margin 5
unset_dont_use $fast_buffers
set_dont_use $delay_cells
follow_columns
detailed_placement
check_placement -verbose

# REPORTS
estimate_parasitics -placement
write_top_reports $reports
save_stage cts
