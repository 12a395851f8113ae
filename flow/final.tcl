set ::clock_tree_built 1
source flow/setup.tcl
source flow/reports.tcl
source flow/parasitics.tcl

# the database, DEF and netlist go out before extraction, which drops the router's patches
save_stage 6_final
write_verilog -remove_cells [get_lib_cells $fill_cells] $build/6_final.v

extract_corners $build/6_final

report_stage_timing final
report_clock_tree final
check_antennas -report_file $reports/final_antennas.rpt
drt::check_drc -output_file $reports/final_drc.rpt
with_output_to_variable wire_length {report_wire_length -summary}
set out [open $reports/final_wire_length.rpt w]
puts $out $wire_length
close $out
