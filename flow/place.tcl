source flow/setup.tcl

# first placement, then shift groups and chains by location; the placer's own repair is taken back,
# since it ran on a half-spread placement and kept about 12,000 buffers and inverters, 2,650 of them on
# one tie-high net that repair after placement splits into tie cells
global_placement -timing_driven -keep_resize_below_overflow 0 -density $place_density -random_seed 1
save_stage 3_1_gplace
source flow/scan_stitch.tcl
global_connect
save_stage 3_2_stitch

# placement with the chains, buffers at the ports and the first repair
global_placement -incremental -timing_driven -keep_resize_below_overflow 0 -density $place_density -random_seed 1

# a clock gate goes to the centre of the pins that it clocks, so that the tree below it starts among
# them; the placer leaves it where its enable and the root pull, often some hundreds of microns off. A
# gate of flops in a bank channel stays, since the clock tree stage brings its flops into the channel,
# and the macros' gate goes between its macros' clock pins, inside its own channel
source flow/channels.tcl
set channels [bank_channels]
set gates_moved 0
foreach gate [$block getInsts] {
  if {![string match sg13g2_slgcp_* [[$gate getMaster] getName]]} continue
  set x 0
  set y 0
  set count 0
  set macros 0
  foreach iterm [[[$gate findITerm GCLK] getNet] getITerms] {
    if {[$iterm isOutputSignal]} continue
    if {[[[$iterm getInst] getMaster] isBlock]} { incr macros }
    lassign [$iterm getAvgXY] found pin_x pin_y
    set x [expr {$x + $pin_x}]
    set y [expr {$y + $pin_y}]
    incr count
  }
  if {!$count || (!$macros && [channel_of $gate $channels] ne "")} continue
  set master [$gate getMaster]
  $gate setLocation [expr {$x / $count - [$master getWidth] / 2}] [expr {$y / $count - [$master getHeight] / 2}]
  incr gates_moved
}
puts "clock gates moved to their loads: $gates_moved"

buffer_ports
estimate_parasitics -placement
repair_design
detailed_placement
check_placement -verbose
global_connect
foreach net {VDD VSS} {
  if {![check_power_grid -net $net]} {
    error "$net does not reach every cell"
  }
}

estimate_parasitics -placement
report_design_area > $reports/place_area.rpt
report_checks -path_delay max -group_path_count 10 -format full_clock_expanded -fields {slew cap fanout} -digits 3 > $reports/place_paths.rpt
report_checks -path_delay max -group_path_count 10 -format end -digits 3 > $reports/place_worst.rpt
report_worst_slack -max -digits 3 > $reports/place_slack.rpt
report_wns -digits 3 >> $reports/place_slack.rpt
report_tns -digits 3 >> $reports/place_slack.rpt
report_worst_slack -min -digits 3 >> $reports/place_slack.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports/place_electrical.rpt
check_setup -verbose > $reports/place_check_setup.rpt
save_stage 3_place

# congestion from a trial global route, which is not kept
set_global_routing_layer_adjustment Metal2 0.65
set_global_routing_layer_adjustment Metal3 0.5
set_global_routing_layer_adjustment Metal4-TopMetal1 0.15
global_route -allow_congestion -congestion_report_file $reports/place_congestion.rpt
