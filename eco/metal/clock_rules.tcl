source tools/layout_trial.tcl

# wide clock rule; 0.7 um carries 1.4 mA, above the 1.35 mA RMS of the worst clock edge of 1.3
if {[[ord::get_db_block] findNonDefaultRule clock_wide] eq "NULL"} {
  create_ndr -name clock_wide -width {Metal2:Metal5 0.7} -spacing {Metal2:Metal5 *2}
}

proc assign_clock_rule {names} {
  foreach name $names {
    assign_ndr -ndr clock_wide -net $name
  }
}

# cut arrays, written to the layout's own via list; a shift moves every shape of the via off its
# origin, in database units. Four cuts in a square stand 0.29 um apart, since each has three
# neighbours within 0.311 um; a line of cuts keeps 0.22.
proc clock_via {cut_name rows columns spacing bottom_enclosure top_enclosure {shift_x 0} {shift_y 0}} {
  set name clock_[string tolower $cut_name]_${rows}x${columns}
  if {$shift_x != 0 || $shift_y != 0} {
    append name _[string map {- m} $shift_x]_[string map {- m} $shift_y]
  }
  set block [ord::get_db_block]
  set via [$block findVia $name]
  if {$via ne "NULL"} {
    return $via
  }
  set tech [ord::get_db_tech]
  set cut [$tech findLayer $cut_name]
  set params [odb::dbViaParams]
  $params setCutLayer $cut
  $params setBottomLayer [$cut getLowerLayer]
  $params setTopLayer [$cut getUpperLayer]
  $params setXCutSize 190
  $params setYCutSize 190
  $params setXCutSpacing $spacing
  $params setYCutSpacing $spacing
  $params setNumCutRows $rows
  $params setNumCutCols $columns
  $params setXBottomEnclosure [lindex $bottom_enclosure 0]
  $params setYBottomEnclosure [lindex $bottom_enclosure 1]
  $params setXTopEnclosure [lindex $top_enclosure 0]
  $params setYTopEnclosure [lindex $top_enclosure 1]
  $params setXOrigin $shift_x
  $params setYOrigin $shift_y
  set via [odb::dbVia_create $block $name]
  $via setViaParams $params
  $via setViaGenerateRule [$tech findViaGenerateRule [string tolower $cut_name]Array]
  return $via
}

# Metal1 shapes of a cell's pin on the die, in database units
proc pin_rects {iterm layer_name} {
  set inst [$iterm getInst]
  set master [$inst getMaster]
  set box [$inst getBBox]
  set x0 [$box xMin]
  set y0 [$box yMin]
  set width [$master getWidth]
  set height [$master getHeight]
  set orient [$inst getOrient]
  set rects {}
  foreach mpin [[$iterm getMTerm] getMPins] {
    foreach shape [$mpin getGeometry] {
      if {[$shape getTechLayer] eq "NULL" || [[$shape getTechLayer] getName] ne $layer_name} continue
      set a [$shape xMin]
      set b [$shape yMin]
      set c [$shape xMax]
      set d [$shape yMax]
      switch $orient {
        R0 { lappend rects [list [expr {$x0 + $a}] [expr {$y0 + $b}] [expr {$x0 + $c}] [expr {$y0 + $d}]] }
        MX { lappend rects [list [expr {$x0 + $a}] [expr {$y0 + $height - $d}] [expr {$x0 + $c}] [expr {$y0 + $height - $b}]] }
        MY { lappend rects [list [expr {$x0 + $width - $c}] [expr {$y0 + $b}] [expr {$x0 + $width - $a}] [expr {$y0 + $d}]] }
        R180 { lappend rects [list [expr {$x0 + $width - $c}] [expr {$y0 + $height - $d}] [expr {$x0 + $width - $a}] [expr {$y0 + $height - $b}]] }
        default { error "pin_rects: orientation $orient of [$inst getName]" }
      }
    }
  }
  return $rects
}

# a net's wire as paths of layer, type, rule and items
proc read_clock_wire {wire} {
  set decoder [odb::dbWireDecoder]
  set paths {}
  $decoder begin $wire
  while {[set op [$decoder next]] != $odb::dbWireDecoder_END_DECODE} {
    if {$op == $odb::dbWireDecoder_PATH} {
      lappend paths [dict create layer [$decoder getLayer] type [$decoder getWireType] rule NULL items {}]
      continue
    }
    set path [lindex $paths end]
    if {$op == $odb::dbWireDecoder_RULE} {
      dict set path rule [$decoder getRule]
    } elseif {$op == $odb::dbWireDecoder_POINT} {
      dict lappend path items [list point {*}[$decoder getPoint]]
    } elseif {$op == $odb::dbWireDecoder_TECH_VIA} {
      dict lappend path items [list techvia [$decoder getTechVia]]
    } elseif {$op == $odb::dbWireDecoder_VIA} {
      dict lappend path items [list via [$decoder getVia]]
    } elseif {$op == $odb::dbWireDecoder_RECT} {
      dict lappend path items [list rect {*}[$decoder getRect]]
    } else {
      error "read_clock_wire: wire opcode $op on [[$wire getNet] getName]"
    }
    lset paths end $path
  }
  return $paths
}

