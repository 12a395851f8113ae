# scan clocks, staggered by 3 ns so that each edge shifts a quarter of the flops
create_clock -name scan_clk0 -period 40.0 -waveform {0 20} [get_ports scan_clk0]
create_clock -name scan_clk1 -period 40.0 -waveform {3 23} [get_ports scan_clk1]
create_clock -name scan_clk2 -period 40.0 -waveform {6 26} [get_ports scan_clk2]
create_clock -name scan_clk3 -period 40.0 -waveform {9 29} [get_ports scan_clk3]
set_clock_uncertainty -setup 1.0 [get_clocks scan_clk*]
set_clock_uncertainty -hold 0.05 [get_clocks scan_clk*]

# scan_mode high selects the scan clocks at every root and holds the macros' clock gates off; scan_en high
# selects every scan input and holds every other clock gate open
set_case_analysis 1 [get_ports scan_mode]
set_case_analysis 1 [get_ports scan_en]

# the tester holds both resets released while shifting
set_case_analysis 1 [get_ports {core_rst_n ring_rst_n}]

source constraints/electrical.sdc
source constraints/test_pins.sdc

# the kit's scan flops check D whatever SCE, so functional paths between the staggered groups would be
# timed in a window of 3 to 9 ns; scan_en high deselects D, so the D checks give way to a bound of one scan
# period and no hold check
set scan_data [get_pins -of_objects [get_cells -hierarchical -filter "ref_name =~ sg13g2_sdf*"] -filter "name == D"]
set_max_delay -ignore_clock_latency 40.0 -to $scan_data
set_false_path -hold -to $scan_data

# scan_en high holds every clock gate open through SCE, so the gates' enables decide nothing while shifting
set gate_enables [get_pins -of_objects [get_cells -hierarchical -filter "ref_name == sg13g2_slgcp_1"] -filter "name == GATE"]
set_max_delay -ignore_clock_latency 40.0 -to $gate_enables
set_false_path -hold -to $gate_enables
