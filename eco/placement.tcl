# new cells go into free space with every other cell locked; the start is filled, so its fillers are
# taken out for the legalisation and each one that no new cell covers is put back under its own name
proc legalize_new_cells {new_names} {
  set block [ord::get_db_block]
  set new [dict create]
  foreach name $new_names {
    dict set new $name 1
  }

  set fill {}
  foreach inst [$block getInsts] {
    if {[lsearch -exact $::fill_cells [[$inst getMaster] getName]] >= 0} {
      lappend fill [list [$inst getName] [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient]]
      odb::dbInst_destroy $inst
    }
  }

  set held {}
  foreach inst [$block getInsts] {
    if {[dict exists $new [$inst getName]]} continue
    lappend held $inst [$inst getPlacementStatus] [$inst getLocation]
    $inst setPlacementStatus LOCKED
  }
  detailed_placement
  set moved {}
  foreach {inst status location} $held {
    if {[$inst getLocation] ne $location} {
      lappend moved [$inst getName]
    }
    $inst setPlacementStatus $status
  }

  # rows that hold a cell now, for the fillers' overlap test
  set occupied [dict create]
  foreach inst [$block getInsts] {
    set box [$inst getBBox]
    dict lappend occupied [$box yMin] [list [$box xMin] [$box xMax]]
  }
  set db [ord::get_db]
  set removed {}
  foreach item $fill {
    lassign $item name master x y orient
    set width [[$db findMaster $master] getWidth]
    set free 1
    if {[dict exists $occupied $y]} {
      foreach span [dict get $occupied $y] {
        if {[lindex $span 0] < $x + $width && [lindex $span 1] > $x} {
          set free 0
          break
        }
      }
    }
    if {$free} {
      set inst [odb::dbInst_create $block [$db findMaster $master] $name]
      $inst setOrient $orient
      $inst setLocation $x $y
      $inst setPlacementStatus PLACED
    } else {
      lappend removed $name $master
    }
  }
  puts "fillers kept: [expr {[llength $fill] - [llength $removed] / 2}] of [llength $fill]"
  global_connect
  return [list $moved $removed]
}
