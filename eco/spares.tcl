source flow/settings.tcl
source flow/channels.tcl
set sram $::env(SRAM)
set build $::env(BUILD)
set reports $::env(REPORTS)
read_db $::env(INPUT_DB)
set db [ord::get_db]
set block [ord::get_db_block]

# cluster contents, the largest cell first
set cluster_cells {
  flop     sg13g2_sdfrbpq_1
  mux      sg13g2_mux2_1
  xor      sg13g2_xor2_1
  aoi      sg13g2_a21oi_1
  buffer   sg13g2_buf_2
  nand     sg13g2_nand2_1
  nor      sg13g2_nor2_1
  inverter sg13g2_inv_2
}
set tie_master sg13g2_tielo
set tie_fanout 8
set cluster_pitch 150.0

# what each row holds, macros with their keep-out
set rows {}
foreach row [$block getRows] {
  set box [$row getBBox]
  dict set rows [$box yMin] [list [$box xMin] [$box xMax] [$box yMax] [$row getOrient] [[$row getSite] getWidth]]
}
set row_bottom [tcl::mathfunc::min {*}[dict keys $rows]]
set row_pitch [expr {[lindex [dict get $rows $row_bottom] 2] - $row_bottom}]

set pieces {}
set start_cells 0
set start_fillers 0
set start_area 0
foreach inst [$block getInsts] {
  if {[string match spare_* [$inst getName]]} {
    error "the input database already holds spare cells ([$inst getName])"
  }
  set master [$inst getMaster]
  set box [$inst getBBox]
  lassign [list [$box xMin] [$box xMax] [$box yMin] [$box yMax]] x1 x2 y1 y2
  if {[$master getType] eq "CORE_SPACER"} {
    set kind filler
    incr start_fillers
  } else {
    set kind fixed
    incr start_cells
  }
  if {[$master isBlock]} {
    set halo [$inst getHalo]
    set x1 [expr {$x1 - [$halo xMin]}]
    set x2 [expr {$x2 + [$halo xMax]}]
    set y1 [expr {$y1 - [$halo yMin]}]
    set y2 [expr {$y2 + [$halo yMax]}]
  } elseif {$kind eq "fixed"} {
    set start_area [expr {$start_area + [$master getWidth] * [$master getHeight]}]
  }
  set first [expr {max(0, ($y1 - $row_bottom) / $row_pitch)}]
  for {set y [expr {$row_bottom + $first * $row_pitch}]} {$y < $y2} {incr y $row_pitch} {
    dict lappend pieces $y [list $x1 $x2 $kind $inst]
  }
}
dict for {y list} $pieces {
  dict set pieces $y [lsort -integer -index 0 $list]
}
puts "start: $start_cells cells, $start_fillers fillers"

# macro stacks with their keep-out, one box a lane
set stacks {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  if {![regexp {^u_lane(\d)\.} [$inst getName] -> lane]} {
    error "macro [$inst getName] belongs to no lane"
  }
  set box [$inst getBBox]
  set halo [$inst getHalo]
  set edges [list [expr {[$box xMin] - [$halo xMin]}] [expr {[$box yMin] - [$halo yMin]}] \
    [expr {[$box xMax] + [$halo xMax]}] [expr {[$box yMax] + [$halo yMax]}]]
  if {[dict exists $stacks $lane]} {
    lassign [dict get $stacks $lane] x1 y1 x2 y2
    lassign $edges a1 b1 a2 b2
    set edges [list [expr {min($x1, $a1)}] [expr {min($y1, $b1)}] [expr {max($x2, $a2)}] [expr {max($y2, $b2)}]]
  }
  dict set stacks $lane $edges
}

# logic regions: the rows cut into slabs at every row end and stack edge, each slab's runs of rows
# that no stack covers; the slivers between a keep-out and the ends of the channels' rows are left out
set region_least [ord::microns_to_dbu 20]
set cuts {}
dict for {y row} $rows {
  lappend cuts [lindex $row 0] [lindex $row 1]
}
dict for {lane box} $stacks {
  lappend cuts [lindex $box 0] [lindex $box 2]
}
set cuts [lsort -integer -unique $cuts]
set regions {}
foreach left [lrange $cuts 0 end-1] right [lrange $cuts 1 end] {
  set run {}
  foreach y [lsort -integer [dict keys $rows]] {
    lassign [dict get $rows $y] x1 x2 top
    set free [expr {$x1 <= $left && $x2 >= $right}]
    dict for {lane box} $stacks {
      lassign $box s1 t1 s2 t2
      if {$left < $s2 && $right > $s1 && $y < $t2 && $top > $t1} { set free 0 }
    }
    if {$free && [llength $run] && [lindex $run 1] == $y} {
      lset run 1 $top
    } elseif {$free} {
      if {[llength $run]} { lappend regions [list $left [lindex $run 0] $right [lindex $run 1]] }
      set run [list $y $top]
    }
  }
  if {[llength $run]} { lappend regions [list $left [lindex $run 0] $right [lindex $run 1]] }
}
set regions [lmap region $regions {
  lassign $region x1 y1 x2 y2
  expr {$x2 - $x1 < $region_least || $y2 - $y1 < $region_least ? [continue] : $region}
}]

