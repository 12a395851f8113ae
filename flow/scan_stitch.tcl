# shift groups and scan chains, by location after the first global placement
set block [ord::get_db_block]
set scan_clock_ports {scan_clk0 scan_clk1 scan_clk2 scan_clk3}
set band_height [ord::microns_to_dbu 40]

proc is_flop {inst} { expr {[$inst findITerm SCD] ne "NULL"} }
proc output_net {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal]} { return [$iterm getNet] }
  }
  return NULL
}
proc from_port {net port} {
  for {set hops 0} {$hops < 8 && $net ne "NULL"} {incr hops} {
    foreach bterm [$net getBTerms] {
      if {[$bterm getName] eq $port} { return 1 }
    }
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} { set driver [$iterm getInst] }
    }
    if {$driver eq "" || ![string match sg13g2_buf_* [[$driver getMaster] getName]]} { return 0 }
    set net [[$driver findITerm A] getNet]
  }
  return 0
}
proc centre {inst} {
  set box [$inst getBBox]
  list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

# where a flop will stand once placement is done: a bank channel's flops wait at the channel's mouth
# while the soft blockages keep them out, and go into their own channel after it, so they are ordered
# at the middle line of that channel, which each chain then enters once
proc scan_place {inst} {
  lassign [centre $inst] x y
  if {![regexp {^u_lane(\d)\.u_buffer\.g_bank\\?\[(\d)\\?\]\.u_bank\.} [$inst getName] -> lane bank]} {
    return [list $x $y]
  }
  lassign [lsearch -inline -index 0 $::channels lane${lane}_bank$bank] name x1 y1 x2 y2
  set x [expr {min(max($x, [ord::microns_to_dbu $x1]), [ord::microns_to_dbu $x2])}]
  list $x [ord::microns_to_dbu [expr {($y1 + $y2) / 2.0}]]
}

# serpentine order: bands of rows from the bottom, left to right in even bands and back in odd ones
proc serpentine_key {xy} {
  lassign $xy x y
  set band [expr {$y / $::band_height}]
  expr {$band * 10000000 + ($band % 2 ? 5000000 - $x : $x)}
}
proc serpentine_sort {items} {
  lmap item [lsort -integer -index 0 [lmap item $items { list [serpentine_key [lindex $item 0]] {*}$item }]] {
    lrange $item 1 end
  }
}

# clock roots: the muxes that select scan_clk<g> over core_clk or ring_clk
set roots {}
foreach inst [$block getInsts] {
  if {![string match sg13g2_mux2_* [[$inst getMaster] getName]]} continue
  set inputs [lmap pin {A0 A1} { [$inst findITerm $pin] getNet }]
  foreach domain {core_clk ring_clk} {
    for {set g 0} {$g < $scan_groups} {incr g} {
      lassign $inputs first second
      set scan_clock [lindex $scan_clock_ports $g]
      if {([from_port $first $domain] && [from_port $second $scan_clock]) || ([from_port $second $domain] && [from_port $first $scan_clock])} {
        dict set roots $domain $g [output_net $inst]
      }
    }
  }
}
foreach domain {core_clk ring_clk} {
  if {![dict exists $roots $domain] || [dict size [dict get $roots $domain]] != $scan_groups} {
    error "the roots of $domain are not all found"
  }
}

# the flops below a clock net, through gates and buffers
proc flops_below {net} {
  set flops {}
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} continue
    set inst [$iterm getInst]
    if {[is_flop $inst]} {
      if {[[$iterm getMTerm] getName] eq "CLK"} { lappend flops $inst }
    } elseif {![[$inst getMaster] isBlock] && [output_net $inst] ne "NULL"} {
      lappend flops {*}[flops_below [output_net $inst]]
    }
  }
  return $flops
}

# a unit moves to its group whole: a flop on a root, or a gate or buffer on a root with all below it
set units {}
set single {}
dict for {domain by_group} $roots {
  foreach iterm [[dict get $by_group 0] getITerms] {
    if {[$iterm isOutputSignal]} continue
    set inst [$iterm getInst]
    if {[is_flop $inst]} {
      dict set single [$inst getName] [list $domain $iterm $inst]
    } elseif {[[$inst getMaster] isBlock]} {
      lappend units [dict create pins [list $domain $iterm] flops {} where [centre $inst]]
    } else {
      lappend units [dict create pins [list $domain $iterm] flops [flops_below [output_net $inst]] where [centre $inst]]
    }
  }
}

