# scan clocks, aligned, so that every functional path is timed between the groups
create_clock -name scan_clk0 -period 40.0 -waveform {0 20} [get_ports scan_clk0]
create_clock -name scan_clk1 -period 40.0 -waveform {0 20} [get_ports scan_clk1]
create_clock -name scan_clk2 -period 40.0 -waveform {0 20} [get_ports scan_clk2]
create_clock -name scan_clk3 -period 40.0 -waveform {0 20} [get_ports scan_clk3]
set_clock_uncertainty -setup 1.0 [get_clocks scan_clk*]
set_clock_uncertainty -hold 0.05 [get_clocks scan_clk*]

# scan_mode high selects the scan clocks at every root and holds the macros' clock gates off
set_case_analysis 1 [get_ports scan_mode]

source constraints/electrical.sdc
source constraints/test_pins.sdc

# scan enable
set_input_delay {*}$tester -max 16.0 [get_ports scan_en]
set_input_delay {*}$tester -min 0.0 [get_ports scan_en]
