source flow/settings.tcl
set design $::env(DESIGN)
set view $::env(VIEW)

# edges of the L, in microns; the notch takes the lower left quarter
set notch_x [expr {$die_width / 2.0}]
set notch_y [expr {$die_height / 2.0}]

proc near {a b} { expr {abs($a - $b) < 0.01} }

# clocks that time each port in a mode, as the constraints plan them
proc planned_clocks {mode port} {
  if {$mode eq "func"} {
    foreach {pattern clock} {lane0_* core_clk lane1_* core_clk m_axis_* core_clk core_rst_n core_clk
                             ring_in_* ring_clk ring_out_* ring_clk bist_* ring_clk ring_rst_n ring_clk} {
      if {[string match $pattern $port]} { return $clock }
    }
    return {}
  }
  if {[regexp {^scan_(in|out)\[(\d+)\]$} $port -> kind chain]} {
    return scan_clk[expr {$chain % 4}]
  }
  if {[string match scan_clk* $port] || $port in {core_clk ring_clk scan_mode}} {
    return {}
  }
  return {scan_clk0 scan_clk1 scan_clk2 scan_clk3}
}

# ports held by case analysis in a written mode constraint file
proc constant_ports {sdc} {
  set names {}
  set file [open $sdc]
  foreach line [split [read $file] \n] {
    if {[regexp {^set_case_analysis\s+\S+\s+\[get_ports\s+(?:\{([^\}]*)\}|([^\]\s]+))\]} $line -> braced bare]} {
      lappend names {*}$braced {*}$bare
    }
  }
  close $file
  return $names
}

# worst setup and hold slack at every data port, with a zero budget against each of its clocks in turn;
# returns {port clock max min}
proc port_slacks {mode ports constants} {
  set rows {}
  set clocks [lsort -unique [concat {*}[lmap port $ports { planned_clocks $mode $port }]]]
  foreach clock $clocks {
    foreach other [all_clocks] {
      unset_input_delay -clock $other [all_inputs]
      unset_output_delay -clock $other [all_outputs]
    }
    set timed {}
    foreach port $ports {
      if {$port in $constants || $clock ni [planned_clocks $mode $port]} continue
      set object [get_ports $port]
      if {[get_property $object direction] eq "input"} {
        set_input_delay 0.0 -clock $clock $object
      } else {
        set_output_delay 0.0 -clock $clock $object
      }
      lappend timed $port $object
    }
    foreach {port object} $timed {
      lappend rows [list $port $clock [get_property $object slack_max] [get_property $object slack_min]]
    }
  }
  return $rows
}

# abstract
if {$view eq "abstract"} {
  read_db $::env(INPUT_DB)
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]

  set outline [lsort [lmap point [[$block getDieAreaPolygon] getPoints] {
    lassign $point x y
    format "%.3f %.3f" [expr {$x / double($dbu)}] [expr {$y / double($dbu)}]
  }]]
  set planned [lsort [lmap {x y} $die_polygon { format "%.3f %.3f" $x $y }]]
  if {$outline ne $planned} {
    error "die outline {$outline} is not the planned L {$planned}"
  }

  # the floorplan blocks every layer over the notch to keep the block's router out, and the abstract
  # writer blocks whatever lies outside a die polygon; either would close the notch to the chip, whose
  # router reaches the lane pins from there, so this session drops the blockages and writes from the box
  set notch_right [expr {round($notch_x * $dbu)}]
  set notch_top [expr {round($notch_y * $dbu)}]
  set dropped 0
  foreach obstruction [$block getObstructions] {
    set box [$obstruction getBBox]
    if {[$box xMax] <= $notch_right && [$box yMax] <= $notch_top} {
      odb::dbObstruction_destroy $obstruction
      incr dropped
    }
  }
  puts "notch blockages dropped: $dropped"
  set die_right [expr {round($die_width * $dbu)}]
  set die_top [expr {round($die_height * $dbu)}]
  $block setDieArea [odb::Rect x 0 0 $die_right $die_top]

  # the L goes on the OVERLAP layer, where the chip's placer reads it, as the two rectangles that leave
  # the notch free
  set overlap [[ord::get_db_tech] findLayer OVERLAP]
  odb::dbObstruction_create $block $overlap $notch_right 0 $die_right $notch_top
  odb::dbObstruction_create $block $overlap 0 $notch_top $die_right $die_top

  write_abstract_lef $::env(ABSTRACT_LEF)
  exit
}

