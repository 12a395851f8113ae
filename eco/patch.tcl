set ::clock_tree_built 1
source flow/setup.tcl
source eco/placement.tcl
source $::env(CONES)

set block [ord::get_db_block]
set db [ord::get_db]
set changes [open $reports/7_1_patch_cells.rpt w]
set touched [dict create]

proc find_net {name} {
  set net [[ord::get_db_block] findNet $name]
  if {$net eq "NULL"} {
    error "net $name of the cones is not in the start"
  }
  return $net
}

# cones from the ECO's netlist
set new_cells {}
set new_nets [dict create]
foreach {name master pins} $eco_cells {
  set inst [odb::dbInst_create $block [$db findMaster $master] $name]
  if {$inst eq "NULL"} {
    error "cannot add $name ($master)"
  }
  foreach {pin kind net_name} $pins {
    if {$kind eq "new"} {
      if {![dict exists $new_nets $net_name]} {
        dict set new_nets $net_name [odb::dbNet_create $block $net_name]
      }
      set net [dict get $new_nets $net_name]
    } else {
      set net [find_net $net_name]
    }
    [$inst findITerm $pin] connect $net
    dict set touched [$net getName] 1
  }
  lappend new_cells $name
  puts $changes "added $name $master"
}

# each register's functional input moves to its new cone; a hold or repair buffer on the old input
# goes with the old cone, since it was sized for the old paths, and the repair stage times the new ones
foreach {register pin kind net_name} $eco_registers {
  set iterm [[$block findInst $register] findITerm $pin]
  set old [$iterm getNet]
  $iterm disconnect
  $iterm connect [expr {$kind eq "new" ? [dict get $new_nets $net_name] : [find_net $net_name]}]
  dict set touched [$old getName] 1
  puts $changes "moved $register/$pin from [$old getName] to $net_name"
}

# gates left without a load, recursively; antenna diodes on their outputs go with them
proc live_loads {net} {
  set count [llength [$net getBTerms]]
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal] && [[$iterm getInst] getMaster] ne [[ord::get_db] findMaster sg13g2_antennanp]} {
      incr count
    }
  }
  return $count
}

set check [dict keys $touched]
set removed 0
while {[llength $check]} {
  set name [lindex $check end]
  set check [lrange $check 0 end-1]
  set net [$block findNet $name]
  if {$net eq "NULL" || [$net isSpecial] || [live_loads $net]} continue
  set drivers [lmap iterm [$net getITerms] { expr {[$iterm isOutputSignal] ? $iterm : [continue]} }]
  if {[llength $drivers] != 1} continue
  set inst [[lindex $drivers 0] getInst]
  set master [[$inst getMaster] getName]
  if {[regexp {^sg13g2_(sdf|df|slgcp|lgcp|dl[hl]|tie)} $master] || [$inst isDoNotTouch]} continue
  foreach iterm [$net getITerms] {
    if {[[$iterm getInst] getMaster] eq [$db findMaster sg13g2_antennanp]} {
      puts $changes "removed [[$iterm getInst] getName] sg13g2_antennanp"
      odb::dbInst_destroy [$iterm getInst]
      incr removed
    }
  }
  foreach iterm [$inst getITerms] {
    set input [$iterm getNet]
    if {$input ne "NULL" && [$iterm isInputSignal] && ![$input isSpecial]} {
      lappend check [$input getName]
      dict set touched [$input getName] 1
    }
  }
  puts $changes "removed [$inst getName] $master"
  odb::dbInst_destroy $inst
  odb::dbNet_destroy $net
  dict unset touched $name
  incr removed
}
global_connect

# start places: each new cell goes to the mean of the drivers of its start nets, the registers it
# feeds and its neighbours in the cone
proc driver_point {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return [[$iterm getInst] getLocation]
    }
  }
  foreach bterm [$net getBTerms] {
    set box [$bterm getBBox]
    return [list [$box xMin] [$box yMin]]
  }
  return {}
}
set anchors [dict create]
set neighbours [dict create]
foreach name $new_cells {
  set inst [$block findInst $name]
  dict set anchors $name {}
  dict set neighbours $name {}
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net isSpecial]} continue
    if {[dict exists $new_nets [$net getName]]} {
      foreach other [$net getITerms] {
        set other_inst [$other getInst]
        if {$other_inst eq $inst} continue
        if {[lsearch -exact $new_cells [$other_inst getName]] >= 0} {
          dict lappend neighbours $name [$other_inst getName]
        } else {
          dict lappend anchors $name [$other_inst getLocation]
        }
      }
    } else {
      set point [driver_point $net]
      if {[llength $point]} {
        dict lappend anchors $name $point
      }
    }
  }
}
set points [dict create]
foreach name $new_cells {
  set xs [lmap point [dict get $anchors $name] { lindex $point 0 }]
  set ys [lmap point [dict get $anchors $name] { lindex $point 1 }]
  if {![llength $xs]} {
    set xs [list [expr {[[$block getDieArea] xMax] / 2}]]
    set ys [list [expr {[[$block getDieArea] yMax] / 2}]]
  }
  dict set points $name [list [expr {[tcl::mathop::+ {*}$xs] / [llength $xs]}] [expr {[tcl::mathop::+ {*}$ys] / [llength $ys]}]]
}
for {set round 0} {$round < 40} {incr round} {
  foreach name $new_cells {
    set all [concat [dict get $anchors $name] [lmap other [dict get $neighbours $name] { dict get $points $other }]]
    if {![llength $all]} continue
    set x [expr {[tcl::mathop::+ {*}[lmap point $all { lindex $point 0 }]] / [llength $all]}]
    set y [expr {[tcl::mathop::+ {*}[lmap point $all { lindex $point 1 }]] / [llength $all]}]
    dict set points $name [list $x $y]
  }
}
foreach name $new_cells {
  set inst [$block findInst $name]
  $inst setLocation {*}[lmap value [dict get $points $name] { expr {round($value)} }]
  $inst setPlacementStatus PLACED
}

lassign [legalize_new_cells $new_cells] moved removed_fill
foreach {name master} $removed_fill {
  puts $changes "removed $name $master"
}
if {[llength $moved]} {
  error "start cells moved in legalisation: [join [lrange $moved 0 19]]"
}
check_placement -verbose

# displacement of each new cell from its start place
set far 0
foreach name $new_cells {
  lassign [dict get $points $name] x y
  lassign [[$block findInst $name] getLocation] placed_x placed_y
  set far [expr {max($far, abs($placed_x - $x) + abs($placed_y - $y))}]
}
puts "largest move in legalisation: [ord::dbu_to_microns [expr {round($far)}]] um"

# nets whose pins changed, for the router
set out [open $build/7_1_patch.nets w]
foreach name [lsort [dict keys $touched]] {
  if {[$block findNet $name] ne "NULL"} {
    puts $out $name
  }
}
close $out
close $changes
puts "cells added: [llength $new_cells], removed: $removed (and [expr {[llength $removed_fill] / 2}] fillers)"
set in [open $reports/7_1_patch_cells.rpt]
puts [read $in]
close $in
save_stage 7_1_patch