# cluster centres spread evenly over each region at about the pitch
set pitch [ord::microns_to_dbu $cluster_pitch]
set centres {}
foreach region $regions {
  lassign $region x1 y1 x2 y2
  set columns [expr {max(1, round(double($x2 - $x1) / $pitch))}]
  set lines [expr {max(1, round(double($y2 - $y1) / $pitch))}]
  for {set j 0} {$j < $lines} {incr j} {
    for {set i 0} {$i < $columns} {incr i} {
      lappend centres [list [expr {round($x1 + ($i + 0.5) * ($x2 - $x1) / $columns)}] \
        [expr {round($y1 + ($j + 0.5) * ($y2 - $y1) / $lines)}] $region]
    }
  }
}
set centres [lsort -integer -index 0 [lsort -integer -index 1 $centres]]

# the nearest free place to a centre within its region. Start cells never move, and only the fillers
# under a new cell go, where remove_fillers would take every start filler; each filler removed and each
# site left empty counts as a few microns of distance
set filler_cost [ord::microns_to_dbu 5]
set empty_site_cost [ord::microns_to_dbu 2]
set reach [ord::microns_to_dbu 60]
proc best_place {width px py region} {
  lassign $region rx1 ry1 rx2 ry2
  set best {}
  foreach y [dict keys $::rows] {
    lassign [dict get $::rows $y] row_x1 row_x2 top orient site
    if {$y < $ry1 || $top > $ry2} continue
    set dy [expr {abs(($y + $top) / 2 - $py)}]
    if {$dy > $::reach || ([llength $best] && $dy >= [lindex $best 0])} continue
    set wx1 [expr {max($rx1, $row_x1, $px - $::reach)}]
    set wx2 [expr {min($rx2, $row_x2, $px + $::reach)}]
    set list [expr {[dict exists $::pieces $y] ? [dict get $::pieces $y] : {}}]
    set index [expr {max(0, [lsearch -sorted -integer -index 0 -bisect $list $wx1])}]
    set cursor $wx1
    set fillers {}
    set stretches {}
    foreach piece [lrange $list $index end] {
      lassign $piece x1 x2 kind
      if {$x1 >= $wx2} break
      if {$kind eq "filler"} {
        if {$x2 > $cursor} { lappend fillers $piece }
        continue
      }
      if {$x1 > $cursor} { lappend stretches [list $cursor $x1 $fillers] }
      set cursor [expr {max($cursor, $x2)}]
      set fillers {}
    }
    if {$cursor < $wx2} { lappend stretches [list $cursor $wx2 $fillers] }

    foreach stretch $stretches {
      lassign $stretch a b fillers
      set a [expr {$row_x1 + (($a - $row_x1 + $site - 1) / $site) * $site}]
      set b [expr {$row_x1 + (($b - $row_x1) / $site) * $site}]
      if {$b - $a < $width} continue
      set candidates [list $a [expr {$b - $width}] [expr {$px - $width / 2}]]
      foreach filler $fillers {
        lassign $filler x1 x2
        lappend candidates $x1 $x2 [expr {$x1 - $width}] [expr {$x2 - $width}]
      }
      foreach x [lsort -integer -unique $candidates] {
        set x [expr {min(max($x, $a), $b - $width)}]
        set x [expr {$row_x1 + round(double($x - $row_x1) / $site) * $site}]
        if {$x < $a || $x + $width > $b} continue
        set removed {}
        set left_empty 0
        foreach filler $fillers {
          lassign $filler x1 x2 kind inst
          if {$x1 >= $x + $width || $x2 <= $x} continue
          lappend removed $inst
          incr left_empty [expr {($x2 - $x1) - (min($x2, $x + $width) - max($x1, $x))}]
        }
        set cost [expr {abs($x + $width / 2 - $px) + $dy + $::filler_cost * [llength $removed] \
          + $::empty_site_cost * $left_empty / $site}]
        if {![llength $best] || $cost < [lindex $best 0]} {
          set best [list $cost $x $y $orient $removed]
        }
      }
    }
  }
  return $best
}

