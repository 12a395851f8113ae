set platform $::env(PLATFORM_DIR)
set sram $::env(SRAM)
set build $::env(BUILD)
set reports $::env(REPORTS)
source flow/settings.tcl

# views at the slow corner, or at each of CORNERS from the clock tree on
if {[info exists ::env(INPUT_DB)]} {
  read_db $::env(INPUT_DB)
} else {
  read_lef $platform/lef/sg13g2_tech.lef
  read_lef $platform/lef/sg13g2_stdcell.lef
  read_lef $platform/lef/$sram.lef
}
if {[info exists ::env(CORNERS)]} {
  define_corners {*}$::env(CORNERS)
  foreach corner $::env(CORNERS) {
    lassign [dict get $corner_views $corner] cells macros
    read_liberty -corner $corner $platform/lib/$cells.lib
    read_liberty -corner $corner $::env(SRAM_LIB_DIR)/${sram}_$macros.lib
  }
} else {
  read_liberty $platform/lib/sg13g2_stdcell_slow_1p08V_125C.lib
  read_liberty $::env(SRAM_LIB_DIR)/${sram}_slow_1p08V_125C.lib
}
if {![info exists ::env(INPUT_DB)]} {
  read_verilog $::env(SYNTH_NETLIST)
  link_design $::env(DESIGN)
}
read_sdc $::env(SDC)

# wire values; TopMetal2 belongs to the chip
set ::env(MIN_ROUTING_LAYER) Metal2
set ::env(MAX_ROUTING_LAYER) TopMetal1
source $platform/setRC.tcl
source flow/parasitics.tcl
use_kit_via_resistance

proc save_stage {name} {
  write_db $::build/$name.odb
  write_def $::build/$name.def
}
