set platform $::env(PLATFORM_DIR)
read_lef $platform/lef/sg13g2_tech.lef
read_lef $platform/lef/sg13g2_stdcell.lef
read_lef $platform/lef/$::env(SRAM).lef
read_def $::env(PICTURE_DEF)

# cells and macros, without the supply mesh and tracks
set hidden {}
foreach control {Nets/Power Nets/Ground Tracks/Pref {Tracks/Non Pref}} {
  lappend hidden -display_option [list $control false]
}
save_image -resolution 3.0 {*}$hidden $::env(PICTURE)
