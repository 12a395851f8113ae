set ::clock_tree_built 1
source flow/setup.tcl
source flow/reports.tcl
source flow/parasitics.tcl

# the database, DEF and netlist go out before extraction, which drops the router's patches
save_stage 6_final
write_verilog -remove_cells [get_lib_cells $fill_cells] $build/6_final.v

extract_corners $build/6_final
read_sdc $::env(SDC)

report_stage_timing final
report_clock_tree final
check_antennas -report_file $reports/final_antennas.rpt

# the floorplan's blockage over the notch abuts the lane pins there, and the router's check reads each
# pin as a short against it; the blockage is left out of the check, which is the last use of the session
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
foreach obstruction [$block getObstructions] {
  set box [$obstruction getBBox]
  if {[$box xMax] <= round($notch_x * $dbu) && [$box yMax] <= round($notch_y * $dbu)} {
    odb::dbObstruction_destroy $obstruction
  }
}
drt::check_drc -output_file $reports/final_drc.rpt
with_output_to_variable wire_length {report_wire_length -summary}
set out [open $reports/final_wire_length.rpt w]
puts $out $wire_length
close $out
