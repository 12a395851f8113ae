set platform $::env(PLATFORM_DIR)
set sram $::env(SRAM)
set out $::env(CURRENT_OUT)
source flow/settings.tcl
file mkdir $out

read_lef $platform/lef/sg13g2_tech.lef
read_lef $platform/lef/sg13g2_stdcell.lef
read_lef $platform/lef/$sram.lef
read_def $::env(CURRENT_DEF)
lassign [dict get $corner_views slow] cells macros
read_liberty $platform/lib/$cells.lib
read_liberty $::env(SRAM_LIB_DIR)/${sram}_$macros.lib

# taps as placed, the same five a rail as the drop check
proc write_taps {net volts file} {
  set bterm [[ord::get_db_block] findBTerm $net]
  if {$bterm eq "NULL"} { error "$net has no supply pins" }
  set taps 0
  set channel [open $file w]
  foreach bpin [$bterm getBPins] {
    foreach box [$bpin getBoxes] {
      if {[[$box getTechLayer] getName] ne "TopMetal1"} continue
      set x [expr {([$box xMin] + [$box xMax]) / 2000.0}]
      set y [expr {([$box yMin] + [$box yMax]) / 2000.0}]
      set size [expr {min([$box getDX], [$box getDY]) / 1000.0}]
      puts $channel "$x,$y,$size,$volts"
      incr taps
    }
  }
  close $channel
  if {$taps != [llength $::top_taps] + [llength $::right_taps]} { error "$net has $taps taps on TopMetal1" }
}

# The grid is solved with every instance at 1.25 times the power that the sign-off measured at that
# peak, so that each piece carries the current of the scaled peak and not a scaled drop. The currents
# follow from the sign-off's own supply, and an instance that its table leaves out draws nothing.
set power_scale 1.25
set supply $::env(CURRENT_SUPPLY_VOLTS)
set block [ord::get_db_block]
foreach {mode table} $::env(CURRENT_POWER) {
  array unset power
  set channel [open $table]
  set header [split [gets $channel] \t]
  set name_column [lsearch $header instance]
  set power_column [lsearch -regexp $header {^total}]
  if {$name_column < 0 || $power_column < 0} { error "$table: no instance or total column" }
  while {[gets $channel line] >= 0} {
    set fields [split $line \t]
    set watts [lindex $fields $power_column]
    if {![string is double -strict $watts]} { error "$table: unread line $line" }
    set power([lindex $fields $name_column]) [expr {max($watts, 0.0)}]
  }
  close $channel

  set given 0
  set left 0
  set total 0.0
  foreach inst [$block getInsts] {
    set name [string map {\\ {}} [$inst getName]]
    if {[info exists power($name)]} {
      set watts $power($name)
      incr given
    } else {
      set watts 0.0
      if {![[$inst getMaster] isFiller]} { incr left }
    }
    set_pdnsim_inst_power -inst [$inst getName] -power [expr {$watts * $power_scale}]
    set total [expr {$total + $watts}]
  }
  if {$given == 0} { error "$table: no instance of the layout" }
  puts [format "current supply %s: %d instances from %s, %d other cells at nothing, %.2f mW measured, solved at %.2f mW" \
    $mode $given $table $left [expr {$total * 1e3}] [expr {$total * $power_scale * 1e3}]]

  foreach {net volts} [list VDD $supply VSS 0.0] {
    set_pdnsim_net_voltage -net $net -voltage $volts
    set taps $out/${mode}_$net.vsrc
    write_taps $net $volts $taps
    set pieces $out/${mode}_$net.em.csv
    file delete $pieces
    analyze_power_grid -net $net -vsrc $taps -enable_em -em_outfile $pieces
    if {![file exists $pieces] || [file size $pieces] == 0} { error "no currents written for $net in $mode" }
  }
}
