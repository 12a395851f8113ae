source flow/setup.tcl

# the placed design as a netlist, for the equivalence check
write_verilog $build/3_place.v
