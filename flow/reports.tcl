# slack at each corner, paths, limits and area of a stage
proc report_stage_timing {stage} {
  set reports $::reports
  set summary [open $reports/${stage}_slack.rpt w]
  puts $summary [format "%-8s %12s %12s %12s %12s" corner "setup (ns)" "tns (ns)" "hold (ns)" "hold tns"]
  foreach scene [sta::scenes] {
    puts $summary [format "%-8s %12.3f %12.3f %12.3f %12.3f" [$scene name] \
      [sta::time_sta_ui [sta::worst_slack_scene $scene max]] [sta::time_sta_ui [sta::total_negative_slack_scene_cmd $scene max]] \
      [sta::time_sta_ui [sta::worst_slack_scene $scene min]] [sta::time_sta_ui [sta::total_negative_slack_scene_cmd $scene min]]]
  }
  close $summary
  report_checks -path_delay max -group_path_count 10 -format full_clock_expanded -fields {slew cap fanout} -digits 3 > $reports/${stage}_setup_paths.rpt
  report_checks -path_delay min -group_path_count 10 -format full_clock_expanded -fields {slew cap fanout} -digits 3 > $reports/${stage}_hold_paths.rpt
  report_checks -path_delay max -group_path_count 20 -format end -digits 3 > $reports/${stage}_worst.rpt
  report_checks -path_delay min -group_path_count 20 -format end -digits 3 >> $reports/${stage}_worst.rpt
  report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports/${stage}_electrical.rpt
  report_design_area > $reports/${stage}_area.rpt
}

# latency of a clock at the given clock pins, midway between early and late, as {corner {pin seconds}}
proc clock_latencies {clock pins} {
  set clock [lindex [get_clocks $clock] 0]
  set head "([get_name $clock] ^) r "
  set rise [sta::time_sta_ui [lindex [$clock waveform] 0]]
  set found {}
  foreach pin $pins {
    foreach scene [sta::scenes] {
      with_output_to_variable text [list report_arrival -scene [$scene name] -digits 4 $pin]
      set at [string first $head $text]
      if {$at >= 0 && [scan [string range $text [expr {$at + [string length $head]}] end] %f:%f early late] == 2} {
        dict set found [$scene name] [get_full_name $pin] [expr {($early + $late) / 2 - $rise}]
      }
    }
  }
  return $found
}

# spread of each clock's arrival over its flops, where the macros' clock pins stand against them, and
# the spread over every sink; returns the latencies of all sinks, macros included, as
# {clock {corner {pin seconds}}}
proc report_clock_tree {stage} {
  set found {}
  set out [open $::reports/${stage}_clock.rpt w]
  puts $out [format "%-10s %-6s %8s %10s %10s %10s %12s %12s %12s" clock corner flops "min (ns)" "max (ns)" "spread" "macros min" "macros max" "all spread"]
  foreach clock [get_clocks *] {
    set flops {}
    set macros {}
    foreach pin [all_registers -clock $clock -edge_triggered -clock_pins] {
      if {[get_property [$pin instance] ref_name] eq $::sram} {
        lappend macros $pin
      } else {
        lappend flops $pin
      }
    }
    set flop_times [clock_latencies $clock $flops]
    set macro_times [clock_latencies $clock $macros]
    dict for {corner times} $flop_times {
      set values [lsort -real [dict values $times]]
      set line [format "%-10s %-6s %8d %10.3f %10.3f %10.3f" [get_name $clock] $corner [llength $values] \
        [lindex $values 0] [lindex $values end] [expr {[lindex $values end] - [lindex $values 0]}]]
      if {[dict exists $macro_times $corner]} {
        set macro_values [lsort -real [dict values [dict get $macro_times $corner]]]
        set times [dict merge $times [dict get $macro_times $corner]]
        set values [lsort -real [dict values $times]]
        append line [format " %12.3f %12.3f %12.3f" [lindex $macro_values 0] [lindex $macro_values end] \
          [expr {[lindex $values end] - [lindex $values 0]}]]
      }
      dict set found [get_name $clock] $corner $times
      puts $out $line
    }
  }
  close $out
  return $found
}
