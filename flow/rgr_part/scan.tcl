source flow/rgr_part/config.tcl

read_libs slow
load_stage pdn
source flow/common/scan_swap.tcl

save_stage scan
