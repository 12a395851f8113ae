set ::clock_tree_built 1
set platform $::env(PLATFORM_DIR)
set sram $::env(SRAM)
set build $::env(BUILD)
set reports $::env(REPORTS)
source flow/settings.tcl
source flow/reports.tcl
read_db $::env(INPUT_DB)

# every mode at both corners in one session, so that a hold buffer for one mode is timed in the others
foreach corner {slow fast} {
  lassign [dict get $corner_views $corner] cells macros
  read_liberty $platform/lib/$cells.lib
  read_liberty $::env(SRAM_LIB_DIR)/${sram}_$macros.lib
}
set ::env(MIN_ROUTING_LAYER) Metal2
set ::env(MAX_ROUTING_LAYER) TopMetal1
source $platform/setRC.tcl
source flow/parasitics.tcl
use_kit_via_resistance

# routed wires, extracted and scaled for each corner as the sign-off does; the constraints follow them,
# since each port's delay counts from the register whose clock arrives nearest the mean when the SDC is
# read
proc read_routed_parasitics {stem} {
  use_kit_via_resistance
  extract_parasitics -ext_model_file $::platform/rcx_patterns.rules
  write_spef $stem.spef
  foreach corner {slow fast} {
    set in [open $stem.spef]
    set out [open ${stem}_$corner.spef w]
    while {[gets $in line] >= 0} {
      if {[string match {[*]C_UNIT *} $line]} {
        puts $out "*C_UNIT [dict get $::corner_capacitance $corner] PF"
        break
      }
      puts $out $line
    }
    fcopy $in $out
    close $in
    close $out
    read_spef -name $corner ${stem}_$corner.spef
  }
}
read_routed_parasitics $build/5_3_eco_input
foreach mode $eco_modes {
  read_sdc -mode $mode constraints/$mode.sdc
}
foreach mode $eco_modes {
  foreach corner {slow fast} {
    lassign [dict get $corner_views $corner] cells macros
    define_scene ${mode}_$corner -mode $mode -liberty [list $cells ${sram}_$macros] -spef $corner
  }
}
report_stage_timing eco_before_repair

# slew on the extracted wires, then hold in the test modes and the reset's removal in capture, which
# the functional repair never saw; a second round mends the slew of the new buffers' routed nets
lassign [split $signal_layers -] bottom_layer top_layer
for {set round 1} {$round <= $eco_rounds} {incr round} {
  if {$round > 1} {
    read_routed_parasitics $build/5_3_eco_round$round
  }
  remove_fillers
  global_route -start_incremental
  repair_design -slew_margin $eco_slew_margin
  repair_timing -hold -hold_margin $eco_hold_margin
  detailed_placement
  global_route -end_incremental
  check_placement -verbose
  detailed_route -bottom_routing_layer $bottom_layer -top_routing_layer $top_layer \
    -droute_time_limit $route_time_limit -output_drc $reports/eco_drc.rpt
  filler_placement $fill_cells
  global_connect
}
write_db $build/5_3_eco.odb
write_def $build/5_3_eco.def
