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

# each bank channel's sinks of a group hang on a buffer at the channel's mouth, so that the tree enters a
# channel only from the logic band; a net that joined two channels was routed round the stack between
# them and came up to 0.4 ns late
source flow/channels.tcl
set channels [bank_channels]

# a flop behind a clock gate in a channel goes to that channel when the placer put it elsewhere
set strays 0
foreach gate [$block getInsts] {
  if {![string match sg13g2_slgcp_* [[$gate getMaster] getName]]} continue
  set channel [channel_of $gate $channels]
  if {$channel eq ""} continue
  foreach iterm [[[$gate findITerm GCLK] getNet] getITerms] {
    set inst [$iterm getInst]
    if {$inst eq $gate || [[$inst getMaster] getType] eq "BLOCK" || [channel_of $inst $channels] eq $channel} continue
    $inst setLocation {*}[$gate getLocation]
    incr strays
  }
}
detailed_placement
puts "gated flops moved to their gate's channel: $strays"
set taps {}
for {set group 0} {$group < $scan_groups} {incr group} {
  set root_net [[[$block findInst [lindex $core_roots $group]] findITerm X] getNet]
  set loads {}
  foreach iterm [$root_net getITerms] {
    if {[$iterm isOutputSignal]} continue
    set channel [channel_of [$iterm getInst] $channels]
    if {$channel ne ""} {
      dict lappend loads $channel [[$iterm getInst] getName]/[[$iterm getMTerm] getName]
    }
  }
  foreach channel $channels {
    lassign $channel name x1 y1 x2 y2 mouth
    if {![dict exists $loads $name]} continue
    set x [expr {$mouth == $x2 ? $mouth - $clock_tap_inset : $mouth + $clock_tap_inset}]
    set y [expr {($y1 + $y2) / 2 + ($group - ($scan_groups - 1) / 2.0) * $clock_tap_pitch}]
    set pins [get_pins [dict get $loads $name]]
    if {[llength $pins] != [llength [dict get $loads $name]]} {
      error "$name: [llength $pins] of [llength [dict get $loads $name]] clock pins found"
    }
    set tap [insert_buffer -buffer_cell $clock_tap_cell -load_pins $pins \
      -location [list $x $y] -buffer_name clock_tap_${name}_$group -net_name clock_tap_${name}_$group]
    lappend taps [get_full_name $tap]
  }
}
set_dont_touch [get_cells $taps]
# most of a channel's flops are behind its gates, so a group may have no sink of its own in a channel
foreach channel $channels {
  set name [lindex $channel 0]
  if {![llength [lsearch -all -glob $taps clock_tap_${name}_*]]} {
    error "channel $name has no clock tap"
  }
}
detailed_placement
foreach tap $taps {
  [$block findInst $tap] setPlacementStatus FIRM
}
puts "channel taps: [llength $taps]"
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

# the builder puts some cells of the upper levels into the channels, where the sinks' centre of gravity
# falls; such a cell goes to the band just outside the mouth, so that no net runs along a channel to
# reach the band
set root_nets [lmap root $core_roots { [[$block findInst $root] findITerm X] getNet }]
set below_taps [clock_network [lmap tap $taps { [[$block findInst $tap] findITerm X] getNet }]]
set moved 0
foreach net [clock_network $root_nets] {
  if {$net in $below_taps} continue
  foreach iterm [$net getITerms] {
    if {![$iterm isOutputSignal]} continue
    set inst [$iterm getInst]
    set channel [lsearch -inline -index 0 $channels [channel_of $inst $channels]]
    if {$channel eq "" || [$inst getName] in $taps} continue
    lassign $channel name x1 y1 x2 y2 mouth
    lassign [$inst getLocation] x y
    set x [expr {$mouth == $x2 ? $mouth + $clock_tap_inset : $mouth - $clock_tap_inset - [ord::dbu_to_microns [[$inst getMaster] getWidth]]}]
    $inst setLocation [ord::microns_to_dbu $x] $y
    incr moved
  }
}
detailed_placement
puts "upper clock cells moved out of the channels: $moved"

# no clock net may need to cross or go round a stack
set across [nets_across_stacks [clock_network $root_nets] $channels $clock_tap_reach]
if {[llength $across]} {
  write_db $build/4_cts_failed.odb
  error "[llength $across] clock nets reach across a macro stack, such as [lrange $across 0 4]"
}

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
