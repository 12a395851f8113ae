source flow/setup.tcl

# every flop becomes its scan twin, under its own name and on its own nets; scan_en drives the enables,
# and the scan inputs are stitched by location after the first placement
set scan_twin {
  sg13g2_dfrbp_1 sg13g2_sdfrbp_1
  sg13g2_dfrbp_2 sg13g2_sdfrbp_2
  sg13g2_dfrbpq_1 sg13g2_sdfrbpq_1
  sg13g2_dfrbpq_2 sg13g2_sdfrbpq_2
}
set db [ord::get_db]
set block [ord::get_db_block]
set scan_en [$block findNet scan_en]
set swapped 0
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {![dict exists $scan_twin $master]} continue
  set name [$inst getName]
  set nets {}
  foreach iterm [$inst getITerms] {
    if {[$iterm getNet] ne "NULL"} {
      dict set nets [[$iterm getMTerm] getName] [$iterm getNet]
    }
  }
  odb::dbInst_destroy $inst
  set twin [odb::dbInst_create $block [$db findMaster [dict get $scan_twin $master]] $name]
  dict for {pin net} $nets {
    [$twin findITerm $pin] connect $net
  }
  [$twin findITerm SCE] connect $scan_en
  incr swapped
}

set left [lmap inst [$block getInsts] {
  if {![dict exists $scan_twin [[$inst getMaster] getName]]} continue
  $inst getName
}]
if {[llength $left] || !$swapped} {
  error "flops left without their scan twin: [llength $left]"
}
puts "swapped $swapped flops for scan flops"

global_connect
save_stage 2_3_scan
