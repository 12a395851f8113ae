source flow/setup.tcl

source flow/tapcell.tcl
source flow/pdn.tcl

save_stage 2_2_grid
