# a routed layout from its DEF, extracted as the sign-off extracts it
set ::platform $::env(PLATFORM_DIR)
source flow/parasitics.tcl

read_lef $::platform/lef/sg13g2_tech.lef
read_lef $::platform/lef/sg13g2_stdcell.lef
read_lef $::platform/lef/$::env(SRAM).lef
read_def $::env(EXTRACT_DEF)

use_kit_via_resistance
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::platform/rcx_patterns.rules
write_spef $::env(EXTRACT_SPEF)
