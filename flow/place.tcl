source flow/setup.tcl
source flow/channels.tcl
set block [ord::get_db_block]
set channels [bank_channels]

# soft blockages keep the band's logic out of the bank channels while the placer spreads it; the
# channels' own cells go in after placement
set channel_blockages {}
foreach channel $channels {
  lassign $channel name x1 y1 x2 y2
  set blockage [odb::dbBlockage_create $block [ord::microns_to_dbu $x1] [ord::microns_to_dbu $y1] \
    [ord::microns_to_dbu $x2] [ord::microns_to_dbu $y2]]
  $blockage setSoft
  lappend channel_blockages $blockage
}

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
# gate of a bank channel goes into its own bank's channel, at its flops' centre along the channel, and
# its flops follow it there: the centre of flops that the placer spread over the band can fall into the
# next channel, and flops drawn into the wrong channel reach their macros round the stack
foreach blockage $channel_blockages {
  odb::dbBlockage_destroy $blockage
}

# each bank channel's cells go into their own channel, the nearest place to where the placer left them
set bank_cells_moved 0
foreach inst [$block getInsts] {
  if {![regexp {^u_lane(\d)\.u_buffer\.g_bank\\?\[(\d)\\?\]\.u_bank\.} [$inst getName] -> lane bank]} continue
  if {[[$inst getMaster] isBlock]} continue
  set own [lsearch -inline -index 0 $channels lane${lane}_bank$bank]
  if {[channel_of $inst $channels] eq [lindex $own 0]} continue
  lassign $own name x1 y1 x2 y2
  lassign [$inst getLocation] x y
  set x [expr {min(max([ord::dbu_to_microns $x], $x1 + 2), $x2 - 10)}]
  set y [expr {min(max([ord::dbu_to_microns $y], $y1 + 2), $y2 - 6)}]
  $inst setLocation [ord::microns_to_dbu $x] [ord::microns_to_dbu $y]
  incr bank_cells_moved
}
puts "bank channel cells moved into their channel: $bank_cells_moved"

set gates_moved 0
set flops_moved 0
foreach gate [$block getInsts] {
  if {![string match sg13g2_slgcp_* [[$gate getMaster] getName]]} continue
  set x 0
  set y 0
  set count 0
  set loads {}
  foreach iterm [[[$gate findITerm GCLK] getNet] getITerms] {
    if {[$iterm isOutputSignal]} continue
    lassign [$iterm getAvgXY] found pin_x pin_y
    set x [expr {$x + [ord::dbu_to_microns $pin_x]}]
    set y [expr {$y + [ord::dbu_to_microns $pin_y]}]
    incr count
    if {![[[$iterm getInst] getMaster] isBlock]} { lappend loads [$iterm getInst] }
  }
  if {!$count} continue
  set x [expr {$x / $count}]
  set y [expr {$y / $count}]
  set own ""
  if {[regexp {u_lane(\d)\.u_buffer\.g_bank\\?\[(\d)\\?\]\.u_bank\.} [$gate getName] -> lane bank]} {
    set own [lsearch -inline -index 0 $channels lane${lane}_bank$bank]
  }
  set master [$gate getMaster]
  if {$own ne ""} {
    lassign $own name x1 y1 x2 y2
    set x [expr {min(max($x, $x1 + 10), $x2 - 10)}]
    set y [expr {($y1 + $y2) / 2}]
  }
  set gate_x [ord::microns_to_dbu [expr {$x - [ord::dbu_to_microns [$master getWidth]] / 2}]]
  set gate_y [ord::microns_to_dbu [expr {$y - [ord::dbu_to_microns [$master getHeight]] / 2}]]
  $gate setLocation $gate_x $gate_y
  incr gates_moved
  if {$own eq ""} continue
  foreach inst $loads {
    if {[channel_of $inst $channels] eq [lindex $own 0]} continue
    $inst setLocation $gate_x $gate_y
    incr flops_moved
  }
}
puts "clock gates moved to their loads: $gates_moved, flops moved into their bank's channel: $flops_moved"

