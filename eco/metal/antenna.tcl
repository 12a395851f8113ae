set ::clock_tree_built 1
source flow/setup.tcl
source flow/parasitics.tcl
source tools/net_routing.tcl
source eco/metal/limit_check.tcl

set_routing_layers -signal $signal_layers -clock $clock_trunk_layers
set_global_routing_layer_adjustment $signal_layers $route_layer_adjustment
lassign [split $signal_layers -] bottom_layer top_layer
set block [ord::get_db_block]

# Nets over an antenna rule after the repair. The route stage mends antennas with metal bridges, but
# the wide rule's cut arrays and clearing round come after that, and the held nets are special through
# it; run signoff_18 left two wide clock nets and a held net over (ratios 487, 211 and 281 against 200),
# which the router's own check also finds. Each loses its wire and is routed again with jumpers and
# bridges, metal alone; in a trial on that run's repair stage this left none.
proc antenna_nets {report} {
  check_antennas -report_file $report
  set in [open $report]
  set names {}
  while {[gets $in line] >= 0} {
    if {[regexp {^Net:\s+(\S+)} $line -> name]} {
      lappend names [string map {\\ {}} $name]
    }
  }
  close $in
  return $names
}

proc cells {block} {
  set cells [dict create]
  foreach inst [$block getInsts] {
    dict set cells [$inst getName] [list [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient]]
  }
  return $cells
}
set before [cells $block]

# each named net loses its wire and has a pin joined again, so that the incremental route takes it up
proc route_again {block names out tag} {
  global_route -start_incremental
  foreach name $names {
    set net [$block findNet $name]
    if {$net eq "NULL"} {
      error "net $name to route again is not in the design"
    }
    odb::dbWire_destroy [$net getWire]
    set iterm [lindex [$net getITerms] 0]
    set held [$net isDoNotTouch]
    $net setDoNotTouch 0
    $iterm disconnect
    $iterm connect $net
    $net setDoNotTouch $held
    puts $out "$tag\t$name"
  }
  global_route -end_incremental
}

set names [antenna_nets $reports/8_4_antenna_before.rpt]
puts "nets over an antenna rule after the repair: [llength $names] [join $names { }]"
set out [open $build/8_4_antenna.nets w]
set route_args [list -bottom_routing_layer $bottom_layer -top_routing_layer $top_layer -bridge_antennas \
  -droute_time_limit $route_time_limit -output_drc $reports/8_4_antenna_drc.rpt]
if {[llength $names]} {
  route_again $block $names $out antenna
  repair_antennas
  detailed_route {*}$route_args
}

# The route above moves neighbours of the nets it takes up, and a net that the repair left just under
# its load limit can pass it (trial metal_t5: u_lane1.u_buffer.g_bank[2].u_bank.dout[23] at 300.4 fF
# against 300 in the sign-off after this stage). Such nets are routed again first, as in the repair,
# and the antennas checked again, for up to four rounds; the stage fails on a pin or net still over.
set rounds 4
set first {}
set round 0
while {1} {
  set pins [limit_violators $build/8_4_check]
  set left [antenna_nets $reports/8_4_antenna.rpt]
  puts "antenna round $round: [llength $pins] pins over a limit, [llength $left] nets over an antenna rule"
  foreach pin $pins { puts "  over: $pin" }
  if {(![llength $pins] && ![llength $left]) || $round == $rounds} break
  incr round
  set names $left
  foreach pin $pins {
    set name [get_full_name [get_nets -of_objects [get_pins $pin]]]
    if {[lsearch -exact $names $name] < 0} { lappend names $name }
  }
  route_again $block $names $out $round
  foreach name $names {
    if {[lsearch -exact $first $name] < 0} { lappend first $name }
  }
  if {[llength $left]} { repair_antennas }
  layout_route_first $route_args $first
}
close $out
file delete {*}[glob -nocomplain $build/8_4_check*.spef]
if {[llength $pins]} {
  error "[llength $pins] pins still over a load or slew limit: [join $pins { }]"
}
if {[llength $left]} {
  error "[llength $left] nets still over an antenna rule: [join $left { }]"
}

# metal alone: no diode or other cell may have come in
set after [cells $block]
if {$after ne $before} {
  error "cells changed in the antenna stage: [dict size $before] before, [dict size $after] after"
}
save_stage 8_4_antenna