# the wire again, each changed path with its chosen cut or rule
proc write_clock_wire {wire paths changes} {
  set encoder [odb::dbWireEncoder]
  $encoder begin $wire
  set index 0
  foreach path $paths {
    set layer_rule [dict get $path rule]
    set swap ""
    if {[dict exists $changes $index]} {
      set swap [lindex [dict get $changes $index candidates] [dict get $changes $index choice]]
      if {[lindex $swap 0] eq "rule"} {
        set layer_rule [lindex $swap 1]
      }
    }
    if {$layer_rule eq "NULL"} {
      $encoder newPath [dict get $path layer] [dict get $path type]
    } else {
      $encoder newPath [dict get $path layer] [dict get $path type] $layer_rule
    }
    foreach item [dict get $path items] {
      switch [lindex $item 0] {
        point { $encoder addPoint [lindex $item 1] [lindex $item 2] }
        rect { $encoder addRect {*}[lrange $item 1 end] }
        via { $encoder addVia [lindex $item 1] }
        techvia {
          switch [lindex $swap 0] {
            via { $encoder addVia [lindex $swap 1] }
            techvia { $encoder addTechVia [lindex $swap 1] }
            default { $encoder addTechVia [lindex $item 1] }
          }
        }
      }
    }
    incr index
  }
  $encoder end
}

# The router keeps single cuts on wide nets, even with the kit's two-cut vias in the rule and two
# cuts asked for, and tapers the wire near every pin. After the route each cut of a wide path, or of
# the stack above the driver, becomes an array of four, and tapered wire that lies farther than
# stack_reach (database units) from the loads' pins takes the rule's width. The driver's own cut
# becomes a line of four, three or two cuts along one shape of its pin. Each change keeps smaller
# ones to fall back on.
set stack_reach 2000