# timing model of one mode at one corner
if {$view eq "model"} {
  set corner $::env(CORNER)
  read_db $::env(INPUT_DB)
  define_corners $corner
  lassign [dict get $corner_views $corner] cells macros
  read_liberty -corner $corner $::env(PLATFORM_DIR)/lib/$cells.lib
  read_liberty -corner $corner $::env(SRAM_LIB_DIR)/$::env(SRAM)_$macros.lib

  # parasitics before the constraints, so that the port budgets are set against extracted clock arrivals;
  # placement estimates serve only while no routed layout exists
  if {$::env(PARASITICS) eq "placement"} {
    set ::env(MIN_ROUTING_LAYER) Metal2
    set ::env(MAX_ROUTING_LAYER) TopMetal1
    source $::env(PLATFORM_DIR)/setRC.tcl
    estimate_parasitics -placement
    puts "parasitics: placement estimates"
  } else {
    read_spef -corner $corner $::env(PARASITICS)
  }

  set ::clock_tree_built 1
  read_sdc $::env(SDC)
  set_propagated_clock [all_clocks]

  set mode [file rootname [file tail $::env(SDC)]]
  write_timing_model -corner $corner -library_name ${design}_${mode}_$corner -cell_name $design $::env(TIMING_MODEL)
  exit
}

# a mode's own constraints, as signed off, with every query resolved to names of the final netlist
if {$view eq "constraints"} {
  read_db $::env(INPUT_DB)
  lassign [dict get $corner_views slow] cells macros
  read_liberty $::env(PLATFORM_DIR)/lib/$cells.lib
  read_liberty $::env(SRAM_LIB_DIR)/$::env(SRAM)_$macros.lib
  read_spef $::env(PARASITICS)
  set ::clock_tree_built 1
  read_sdc $::env(SDC)
  set_propagated_clock [all_clocks]
  write_sdc -digits 4 $::env(MODE_SDC)
  exit
}

# the delivered constraints on the delivered netlist: every name found, nothing left to warn about, the
# mode's clocks and every port either timed, held constant or a clock
if {$view eq "check_constraints"} {
  set mode $::env(MODE)
  lassign [dict get $corner_views slow] cells macros
  read_liberty $::env(PLATFORM_DIR)/lib/$cells.lib
  read_liberty $::env(SRAM_LIB_DIR)/$::env(SRAM)_$macros.lib
  read_verilog $::env(NETLIST)
  link_design $design

  set file [open $::env(MODE_SDC)]
  set text [read $file]
  close $file
  set faults {}
  set names 0
  foreach {match kind pattern} [regexp -all -inline {\[get_(ports|pins|cells|nets|clocks)\s+(\{[^\}]*\}|[^\]\s]+)\]} $text] {
    foreach name [string trim $pattern "{}"] {
      incr names
      if {$kind ne "clocks" && ![llength [get_$kind -quiet $name]]} {
        lappend faults "no $kind $name in $::env(NETLIST)"
      }
    }
  }

  foreach fault [lrange $faults 0 49] { puts "FAIL $fault" }
  if {[llength $faults]} {
    error "[llength $faults] of $names names in $::env(MODE_SDC) not found"
  }

  read_sdc $::env(MODE_SDC)
  set clocks [lsort [lmap clock [all_clocks] { get_name $clock }]]
  set planned [expr {$mode eq "func" ? {core_clk ring_clk} : {scan_clk0 scan_clk1 scan_clk2 scan_clk3}}]
  if {$clocks ne $planned} {
    lappend faults "clocks $clocks, planned $planned"
  }
  set timed {}
  foreach {match port} [regexp -all -line -inline {^set_(?:input|output)_delay .*\[get_ports \{([^\}]+)\}\]$} $text] {
    dict set timed $port 1
  }
  # the resets are bounded by a path delay from their ports rather than a budget
  foreach command [split [regsub -all {\\\n\s*} $text " "] \n] {
    if {[regexp {^set_max_delay .*-from (.*)$} $command -> from]} {
      regsub { -(to|through) .*} $from "" from
      foreach {match port} [regexp -all -inline {\[get_ports \{([^\}]+)\}\]} $from] {
        dict set timed $port 1
      }
    }
  }
  set constants [constant_ports $::env(MODE_SDC)]
  foreach port [get_ports *] {
    set name [get_full_name $port]
    if {![dict exists $timed $name] && $name ni $constants && $name ni {core_clk ring_clk scan_clk0 scan_clk1 scan_clk2 scan_clk3}} {
      lappend faults "$name: neither timed nor constant"
    }
  }

  foreach fault [lrange $faults 0 49] { puts "FAIL $fault" }
  if {[llength $faults]} {
    error "[llength $faults] faults in $::env(MODE_SDC)"
  }
  puts "constraints: $names names found in $::env(NETLIST), clocks $clocks, every port timed, constant or a clock"
  exit
}

