# floorplan: a box with the PHY's notch, a quarter of it, at the lower left; sized for 52% utilization at
# the first placement of the 1.1 netlist, as the specification's floorplan section derives
set die_width 2652
set die_height 1988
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
set tap_strap_width 20.0
set supply_pin_length 10.0
set top_taps [list [expr {$die_width / 6.0}] $notch_x [expr {$die_width * 5 / 6.0}]]
set right_taps [list [expr {$die_height / 4.0}] [expr {$die_height * 3 / 4.0}]]

# placement
set place_density 0.60

# scan
set scan_groups 4
set max_chain_length 400

# timing corners: the kit's cell and macro views, and the scale on extracted capacitance
set corner_views {
  slow {sg13g2_stdcell_slow_1p08V_125C slow_1p08V_125C}
  fast {sg13g2_stdcell_fast_1p32V_m40C fast_1p32V_m55C}
}
set corner_capacitance {slow 1.12 fast 0.88}

# clock tree; a leaf drives at most the kit's fanout limit, and its sinks lie in one channel (channels
# stand 139 um apart across the macros), since leaves that spanned two channels were routed round the
# stack and came up to 1 ns late; the trunks keep to the layers that cross the macros
set clock_cluster_size 8
set clock_cluster_diameter 120
set clock_trunk_layers Metal4-TopMetal1
set clock_root_pitch 6.0

# channel taps, one a group at each bank channel's mouth, set in from the macros' edge
set clock_tap_cell sg13g2_buf_8
set clock_tap_inset 12.0
set clock_tap_pitch 8.0
set clock_tap_reach 100.0

# longest route of a clock net against its pins' span (x plus y), in microns
set clock_length_factor 1.3
set clock_length_allowance 40.0

# the tree's own skew bound leaves room for routing within the limit of the core clock and of each shift
# group, and the shift groups' edges at their flops stay apart by the stagger limit
set clock_max_skew 0.15
set clock_skew_limit 0.55
set shift_stagger_limit 2.05

# timing repair at both corners; hold into the macros' inputs needs the margin
set setup_margin 0.1
set hold_margin 0.1

# global routing; the share of each layer's tracks that the global router leaves to the detailed one
set route_layer_adjustment 0.3
set route_repair_rounds 2
set antenna_margin 10

# detailed routing, stopped after this many seconds, then repaired on extracted wires and routed again;
# fill cells alone, since the decap cells break M1.b
set route_time_limit 5400
set routed_repair_rounds 2

# on extracted wires the flow's hold slack lies within 3.2 ps of the sign-off's (1.1's correlation), so
# the routed repair keeps the ECO's margin; with the placement margin it had padded some 3,300 ends that
# already met hold, most of them by more than 0.1 ns at the end
set routed_hold_margin 0.05
set fill_cells {sg13g2_fill_8 sg13g2_fill_4 sg13g2_fill_2 sg13g2_fill_1}

# ECO on the routed design: hold in every mode at both corners, since the flow's own repair times only
# the functional mode
set eco_modes {func shift capture}
set eco_hold_margin 0.05
set eco_rounds 2

# with the kit's via resistance the flow's slews at the macros' inputs lie within -3% and +8% of the
# sign-off's (runs/extraction.rst), so slew is repaired with a 10% margin
set eco_slew_margin 10

# setup is repaired again on the extracted wires, where a weak gate left on a long net after routing
# had used up most of the margin
set eco_setup_margin 0.3

# then setup against wires whose couplings count twice, as if every neighbour switched the other way at
# once (the late side of the coupling delay estimate), since a weak gate on a long net beside the banks'
# data can keep its slack on plain wires and lose 2 ns there. Rounds of repair to the margin go on until
# the routed layout meets the floor, at most eco_coupling_rounds of them. That repair takes no buffer or
# inverter of strength 8 or 16, whose sharp edges put the RMS current of minimum-width signal wires over
# their limit; it keeps strength 4, without which it does not close.
set eco_coupling_factor 2
set eco_coupling_margin 0.1
set eco_coupling_floor 0.05
set eco_coupling_rounds 4
set eco_coupling_dont_use {sg13g2_buf_8 sg13g2_buf_16 sg13g2_inv_8 sg13g2_inv_16}
