set ::clock_tree_built 1
source flow/setup.tcl

set_routing_layers -signal $signal_layers -clock $clock_trunk_layers
set_global_routing_layer_adjustment $signal_layers $route_layer_adjustment
lassign [split $signal_layers -] bottom_layer top_layer
set block [ord::get_db_block]

# every cell, filler included, with its master and place
proc cells {block} {
  set cells [dict create]
  foreach inst [$block getInsts] {
    dict set cells [$inst getName] [list [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient]]
  }
  return $cells
}
set before [cells $block]

# the nets that came near a load or slew limit in the start, and the quiet victims that the fix list
# holds, are special here (hold.py), so that the
# router takes their wires as obstructions and moves none of them
set held 0
foreach net [$block getNets] {
  if {[$net isSpecial] && [$net getSigType] in {SIGNAL CLOCK}} { incr held }
}
puts "nets held in place: $held"

# each net with a new rule loses its wire and has a pin joined again, so that the incremental route
# takes it up; dont_touch on the reset trees forbids the reconnection, so it is lifted for that moment
set in [open $build/8_1_rules.nets]
set names [lmap line [split [string trim [read $in]] \n] { lindex [split $line \t] 0 }]
close $in
global_route -start_incremental
foreach name $names {
  set net [$block findNet $name]
  if {$net eq "NULL"} {
    error "net $name to route is not in the design"
  }
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
  set iterm [lindex [$net getITerms] 0]
  set inst [$iterm getInst]
  set held_inst [$inst isDoNotTouch]
  set held_net [$net isDoNotTouch]
  $inst setDoNotTouch 0
  $net setDoNotTouch 0
  $iterm disconnect
  $iterm connect $net
  $inst setDoNotTouch $held_inst
  $net setDoNotTouch $held_net
}
global_route -end_incremental -congestion_report_file $reports/8_2_route_congestion.rpt
puts "nets routed again: [llength $names]"

# antennas are mended with metal alone, since a repeater or diode would be a new cell
set route_args [list -bottom_routing_layer $bottom_layer -top_routing_layer $top_layer -bridge_antennas \
  -droute_time_limit $route_time_limit -output_drc $reports/8_2_route_drc.rpt]
detailed_route {*}$route_args

# cut arrays and full width on the nets under the wide rule, which the router leaves single and tapered
source eco/metal/clock_rules.tcl
set wide {}
set in [open $build/8_1_rules.nets]
foreach line [split [string trim [read $in]] \n] {
  lassign [split $line \t] name rule
  if {$rule eq "clock_wide"} { lappend wide $name }
}
close $in
if {[llength $wide]} {
  set left [widen_clock_route $wide $route_args $reports/8_2_wide]
  puts "wide nets: [llength $wide], new violations left: $left"
  if {$left} {
    error "the wide nets' cut arrays left $left violations"
  }
}
check_antennas -report_file $reports/8_2_route_antennas.rpt

# a metal-only change: the same cells, masters and places as the start
set after [cells $block]
set changed {}
dict for {name cell} $before {
  if {![dict exists $after $name]} {
    lappend changed "$name removed"
  } elseif {[dict get $after $name] ne $cell} {
    lappend changed "$name [dict get $after $name], was $cell"
  }
}
dict for {name cell} $after {
  if {![dict exists $before $name]} { lappend changed "$name added ($cell)" }
}
if {[llength $changed]} {
  error "[llength $changed] cells changed: [join [lrange $changed 0 9] {; }]"
}
puts "cells unchanged: [dict size $after]"
save_stage 8_2_held
