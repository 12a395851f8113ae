set platform $::env(PLATFORM_DIR)
set sram $::env(SRAM)
set layout $::env(LAYOUT)
source flow/settings.tcl

# one mode at one corner on the layout's own parasitics, as the sign-off times it
set corner $::env(CORNER)
read_lef $platform/lef/sg13g2_tech.lef
read_lef $platform/lef/sg13g2_stdcell.lef
read_lef $platform/lef/$sram.lef
read_def $layout/6_final.def
define_corners $corner
lassign [dict get $corner_views $corner] cells macros
read_liberty -corner $corner $platform/lib/$cells.lib
read_liberty -corner $corner $::env(SRAM_LIB_DIR)/${sram}_$macros.lib
read_spef -corner $corner $layout/6_final_$corner.spef
read_sdc $::env(SDC)

# connectivity, the same in every mode
if {[info exists ::env(NETS)]} {
  set out [open $::env(NETS) w]
  foreach net [[ord::get_db_block] getNets] {
    if {[$net getSigType] in {POWER GROUND}} continue
    set name [$net getName]
    foreach bterm [$net getBTerms] {
      puts $out [join [list $name * PORT [$bterm getName] [$bterm getIoType]] \t]
    }
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      puts $out [join [list $name [$inst getName] [[$inst getMaster] getName] [[$iterm getMTerm] getName] [$iterm getIoType]] \t]
    }
  }
  close $out
}

# every connected pin's slews and its constant value in this mode
set out [open $::env(SLEWS) w]
puts $out [join {pin value min_rise min_fall max_rise max_fall} \t]
foreach pin [get_pins -hierarchical *] {
  if {[get_net -quiet -of_objects $pin] eq ""} continue
  set row [list [get_full_name $pin] [sta::pin_sim_logic_value $pin]]
  foreach property {slew_min_rise slew_min_fall slew_max_rise slew_max_fall} {
    lappend row [format %.5f [get_property $pin $property]]
  }
  puts $out [join $row \t]
}
foreach port [get_ports *] {
  set row [list [get_full_name $port] [sta::pin_sim_logic_value [sta::get_port_pin $port]]]
  foreach property {slew_min_rise slew_min_fall slew_max_rise slew_max_fall} {
    lappend row [format %.5f [get_property $port $property]]
  }
  puts $out [join $row \t]
}
close $out
