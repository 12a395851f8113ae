set ::clock_tree_built 1
set platform $::env(PLATFORM_DIR)
set sram $::env(SRAM)
set build $::env(BUILD)
source flow/settings.tcl
source flow/parasitics.tcl

# one mode at one corner, as the sign-off times them
set corner $::env(CORNER)
set mode [file rootname [file tail $::env(SDC)]]
read_db $::env(INPUT_DB)
define_corners $corner
lassign [dict get $corner_views $corner] cells macros
read_liberty -corner $corner $platform/lib/$cells.lib
read_liberty -corner $corner $::env(SRAM_LIB_DIR)/${sram}_$macros.lib
set ::env(MIN_ROUTING_LAYER) Metal2
set ::env(MAX_ROUTING_LAYER) TopMetal1
source $platform/setRC.tcl

# the constraints come after the wires, since each port's delay counts from the register whose clock
# arrives nearest the mean, and that is chosen when the SDC is read
read_spef -corner $corner $build/6_final_$corner.spef
read_sdc $::env(SDC)

proc macro_inputs {} {
  set pins {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net eq "NULL" || ![$iterm isInputSignal] || [$net getSigType] ne "SIGNAL"} continue
      set driver [$net getFirstOutput]
      if {$driver eq "NULL" || [string match sg13g2_tie* [[[$driver getInst] getMaster] getName]]} continue
      lappend pins [string map {[ \\[ ] \\]} "[$inst getName]/[[$iterm getMTerm] getName]"]
    }
  }
  return [get_pins $pins]
}

proc write_slews {out tag pins} {
  foreach pin $pins {
    puts $out [join [list $tag [get_full_name $pin] [format %.6f [get_property $pin slew_max]]] \t]
  }
}

set out [open $::env(CORRELATION) w]
foreach side {max min} {
  foreach end [find_timing_paths -path_delay $side -group_path_count 10000000 -endpoint_path_count 1] {
    puts $out [join [list slack $side [$end check_role] [format %.6f [expr {[$end slack] * 1e9}]] [get_full_name [$end pin]]] \t]
  }
}
set pins [macro_inputs]
write_slews $out slew $pins

# the same pins on the sign-off's wires, where its parasitics are given
if {[info exists ::env(SIGNOFF_SPEF)]} {
  read_spef -corner $corner $::env(SIGNOFF_SPEF)
  write_slews $out signoff_slew $pins
}
close $out
