set ::clock_tree_built 1
set platform $::env(PLATFORM_DIR)
set sram $::env(SRAM)
source flow/settings.tcl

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
read_spef -corner $corner $::env(SPEF)
read_sdc $::env(SDC)

proc escaped {name} { string map {[ \\[ ] \\]} $name }
proc is_hold {inst} { regexp {^hold[0-9]+$} [$inst getName] }
proc is_buffer {master} { regexp {^sg13g2_(buf|dlygate)} $master }
proc output_net {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal]} { return [$iterm getNet] }
  }
  return NULL
}

# loads that a hold cell drives through other hold cells and buffers
proc final_loads {inst} {
  set found {}
  set net [output_net $inst]
  if {$net eq "NULL"} { return $found }
  foreach bterm [$net getBTerms] {
    lappend found [list [$bterm getName] port port]
  }
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} continue
    set load [$iterm getInst]
    set master [[$load getMaster] getName]
    if {[is_hold $load] || [is_buffer $master]} {
      lappend found {*}[final_loads $load]
    } else {
      lappend found [list "[$load getName]/[[$iterm getMTerm] getName]" $master [[$iterm getMTerm] getName]]
    }
  }
  return $found
}

# first clock gate above a clock pin, or the root where the clock buffers end
proc clock_gate {iterm} {
  set net [$iterm getNet]
  set seen 0
  while {$net ne "NULL" && [incr seen] < 100} {
    if {[llength [$net getBTerms]] && [$net getFirstOutput] eq "NULL"} {
      return "port [[lindex [$net getBTerms] 0] getName]"
    }
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} { return "none [$net getName]" }
    set inst [$driver getInst]
    set master [[$inst getMaster] getName]
    if {[string match sg13g2_slgcp_* $master]} { return "gate [$inst getName]" }
    if {![regexp {^sg13g2_(buf|inv)_} $master]} { return "root [$inst getName]" }
    set net NULL
    foreach input [$inst getITerms] {
      if {[$input isInputSignal]} { set net [$input getNet] }
    }
  }
  return "none loop"
}
# hold cells and their endpoints
set holds {}
set ends {}
foreach inst [[ord::get_db_block] getInsts] {
  if {![is_hold $inst]} continue
  lappend holds $inst
  foreach load [final_loads $inst] {
    dict set ends [lindex $load 0] $load
  }
}
puts "hold cells: [llength $holds], endpoints: [dict size $ends]"

set out [open $::env(HOLD_TABLE) w]
foreach inst $holds {
  puts $out [join [list hold [$inst getName] [[$inst getMaster] getName]] \t]
  foreach load [final_loads $inst] {
    puts $out [join [list load [$inst getName] [string map {\\ {}} [lindex $load 0]] {*}[lrange $load 1 end]] \t]
  }
}

# clock gate or root above every clocked cell
foreach inst [[ord::get_db_block] getInsts] {
  foreach iterm [$inst getITerms] {
    if {[[$iterm getMTerm] getSigType] ne "CLOCK" || [$iterm getNet] eq "NULL"} continue
    puts $out [join [list clock [string map {\\ {}} [$inst getName]] [[$inst getMaster] getName] {*}[string map {\\ {}} [clock_gate $iterm]]] \t]
    break
  }
}

# worst hold path into each endpoint; every path there passes its hold cells
set pins {}
dict for {name load} $ends {
  if {[lindex $load 1] eq "port"} {
    set pin [get_ports -quiet [escaped $name]]
  } else {
    set pin [get_pins -quiet $name]
  }
  if {[llength $pin] != 1} { error "no single pin for $name" }
  lappend pins $pin
}
report_checks -path_delay min -to $pins -group_path_count 10000000 -endpoint_path_count 1 \
  -format full_clock_expanded -fields {input_pin} -digits 4 > $::env(HOLD_PATHS)
puts $out "done $mode $corner [llength $holds] [dict size $ends] [llength $pins]"
close $out

