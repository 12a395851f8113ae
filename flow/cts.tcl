source flow/setup.tcl
source flow/reports.tcl
set block [ord::get_db_block]

# buffer_ports passes over the ports under case analysis (scan_en, scan_mode, the scan inputs) and the
# scan outputs' gates, so each port that still meets logic gets a buffer of its own, kept by dont_touch
proc is_buffer {pin} {
  regexp {^sg13g2_(buf|dlygate)} [get_property [get_cells -of_objects $pin] ref_name]
}
set port_buffers {}
foreach port [concat [all_inputs -no_clocks] [all_outputs]] {
  set net [get_nets -quiet -of_objects $port]
  if {$net eq ""} continue
  set logic 0
  foreach pin [get_pins -quiet -of_objects $net] {
    set direction [get_property $pin direction]
    if {($direction eq "input" && [get_property $port direction] eq "input") || ($direction eq "output" && [get_property $port direction] eq "output")} {
      if {![is_buffer $pin]} { set logic 1 }
    }
  }
  if {!$logic} continue
  set name [string map {[ _ ] {}} [get_full_name $port]]
  lappend port_buffers [insert_buffer -net [get_full_name $net] -buffer_cell sg13g2_buf_2 -buffer_name port_$name -net_name port_$name]
}
if {[llength $port_buffers]} {
  set_dont_touch $port_buffers
}
puts "port buffers: [llength $port_buffers]"

# the shift groups' roots of core_clk stand in a row at the notch's inner corner, beside the core_clk pin
set core_roots [lsort -dictionary [lmap iterm [[$block findNet core_clk] getITerms] { [$iterm getInst] getName }]]
if {[llength $core_roots] != $scan_groups} {
  error "core_clk drives [llength $core_roots] roots, not $scan_groups"
}
set pin_box [[lindex [[$block findBTerm core_clk] getBPins] 0] getBBox]
set x [ord::dbu_to_microns [$pin_box xMin]]
foreach root $core_roots {
  place_inst -name $root -location [list $x $core_notch_y]
  set x [expr {$x + $clock_root_pitch}]
}
detailed_placement
estimate_parasitics -placement

# the tree sees every mode at once: with scan_mode free each root passes its scan clock as well, so each
# group's core and ring branches are balanced against each other as in shift, and the four core roots
# against each other as in the functional mode
unset_case_analysis [get_ports scan_mode]
for {set group 0} {$group < $scan_groups} {incr group} {
  set edge [expr {3.0 * $group}]
  create_clock -name scan_clk$group -period 40.0 -waveform [list $edge [expr {$edge + 20.0}]] [get_ports scan_clk$group]
}
set_clock_groups -name tree_modes -physically_exclusive -group {core_clk ring_clk} -group [get_clocks scan_clk*]
set_routing_layers -signal $signal_layers -clock $clock_trunk_layers
clock_tree_synthesis -sink_clustering_size $clock_cluster_size -sink_clustering_max_diameter $clock_cluster_diameter \
  -max_skew $clock_max_skew
report_cts -out_file $reports/cts.rpt

# the scan clocks' trunks carry no clock in the functional mode, where repair would size them down and
# undo the balance of the shift groups, so they keep the cells that the tree gave them
proc trunk_cells {net} {
  set cells {}
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} continue
    set inst [$iterm getInst]
    if {![regexp {^sg13g2_(buf|inv)_} [[$inst getMaster] getName]]} continue
    lappend cells [$inst getName]
    foreach output [$inst getITerms] {
      if {[$output isOutputSignal]} { lappend cells {*}[trunk_cells [$output getNet]] }
    }
  }
  return $cells
}
set trunks {}
for {set group 0} {$group < $scan_groups} {incr group} {
  lappend trunks {*}[trunk_cells [[$block findBTerm scan_clk$group] getNet]]
}
set_dont_touch [get_cells $trunks]
puts "scan clock trunks: [llength $trunks] cells kept"

# back to the functional mode, ports against the tree's mean arrival
unset_clock_groups -physically_exclusive -name tree_modes
delete_clock [get_clocks scan_clk*]
set ::clock_tree_built 1
read_sdc $::env(SDC)
estimate_parasitics -placement
report_stage_timing cts_before_repair

# setup, then hold with a margin, at both corners
repair_timing -setup -setup_margin $setup_margin
repair_timing -hold -hold_margin $hold_margin
detailed_placement
check_placement -verbose
global_connect

estimate_parasitics -placement
report_stage_timing cts
report_clock_tree cts
save_stage 4_cts