proc plan_clock_vias {names} {
  set block [ord::get_db_block]
  set rule [$block findNonDefaultRule clock_wide]

  # Via2 and Via4 lie under a vertical layer, Via3 under a horizontal one
  set arrays {}
  foreach cut {Via2 Via3 Via4} lower {{5 50} {50 5} {5 50}} upper {{50 5} {5 50} {50 5}} {
    dict set arrays $cut [list [list via [clock_via $cut 2 2 290 $lower $upper]] \
      [list via [clock_via $cut 2 1 220 {5 50} {5 50}]] [list via [clock_via $cut 1 2 220 {50 5} {50 5}]]]
  }

  set ::clock_plans [dict create]
  foreach name $names {
    set net [$block findNet $name]
    set wire [$net getWire]
    if {$wire eq "NULL"} {
      error "plan_clock_vias: $name has no wire"
    }
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} { set driver $iterm }
    }
    if {$driver eq ""} {
      error "plan_clock_vias: $name has no driving cell"
    }
    set fingers [pin_rects $driver Metal1]
    set paths [read_clock_wire $wire]

    # the loads' pins, where the router's tapers belong
    set loads {}
    foreach iterm [$net getITerms] {
      if {$iterm eq $driver} continue
      set box [$iterm getBBox]
      lappend loads [list [expr {[$box xMin] - $::stack_reach}] [expr {[$box yMin] - $::stack_reach}] \
        [expr {[$box xMax] + $::stack_reach}] [expr {[$box yMax] + $::stack_reach}]]
    }

    # the driver's cut: a Via1 on its pin
    set stack ""
    foreach path $paths {
      lassign [dict get $path items] first second
      lassign $first kind x y
      if {[[dict get $path layer] getName] ne "Metal1" || $kind ne "point" || [lindex $second 0] ne "techvia"} continue
      foreach finger $fingers {
        lassign $finger x0 y0 x1 y1
        if {$x >= $x0 && $x <= $x1 && $y >= $y0 && $y <= $y1} {
          set stack [list $x $y]
        }
      }
    }

    set changes [dict create]
    set index -1
    foreach path $paths {
      incr index
      set layer [dict get $path layer]
      set items [dict get $path items]
      lassign [lindex $items 0] kind x y
      lassign [lindex $items end] last_kind last_x last_y
      if {$kind ne "point"} continue
      set near [expr {$stack ne "" && abs($x - [lindex $stack 0]) <= $::stack_reach && abs($y - [lindex $stack 1]) <= $::stack_reach}]
      if {!$near} {
        set near 1
        foreach load $loads {
          lassign $load x0 y0 x1 y1
          if {$x >= $x0 && $x <= $x1 && $y >= $y0 && $y <= $y1} {
            set near 0
            break
          }
        }
      }
      set candidates {}
      if {$last_kind eq "techvia"} {
        set cut_name [[[$last_x getBottomLayer] getUpperLayer] getName]
        if {$cut_name eq "Via1" && [list $x $y] eq $stack} {

          # lines of four, three and two cuts along the pin's shape, centred across it and kept on it
          foreach finger $fingers {
            lassign $finger x0 y0 x1 y1
            if {$x < $x0 || $x > $x1 || $y < $y0 || $y > $y1 || min($x1 - $x0, $y1 - $y0) < 210} continue
            set upright [expr {$y1 - $y0 >= $x1 - $x0}]
            foreach cuts {4 3 2} {
              set half [expr {($cuts * 190 + ($cuts - 1) * 220) / 2 + 50}]
              if {$upright} {
                if {$y1 - $y0 < 2 * $half} continue
                set shift_x [expr {($x0 + $x1) / 2 - $x}]
                set shift_y [expr {min(max(0, $y0 + $half - $y), $y1 - $half - $y)}]
                set shape [list $cuts 1 {10 50} {5 50}]
              } else {
                if {$x1 - $x0 < 2 * $half} continue
                set shift_x [expr {min(max(0, $x0 + $half - $x), $x1 - $half - $x)}]
                set shift_y [expr {($y0 + $y1) / 2 - $y}]
                set shape [list 1 $cuts {50 10} {50 5}]
              }
              if {max(abs($shift_x), abs($shift_y)) > $half - 100} continue
              lassign $shape rows columns lower upper
              lappend candidates [list via [clock_via Via1 $rows $columns 220 $lower $upper $shift_x $shift_y]]
            }
          }
          set box [list [expr {$x - 1500}] [expr {$x + 1500}] [expr {$y - 1500}] [expr {$y + 1500}]]
        } elseif {[dict exists $arrays $cut_name] && ([dict get $path rule] ne "NULL" || $near)} {
          set candidates [dict get $arrays $cut_name]
          set box [list $x $x $y $y]
        }
      } elseif {$last_kind eq "point" && [dict get $path rule] eq "NULL" && $near && [$layer getName] in {Metal2 Metal3 Metal4 Metal5}} {
        set candidates [list [list rule [$rule getLayerRule $layer]]]
        set box [list {*}[lsort -integer [list $x $last_x]] {*}[lsort -integer [list $y $last_y]]]
      }
      if {[llength $candidates]} {
        dict set changes $index [dict create candidates $candidates choice 0 box $box]
      }
    }
    dict set ::clock_plans $name [dict create paths $paths changes $changes]
  }
}

proc apply_clock_vias {names} {
  set block [ord::get_db_block]
  foreach name $names {
    set plan [dict get $::clock_plans $name]
    write_clock_wire [[$block findNet $name] getWire] [dict get $plan paths] [dict get $plan changes]
  }
}

# violations of the checker: type, layer, box in database units and the nets named
proc clock_violations {report} {
  drt::check_drc -output_file $report
  set in [open $report]
  set text [read $in]
  close $in
  set found {}
  foreach {- type sources x0 y0 x1 y1 layer} [regexp -all -inline {violation type: ([^\n]*)\n\s*srcs:([^\n]*)\n\s*bbox = \(([-\d.]+), ([-\d.]+)\) - \(([-\d.]+), ([-\d.]+)\) on Layer (\S+)} $text] {
    lappend found [list $type $layer {*}[lmap value [list $x0 $y0 $x1 $y1] { expr {round($value * 1000)} }] \
      [lmap {- name} [regexp -all -inline {net:(\S+)} $sources] { set name }]]
  }
  return $found
}

proc new_clock_violations {report before} {
  set keys [lmap violation $before { lrange $violation 0 5 }]
  set new {}
  foreach violation [clock_violations $report] {
    if {[lrange $violation 0 5] ni $keys} { lappend new $violation }
  }
  return $new
}

