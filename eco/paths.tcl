set ::clock_tree_built 1
source flow/setup.tcl
read_spef $::env(PARASITICS)

set block [ord::get_db_block]
set out [open $::env(PATHS) w]
puts $out [format "%-24s %12s %12s %8s  %s" register "setup (ns)" "hold (ns)" cells "setup path from"]
set details {}
foreach register $::env(REGISTERS) {
  set insts [lmap inst [$block getInsts] { expr {[string first "$register\$" [string map {\\ ""} [$inst getName]]] == 0 ? [$inst getName] : [continue]} }]
  if {[llength $insts] != 1} {
    error "register $register is not in the layout, or not once"
  }
  set pin [get_pins [string map {[ \\[ ] \\]} [lindex $insts 0]]/D]
  foreach delay {max min} {
    with_output_to_variable report($delay) {report_checks -to $pin -path_delay $delay -format full -fields {fanout} -digits 3}
    regexp {(-?[0-9.]+)\s+slack} $report($delay) -> slack($delay)
  }
  set cells [regexp -all -line {^\s*[-0-9.]+\s+[-0-9.]+\s+[-0-9.]+\s+[\^v]\s+\S+/[A-Z]+\d?\s+\(sg13g2} $report(max)]
  regexp {Startpoint: (\S+)} $report(max) -> source
  puts $out [format "%-24s %12.3f %12.3f %8d  %s" $register $slack(max) $slack(min) $cells $source]
  append details "\n$register\n$report(max)\n$report(min)"
}
puts $out $details
close $out
