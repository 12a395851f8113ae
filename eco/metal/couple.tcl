# a routed layout from its DEF, extracted with the sign-off's rules and via resistance, but with each
# coupling above COUPLE_THRESHOLD (fF) kept between its two nets instead of lumped to ground
set ::platform $::env(PLATFORM_DIR)
source flow/parasitics.tcl

read_lef $::platform/lef/sg13g2_tech.lef
read_lef $::platform/lef/sg13g2_stdcell.lef
read_lef $::platform/lef/$::env(SRAM).lef
read_def $::env(COUPLE_DEF)

use_kit_via_resistance
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::platform/rcx_patterns.rules -coupling_threshold $::env(COUPLE_THRESHOLD)
write_spef $::env(COUPLE_SPEF)
