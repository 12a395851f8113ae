# Double spacing keeps the switching neighbours' coupling off the nets that must stay quiet: the clock
# nets and the test controls held constant in the functional mode (scan_en, scan_mode and the macros'
# BIST select).
if {[[ord::get_db_block] findNonDefaultRule quiet_spacing] eq "NULL"} {
  create_ndr -name quiet_spacing -spacing {Metal2:Metal5 *2}
}

proc single_input_cell {inst} {
  regexp {^sg13g2_(buf|inv|dlygate)} [[$inst getMaster] getName]
}

# nets from the held test ports through buffers and inverters, and from each macro's BIST select back
# to the register that drives it
proc test_control_nets {} {
  set block [ord::get_db_block]
  set found [dict create]
  set queue {}
  foreach port {scan_en scan_mode} {
    lappend queue [[$block findBTerm $port] getNet]
  }
  while {[llength $queue]} {
    set net [lindex $queue 0]
    set queue [lrange $queue 1 end]
    if {[dict exists $found [$net getName]]} continue
    dict set found [$net getName] $net
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal] || ![single_input_cell [$iterm getInst]]} continue
      foreach output [[$iterm getInst] getITerms] {
        if {[$output isOutputSignal] && [$output getNet] ne "NULL"} { lappend queue [$output getNet] }
      }
    }
  }
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getType] ne "BLOCK"} continue
    set net [[$inst findITerm A_BIST_EN] getNet]
    while {$net ne "NULL" && ![dict exists $found [$net getName]]} {
      dict set found [$net getName] $net
      set driver [$net getFirstOutput]
      if {$driver eq "NULL" || ![single_input_cell [$driver getInst]]} break
      set net "NULL"
      foreach input [[$driver getInst] getITerms] {
        if {[$input isInputSignal]} { set net [$input getNet] }
      }
    }
  }
  return [dict values $found]
}

# Like the clock nets, a test control net may run only a little longer than its pins' span, because
# under the rule a net that goes round a macro stack loses more to the detour's resistance than it gains
# from the spacing.
proc bound_test_routes {factor allowance} {
  set bounded 0
  foreach net [test_control_nets] {
    set box [$net getTermBBox]
    set span [ord::dbu_to_microns [expr {[$box dx] + [$box dy]}]]
    set_net_routing -max_length [expr {$factor * $span + $allowance}] [get_nets [$net getName]]
    incr bounded
  }
  return $bounded
}

# returns the number of nets that took the rule in this call
proc assign_quiet_rules {} {
  set block [ord::get_db_block]
  set rule [$block findNonDefaultRule quiet_spacing]
  set clock_nets [clock_network [lmap port [get_ports {core_clk ring_clk scan_clk*}] {
    [$block findBTerm [get_name $port]] getNet
  }]]
  set assigned 0
  foreach net [concat $clock_nets [test_control_nets]] {
    if {[$net isSpecial] || [$net getNonDefaultRule] ne "NULL"} continue
    $net setNonDefaultRule $rule
    incr assigned
  }
  return $assigned
}

# The test control trees come out of repair with strength 1 and 2 buffers, whose holding resistance
# (about 2.1 kohm at the fast corner for strength 1) lets coupling lift the held nets past their glitch
# limit. Their drivers go to strength 4 and keep it under dont_touch; delay cells keep their size, since
# they hold shift paths' hold.
proc strengthen_test_drivers {} {
  set resized {}
  foreach net [test_control_nets] {
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} continue
    set inst [$driver getInst]
    if {![regexp {^sg13g2_(buf|inv)_(1|2)$} [[$inst getMaster] getName] - kind]} continue
    set held [$inst isDoNotTouch]
    $inst setDoNotTouch 0
    replace_cell [$inst getName] sg13g2_${kind}_4
    $inst setDoNotTouch $held
    lappend resized [$inst getName]
  }
  if {[llength $resized]} {
    set_dont_touch [get_cells $resized]
  }
  return [llength $resized]
}
