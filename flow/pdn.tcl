# supply nets; the macros' array supply joins VDD
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
add_global_connection -net VDD -inst_pattern .* -pin_pattern {^VDD!$}
add_global_connection -net VDD -inst_pattern .* -pin_pattern {^VDDARRAY!$}
add_global_connection -net VSS -inst_pattern .* -pin_pattern {^VSS!$}
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# Metal1 rails under a Metal5 and TopMetal1 mesh; Metal4 straps under the TopMetal1 ones join the rails
# to the mesh, since Metal1 and Metal5 run the same way and the channel check wants a crossing layer
define_pdn_grid -name core -voltage_domains CORE -starts_with POWER
add_pdn_stripe -grid core -layer Metal1 -width $rail_width -followpins
add_pdn_stripe -grid core -layer Metal4 -width $m4_width -pitch $tm1_pitch -offset $tm1_offset
add_pdn_stripe -grid core -layer Metal5 -width $m5_width -pitch $m5_pitch -offset $m5_offset -extend_to_boundary
add_pdn_stripe -grid core -layer TopMetal1 -width $tm1_width -pitch $tm1_pitch -offset $tm1_offset -extend_to_boundary
add_pdn_connect -grid core -layers {Metal1 Metal4}
add_pdn_connect -grid core -layers {Metal4 Metal5}
add_pdn_connect -grid core -layers {Metal5 TopMetal1}

# Metal5 straps across the macros' Metal4 supply pins: at 7, 29 and 51 um VDD meets the periphery's
# pins in one orientation and the array's in the other, and VSS runs full height
define_pdn_grid -macro -name sram -cells $sram -halo 0 -starts_with POWER
add_pdn_stripe -grid sram -layer Metal5 -width $m5_width -pitch 22.0 -offset 6.0
add_pdn_connect -grid sram -layers {Metal4 Metal5}
add_pdn_connect -grid sram -layers {Metal5 TopMetal1}

pdngen -dont_add_pins

# supply pins where the chip's TopMetal2 straps land: three a rail on the top edge, two on the right;
# each tap's strap is widened clear of the stacks, since a 3.2 um strap alone carried a fifth of the
# rail's current and most of the drop lay along it
proc tm1_straps {net} {
  set straps {}
  foreach swire [$net getSWires] {
    foreach box [$swire getWires] {
      if {[$box isVia] || [[$box getTechLayer] getName] ne "TopMetal1"} continue
      if {[$box getDX] < [$box getDY]} { lappend straps $box }
    }
  }
  return $straps
}

proc widen_strap {box width stacks} {
  set center [expr {([$box xMin] + [$box xMax]) / 2}]
  set half [expr {[ord::microns_to_dbu $width] / 2}]
  set narrow [expr {[$box getDX] / 2}]
  set swire [$box getSWire]
  set layer [$box getTechLayer]
  set shape [$box getWireShapeType]
  set cuts [list [$box yMin] [$box yMax]]
  if {[$box yMin] < $::notch_top - $::short_piece} { lappend cuts $::notch_top }
  foreach stack $stacks {
    lassign $stack x1 y1 x2 y2
    if {$center + $half > $x1 && $center - $half < $x2} { lappend cuts $y1 $y2 }
  }
  set cuts [lsort -integer -unique [lmap y $cuts { expr {min(max($y, [$box yMin]), [$box yMax])} }]]
  odb::dbSBox_destroy $box
  set pieces {}
  foreach y1 [lrange $cuts 0 end-1] y2 [lrange $cuts 1 end] {
    set inside 0
    foreach stack $stacks {
      lassign $stack sx1 sy1 sx2 sy2
      if {$center + $half > $sx1 && $center - $half < $sx2 && $y1 >= $sy1 && $y2 <= $sy2} { set inside 1 }
    }
    if {$y2 - $y1 < $::short_piece} { set inside 1 }
    set w [expr {$inside ? $narrow : $half}]
    set left [expr {$center - $w}]
    if {$y2 <= $::notch_top} { set left [expr {max($left, $::notch_right)}] }
    lappend pieces [odb::dbSBox_create $swire $layer $left $y1 [expr {$center + $w}] $y2 $shape]
  }
  return $pieces
}

proc supply_pin {net x1 y1 x2 y2} {
  set block [ord::get_db_block]
  set bterm [$block findBTerm [$net getName]]
  if {$bterm eq "NULL"} {
    set bterm [odb::dbBTerm_create $net [$net getName]]
    $bterm setIoType INOUT
    $bterm setSigType [$net getSigType]
    $bterm setSpecial
  }
  set pin [odb::dbBPin_create $bterm]
  odb::dbBox_create $pin [[ord::get_db_tech] findLayer TopMetal1] $x1 $y1 $x2 $y2
  $pin setPlacementStatus FIRM
}

proc stack_boxes {block} {
  set stacks {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ne $::sram} continue
    set box [$inst getBBox]
    set key [$box xMin]
    set bounds [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    if {[dict exists $stacks $key]} {
      lassign [dict get $stacks $key] x1 y1 x2 y2
      set bounds [list [expr {min($x1, [$box xMin])}] [expr {min($y1, [$box yMin])}] [expr {max($x2, [$box xMax])}] [expr {max($y2, [$box yMax])}]]
    }
    dict set stacks $key $bounds
  }
  return [dict values $stacks]
}

# a widened strap keeps clear of the notch, and a piece shorter than a pin between a stack and the edge
# stays narrow, so that each supply pin lies on metal of its own width
set block [ord::get_db_block]
set stacks [stack_boxes $block]
set notch_top [ord::microns_to_dbu $core_notch_y]
set notch_right [ord::microns_to_dbu $core_notch_x]
set short_piece [ord::microns_to_dbu [expr {2 * $supply_pin_length}]]
set die_box [$block getDieArea]
set die_top [$die_box yMax]
set pin_length [ord::microns_to_dbu $supply_pin_length]
foreach net_name {VDD VSS} {
  set net [$block findNet $net_name]
  set straps [tm1_straps $net]

  foreach x [lmap tap $top_taps { ord::microns_to_dbu $tap }] {
    set best ""
    foreach box $straps {
      if {[$box yMax] != $die_top} continue
      set distance [expr {abs(([$box xMin] + [$box xMax]) / 2 - $x)}]
      if {$best eq "" || $distance < $best_distance} { set best $box; set best_distance $distance }
    }
    set straps [lsearch -all -inline -not -exact $straps $best]
    set pieces [widen_strap $best $tap_strap_width $stacks]
    set top [lindex $pieces end]
    supply_pin $net [$top xMin] [expr {$die_top - $pin_length}] [$top xMax] $die_top
  }

  set outer [lindex [lsort -integer -decreasing -command {apply {{a b} { expr {[$a xMax] - [$b xMax]} }}} $straps] 0]
  set pieces [widen_strap $outer $tap_strap_width $stacks]
  foreach y [lmap tap $right_taps { ord::microns_to_dbu $tap }] {
    foreach piece $pieces {
      if {[$piece yMin] <= $y && [$piece yMax] >= $y} { set outer $piece }
    }
    supply_pin $net [$outer xMin] [expr {$y - $pin_length / 2}] [$outer xMax] [expr {$y + $pin_length / 2}]
  }
}

foreach net {VDD VSS} {
  if {![check_power_grid -net $net]} {
    error "$net is not connected throughout"
  }
}
