set ::clock_tree_built 1
source flow/setup.tcl
source flow/parasitics.tcl

set_routing_layers -signal $signal_layers -clock $clock_trunk_layers
set_global_routing_layer_adjustment $signal_layers $route_layer_adjustment
lassign [split $signal_layers -] bottom_layer top_layer
set block [ord::get_db_block]

# driver pins over a load or slew limit at either corner, on the extracted wires
proc limit_violators {stem} {
  extract_corners $stem
  with_output_to_variable text {report_check_types -max_slew -max_capacitance -violators}
  set pins {}
  foreach line [split $text \n] {
    if {[regexp {^(\S+)\s+[-0-9.]+\s+[-0-9.]+\s+[-0-9.]+\s+\(VIOLATED\)} $line -> pin]} {
      if {[lsearch -exact $pins $pin] < 0} { lappend pins $pin }
    }
  }
  return $pins
}

# Nets that the new rules pushed aside can end on lower layers, and those that sat close to their
# driver's load limit in 1.3 then pass it. Each such net loses its wire and is routed again alone,
# which brought the three of a trial back under their limits in one round.
set nets_file $build/8_3_repair.nets
set out [open $nets_file w]
set round 0
while {1} {
  set pins [limit_violators $build/8_3_check]
  puts "repair round $round: [llength $pins] pins over a limit"
  if {![llength $pins] || $round == 3} break
  incr round
  set names {}
  foreach pin $pins {
    set net [get_nets -of_objects [get_pins $pin]]
    set name [get_full_name $net]
    if {[lsearch -exact $names $name] < 0} { lappend names $name }
  }
  global_route -start_incremental
  foreach name $names {
    set net [$block findNet $name]
    if {$net eq "NULL"} {
      error "net $name over a limit is not in the design"
    }
    if {[$net getNonDefaultRule] ne "NULL"} {
      error "net $name over a limit carries a rule of the fix list"
    }
    odb::dbWire_destroy [$net getWire]
    set iterm [lindex [$net getITerms] 0]
    set held [$net isDoNotTouch]
    $net setDoNotTouch 0
    $iterm disconnect
    $iterm connect $net
    $net setDoNotTouch $held
    puts $out "$round\t$name"
  }
  global_route -end_incremental
  detailed_route -bottom_routing_layer $bottom_layer -top_routing_layer $top_layer -bridge_antennas \
    -droute_time_limit $route_time_limit -output_drc $reports/8_3_repair_drc.rpt
}
close $out
foreach pin $pins {
  puts "over a limit after $round rounds: $pin"
}
file delete {*}[glob -nocomplain $build/8_3_check*.spef]
save_stage 8_3_repair
