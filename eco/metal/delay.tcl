set ::clock_tree_built 1
set platform $::env(PLATFORM_DIR)
set sram $::env(SRAM)
source flow/settings.tcl

# one mode at one corner, on the final netlist
set corner $::env(CORNER)
define_corners $corner
lassign [dict get $corner_views $corner] cells macros
read_lef $platform/lef/sg13g2_tech.lef
read_lef $platform/lef/sg13g2_stdcell.lef
read_lef $platform/lef/$sram.lef
read_liberty -corner $corner $platform/lib/$cells.lib
read_liberty -corner $corner $::env(SRAM_LIB_DIR)/${sram}_$macros.lib
read_verilog $::env(NETLIST)
link_design $::env(DESIGN)

# late wires for late arrivals and early wires for early ones, each path on its own side; the clock
# path that launch and capture share is credited back
set_operating_conditions -analysis_type on_chip_variation
sta::set_crpr_enabled 1
read_spef -corner $corner -max $::env(SPEF_MAX)
read_spef -corner $corner -min $::env(SPEF_MIN)

# every driver on a net has wires; the spares' outputs have no net. The timer counts the late side
# only, but the early file holds the same nets, since both are written from one extraction.
with_output_to_variable annotation { report_parasitic_annotation -report_unannotated }
foreach line [split $annotation \n] {
  if {![string match " *" $line]} continue
  set name [string trim $line]
  set pin [get_pins -quiet [string map {[ \\[ ] \\]} $name]]
  if {$pin eq "" || [get_nets -quiet -of_objects $pin] ni {"" NULL}} {
    error "$name has no parasitics"
  }
}

# after the wires, since each port's delay counts from the register whose clock arrives nearest the
# mean, and that is chosen when the SDC is read
read_sdc $::env(SDC)

proc clock_name {clock} {
  if {$clock eq "NULL" || $clock eq ""} { return "-" }
  return [get_name $clock]
}

proc path_nets {path} {
  set nets {}
  foreach pin [$path pins] {
    set net [get_nets -quiet -of_objects $pin]
    if {$net ni {"" NULL} && [get_full_name $net] ni $nets} { lappend nets [get_full_name $net] }
  }
  return $nets
}

# launch clock latency at the start register, from the clock's root; none where a port starts the path
proc launch_latency {path side} {
  set pins [[$path start_path] pins]
  if {[llength $pins] < 2} { return - }
  set property arrival_${side}_rise
  format %.6f [expr {[get_property [lindex $pins 1] $property] - [get_property [lindex $pins end] $property]}]
}

proc path_pins {path} {
  lmap pin [$path pins] { get_full_name $pin }
}

# every endpoint's worst path on each side, and the nets of the launch and capture paths of those
# under DETAIL_SLACK (ns)
set detail_slack $::env(DETAIL_SLACK)
set ends [open $::env(OUT)/endpoints.tsv w]
set details [open $::env(OUT)/paths.tsv w]
foreach side {max min} {
  foreach end [find_timing_paths -path_delay $side -group_path_count 10000000 -endpoint_path_count 1] {
    set slack [expr {[$end slack] * 1e9}]
    set endpoint [get_full_name [$end pin]]
    set start [$end startpoint]
    set startpoint [expr {$start eq "NULL" ? "-" : [get_full_name $start]}]
    puts $ends [join [list $side [$end check_role] [format %.6f $slack] $endpoint $startpoint \
      [clock_name [$end source_clk]] [clock_name [$end target_clk]] \
      [launch_latency [$end path] $side] [format %.6f [expr {[$end target_clk_delay] * 1e9}]] \
      [format %.6f [expr {[$end check_crpr] * 1e9}]]] \t]
    if {$slack >= $detail_slack} continue
    puts $details [join [list $side $endpoint data {*}[path_nets [$end path]]] \t]
    puts $details [join [list $side $endpoint data_pins {*}[path_pins [$end path]]] \t]
    set capture [$end target_clk_path]
    if {$capture ne "NULL" && $capture ne ""} {
      puts $details [join [list $side $endpoint capture {*}[path_nets $capture]] \t]
    }
  }
}
close $ends
close $details

# slew at each driver, which the early wires of the next run compare between the two nets of a coupling
if {[info exists ::env(SLEWS)]} {
  set out [open $::env(SLEWS) w]
  foreach pin [concat [get_pins -hierarchical * -filter "direction == output"] [get_ports * -filter "direction == input"]] {
    set net [get_nets -quiet -of_objects $pin]
    if {$net in {"" NULL}} continue
    set slew [get_property $pin slew_max]
    if {$slew eq "" || $slew <= 0} continue
    puts $out [join [list [get_full_name $net] [format %.6f $slew]] \t]
  }
  close $out
}
