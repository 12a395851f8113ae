set platform $::env(PLATFORM_DIR)
set sram $::env(SRAM)
set mode $::env(CURRENT_MODE)
source flow/settings.tcl

# fast corner, where edges are sharpest
read_lef $platform/lef/sg13g2_tech.lef
read_lef $platform/lef/sg13g2_stdcell.lef
read_lef $platform/lef/$sram.lef
read_def $::env(CURRENT_DEF)
lassign [dict get $corner_views fast] cells macros
read_liberty $platform/lib/$cells.lib
read_liberty $::env(SRAM_LIB_DIR)/${sram}_$macros.lib
read_spef $::env(CURRENT_SPEF)
read_sdc constraints/$mode.sdc
set_propagated_clock [all_clocks]

# one line a net: driver, its edges, the fastest clock that it carries and every load with its pin
# capacitance
proc lib_capacitance {pin} {
  set port [get_property $pin liberty_port]
  if {$port eq ""} { return 0.0 }
  set key [get_full_name $port]
  if {![info exists ::pin_capacitance($key)]} {
    set ::pin_capacitance($key) [get_property $port capacitance]
  }
  return $::pin_capacitance($key)
}

set out [open $::env(CURRENT_EDGES) w]
set nets 0
foreach net [get_nets *] {
  set drivers {}
  set loads {}
  foreach pin [get_pins -quiet -of_objects $net] {
    if {[get_property $pin direction] eq "output"} {
      lappend drivers $pin
    } else {
      lappend loads "[get_full_name $pin]=[lib_capacitance $pin]"
    }
  }
  foreach port [get_ports -quiet -of_objects $net] {
    if {[get_property $port direction] eq "input"} {
      lappend drivers $port
    } else {
      lappend loads "[get_full_name $port]=0"
    }
  }
  if {[llength $drivers] != 1} continue
  set driver [lindex $drivers 0]
  set period 0
  foreach clock [get_property $driver clocks] {
    set clock_period [get_property $clock period]
    if {$period == 0 || $clock_period < $period} { set period $clock_period }
  }
  puts $out [join [list [get_full_name $net] [get_full_name $driver] \
    [format %.5f [get_property $driver slew_max_rise]] [format %.5f [get_property $driver slew_max_fall]] \
    $period [join $loads " "]] \t]
  incr nets
}
close $out
puts "current edges $mode: $nets nets"
if {$nets == 0} { error "no driven nets" }
