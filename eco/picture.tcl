set platform $::env(PLATFORM_DIR)
read_lef $platform/lef/sg13g2_tech.lef
read_lef $platform/lef/sg13g2_stdcell.lef
read_lef $platform/lef/$::env(SRAM).lef
read_def $::env(PICTURE_DEF)

# the patch's cells in the first highlight colour, the spares in the second; selection needs the
# window, so this script runs with -gui on an offscreen display
set hidden {}
foreach control {Nets/Power Nets/Ground Nets/Signal Tracks/Pref {Tracks/Non Pref}} {
  lappend hidden -display_option [list $control false]
}
select -type Inst -name eco_* -highlight 0
select -type Inst -name spare_* -highlight 1

# the aligner's corner of the die, where the patch lies
set xs {}
set ys {}
foreach inst [[ord::get_db_block] getInsts] {
  if {[string match eco_* [$inst getName]]} {
    lappend xs {*}[lmap value [list [[$inst getBBox] xMin] [[$inst getBBox] xMax]] { ord::dbu_to_microns $value }]
    lappend ys {*}[lmap value [list [[$inst getBBox] yMin] [[$inst getBBox] yMax]] { ord::dbu_to_microns $value }]
  }
}
set margin 40
set area [list [expr {[tcl::mathfunc::min {*}$xs] - $margin}] [expr {[tcl::mathfunc::min {*}$ys] - $margin}] \
  [expr {[tcl::mathfunc::max {*}$xs] + $margin}] [expr {[tcl::mathfunc::max {*}$ys] + $margin}]]
save_image -area $area -resolution 0.2 {*}$hidden [file rootname $::env(PICTURE)]_patch.png

# with the window, an image needs its area given
set die [[ord::get_db_block] getDieArea]
set die_area [lmap value [list [$die xMin] [$die yMin] [$die xMax] [$die yMax]] { ord::dbu_to_microns $value }]
save_image -area $die_area -resolution 3.0 {*}$hidden $::env(PICTURE)
exit
