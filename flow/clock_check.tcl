set ::clock_tree_built 1
source flow/setup.tcl
source flow/reports.tcl
source flow/parasitics.tcl
set mode [file rootname [file tail $::env(SDC)]]
set stage [file rootname [file tail $::env(INPUT_DB)]]
if {[info exists ::env(PARASITICS)]} {
  read_corner_parasitics $::env(PARASITICS)
} else {
  estimate_parasitics -placement
}

# spread of each clock over all its sinks, the macros' clock pins included, at each corner
set latencies [report_clock_tree ${stage}_$mode]
set failures {}
dict for {clock corners} $latencies {
  dict for {corner times} $corners {
    set values [lsort -real [dict values $times]]
    set spread [expr {[lindex $values end] - [lindex $values 0]}]
    if {$spread > $clock_skew_limit} {
      lappend failures [format "%s at %s: sinks %.3f ns apart, over %.2f" $clock $corner $spread $clock_skew_limit]
    }
  }
}

# in shift the groups' edges at their flops stay apart by the stagger
if {$mode eq "shift"} {
  set out [open $reports/${stage}_${mode}_clock.rpt a]
  puts $out "\n[format "%-22s %-6s %12s" groups corner "apart (ns)"]"
  foreach scene [sta::scenes] {
    set corner [$scene name]
    for {set group 0} {$group < $scan_groups - 1} {incr group} {
      set early [lmap clock [list scan_clk$group scan_clk[expr {$group + 1}]] {
        set clock_object [lindex [get_clocks $clock] 0]
        set edge [sta::time_sta_ui [lindex [$clock_object waveform] 0]]
        set values [lsort -real [dict values [dict get $latencies $clock $corner]]]
        list [expr {$edge + [lindex $values 0]}] [expr {$edge + [lindex $values end]}]
      }]
      set apart [expr {[lindex $early 1 0] - [lindex $early 0 1]}]
      puts $out [format "%-22s %-6s %12.3f" "scan_clk$group, scan_clk[expr {$group + 1}]" $corner $apart]
      if {$apart < $shift_stagger_limit} {
        lappend failures [format "scan_clk%d and scan_clk%d at %s: edges %.3f ns apart, under %.2f" $group [expr {$group + 1}] $corner $apart $shift_stagger_limit]
      }
    }
  }
  close $out
}

foreach failure $failures { puts "FAIL $failure" }
if {[llength $failures]} {
  error "[llength $failures] clock rules broken in $mode"
}