# port timing of the flat block from the delivered netlist, parasitics and constraints
if {$view eq "port_timing"} {
  set corner $::env(CORNER)
  set mode $::env(MODE)
  read_lef $::env(PLATFORM_DIR)/lef/sg13g2_tech.lef
  read_lef $::env(PLATFORM_DIR)/lef/sg13g2_stdcell.lef
  read_lef $::env(PLATFORM_DIR)/lef/$::env(SRAM).lef
  define_corners $corner
  lassign [dict get $corner_views $corner] cells macros
  read_liberty -corner $corner $::env(PLATFORM_DIR)/lib/$cells.lib
  read_liberty -corner $corner $::env(SRAM_LIB_DIR)/$::env(SRAM)_$macros.lib
  read_verilog $::env(NETLIST)
  link_design $design
  read_spef -corner $corner $::env(PARASITICS)
  # a driver without a net, such as a spare cell's output kept free for a later change, has nothing
  # to annotate; every driver of a net must be
  with_output_to_variable annotation { report_parasitic_annotation -report_unannotated }
  set bare {}
  foreach line [split $annotation \n] {
    if {[regexp {^ (\S+)$} $line -> name] && [[get_pins $name] net] ne "NULL"} {
      lappend bare $name
    }
  }
  if {$bare ne {} || ![regexp {Found 0 partially unannotated drivers} $annotation]} {
    puts [lrange $bare 0 19]
    puts [lsearch -all -inline -regexp [split $annotation \n] {^Found}]
    error "$::env(PARASITICS) leaves nets of $::env(NETLIST) without parasitics"
  }
  set ::clock_tree_built 1
  read_sdc $::env(SDC)
  set_propagated_clock [all_clocks]

  set ports [lsort [lmap port [get_ports *] { get_full_name $port }]]
  set table [open $::env(PORT_TIMING) w]
  foreach row [port_slacks $mode $ports [constant_ports $::env(MODE_SDC)]] {
    puts $table [join $row \t]
  }
  close $table
  exit
}

