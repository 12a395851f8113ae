# core clock
create_clock -name core_clk -period 7.757 [get_ports core_clk]
set_clock_uncertainty -setup 0.23 [get_clocks core_clk]
set_clock_uncertainty -hold 0.05 [get_clocks core_clk]

# ring clock
create_clock -name ring_clk -period 50.0 [get_ports ring_clk]
set_clock_uncertainty -setup 1.0 [get_clocks ring_clk]
set_clock_uncertainty -hold 0.05 [get_clocks ring_clk]

# scan_mode low selects core_clk and ring_clk at every root and holds the scan outputs low, scan_en low
# deselects every scan input, and the chip ties the scan inputs low in functional use
set_case_analysis 0 [get_ports scan_mode]
set_case_analysis 0 [get_ports scan_en]
set_case_analysis 0 [get_ports scan_in*]

source constraints/electrical.sdc
source /opt/signoff/sdc.tcl

# lane inputs
set core [at_mean_arrival core_clk]
set_input_delay {*}$core -max 3.5 [get_ports {lane0_* lane1_*}]
set_input_delay {*}$core -min 0.0 [get_ports {lane0_* lane1_*}]

# output stream
set_input_delay {*}$core -max 3.9 [get_ports m_axis_tready]
set_input_delay {*}$core -min 0.0 [get_ports m_axis_tready]
set_output_delay {*}$core -max 3.9 [get_ports {m_axis_tdata* m_axis_tkeep* m_axis_tlast m_axis_tuser m_axis_tvalid}]
set_output_delay {*}$core -min 0.0 [get_ports {m_axis_tdata* m_axis_tkeep* m_axis_tlast m_axis_tuser m_axis_tvalid}]

# register ring and memory test results
set ring [at_mean_arrival ring_clk]
set_input_delay {*}$ring -max 20.0 [get_ports {ring_in_data* ring_in_valid}]
set_input_delay {*}$ring -min 0.0 [get_ports {ring_in_data* ring_in_valid}]
set_output_delay {*}$ring -max 20.0 [get_ports {ring_out_data* ring_out_valid bist_done bist_fail}]
set_output_delay {*}$ring -min 0.0 [get_ports {ring_out_data* ring_out_valid bist_done bist_fail}]

# both resets assert asynchronously and are released through a two-flop synchronizer in their own domain,
# so the wire to the synchronizer is bounded to one core period and has no hold check
set_max_delay -ignore_clock_latency 7.757 -from [get_ports {core_rst_n ring_rst_n}]
set_false_path -hold -from [get_ports {core_rst_n ring_rst_n}]

# configuration and status cross between core_clk and ring_clk as held words under a request and acknowledge
# handshake with two-flop synchronizers, so each crossing is bounded to the core period and has no hold check
set_max_delay -ignore_clock_latency 7.757 -from [get_clocks core_clk] -to [get_clocks ring_clk]
set_max_delay -ignore_clock_latency 7.757 -from [get_clocks ring_clk] -to [get_clocks core_clk]
set_false_path -hold -from [get_clocks core_clk] -to [get_clocks ring_clk]
set_false_path -hold -from [get_clocks ring_clk] -to [get_clocks core_clk]

# scan outputs, held low
set_output_delay {*}$core -max 0.0 [get_ports scan_out*]
set_output_delay {*}$core -min 0.0 [get_ports scan_out*]
