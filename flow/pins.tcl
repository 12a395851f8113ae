# pins stand on the routing tracks, Metal2 on the horizontal edges and Metal3 on the vertical ones
set pin_length 1.0
set pin_width 0.2

proc port_bits {pattern} {
  set bits {}
  foreach port [get_ports $pattern] {
    set name [get_full_name $port]
    set index 0
    regexp {\[(\d+)\]$} $name -> index
    lappend bits [list $index $name]
  }
  lmap bit [lsort -integer -index 0 $bits] { lindex $bit 1 }
}

# names spread evenly from one end of an edge to the other; the edge is the die boundary at fixed,
# and side tells which way the die lies from it
proc place_edge {names edge fixed from to side} {
  set count [llength $names]
  set step [expr {$count > 1 ? ($to - $from) / ($count - 1.0) : 0}]
  set half [expr {$::pin_length / 2.0}]
  set i 0
  foreach name $names {
    set along [expr {$from + $i * $step}]
    if {$edge eq "horizontal"} {
      set x [expr {round($along / 0.48) * 0.48}]
      set y [expr {$fixed + $side * $half}]
      place_pin -pin_name $name -layer Metal2 -location [list $x $y] -pin_size [list $::pin_width $::pin_length]
    } else {
      set y [expr {round($along / 0.42) * 0.42}]
      set x [expr {$fixed + $side * $half}]
      place_pin -pin_name $name -layer Metal3 -location [list $x $y] -pin_size [list $::pin_length $::pin_width]
    }
    incr i
  }
}

# lane 0 on the notch's top inner edge, under lane 0's logic band beside the macro stack
set band_left [expr {$core_left + $macro_width}]
place_edge [concat [port_bits lane0_data*] lane0_valid] horizontal $notch_y [expr {$band_left + 10}] [expr {$notch_x - 20}] 1

# lane 1 on the notch's right inner edge, beside lane 1's logic band, over the middle of the stack
place_edge [concat [port_bits lane1_data*] lane1_valid] vertical $notch_x [expr {0.15 * $notch_y}] [expr {0.85 * $notch_y}] 1

# core clock and reset at the notch's inner corner
place_edge core_clk horizontal $notch_y [expr {$notch_x - 10}] [expr {$notch_x - 10}] 1
place_edge core_rst_n vertical $notch_x [expr {$notch_y - 10}] [expr {$notch_y - 10}] 1

# output stream on the top edge over the corner region, each keep bit beside its byte, control in the middle
set stream {}
for {set byte 0} {$byte < 32} {incr byte} {
  if {$byte == 16} {
    lappend stream m_axis_tvalid m_axis_tready m_axis_tlast m_axis_tuser
  }
  lappend stream "m_axis_tkeep\[$byte\]"
  for {set bit [expr {8 * $byte}]} {$bit < 8 * $byte + 8} {incr bit} {
    lappend stream "m_axis_tdata\[$bit\]"
  }
}
place_edge $stream horizontal $die_height [expr {$notch_x + 15}] [expr {$die_width - 15}] -1

# ring, memory test and scan on the right edge over the corner region
set test [concat ring_clk ring_rst_n [port_bits ring_in_data*] ring_in_valid [port_bits ring_out_data*] ring_out_valid \
  bist_done bist_fail scan_mode scan_en scan_clk0 scan_clk1 scan_clk2 scan_clk3]
foreach chain [port_bits scan_in*] {
  lappend test $chain [string map {scan_in scan_out} $chain]
}
place_edge $test vertical $die_width [expr {$notch_y + 20}] [expr {$die_height - 20}] -1

set unplaced [lmap bterm [[ord::get_db_block] getBTerms] {
  if {[$bterm getFirstPinPlacementStatus] ne "NONE"} continue
  $bterm getName
}]
if {[llength $unplaced]} {
  error "ports without a pin: $unplaced"
}
