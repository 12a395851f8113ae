set platform $::env(PLATFORM_DIR)
set sram $::env(SRAM)
set build $::env(BUILD)
set reports $::env(REPORTS)
source flow/settings.tcl

set mode $::env(IR_MODE)
set out $::env(IR_OUT)
set limit_pct [expr {[info exists ::env(IR_LIMIT_PCT)] ? $::env(IR_LIMIT_PCT) : 2.0}]
set power_scale 1.25
set supply 1.08
file mkdir $out

# slow corner, final parasitics where they exist
read_db $::env(INPUT_DB)
read_liberty $platform/lib/sg13g2_stdcell_slow_1p08V_125C.lib
read_liberty $::env(SRAM_LIB_DIR)/${sram}_slow_1p08V_125C.lib
read_sdc constraints/[expr {$mode eq "shift" ? "shift" : "func"}].sdc
source $platform/setRC.tcl
if {[info exists ::env(IR_SPEF)] && $::env(IR_SPEF) ne ""} {
  read_spef $::env(IR_SPEF)
} else {
  estimate_parasitics -placement
}
set_propagated_clock [all_clocks]

# activity
if {$mode eq "shift"} {
  # every scan flop takes random chain data, so its output toggles half the shift cycles; the logic
  # behind the flops takes its activity from them, and the stagger moves edges, not the average current
  set scan_flops [get_cells -hierarchical -filter "ref_name =~ sg13g2_sdf*"]
  if {[llength $scan_flops] == 0} { error "no scan flops in the design" }
  set_power_activity -input_ports [all_inputs -no_clocks] -activity 0.0 -duty 0.0
  set_power_activity -input_ports [get_ports scan_in*] -activity 0.5 -clock scan_clk0
  set_power_activity -pins [get_pins -of_objects $scan_flops -filter "direction == output"] -activity 0.5 -clock scan_clk0
  set_power_activity -pins [get_pins -of_objects $scan_flops -filter "name == SD"] -activity 0.5 -clock scan_clk0
  puts "shift activity on [llength $scan_flops] scan flops"
} else {
  set activity $::env(IR_ACTIVITY)
  if {![file exists $activity]} { error "no activity file $activity" }
  if {[string match *.saif $activity]} {
    read_saif -scope $::env(IR_SCOPE) $activity
  } else {
    read_vcd -scope $::env(IR_SCOPE) $activity
  }
}
report_power > $out/${mode}_power.rpt
report_power

# taps as placed, or the given source files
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
  return $taps
}

# worst drop over the instance pins of the voltage file
proc worst_drop {file volts} {
  set channel [open $file]
  gets $channel header
  set worst ""
  set pins 0
  while {[gets $channel line] >= 0} {
    set voltage [lindex [split $line ,] end]
    if {![string is double -strict $voltage]} { error "unread line in $file: $line" }
    set drop [expr {abs($volts - $voltage)}]
    if {$worst eq "" || $drop > $worst} { set worst $drop }
    incr pins
  }
  close $channel
  if {$pins == 0} { error "no pins in $file" }
  return $worst
}

set failed 0
foreach {net volts} [list VDD $supply VSS 0.0] {
  set_pdnsim_net_voltage -net $net -voltage $volts
  if {[info exists ::env(IR_TAPS_DIR)] && $::env(IR_TAPS_DIR) ne ""} {
    set taps_file $::env(IR_TAPS_DIR)/$net.vsrc
  } else {
    set taps_file $out/${mode}_$net.vsrc
    set taps [write_taps $net $volts $taps_file]
    if {$taps != [llength $top_taps] + [llength $right_taps]} { error "$net has $taps taps on TopMetal1" }
  }
  set voltage_file $out/${mode}_$net.voltage.csv
  file delete $voltage_file
  analyze_power_grid -net $net -vsrc $taps_file -voltage_file $voltage_file
  set drop [worst_drop $voltage_file $volts]
  set scaled_pct [expr {100.0 * $drop * $power_scale / $supply}]
  set verdict [expr {$scaled_pct <= $limit_pct ? "pass" : "FAIL"}]
  if {$verdict ne "pass"} { set failed 1 }
  set line [format "ir %s %s: worst drop %.1f mV (%.2f%%), at %.2f times power %.2f%%, limit %.2f%%, %s" \
    $mode $net [expr {$drop * 1000}] [expr {100.0 * $drop / $supply}] $power_scale $scaled_pct $limit_pct $verdict]
  puts $line
  lappend summary $line
}

set channel [open $reports/ir_$mode.rpt w]
puts $channel [join $summary \n]
close $channel
if {$failed} { error "static drop of $mode above $limit_pct%" }
