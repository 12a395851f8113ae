# floorplan: a box with the PHY's notch, a quarter of it, at the lower left; sized for 52% utilization at
# the first placement of the first synthesis, as runs/outline.rst derives
set die_width 2720
set die_height 2040
set core_margin 4.8
set site_width 0.48
set row_height 3.78
set signal_layers Metal2-TopMetal1

# the core's corners lie on the site and row grids, which start at the die's origin
proc snap {value step way} {
  expr {round(($way eq "up" ? ceil($value / $step - 1e-6) : floor($value / $step + 1e-6)) * $step * 1000) / 1000.0}
}
set notch_x [expr {$die_width / 2.0}]
set notch_y [expr {$die_height / 2.0}]
set die_polygon [list 0 $notch_y  $notch_x $notch_y  $notch_x 0  $die_width 0  $die_width $die_height  0 $die_height]
set core_left [snap $core_margin $site_width up]
set core_bottom [snap $core_margin $row_height up]
set core_right [snap [expr {$die_width - $core_margin}] $site_width down]
set core_top [snap [expr {$die_height - $core_margin}] $row_height down]
set core_notch_x [snap [expr {$notch_x + $core_margin}] $site_width up]
set core_notch_y [snap [expr {$notch_y + $core_margin}] $row_height up]
set core_polygon [list $core_left $core_notch_y  $core_notch_x $core_notch_y  $core_notch_x $core_bottom \
  $core_right $core_bottom  $core_right $core_top  $core_left $core_top]

# macro stacks; a channel carries its bank's 256 data bits and control to the band, which 60 um of
# Metal3 and Metal5 could not (runs/channels.rst)
set macro_channel 80.0
set bank_gap 10.0
set macro_halo 5.0

# power grid; the taps stand at a sixth, a half and five sixths of the top edge, a quarter and three
# quarters of the right edge
set rail_width 0.44
set m4_width 1.2
set m5_width 2.0
set m5_pitch 40.32
set m5_offset 10.0
set tm1_width 3.2
set tm1_pitch 50.16
set tm1_offset 12.0
set supply_pin_length 10.0
set top_taps [list [expr {$die_width / 6.0}] $notch_x [expr {$die_width * 5 / 6.0}]]
set right_taps [list [expr {$die_height / 4.0}] [expr {$die_height * 3 / 4.0}]]

# placement
set place_density 0.60

# scan
set scan_groups 4
set max_chain_length 400
