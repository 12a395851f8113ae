set ::clock_tree_built 1
source flow/setup.tcl

filler_placement -prefix FILLER_ECO_ $fill_cells
global_connect
check_placement -verbose
save_stage 7_5_fill