# loads cut into groups of at most the fanout limit, and of at most the reach across, by halving along
# the wider side
proc load_groups {items size {reach 1e9}} {
  set count [llength $items]
  set xs [lmap item $items { lindex $item 1 }]
  set ys [lmap item $items { lindex $item 2 }]
  set dx [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
  set dy [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
  if {$count <= 1 || ($count <= $size && max($dx, $dy) <= $reach)} {
    return [list $items]
  }
  set index [expr {$dx >= $dy ? 1 : 2}]
  set items [lsort -real -index $index $items]
  set groups [expr {max(2, ($count + $size - 1) / $size)}]
  set lower [expr {round(double($count) * ($groups / 2) / $groups)}]
  concat [load_groups [lrange $items 0 $lower-1] $size $reach] [load_groups [lrange $items $lower end] $size $reach]
}

# pin name, place in microns and bank channel
proc reset_item {iterm} {
  lassign [$iterm getAvgXY] found x y
  list [[$iterm getInst] getName]/[[$iterm getMTerm] getName] [ord::dbu_to_microns $x] [ord::dbu_to_microns $y] \
    [channel_at [ord::dbu_to_microns $x] [ord::dbu_to_microns $y] $::channels]
}

# a reset net of many loads gets a tree of the kit's fanout limit before repair, since repair alone chained
# the core reset's 647 loads through 9 buffers at placement and 13 after the clock tree. The tree and its
# nets are kept by dont_touch, so later repair leaves them as built. A buffer that falls in a bank channel
# but drives loads outside it goes to the mouth, so that no reset net goes round a stack
set reset_tree_min_loads 64
set reset_tree_fanout 8
set reset_tree_cells {sg13g2_buf_4 sg13g2_buf_8 sg13g2_buf_16}
set reset_nets {}
foreach net [$block getNets] {
  set loads 0
  set tied 0
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal] && [string match sg13g2_tie* [[[$iterm getInst] getMaster] getName]]} { set tied 1 }
    if {[[$iterm getMTerm] getName] eq "RESET_B"} { incr loads }
  }
  if {!$tied && $loads >= $reset_tree_min_loads} { lappend reset_nets $net }
}
set reset_buffers {}
set reset_tree_nets {}
foreach net $reset_nets {
  set items [lmap iterm [$net getITerms] { expr {[$iterm isOutputSignal] ? [continue] : [reset_item $iterm]} }]
  set load_count [llength $items]
  set driver [lindex [lmap iterm [$net getITerms] { expr {[$iterm isOutputSignal] ? $iterm : [continue]} }] 0]
  lappend reset_tree_nets [$net getName]
  set level 0
  while {[llength $items] > 1} {
    set cell [lindex $reset_tree_cells [expr {min($level, [llength $reset_tree_cells] - 1)}]]
    set parents {}
    foreach group [load_groups $items $reset_tree_fanout] {
      set x [expr {[tcl::mathop::+ {*}[lmap item $group { lindex $item 1 }]] / [llength $group]}]
      set y [expr {[tcl::mathop::+ {*}[lmap item $group { lindex $item 2 }]] / [llength $group]}]
      if {[llength $items] <= $reset_tree_fanout} {
        lassign [$driver getAvgXY] found x y
        set x [ord::dbu_to_microns $x]
        set y [ord::dbu_to_microns $y]
      }
      set channel [lsearch -inline -index 0 $channels [channel_at $x $y $channels]]
      if {$channel ne "" && [lsort -unique [lmap item $group { lindex $item 3 }]] ne [lindex $channel 0]} {
        lassign $channel name x1 y1 x2 y2 mouth
        set x [expr {$mouth == $x2 ? $mouth + $clock_tap_inset : $mouth - $clock_tap_inset}]
      }
      set name reset_tree_[llength $reset_buffers]
      set buffer [insert_buffer -buffer_cell $cell -load_pins [get_pins [lmap item $group { lindex $item 0 }]] \
        -location [list $x $y] -buffer_name $name -net_name $name]
      lappend reset_buffers [get_full_name $buffer]
      lappend reset_tree_nets [get_full_name [get_nets -of_objects [get_pins [get_full_name $buffer]/X]]]
      lappend parents [reset_item [[$block findInst [get_full_name $buffer]] findITerm A]]
    }
    set items $parents
    incr level
  }
  puts "reset tree of [$net getName]: $load_count loads, $level levels"
}
if {[llength $reset_buffers]} {
  set_dont_touch [get_cells $reset_buffers]
  set_dont_touch [get_nets $reset_tree_nets]
}
puts "reset tree buffers: [llength $reset_buffers]"

buffer_ports
estimate_parasitics -placement
repair_design

# repair shares a tie cell among up to eight flops, but gives each tied pin of a macro (the bit masks
# and the delay select, 129 a macro) a tie cell of its own; neighbouring pins of a macro share one
# here, up to the fanout limit, and dont_touch keeps later repair from parting them again
set tie_fanout 8
set tie_reach 50.0
set macro_ties_before 0
set macro_ties_after 0
foreach {master output} {sg13g2_tiehi L_HI sg13g2_tielo L_LO} {
  set ties {}
  set items {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ne $master} continue
    set loads [lmap iterm [[[$inst findITerm $output] getNet] getITerms] {
      expr {[$iterm isOutputSignal] ? [continue] : $iterm}
    }]
    if {![llength $loads] || [lsearch -exact [lmap iterm $loads { [[$iterm getInst] getMaster] isBlock }] 0] >= 0} continue
    lappend ties $inst
    foreach iterm $loads {
      lassign [$iterm getAvgXY] found x y
      lappend items [list $iterm [ord::dbu_to_microns $x] [ord::dbu_to_microns $y]]
    }
  }
  if {![llength $ties]} continue
  set kept 0
  foreach group [load_groups $items $tie_fanout $tie_reach] {
    set tie [lindex $ties $kept]
    incr kept
    set net [[$tie findITerm $output] getNet]
    foreach item $group {
      set iterm [lindex $item 0]
      if {[$iterm getNet] ne $net} {
        $iterm disconnect
        $iterm connect $net
      }
    }
    set x [expr {[tcl::mathop::+ {*}[lmap item $group { lindex $item 1 }]] / [llength $group]}]
    set y [expr {[tcl::mathop::+ {*}[lmap item $group { lindex $item 2 }]] / [llength $group]}]
    $tie setLocation [ord::microns_to_dbu $x] [ord::microns_to_dbu $y]
  }
  foreach tie [lrange $ties $kept end] {
    set net [[$tie findITerm $output] getNet]
    odb::dbInst_destroy $tie
    odb::dbNet_destroy $net
  }
  set_dont_touch [get_cells [lmap tie [lrange $ties 0 $kept-1] { $tie getName }]]
  incr macro_ties_before [llength $ties]
  incr macro_ties_after $kept
}
puts "tie cells on macro pins: $macro_ties_before before, $macro_ties_after after"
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
