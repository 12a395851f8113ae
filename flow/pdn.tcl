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

# supply pins where the chip's TopMetal2 straps land: three a rail on the top edge, two on the right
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

set block [ord::get_db_block]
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
    supply_pin $net [$best xMin] [expr {$die_top - $pin_length}] [$best xMax] $die_top
  }

  set outer [lindex [lsort -integer -decreasing -command {apply {{a b} { expr {[$a xMax] - [$b xMax]} }}} $straps] 0]
  foreach y [lmap tap $right_taps { ord::microns_to_dbu $tap }] {
    supply_pin $net [$outer xMin] [expr {$y - $pin_length / 2}] [$outer xMax] [expr {$y + $pin_length / 2}]
  }
}

foreach net {VDD VSS} {
  if {![check_power_grid -net $net]} {
    error "$net is not connected throughout"
  }
}