# a flop on a root whose output feeds nothing but the data pin of another such flop (a synchronizer's
# first stage, say) stays just ahead of it in its chain, so that no chain ends on it
set follows {}
set followed {}
dict for {name entry} $single {
  set q [[lindex $entry 2] findITerm Q]
  if {[$q getNet] eq "NULL"} continue
  set readers [lmap iterm [[$q getNet] getITerms] { if {$iterm ne $q} { set iterm } else continue }]
  if {[llength $readers] != 1 || [[[lindex $readers 0] getMTerm] getName] ne "D"} continue
  set next [[[lindex $readers 0] getInst] getName]
  if {![dict exists $single $next]} continue
  dict set follows $name $next
  dict set followed $next 1
}
set taken {}
foreach name [concat [lmap name [dict keys $single] { if {![dict exists $followed $name]} { set name } else continue }] \
  [dict keys $single]] {
  if {[dict exists $taken $name]} continue
  set pins {}
  set flops {}
  while {1} {
    dict set taken $name 1
    lassign [dict get $single $name] domain iterm inst
    lappend pins $domain $iterm
    lappend flops $inst
    if {![dict exists $follows $name] || [dict exists $taken [dict get $follows $name]]} break
    set name [dict get $follows $name]
  }
  lappend units [dict create pins $pins flops $flops where [centre [lindex $flops 0]] ordered 1]
}

# groups of equal count, interleaved: large units in serpentine order each go to the emptiest group, then
# the small ones are dealt out so that every group fills at the same rate along the serpentine
set flop_count 0
foreach unit $units { incr flop_count [llength [dict get $unit flops]] }
for {set g 0} {$g < $scan_groups} {incr g} { lappend group_count 0 }
set large {}
set small {}
foreach unit $units {
  set size [llength [dict get $unit flops]]
  if {$size >= 8} { lappend large [list [dict get $unit where] $unit] } else { lappend small [list [dict get $unit where] $unit] }
}
set placed {}
foreach item [serpentine_sort $large] {
  set unit [lindex $item 1]
  set emptiest 0
  for {set g 1} {$g < $scan_groups} {incr g} {
    if {[lindex $group_count $g] < [lindex $group_count $emptiest]} { set emptiest $g }
  }
  lset group_count $emptiest [expr {[lindex $group_count $emptiest] + [llength [dict get $unit flops]]}]
  lappend placed [list $emptiest $unit]
}
set target [expr {double($flop_count) / $scan_groups}]
set need [lmap count $group_count { expr {max($target - $count, 0.0)} }]
set given [lmap count $group_count { expr {0} }]
set spare 0
foreach item [serpentine_sort $small] {
  set unit [lindex $item 1]
  set size [llength [dict get $unit flops]]
  if {$size == 0} {
    lappend placed [list [expr {$spare % $scan_groups}] $unit]
    incr spare
    continue
  }
  set best 0
  set best_share 2.0
  for {set g 0} {$g < $scan_groups} {incr g} {
    if {[lindex $need $g] <= 0} continue
    set share [expr {[lindex $given $g] / [lindex $need $g]}]
    if {$share < $best_share} { set best $g; set best_share $share }
  }
  lset given $best [expr {[lindex $given $best] + $size}]
  lset group_count $best [expr {[lindex $group_count $best] + $size}]
  lappend placed [list $best $unit]
}

# each unit's clock pins move from root 0 to its group's root
foreach item $placed {
  lassign $item group unit
  if {$group == 0} continue
  foreach {domain iterm} [dict get $unit pins] {
    $iterm disconnect
    $iterm connect [dict get $roots $domain $group]
  }
}
puts "shift groups: $group_count flops"

