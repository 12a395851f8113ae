# the layout from a DEF into the database: the held nets made special before the route, and put back
# after it; the router's design rule check of the result is written and counted
set platform $::env(PLATFORM_DIR)
read_lef $platform/lef/sg13g2_tech.lef
read_lef $platform/lef/sg13g2_stdcell.lef
read_lef $platform/lef/$::env(SRAM).lef
read_def $::env(DEF_IN)
set report $::env(REPORTS)/$::env(STAGE)_drc.rpt
drt::check_drc -output_file $report
set in [open $report]
set violations [regexp -all {violation type:} [read $in]]
close $in
puts "$::env(STAGE): $violations violations by the router's check"
write_db $::env(BUILD)/$::env(STAGE).odb
write_def $::env(BUILD)/$::env(STAGE).def
