set ::clock_tree_built 1
source flow/setup.tcl
source flow/parasitics.tcl

set_routing_layers -signal $signal_layers -clock $clock_trunk_layers
set_global_routing_layer_adjustment $signal_layers $route_layer_adjustment
lassign [split $signal_layers -] bottom_layer top_layer
set block [ord::get_db_block]

source tools/net_routing.tcl

source eco/metal/limit_check.tcl

# Nets that the new rules pushed aside can end on lower layers, and those that sat close to their
# driver's load limit in 1.3 then pass it. Each such net loses its wire and is routed again, first
# of all nets and moved last, so that its neighbours make way for it in turn. A net of the fix list keeps
# its rule in the first round; over a limit again, it loses the rule, since the load and slew limits are
# the sign-off's and the rule only buys crosstalk margin (in run signoff_17's route net115211, at double
# spacing, went from 295 to 3,157 um and broke the slew limit of its load). Its glitch and delay items
# are then those of the analyses on the result.
set route_args [list -bottom_routing_layer $bottom_layer -top_routing_layer $top_layer -bridge_antennas \
  -droute_time_limit $route_time_limit -output_drc $reports/8_3_repair_drc.rpt]
set rounds 6
# every net routed again so far goes first in each later round, so that a net mended in one round is not
# pushed over in the next (in a trial without this, _000121_ was over in rounds 2 and 4)
set first {}
set nets_file $build/8_3_repair.nets
set out [open $nets_file w]
set round 0
while {1} {
  set pins [limit_violators $build/8_3_check]
  puts "repair round $round: [llength $pins] pins over a limit"
  foreach pin $pins { puts "  over: $pin" }
  if {![llength $pins] || $round == $rounds} break
  incr round
  set names {}
  foreach pin $pins {
    set name [get_full_name [get_nets -of_objects [get_pins $pin]]]
    if {[lsearch -exact $names $name] < 0} { lappend names $name }
  }
  global_route -start_incremental
  foreach name $names {
    set net [$block findNet $name]
    if {$net eq "NULL"} {
      error "net $name over a limit is not in the design"
    }
    set rule [$net getNonDefaultRule]
    set dropped ""
    if {$rule ne "NULL" && $round > 1} {
      $net setNonDefaultRule NULL
      set dropped "\t[$rule getName] dropped"
    }
    odb::dbWire_destroy [$net getWire]
    set iterm [lindex [$net getITerms] 0]
    set held [$net isDoNotTouch]
    $net setDoNotTouch 0
    $iterm disconnect
    $iterm connect $net
    $net setDoNotTouch $held
    puts $out "$round\t$name$dropped"
  }
  global_route -end_incremental
  foreach name $names {
    if {[lsearch -exact $first $name] < 0} { lappend first $name }
  }
  layout_route_first $route_args $first
}
close $out
# the splice of the held nets leaves spacing violations with the new neighbours that the route placed
# against their special wires (63 in a trial), which any round's route settles; with no round, one route
# settles them here
if {$round == 0} {
  detailed_route {*}$route_args
}
foreach pin $pins {
  puts "over a limit after $round rounds: $pin"
}
file delete {*}[glob -nocomplain $build/8_3_check*.spef]
save_stage 8_3_repair