proc take_place {inst x y orient removed} {
  $inst setOrient $orient
  $inst setLocation $x $y
  $inst setPlacementStatus PLACED
  foreach filler $removed {
    odb::dbInst_destroy $filler
  }
  set list [lmap piece [dict get $::pieces $y] {
    expr {[lindex $piece 3] in $removed ? [continue] : $piece}
  }]
  set box [$inst getBBox]
  lappend list [list [$box xMin] [$box xMax] fixed $inst]
  dict set ::pieces $y [lsort -integer -index 0 $list]
  return [llength $removed]
}

proc input_pins {master} {
  lmap mterm [$master getMTerms] {
    expr {[$mterm getSigType] in {SIGNAL CLOCK} && [$mterm getIoType] eq "INPUT" ? [$mterm getName] : [continue]}
  }
}
proc output_pin {master} {
  foreach mterm [$master getMTerms] {
    if {[$mterm getSigType] eq "SIGNAL" && [$mterm getIoType] eq "OUTPUT"} { return [$mterm getName] }
  }
  error "[$master getName] has no output"
}

proc micron {dbu} { format %.2f [ord::dbu_to_microns $dbu] }

proc region_name {x y} {
  if {$x < [ord::microns_to_dbu $::notch_x]} { return "lane 0 arm" }
  if {$y < [ord::microns_to_dbu $::notch_y]} { return "lane 1 arm" }
  return corner
}

# clusters
set fillers_removed 0
set spare_area 0
set clusters {}
set gate_names {}
set tie_names {}
set cell_count {}
set tie_low [$db findMaster $tie_master]
set tie_output [output_pin $tie_low]
set index 0
foreach centre $centres {
  lassign $centre px py region
  incr index
  set prefix [format spare_%03d $index]
  set loads {}
  set cells {}
  foreach {kind master_name} $cluster_cells {
    set master [$db findMaster $master_name]
    set place [best_place [$master getWidth] $px $py $region]
    if {![llength $place]} {
      error "no room for $prefix $kind near ([micron $px], [micron $py])"
    }
    set inst [odb::dbInst_create $block $master ${prefix}_$kind]
    lassign $place cost x y orient removed
    incr fillers_removed [take_place $inst $x $y $orient $removed]
    foreach pin [input_pins $master] {
      lappend loads [$inst findITerm $pin]
    }
    lappend cells $inst
    if {$kind ne "flop"} { lappend gate_names [$inst getName] }
    dict incr cell_count $master_name
  }

  # every input is tied low, so the flop is held in reset with its clock still and no gate output floats
  for {set first 0; set number 0} {$first < [llength $loads]} {incr first $tie_fanout; incr number} {
    set place [best_place [$tie_low getWidth] $px $py $region]
    if {![llength $place]} {
      error "no room for the tie cell of $prefix near ([micron $px], [micron $py])"
    }
    set tie [odb::dbInst_create $block $tie_low ${prefix}_tie_$number]
    lassign $place cost x y orient removed
    incr fillers_removed [take_place $tie $x $y $orient $removed]
    set net [odb::dbNet_create $block ${prefix}_low_$number]
    [$tie findITerm $tie_output] connect $net
    foreach iterm [lrange $loads $first [expr {$first + $tie_fanout - 1}]] {
      $iterm connect $net
    }
    lappend cells $tie
    lappend tie_names [$tie getName]
    dict incr cell_count $tie_master
  }

  foreach inst $cells {
    set spare_area [expr {$spare_area + [[$inst getMaster] getWidth] * [[$inst getMaster] getHeight]}]
  }
  lappend clusters [list $prefix [region_name $px $py] $px $py $cells]
}

# gates and ties stay as placed; the flops are left free, since a dont_touch flop stops the tree
# builder of a later round
set_dont_touch [get_cells [concat $gate_names $tie_names]]
global_connect

# checks
check_placement -verbose
foreach {prefix region px py cells} [concat {*}$clusters] {
  foreach inst $cells {
    foreach net {VDD VSS} {
      set iterm [$inst findITerm $net]
      if {$iterm eq "NULL" || [$iterm getNet] eq "NULL" || [[$iterm getNet] getName] ne $net} {
        error "[$inst getName]: $net not connected"
      }
    }
    foreach iterm [$inst getITerms] {
      set mterm [$iterm getMTerm]
      if {[$mterm getIoType] eq "INPUT" && [$mterm getSigType] ni {POWER GROUND} && [$iterm getNet] eq "NULL"} {
        error "[$inst getName]/[$mterm getName] is not tied"
      }
    }
  }
}

