# bank channels: the space between the two macros of a bank, open to the logic band at one end (the
# mouth); the box takes in the macros' pins on its edges; returns {name x1 y1 x2 y2 mouth_x} in microns, one entry a bank
proc bank_channels {} {
  set block [ord::get_db_block]
  set pairs {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ne $::sram} continue
    if {![regexp {u_lane(\d)\..*g_bank\\?\[(\d)\\?\]} [$inst getName] -> lane bank]} {
      error "macro [$inst getName]: no lane and bank in its name"
    }
    dict lappend pairs lane${lane}_bank$bank [$inst getBBox]
  }
  set channels {}
  dict for {name boxes} [lsort -stride 2 -index 0 $pairs] {
    if {[llength $boxes] != 2} {
      error "bank $name has [llength $boxes] macros, not 2"
    }
    lassign [lsort -command {apply {{a b} {expr {[$a yMin] - [$b yMin]}}}} $boxes] lower upper
    set x1 [ord::dbu_to_microns [expr {min([$lower xMin], [$upper xMin])}]]
    set x2 [ord::dbu_to_microns [expr {max([$lower xMax], [$upper xMax])}]]
    set y1 [ord::dbu_to_microns [$lower yMax]]
    set y2 [ord::dbu_to_microns [$upper yMin]]
    set mouth [expr {($x1 - $::core_left) < ($::core_right - $x2) ? $x2 : $x1}]
    lappend channels [list $name $x1 $y1 $x2 $y2 $mouth]
  }
  return $channels
}

# the channel that holds an instance's origin, or an empty string
proc channel_of {inst channels} {
  lassign [$inst getLocation] x y
  channel_at [ord::dbu_to_microns $x] [ord::dbu_to_microns $y] $channels
}

proc channel_at {x y channels} {
  foreach channel $channels {
    lassign $channel name x1 y1 x2 y2
    if {$x >= $x1 && $x < $x2 && $y >= $y1 - 1 && $y < $y2 + 1} {
      return $name
    }
  }
  return ""
}

# nets of a clock network below the given nets, through buffers, inverters, clock gates and the roots'
# multiplexers
proc clock_network {nets} {
  set found {}
  while {[llength $nets]} {
    set net [lindex $nets 0]
    set nets [lrange $nets 1 end]
    if {$net in $found} continue
    lappend found $net
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} continue
      set inst [$iterm getInst]
      if {![regexp {^sg13g2_(buf|inv|slgcp|mux2)_} [[$inst getMaster] getName]]} continue
      foreach output [$inst getITerms] {
        if {[$output isOutputSignal] && [$output getNet] ne "NULL"} { lappend nets [$output getNet] }
      }
    }
  }
  return $found
}

# clock nets with pins deep in two channels, or deep in one and in the band away from its mouth, so
# that their routes must cross or go round a stack; a pin within reach of a mouth counts as the band's
proc nets_across_stacks {nets channels reach} {
  set across {}
  foreach net $nets {
    set inside {}
    set outside {}
    foreach iterm [$net getITerms] {
      lassign [$iterm getAvgXY] found x y
      set x [ord::dbu_to_microns $x]
      set y [ord::dbu_to_microns $y]
      set channel [lsearch -inline -index 0 $channels [channel_at $x $y $channels]]
      if {$channel ne "" && abs($x - [lindex $channel 5]) > $reach} {
        dict set inside [lindex $channel 0] 1
      } else {
        lappend outside $x $y
      }
    }
    if {[dict size $inside] > 1} {
      lappend across [$net getName]
      continue
    }
    if {[dict size $inside] == 0} continue
    set name [lindex [dict keys $inside] 0]
    lassign [lsearch -inline -index 0 $channels $name] name x1 y1 x2 y2 mouth
    foreach {x y} $outside {
      if {abs($x - $mouth) > $reach || $y < $y1 - $reach || $y > $y2 + $reach} {
        lappend across [$net getName]
        break
      }
    }
  }
  return $across
}
