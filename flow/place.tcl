source flow/setup.tcl

# first placement, then shift groups and chains by location
global_placement -timing_driven -density $place_density -random_seed 1
save_stage 3_1_gplace
source flow/scan_stitch.tcl
global_connect
save_stage 3_2_stitch

# placement with the chains, buffers at the ports and the first repair
global_placement -incremental -timing_driven -density $place_density -random_seed 1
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