# nearest cluster to each bank channel's mouth, and to each cluster
proc distance {x1 y1 x2 y2} { expr {round(hypot($x1 - $x2, $y1 - $y2))} }
set channel_lines {}
foreach channel [bank_channels] {
  lassign $channel name x1 y1 x2 y2 mouth
  set mx [ord::microns_to_dbu $mouth]
  set my [ord::microns_to_dbu [expr {($y1 + $y2) / 2.0}]]
  set nearest {}
  foreach cluster $clusters {
    lassign $cluster prefix region px py
    set d [distance $mx $my $px $py]
    if {![llength $nearest] || $d < [lindex $nearest 0]} { set nearest [list $d $prefix] }
  }
  lappend channel_lines [format "%-12s mouth (%7.1f, %7.1f) um  nearest %s at %5.1f um" $name $mouth \
    [expr {($y1 + $y2) / 2.0}] [lindex $nearest 1] [ord::dbu_to_microns [lindex $nearest 0]]]
  if {[lindex $nearest 0] > $pitch} {
    error "bank channel $name has no spare cluster within [micron $pitch] um of its mouth"
  }
}
set widest 0
foreach cluster $clusters {
  lassign $cluster prefix region px py
  set nearest {}
  foreach other $clusters {
    if {[lindex $other 0] eq $prefix} continue
    set d [distance $px $py [lindex $other 2] [lindex $other 3]]
    if {![llength $nearest] || $d < $nearest} { set nearest $d }
  }
  set widest [expr {max($widest, $nearest)}]
}

# report
set spare_cells [expr {[tcl::mathop::+ {*}[dict values $cell_count]]}]
set share [expr {100.0 * $spare_cells / $start_cells}]
set dbu [$block getDbUnitsPerMicron]
set lines {}
lappend lines "spare clusters: [llength $clusters], pitch $cluster_pitch um"
foreach region $regions {
  lassign $region x1 y1 x2 y2
  lappend lines [format "  region (%7.1f, %7.1f) to (%7.1f, %7.1f) um  %3d clusters" [ord::dbu_to_microns $x1] \
    [ord::dbu_to_microns $y1] [ord::dbu_to_microns $x2] [ord::dbu_to_microns $y2] [llength [lsearch -all -exact -index 2 $centres $region]]]
}
foreach name {"lane 0 arm" corner "lane 1 arm"} {
  lappend lines [format "  %-11s %4d clusters" $name [llength [lsearch -all -exact -index 1 $clusters $name]]]
}
lappend lines [format "widest distance to the nearest cluster: %.1f um" [ord::dbu_to_microns $widest]]
lappend lines [format "spare cells: %d (%.2f%% of %d placed start cells), of which %d tie cells" $spare_cells \
  $share $start_cells [llength $tie_names]]
dict for {master count} $cell_count {
  lappend lines [format "  %-18s %5d" $master $count]
}
lappend lines [format "spare area: %.1f um2 (%.2f%% of the start's %.1f um2 of cells)" [expr {double($spare_area) / $dbu / $dbu}] \
  [expr {100.0 * $spare_area / $start_area}] [expr {double($start_area) / $dbu / $dbu}]]
lappend lines "start fillers removed: $fillers_removed of $start_fillers"
lappend lines "" {*}$channel_lines ""
foreach cluster $clusters {
  lassign $cluster prefix region px py cells
  lappend lines [format "%s  %-10s centre (%7.1f, %7.1f) um" $prefix $region [ord::dbu_to_microns $px] [ord::dbu_to_microns $py]]
  foreach inst $cells {
    lassign [$inst getLocation] x y
    lappend lines [format "  %-22s %-18s (%7.2f, %7.2f) %s" [$inst getName] [[$inst getMaster] getName] \
      [ord::dbu_to_microns $x] [ord::dbu_to_microns $y] [$inst getOrient]]
  }
}
set out [open $reports/spares.rpt w]
puts $out [join $lines \n]
close $out
puts [join $lines \n]
if {$share < 1 || $share > 2} {
  error [format "spare cells are %.2f%% of the placed cells, outside 1%% to 2%%" $share]
}

write_db $build/7_2_spares.odb
write_def $build/7_2_spares.def
