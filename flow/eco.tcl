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
  extract_routed $stem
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
  }
  # a scene keeps the parasitics that it was defined with, and a file read again under the same name
  # does not reach it: once the scenes stand, each is given the new files by name
  set scenes [lmap scene [sta::scenes] { $scene name }]
  if {$scenes in {{} default}} {
    foreach corner {slow fast} {
      read_spef -name $corner ${stem}_$corner.spef
    }
    read_spef -name slow_coupled -coupling_reduction_factor $::eco_coupling_factor ${stem}_slow.spef
    return
  }
  foreach scene $scenes {
    set corner [lindex [split $scene _] end]
    if {$scene eq "func_slow_coupled"} {
      read_spef -corner $scene -min ${stem}_slow.spef
      read_spef -corner $scene -max -coupling_reduction_factor $::eco_coupling_factor ${stem}_slow.spef
    } else {
      read_spef -corner $scene ${stem}_$corner.spef
    }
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

# a macro input that repair leaves over its slew limit is driven from too far along its channel, where
# a stronger driver does not help; such a net gets a buffer in the channel, at the middle of its pins
proc channel_buffers {} {
  with_output_to_variable report {report_check_types -max_slew -violators}
  set nets {}
  foreach line [split $report \n] {
    if {![regexp {^(\S+)/(\S+)\s+[-0-9.]+\s+[-0-9.]+\s+-[0-9.]+ \(VIOLATED\)} $line -> inst_name pin_name]} continue
    set inst [[ord::get_db_block] findInst [string map {[ \\[ ] \\]} $inst_name]]
    if {$inst eq "NULL" || [[$inst getMaster] getName] ne $::sram} continue
    set net [[$inst findITerm $pin_name] getNet]
    dict set nets [$net getName] $net
  }
  dict for {name net} $nets {
    set loads [lmap iterm [$net getITerms] { expr {[$iterm isInputSignal] ? $iterm : [continue]} }]
    set xs [lmap iterm $loads { expr {([[$iterm getBBox] xMin] + [[$iterm getBBox] xMax]) / 2} }]
    set ys [lmap iterm $loads { expr {([[$iterm getBBox] yMin] + [[$iterm getBBox] yMax]) / 2} }]
    set x [expr {[tcl::mathop::+ {*}$xs] / [llength $xs]}]
    set y [expr {[tcl::mathop::+ {*}$ys] / [llength $ys]}]
    set pins [lmap iterm $loads { string map {[ \\[ ] \\]} "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]" }]
    insert_buffer -buffer_cell sg13g2_buf_4 -load_pins [get_pins $pins] \
      -location [list [ord::dbu_to_microns $x] [ord::dbu_to_microns $y]] -buffer_name channel_buffer -net_name channel_net
  }
  puts "channel buffers: [dict size $nets]"
  return [dict size $nets]
}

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
  if {[channel_buffers]} {
    repair_design -slew_margin $eco_slew_margin
  }
  repair_timing -setup -setup_margin $eco_setup_margin
  repair_timing -hold -hold_margin $eco_hold_margin
  detailed_placement
  global_route -end_incremental
  check_placement -verbose
  detailed_route -bottom_routing_layer $bottom_layer -top_routing_layer $top_layer \
    -droute_time_limit $route_time_limit -output_drc $reports/eco_drc.rpt
  filler_placement $fill_cells
  global_connect
}

# setup once more against the functional mode at the slow corner with each coupling counted
# eco_coupling_factor times on the late side, the early side being the plain extraction. The scene
# comes after the rounds above, since their limit repair would buffer every net that its couplings take
# over a load or slew limit, which hold on the plain extraction; here limits are checked and repaired on
# the plain extraction alone. Rounds go on until the extraction of the routed layout meets
# eco_coupling_floor there with no pin over a limit, at most eco_coupling_rounds times repaired, since
# each round's routes move the couplings of others.
proc coupled_slack {} {
  foreach scene [sta::scenes] {
    if {[$scene name] eq "func_slow_coupled"} {
      return [sta::time_sta_ui [sta::worst_slack_scene $scene max]]
    }
  }
  error "no scene func_slow_coupled"
}
lassign [dict get $corner_views slow] cells macros
set_dont_use $eco_coupling_dont_use
define_scene func_slow_coupled -mode func -liberty [list $cells ${sram}_$macros] -spef_min slow -spef_max slow_coupled
for {set round 1} {1} {incr round} {
  set stem $build/5_3_eco_coupling$round
  read_routed_parasitics $stem
  report_stage_timing eco_coupling$round
  set slack [coupled_slack]
  # the load and slew limits on the plain extraction alone: the coupled scene takes the plain file
  # while they are checked and repaired, and its own again for setup
  read_spef -corner func_slow_coupled -max ${stem}_slow.spef
  with_output_to_variable report {report_check_types -max_slew -max_capacitance -violators}
  set limits [regexp -all {\(VIOLATED\)} $report]
  puts [format "coupled setup, round %d: worst slack %.3f ns; pins over a limit: %d" $round $slack $limits]
  if {$slack >= $eco_coupling_floor && $limits == 0} break
  if {$round > $eco_coupling_rounds} {
    puts "coupled setup: still under [format %.3f $eco_coupling_floor] ns or over a limit after $eco_coupling_rounds rounds"
    break
  }
  remove_fillers
  global_route -start_incremental
  if {$limits} {
    repair_design -slew_margin $eco_slew_margin
  }
  read_spef -corner func_slow_coupled -max -coupling_reduction_factor $eco_coupling_factor ${stem}_slow.spef
  repair_timing -setup -setup_margin $eco_coupling_margin
  repair_timing -hold -hold_margin $eco_hold_margin
  detailed_placement
  global_route -end_incremental
  check_placement -verbose
  detailed_route -bottom_routing_layer $bottom_layer -top_routing_layer $top_layer \
    -droute_time_limit $route_time_limit -output_drc $reports/eco_drc.rpt
  filler_placement $fill_cells
  global_connect
}

# nets that the sign-off's routing check marked on a finished layout, each with the run and the fault;
# they are routed again here, since the router's own check passes them
set eco_reroute_nets {
  {u_lane0.u_buffer.g_bank[0].u_bank.dout[81]} signoff_12
  {a Metal5 patch of 0.21 by 0.01 um at (513.7, 1188.9) um too close to the net's own wire}
}

if {[llength $eco_reroute_nets]} {
  set block [ord::get_db_block]
  remove_fillers
  global_route -start_incremental
  foreach {name run reason} $eco_reroute_nets {
    set net [$block findNet [string map {[ \\[ ] \\]} $name]]
    if {$net eq "NULL"} {
      error "net $name to route again is not in the design"
    }
    odb::dbWire_destroy [$net getWire]
  }
  global_route -end_incremental
  detailed_route -bottom_routing_layer $bottom_layer -top_routing_layer $top_layer \
    -droute_time_limit $route_time_limit -output_drc $reports/eco_drc.rpt
  filler_placement $fill_cells
  global_connect
  puts "nets routed again: [expr {[llength $eco_reroute_nets] / 3}]"
}
write_db $build/5_3_eco.odb
write_def $build/5_3_eco.def
