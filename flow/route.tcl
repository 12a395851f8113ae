set ::clock_tree_built 1
source flow/setup.tcl
source flow/reports.tcl

# Metal1 serves the cells' pins alone
set_routing_layers -signal $signal_layers -clock $clock_trunk_layers

# clock nets route ahead of the signal nets, the trunks on the upper layers, and none may run much
# longer than its pins' span, so that none goes round a macro stack
source flow/channels.tcl
set block [ord::get_db_block]
set clock_nets [clock_network [lmap port [get_ports {core_clk ring_clk scan_clk*}] {
  [$block findBTerm [get_name $port]] getNet
}]]
foreach net $clock_nets {
  set box [$net getTermBBox]
  set span [ord::dbu_to_microns [expr {[$box dx] + [$box dy]}]]
  set limit [expr {$clock_length_factor * $span + $clock_length_allowance}]
  set leaf [expr {[llength [lsearch -all -inline -not -regexp [lmap iterm [$net getITerms] { [[$iterm getInst] getMaster] getName }] {^sg13g2_(buf|inv|slgcp|mux2)_}]] > 0}]
  if {$leaf} {
    set_net_routing -max_length $limit [get_nets [$net getName]]
  } else {
    set_net_routing -layers $clock_trunk_layers -max_length $limit [get_nets [$net getName]]
  }
}
puts "clock nets ruled: [llength $clock_nets]"
source flow/rules.tcl
puts "test control drivers raised to strength 4: [strengthen_test_drivers]"
detailed_placement
puts "nets on quiet_spacing: [assign_quiet_rules]"
puts "test control nets bounded in length: [bound_test_routes $clock_length_factor $clock_length_allowance]"
set_global_routing_layer_adjustment $signal_layers $route_layer_adjustment
global_route -congestion_report_file $reports/route_congestion.rpt
estimate_parasitics -global_routing
report_stage_timing route_before_repair

# repair on the global routes, which are updated where cells changed; a second round mends the nets
# that the first round's buffers pushed onto longer routes
for {set round 1} {$round <= $route_repair_rounds} {incr round} {
  global_route -start_incremental
  repair_design
  repair_timing -setup -setup_margin $setup_margin
  repair_timing -hold -hold_margin $hold_margin
  detailed_placement
  global_route -end_incremental -congestion_report_file $reports/route_congestion_$round.rpt
  estimate_parasitics -global_routing
}
puts "nets of the repairs on quiet_spacing: [assign_quiet_rules]"
check_placement -verbose

# antennas, with diodes where bridges on upper layers do not serve
repair_antennas sg13g2_antennanp -ratio_margin $antenna_margin
check_antennas -report_file $reports/route_antennas.rpt
global_connect

estimate_parasitics -global_routing
report_stage_timing route
report_clock_tree route
save_stage 5_1_grt
