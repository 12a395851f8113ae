source flow/setup.tcl

initialize_floorplan -die_area $die_polygon -core_area $core_polygon -site CoreSite

# tracks on the cells' grid up to Metal5, the kit's pitch above
foreach layer {Metal1 Metal2 Metal3 Metal4 Metal5} {
  make_tracks $layer -x_offset 0 -x_pitch 0.48 -y_offset 0 -y_pitch 0.42
}
make_tracks TopMetal1 -x_offset 1.46 -x_pitch 2.28 -y_offset 1.46 -y_pitch 2.28
set_routing_layers -signal $signal_layers -clock $signal_layers

source flow/macros.tcl
source flow/pins.tcl

save_stage 2_1_floorplan
