set ::clock_tree_built 1
source flow/setup.tcl
source flow/parasitics.tcl

lassign [split $signal_layers -] bottom_layer top_layer
set route_options [list -bottom_routing_layer $bottom_layer -top_routing_layer $top_layer \
  -droute_time_limit $route_time_limit -output_drc $reports/route_drc.rpt]

# fill goes in ahead of routing, so that the router works round it
filler_placement $fill_cells
global_connect
detailed_route {*}$route_options

# repair on the extracted wires, since some routes across the stacks came out far longer than their
# global routes; the cells that change are placed and routed again
for {set round 1} {$round <= $routed_repair_rounds} {incr round} {
  extract_corners $build/5_2_route
  remove_fillers
  global_route -start_incremental
  repair_design
  repair_timing -setup -setup_margin $setup_margin
  repair_timing -hold -hold_margin $routed_hold_margin
  detailed_placement
  global_route -end_incremental
  detailed_route {*}$route_options
  filler_placement $fill_cells
  global_connect
}
check_placement -verbose
save_stage 5_2_route