# the timing model as a cell in a session of its own, against the flat block's port timing
if {$view eq "compare_model"} {
  set mode $::env(MODE)
  read_liberty $::env(TIMING_MODEL)

  # a top level of the same ports around one instance of the model
  set netlist [open $::env(NETLIST)]
  set declarations {}
  set names {}
  while {[gets $netlist line] >= 0} {
    if {[regexp {^\s*(input|output)\s+(\[\d+:\d+\]\s+)?(\w+)\s*;} $line -> direction range name]} {
      lappend declarations "  $direction $range$name;"
      lappend names $name
    } elseif {[regexp {^\s*(wire|\w+\s+\\?\S+\s*\()} $line] && [llength $declarations]} {
      break
    }
  }
  close $netlist
  set wrapper $::env(VIEWS_WORK)/${design}_${mode}_boundary.v
  set file [open $wrapper w]
  puts $file "module ${design}_boundary ([join $names {, }]);"
  puts $file [join $declarations \n]
  puts $file "  $design u_block ([join [lmap name $names { format {.%s(%s)} $name $name }] {, }]);"
  puts $file "endmodule"
  close $file
  read_verilog $wrapper
  link_design ${design}_boundary

  # the delivered constraints' clocks, loads and derating; the model's checks hold the block's derating
  # already, but its delays from the clock pins do not and take it here as the flat block's do
  set clocks $::env(VIEWS_WORK)/${design}_${mode}_clocks.sdc
  set in [open $::env(MODE_SDC)]
  set out [open $clocks w]
  foreach line [split [read $in] \n] {
    if {[regexp {^(create_clock|set_clock_uncertainty|set_load|set_timing_derate) } $line]} {
      puts $out $line
    }
  }
  close $in
  close $out
  read_sdc $clocks

  # with ideal clocks the model takes the block's own clock insertion out of its arcs, as for any ideally
  # clocked register; the flat block's clocks are propagated, and so are these
  set_propagated_clock [all_clocks]

  set ports [lsort [lmap port [get_ports *] { get_full_name $port }]]
  set model {}
  foreach row [port_slacks $mode $ports [constant_ports $::env(MODE_SDC)]] {
    dict set model [lrange $row 0 1] [lrange $row 2 3]
  }
  proc read_table {path} {
    set rows {}
    set file [open $path]
    while {[gets $file line] >= 0} {
      lassign [split $line \t] port clock max min
      dict set rows [list $port $clock] [list $max $min]
    }
    close $file
    return $rows
  }
  set block [read_table $::env(PORT_TIMING)]
  set bare [read_table $::env(PORT_TIMING_BARE)]

  # the model's arcs are its tables at the block's own slews and loads, so only rounding in the tables and
  # in the written numbers should differ; a check that differs more passes only where the block timed
  # without its path exceptions agrees with the model, and is listed as an exception the model drops
  set tolerance 0.010
  proc difference {a b} {
    if {$a eq "INF" && $b eq "INF"} { return 0.0 }
    if {$a eq "INF" || $b eq "INF"} { return INF }
    expr {$a - $b}
  }
  proc within {delta tolerance} {
    expr {$delta ne "INF" && abs($delta) <= $tolerance}
  }
  set faults {}
  set dropped {}
  set report [open $::env(COMPARISON) w]
  puts $report [join {port clock check block model {model - block} {block without exceptions} verdict} \t]
  set worst 0.0
  set compared 0
  dict for {key slacks} $block {
    if {![dict exists $model $key]} {
      lappend faults "[join $key { }]: timed in the block, not in the model"
      continue
    }
    foreach check {setup hold} block_slack $slacks model_slack [dict get $model $key] bare_slack [dict get $bare $key] {
      set delta [difference $model_slack $block_slack]
      incr compared
      if {[within $delta $tolerance]} {
        set verdict agrees
        if {abs($delta) > abs($worst)} { set worst $delta }
      } elseif {[within [difference $model_slack $bare_slack] $tolerance]} {
        set verdict "exception dropped"
        lappend dropped "[join $key { }] $check: block $block_slack, model $model_slack"
      } else {
        set verdict differs
        lappend faults "[join $key { }] $check: model $model_slack, block $block_slack, block without exceptions $bare_slack"
      }
      puts $report [join [list {*}$key $check $block_slack $model_slack $delta $bare_slack $verdict] \t]
    }
  }
  dict for {key slacks} $model {
    if {![dict exists $block $key]} {
      lappend faults "[join $key { }]: timed in the model, not in the block"
    }
  }
  close $report

  foreach fault [lrange $faults 0 49] { puts "FAIL $fault" }
  if {[llength $faults]} {
    error "[llength $faults] of $compared port checks of $::env(TIMING_MODEL) differ from the block by more than $tolerance ns"
  }
  foreach line $dropped { puts "dropped exception: $line" }
  puts [format "model: %d port checks within %.3f ns of the block (worst %+.4f ns), %d differ by exceptions that the model leaves out" \
    [expr {$compared - [llength $dropped]}] $tolerance $worst [llength $dropped]]
  exit
}

# the abstract against the planned outline and pin sides
if {$view eq "check_abstract"} {
  read_lef $::env(PLATFORM_DIR)/lef/sg13g2_tech.lef
  read_lef $::env(ABSTRACT_LEF)
  set master [[ord::get_db] findMaster $design]
  if {$master eq "NULL"} {
    error "no macro $design in $::env(ABSTRACT_LEF)"
  }
  set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
  set faults {}
  if {![near [expr {[$master getWidth] / double($dbu)}] $die_width] || ![near [expr {[$master getHeight] / double($dbu)}] $die_height]} {
    lappend faults "size [$master getWidth] by [$master getHeight] is not the die's"
  }

  # which edge a pin shape lies on; core_clk and core_rst_n also within 20 um of the notch corner, and the
  # supply taps on the TopMetal1 strap nearest the top or right edge
  set sides {
    {lane0_*     notch_top}
    {lane1_*     notch_right}
    {core_clk    notch_corner}
    {core_rst_n  notch_corner}
    {m_axis_*    top}
    {ring_*      right}
    {bist_*      right}
    {scan_*      right}
    {VDD         outer}
    {VSS         outer}
  }
  set pins 0
  foreach mterm [$master getMTerms] {
    set name [$mterm getName]
    set side ""
    foreach rule $sides {
      if {[string match [lindex $rule 0] $name]} {
        set side [lindex $rule 1]
        break
      }
    }
    if {$side eq ""} {
      lappend faults "$name: no side planned"
      continue
    }
    set boxes [concat {*}[lmap mpin [$mterm getMPins] { $mpin getGeometry }]]
    if {![llength $boxes]} {
      lappend faults "$name: no pin shape"
    }
    foreach box $boxes {
      set left [expr {[$box xMin] / double($dbu)}]
      set bottom [expr {[$box yMin] / double($dbu)}]
      set right [expr {[$box xMax] / double($dbu)}]
      set top [expr {[$box yMax] / double($dbu)}]
      set on_notch_top [expr {[near $bottom $notch_y] && $right <= $notch_x}]
      set on_notch_right [expr {[near $left $notch_x] && $top <= $notch_y}]
      set on_top [expr {[near $top $die_height] && $left >= $notch_x}]
      set on_right [expr {[near $right $die_width] && $bottom >= $notch_y}]
      switch $side {
        notch_top { set ok $on_notch_top }
        notch_right { set ok $on_notch_right }
        notch_corner {
          set ok [expr {($on_notch_top || $on_notch_right) && hypot(($left + $right) / 2 - $notch_x, ($bottom + $top) / 2 - $notch_y) <= 20}]
        }
        top { set ok $on_top }
        right { set ok $on_right }
        # a supply pin stands on its rail's outermost strap, within a strap pitch of the core's edge
        outer { set ok [expr {$top > $core_top - $tm1_pitch || $right > $core_right - $tm1_pitch}] }
      }
      if {!$ok} {
        lappend faults [format "%s: shape at (%.2f %.2f %.2f %.2f) is not on the %s edge" $name $left $bottom $right $top $side]
      }

      # signal pins on the track layer of their edge, supply pins on TopMetal1
      set layer [[$box getTechLayer] getName]
      if {$side eq "outer"} {
        set allowed TopMetal1
      } elseif {$on_notch_top || $on_top} {
        set allowed Metal2
      } else {
        set allowed Metal3
      }
      if {$layer ne $allowed} {
        lappend faults [format "%s: shape at (%.2f %.2f) is on %s, not %s" $name $left $bottom $layer $allowed]
      }
    }
    incr pins
  }

  # the L on OVERLAP, nothing of the block over the notch, every layer of the block blocked and nothing
  # above TopMetal1, which belongs to the chip
  set top_level [[[ord::get_db_tech] findLayer TopMetal1] getRoutingLevel]
  set blocked {}
  set overlap_area 0.0
  foreach obstruction [$master getObstructions] {
    set layer [[$obstruction getTechLayer] getName]
    dict set blocked $layer 1
    if {[[$obstruction getTechLayer] getRoutingLevel] > $top_level} {
      lappend faults "$layer blockage above TopMetal1"
    }
    set left [expr {[$obstruction xMin] / double($dbu)}]
    set bottom [expr {[$obstruction yMin] / double($dbu)}]
    set right [expr {[$obstruction xMax] / double($dbu)}]
    set top [expr {[$obstruction yMax] / double($dbu)}]
    if {$left < $notch_x - 0.001 && $bottom < $notch_y - 0.001} {
      lappend faults [format "%s blockage at (%.2f %.2f %.2f %.2f) reaches into the notch" $layer $left $bottom $right $top]
    }
    if {$layer eq "OVERLAP"} {
      set overlap_area [expr {$overlap_area + ($right - $left) * ($top - $bottom)}]
    }
  }
  foreach layer [[ord::get_db_tech] getLayers] {
    set level [$layer getRoutingLevel]
    if {$level >= 1 && $level <= $top_level && ![dict exists $blocked [$layer getName]]} {
      lappend faults "[$layer getName] is not blocked over the block"
    }
  }
  set l_area [expr {$die_width * $die_height - $notch_x * $notch_y}]
  if {abs($overlap_area - $l_area) > 1.0} {
    lappend faults [format "OVERLAP covers %.1f um2, the L %.1f" $overlap_area $l_area]
  }

  foreach fault $faults { puts "FAIL $fault" }
  if {[llength $faults]} {
    error "[llength $faults] faults in $::env(ABSTRACT_LEF)"
  }
  puts "abstract: $pins pins on their planned edges and layers, L outline on OVERLAP, Metal1 to TopMetal1 blocked, nothing above"
  exit
}

# a timing model against the netlist's ports and the clocks of its mode; also runs in OpenSTA alone
if {$view eq "check_model"} {
  set mode $::env(MODE)
  lassign [dict get $corner_views slow] cells macros
  read_liberty $::env(PLATFORM_DIR)/lib/$cells.lib
  read_liberty $::env(SRAM_LIB_DIR)/$::env(SRAM)_$macros.lib
  read_verilog $::env(NETLIST)
  link_design $design
  set ports {}
  foreach port [get_ports *] {
    dict set ports [get_full_name $port] [get_property $port direction]
  }

  # the model is read after linking, so that its cell of the design's name stays out of the netlist
  read_liberty $::env(TIMING_MODEL)
  set cells [get_lib_cells */$design]
  if {[llength $cells] != 1} {
    error "$::env(TIMING_MODEL) holds no single cell $design"
  }
  set cell [lindex $cells 0]
  set faults {}

  # ports and directions; bus entries stand beside their bits
  set model_pins {}
  foreach pin [get_lib_pins [get_name [$cell liberty_library]]/$design/*] {
    if {[$pin is_bus]} continue
    set name [get_name $pin]
    dict set model_pins $name [get_property $pin direction]
    if {![dict exists $ports $name]} {
      lappend faults "$name: in the model, not in the netlist"
    } elseif {[dict get $ports $name] ne [dict get $model_pins $name]} {
      lappend faults "$name: [dict get $model_pins $name] in the model, [dict get $ports $name] in the netlist"
    }
  }
  dict for {name direction} $ports {
    if {![dict exists $model_pins $name]} {
      lappend faults "$name: in the netlist, not in the model"
    }
  }

  # the clocks that each port is timed against in this mode
  if {$mode eq "func"} {
    set clocks {core_clk ring_clk}
    set expected {
      {lane0_* core_clk} {lane1_* core_clk} {m_axis_* core_clk} {core_rst_n core_clk}
      {ring_in_* ring_clk} {ring_out_* ring_clk} {bist_* ring_clk} {ring_rst_n ring_clk}
    }
  } else {
    set clocks {scan_clk0 scan_clk1 scan_clk2 scan_clk3}
    set expected {}
    foreach pattern {lane0_* lane1_* m_axis_* ring_in_* ring_out_* bist_*} {
      lappend expected [list $pattern $clocks]
    }
    dict for {name direction} $ports {
      if {[regexp {^scan_(in|out)\[(\d+)\]$} $name -> kind chain]} {
        lappend expected [list [string map {[ \\[ ] \\]} $name] scan_clk[expr {$chain % 4}]]
      }
    }
  }
  foreach clock $clocks {
    if {![dict exists $model_pins $clock] || ![get_property [get_lib_pins [get_name [$cell liberty_library]]/$design/$clock] is_clock]} {
      lappend faults "$clock: not a clock pin of the model"
    }
  }

  set related {}
  foreach arc_set [$cell timing_arc_sets] {
    set from [$arc_set from]
    if {$from eq "NULL"} continue
    set to [get_name [$arc_set to]]
    if {$to in $clocks} continue
    dict set related $to [get_name $from] 1
  }
  dict for {name from} $related {
    foreach clock [dict keys $from] {
      if {$clock ni $clocks} {
        lappend faults "$name: timed from $clock, which is not a clock of $mode"
      }
    }
  }
  foreach rule $expected {
    lassign $rule pattern allowed
    set matched [lsearch -all -inline -glob [dict keys $ports] $pattern]
    if {![llength $matched]} {
      lappend faults "$pattern: no such port"
    }
    foreach name $matched {
      if {![dict exists $related $name]} {
        lappend faults "$name: no timing arc"
        continue
      }
      foreach clock [dict keys [dict get $related $name]] {
        if {$clock ni $allowed} {
          lappend faults "$name: timed from $clock, not from $allowed"
        }
      }
    }
  }

  foreach fault $faults { puts "FAIL $fault" }
  if {[llength $faults]} {
    error "[llength $faults] faults in $::env(TIMING_MODEL)"
  }
  puts "model: [dict size $ports] ports, arcs from $clocks as planned for $mode"
  exit
}

error "VIEW is $view: abstract, model, constraints, port_timing, compare_model, check_abstract, check_model or check_constraints"