# Other nets that the arrays run into lose their wires, to be routed again around them between
# global_route -start_incremental and -end_incremental; returns their names. Routed again alone, the
# clock nets would lose most of their arrays to the router.
proc clear_clock_neighbours {names report} {
  set block [ord::get_db_block]
  set before [clock_violations $report]
  plan_clock_vias $names
  apply_clock_vias $names
  set neighbours [dict create]
  foreach violation [new_clock_violations $report $before] {
    foreach name [lindex $violation 6] {
      if {$name ni $names} { dict set neighbours $name 1 }
    }
  }
  foreach name [dict keys $neighbours] {
    set net [$block findNet $name]
    if {$net eq "NULL" || [$net isSpecial]} {
      dict unset neighbours $name
      continue
    }
    if {[$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
    }
    set iterm [lindex [$net getITerms] 0]
    if {$iterm eq ""} continue
    set inst [$iterm getInst]
    set held [list [$inst isDoNotTouch] [$net isDoNotTouch]]
    $inst setDoNotTouch 0
    $net setDoNotTouch 0
    $iterm disconnect
    $iterm connect $net
    $inst setDoNotTouch [lindex $held 0]
    $net setDoNotTouch [lindex $held 1]
  }
  return [dict keys $neighbours]
}

# A change within a micron of a new violation falls back to its next candidate, and at the end to
# the router's own cut or width, until the checker finds nothing new; cuts give way before widths.
# Returns the count of new violations left.
proc widen_clock_vias {names report} {
  set before [clock_violations $report]
  plan_clock_vias $names
  set total [tcl::mathop::+ 0 {*}[lmap name $names { dict size [dict get $::clock_plans $name changes] }]]
  apply_clock_vias $names
  set new {}
  for {set round 1} {$round <= 12} {incr round} {
    set new [new_clock_violations $report $before]
    if {![llength $new]} break

    # the changes near each violation, cuts first
    set steps [dict create]
    foreach violation $new {
      lassign $violation - - x0 y0 x1 y1
      set near {cut {} rule {}}
      foreach name $names {
        dict for {index change} [dict get $::clock_plans $name changes] {
          lassign [dict get $change box] left right bottom top
          if {$right >= $x0 - 1000 && $left <= $x1 + 1000 && $top >= $y0 - 1000 && $bottom <= $y1 + 1000} {
            set kind [expr {[lindex [dict get $change candidates] 0 0] eq "rule" ? "rule" : "cut"}]
            dict lappend near $kind [list $name $index]
          }
        }
      }
      foreach item [expr {[llength [dict get $near cut]] ? [dict get $near cut] : [dict get $near rule]}] {
        dict set steps $item 1
      }
    }
    set touched {}
    foreach item [dict keys $steps] {
      lassign $item name index
      set change [dict get $::clock_plans $name changes $index]
      set choice [expr {[dict get $change choice] + 1}]
      if {$choice < [llength [dict get $change candidates]]} {
        dict set ::clock_plans $name changes $index choice $choice
      } else {
        dict unset ::clock_plans $name changes $index
      }
      lappend touched $name
    }
    set touched [lsort -unique $touched]
    puts "clock vias round $round: [llength $new] new violations, [llength $touched] nets written again"
    if {![llength $touched]} break
    apply_clock_vias $touched
  }
  set kept [tcl::mathop::+ 0 {*}[lmap name $names { dict size [dict get $::clock_plans $name changes] }]]
  puts "clock vias: $kept of $total changes kept, [llength $new] new violations left"
  return [llength $new]
}

# After the stage's own route: the arrays, a second route, and a round that clears the other nets
# from the arrays that still meet them. That round is taken back if the router then leaves more
# violations than before, which it did where the cleared nets crowded over the macros.
proc widen_clock_route {names route_args report_stem} {
  plan_clock_vias $names
  apply_clock_vias $names
  detailed_route {*}$route_args
  set left [widen_clock_vias $names ${report_stem}_widen.rpt]
  set before [llength [clock_violations ${report_stem}_before.rpt]]

  layout_trial_begin
  global_route -start_incremental
  set neighbours [clear_clock_neighbours $names ${report_stem}_clear.rpt]
  global_route -end_incremental
  detailed_route {*}$route_args
  set after [llength [clock_violations ${report_stem}_after.rpt]]
  if {$after > $before} {
    layout_trial_end 0
    puts "clock route: clearing [llength $neighbours] nets left $after violations against $before, taken back"
    return $left
  }
  layout_trial_end 1
  puts "clock route: [llength $neighbours] nets cleared and routed again"
  return [widen_clock_vias $names ${report_stem}_widen2.rpt]
}
