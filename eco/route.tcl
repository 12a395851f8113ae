set ::clock_tree_built 1
source flow/setup.tcl

set_routing_layers -signal $signal_layers -clock $clock_trunk_layers
set_global_routing_layer_adjustment $signal_layers $route_layer_adjustment
lassign [split $signal_layers -] bottom_layer top_layer
set block [ord::get_db_block]

# nets whose pins the patch changed, and nets with pins but no wire yet, such as the spares' ties
set names [dict create]
set in [open $build/7_1_patch.nets]
foreach name [split [string trim [read $in]] \n] {
  dict set names $name 1
}
close $in
foreach net [$block getNets] {
  if {[$net isSpecial] || [$net getWire] ne "NULL"} continue
  if {[llength [$net getITerms]] + [llength [$net getBTerms]] > 1} {
    dict set names [$net getName] 1
  }
}

# each net loses its wire and has a pin joined again, so that the incremental route takes it up
global_route -start_incremental
set count 0
dict for {name _} $names {
  set net [$block findNet $name]
  if {$net eq "NULL"} {
    error "net $name to route is not in the design"
  }
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
  # a spare's tie cell is dont_touch, which forbids the reconnection: lifted for that moment only
  set iterm [lindex [$net getITerms] 0]
  set inst [$iterm getInst]
  set held [$inst isDoNotTouch]
  $inst setDoNotTouch 0
  $iterm disconnect
  $iterm connect $net
  $inst setDoNotTouch $held
  incr count
}
global_route -end_incremental -congestion_report_file $reports/7_3_route_congestion.rpt
puts "nets routed again: $count"

detailed_route -bottom_routing_layer $bottom_layer -top_routing_layer $top_layer \
  -droute_time_limit $route_time_limit -output_drc $reports/7_3_route_drc.rpt
check_antennas -report_file $reports/7_3_route_antennas.rpt
save_stage 7_3_route
