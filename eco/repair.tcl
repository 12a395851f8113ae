set ::clock_tree_built 1
set platform $::env(PLATFORM_DIR)
set sram $::env(SRAM)
set build $::env(BUILD)
set reports $::env(REPORTS)
source flow/settings.tcl
source flow/reports.tcl
source eco/placement.tcl
read_db $::env(INPUT_DB)

# every mode at both corners, as in the start's routed repair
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

set stem $build/7_4_repair_input
extract_routed $stem
foreach corner {slow fast} {
  set in [open $stem.spef]
  set out [open ${stem}_$corner.spef w]
  while {[gets $in line] >= 0} {
    if {[string match {[*]C_UNIT *} $line]} {
      puts $out "*C_UNIT [dict get $corner_capacitance $corner] PF"
      break
    }
    puts $out $line
  }
  fcopy $in $out
  close $in
  close $out
  read_spef -name $corner ${stem}_$corner.spef
}
foreach mode $eco_modes {
  read_sdc -mode $mode constraints/$mode.sdc
}
foreach mode $eco_modes {
  foreach corner {slow fast} {
    lassign [dict get $corner_views $corner] cells macros
    define_scene ${mode}_$corner -mode $mode -liberty [list $cells ${sram}_$macros] -spef $corner
  }
}
report_stage_timing 7_4_repair_before

# repair may change only the patch's cells and the nets they touch; every other cell and net is held.
# a start net that feeds new cells stays free, since its fanout can now pass the kit's limit of eight
set block [ord::get_db_block]
set held {}
set before [dict create]
set free_nets [dict create]
foreach inst [$block getInsts] {
  dict set before [$inst getName] 1
  if {[string match eco_* [$inst getName]]} {
    foreach iterm [$inst getITerms] {
      if {[$iterm getNet] ne "NULL"} {
        dict set free_nets [[$iterm getNet] getName] 1
      }
    }
  } elseif {![$inst isDoNotTouch] && [lsearch -exact $fill_cells [[$inst getMaster] getName]] < 0} {
    $inst setDoNotTouch 1
    lappend held $inst
  }
}
foreach net [$block getNets] {
  if {![dict exists $free_nets [$net getName]] && ![$net isDoNotTouch] && ![$net isSpecial]} {
    $net setDoNotTouch 1
    lappend held $net
  }
}

# slew, setup and hold on the new cells, without moving or rebuilding anything else
global_route -start_incremental
repair_design -slew_margin $eco_slew_margin
repair_timing -setup -setup_margin $eco_setup_margin -skip_cell_moves -skip_placing_again -skip_gate_cloning
repair_timing -hold -hold_margin $eco_hold_margin -skip_cell_moves -skip_placing_again

set changes [open $reports/7_4_repair_cells.rpt w]
set new_names {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![dict exists $before $name]} {
    $inst rename eco_$name
    puts $changes "added eco_$name [[$inst getMaster] getName]"
    set name eco_$name
  }
  if {[string match eco_* $name]} {
    lappend new_names $name
  }
}
dict for {name _} $before {
  if {[$block findInst $name] eq "NULL"} {
    puts $changes "removed $name"
  }
}
foreach object $held {
  $object setDoNotTouch 0
}
lassign [legalize_new_cells $new_names] moved removed_fill
foreach {name master} $removed_fill {
  puts $changes "removed $name $master"
}
if {[llength $moved]} {
  error "start cells moved in legalisation: [join [lrange $moved 0 19]]"
}
global_route -end_incremental

lassign [split $signal_layers -] bottom_layer top_layer
detailed_route -bottom_routing_layer $bottom_layer -top_routing_layer $top_layer \
  -droute_time_limit $route_time_limit -output_drc $reports/7_4_repair_drc.rpt
check_antennas -report_file $reports/7_4_repair_antennas.rpt

close $changes
set in [open $reports/7_4_repair_cells.rpt]
puts [read $in]
close $in
write_db $build/7_4_repair.odb
write_def $build/7_4_repair.def
