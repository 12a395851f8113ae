source flow/settings.tcl
set design $::env(DESIGN)
set view $::env(VIEW)

# edges of the L, in microns; the notch takes the lower left quarter
set notch_x [expr {$die_width / 2.0}]
set notch_y [expr {$die_height / 2.0}]

proc near {a b} { expr {abs($a - $b) < 0.01} }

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
  if {[info exists ::env(MODE_SDC)]} {
    write_sdc -digits 4 $::env(MODE_SDC)
  }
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
        outer { set ok [expr {$top > $die_height - $tm1_pitch || $right > $die_width - $tm1_pitch}] }
      }
      if {!$ok} {
        lappend faults [format "%s: shape at (%.2f %.2f %.2f %.2f) is not on the %s edge" $name $left $bottom $right $top $side]
      }
    }
    incr pins
  }

  # the L on OVERLAP, and nothing of the block over the notch
  set overlap_area 0.0
  foreach obstruction [$master getObstructions] {
    set layer [[$obstruction getTechLayer] getName]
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
  set l_area [expr {$die_width * $die_height - $notch_x * $notch_y}]
  if {abs($overlap_area - $l_area) > 1.0} {
    lappend faults [format "OVERLAP covers %.1f um2, the L %.1f" $overlap_area $l_area]
  }

  foreach fault $faults { puts "FAIL $fault" }
  if {[llength $faults]} {
    error "[llength $faults] faults in $::env(ABSTRACT_LEF)"
  }
  puts "abstract: $pins pins on their planned edges, L outline on OVERLAP"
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

error "VIEW is $view: abstract, model, check_abstract or check_model"
