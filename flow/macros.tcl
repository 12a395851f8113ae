# a bank is two macros facing each other across a channel: the lower one mirrored about x (pins up),
# the upper one unrotated (pins down); banks stand back to back
set sram_master [[ord::get_db] findMaster $sram]
set macro_width [ord::dbu_to_microns [$sram_master getWidth]]
set macro_height [ord::dbu_to_microns [$sram_master getHeight]]
set bank_pitch [expr {2 * $macro_height + $macro_channel + $bank_gap}]
set stack_height [expr {4 * $bank_pitch - $bank_gap}]

proc macro_slot {name} {
  set name [string map {\\ {}} $name]
  if {![regexp {u_lane(\d)\..*bank\[?(\d)\]?.*(lo|hi|half\[?(\d)\]?)} $name -> lane bank half half_index]} {
    error "macro $name: no lane, bank and half in its name"
  }
  set upper [expr {$half eq "hi" || $half_index eq "1"}]
  list $lane $bank $upper
}

proc place_stack {lane left bottom} {
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] getName] ne $::sram} continue
    lassign [macro_slot [$inst getName]] inst_lane bank upper
    if {$inst_lane != $lane} continue
    set y [expr {$bottom + $bank * $::bank_pitch}]
    if {$upper} {
      set y [expr {$y + $::macro_height + $::macro_channel}]
      place_macro -macro_name [$inst getName] -location [list $left $y] -orientation R0 -exact
    } else {
      place_macro -macro_name [$inst getName] -location [list $left $y] -orientation MX -exact
    }
    $inst setPlacementStatus FIRM
    set halo [expr {round($::macro_halo * [[ord::get_db_block] getDbUnitsPerMicron])}]
    odb::dbBox_create $inst $halo $halo $halo $halo
    incr ::placed_macros
  }
}

set placed_macros 0

# lane 0 against the left and top edges of the upper-left arm, channels open to the right
place_stack 0 $core_left [expr {$core_top - $stack_height}]

# lane 1 against the right and bottom edges of the lower-right arm, channels open to the left
place_stack 1 [expr {$core_right - $macro_width}] $core_bottom

if {$placed_macros != 16} {
  error "placed $placed_macros macros, not 16"
}

# every macro inside the core, clear of the notch and of the other macros, on the manufacturing grid
set boxes {}
foreach inst [[ord::get_db_block] getInsts] {
  if {[[$inst getMaster] getName] ne $sram} continue
  set box [$inst getBBox]
  set x1 [ord::dbu_to_microns [$box xMin]]
  set y1 [ord::dbu_to_microns [$box yMin]]
  set x2 [ord::dbu_to_microns [$box xMax]]
  set y2 [ord::dbu_to_microns [$box yMax]]
  if {$x1 < $core_left || $y1 < $core_bottom || $x2 > $core_right || $y2 > $core_top
      || ($x1 < $core_notch_x && $y1 < $core_notch_y)} {
    error "macro [$inst getName] lies outside the core"
  }
  if {[$box xMin] % 5 || [$box yMin] % 5} {
    error "macro [$inst getName] is off the manufacturing grid"
  }
  foreach {other ox1 oy1 ox2 oy2} $boxes {
    if {$x1 < $ox2 && $ox1 < $x2 && $y1 < $oy2 && $oy1 < $y2} {
      error "macros [$inst getName] and $other overlap"
    }
  }
  lappend boxes [$inst getName] $x1 $y1 $x2 $y2
}
