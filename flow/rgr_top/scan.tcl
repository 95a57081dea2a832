source flow/rgr_top/config.tcl

load_stage pdn
source flow/common/scan_swap.tcl

save_stage scan
