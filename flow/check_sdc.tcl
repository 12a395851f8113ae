source flow/setup.tcl

# each mode's constraints on the placed design: check_setup must be clean
estimate_parasitics -placement
set mode [file rootname [file tail $::env(SDC)]]
check_setup -verbose > $reports/sdc_$mode.rpt
report_checks -path_delay max -group_path_count 5 -digits 3 > $reports/sdc_${mode}_paths.rpt
report_worst_slack -max -digits 3 >> $reports/sdc_${mode}_paths.rpt