# chains: as many as the RTL declares scan inputs, a multiple of four; chain c shifts in group c mod 4
set chains [llength [lsearch -all -glob [lmap bterm [$block getBTerms] { $bterm getName }] {scan_in*}]]
if {$chains % $scan_groups} {
  error "$chains chains do not split into $scan_groups groups"
}
if {$chains * $max_chain_length < $flop_count} {
  puts "WARNING: $chains chains cannot hold $flop_count flops at $max_chain_length a chain"
}
set per_group [expr {$chains / $scan_groups}]
set lengths {}
for {set g 0} {$g < $scan_groups} {incr g} {
  set order {}
  foreach item $placed {
    lassign $item group unit
    if {$group != $g} continue
    set flops [dict get $unit flops]
    if {[dict exists $unit ordered] || ![llength $flops]} {
      lappend order [list [dict get $unit where] $flops 1]
      continue
    }

    # the flops below one gate stay together in the chain, in serpentine order among themselves, so
    # that neighbours in a chain share a subtree and its insertion delay; the unit goes in at the
    # centre of its flops, where its gate is placed
    set places [lmap flop $flops { list [scan_place $flop] $flop }]
    set x [expr {[tcl::mathop::+ {*}[lmap item $places { lindex $item 0 0 }]] / [llength $places]}]
    set y [expr {[tcl::mathop::+ {*}[lmap item $places { lindex $item 0 1 }]] / [llength $places]}]
    lappend order [list [list $x $y] [lmap item [serpentine_sort $places] { lindex $item 1 }] 0]
  }
  set sequence {}
  set keep_next {}
  foreach item [serpentine_sort $order] {
    lassign $item where flops whole
    lappend sequence {*}$flops
    if {!$whole} continue
    foreach flop [lrange $flops 0 end-1] { dict set keep_next [$flop getName] 1 }
  }
  set count [llength $sequence]
  set start 0
  for {set k 0} {$k < $per_group} {incr k} {
    set chain [expr {$k * $scan_groups + $g}]
    set end [expr {round(double($count) * ($k + 1) / $per_group) - 1}]
    while {$end < $count - 1 && [dict exists $keep_next [[lindex $sequence $end] getName]]} { incr end }
    set flops [lrange $sequence $start $end]
    set start [expr {$end + 1}]
    dict set chain_flops $chain $flops
    lappend lengths [llength $flops]
  }
}

# stitch: scan_in[c], each flop's Q into the next one's SCD, the last Q into the scan_out[c] gate, where
# the RTL gates scan_in[c] with scan_mode
proc tail_input {chain} {
  set out_net [[[ord::get_db_block] findBTerm "scan_out\[$chain\]"] getNet]
  for {set hops 0} {$hops < 8} {incr hops} {
    set gate ""
    foreach iterm [$out_net getITerms] {
      if {[$iterm isOutputSignal]} { set gate [$iterm getInst] }
    }
    if {$gate eq "" || ![string match sg13g2_buf_* [[$gate getMaster] getName]]} break
    set out_net [[$gate findITerm A] getNet]
  }
  foreach input [$gate getITerms] {
    if {[$input isInputSignal] && [from_port [$input getNet] "scan_in\[$chain\]"]} { return $input }
  }
  error "scan_out\[$chain\] is not driven by a gate of scan_in\[$chain\] and scan_mode"
}
dict for {chain flops} $chain_flops {
  set tail [tail_input $chain]
  set net [[$block findBTerm "scan_in\[$chain\]"] getNet]
  foreach flop $flops {
    [$flop findITerm SCD] connect $net
    set q [$flop findITerm Q]
    set net [$q getNet]
    if {$net eq "NULL"} {
      set net [odb::dbNet_create $block "[$flop getName]_scan_q"]
      $q connect $net
    }
  }
  set old [$tail getNet]
  $tail disconnect
  $tail connect $net

  # a buffer that fed only the gate is left with no reader
  while {$old ne "NULL" && [llength [$old getITerms]] == 1 && ![llength [$old getBTerms]]} {
    set driver [[lindex [$old getITerms] 0] getInst]
    if {![string match sg13g2_buf_* [[$driver getMaster] getName]]} break
    set next [[$driver findITerm A] getNet]
    odb::dbInst_destroy $driver
    odb::dbNet_destroy $old
    set old $next
  }
}
puts "scan chains: $chains, lengths [lsort -integer $lengths]"
