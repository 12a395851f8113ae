source /opt/signoff/sdc.tcl

# scan chains, against the clock of their group; chain c shifts in group c mod 4
foreach port [get_ports {scan_in* scan_out*}] {
  regexp {\[(\d+)\]} [get_full_name $port] -> chain
  set tester [at_mean_arrival scan_clk[expr {$chain % 4}]]
  if {[get_property $port direction] eq "input"} {
    set_input_delay {*}$tester -max 16.0 $port
    set_input_delay {*}$tester -min 0.0 $port
  } else {
    set_output_delay {*}$tester -max 16.0 $port
    set_output_delay {*}$tester -min 0.0 $port
  }
}

# every other pin is a tester pin too, against scan_clk0; the functional clock pins idle here
set tester [at_mean_arrival scan_clk0]
set functional_inputs [get_ports {core_clk core_rst_n lane0_* lane1_* m_axis_tready ring_clk ring_rst_n ring_in_*}]
set functional_outputs [get_ports {m_axis_tdata* m_axis_tkeep* m_axis_tlast m_axis_tuser m_axis_tvalid ring_out_* bist_*}]
set_input_delay {*}$tester -max 16.0 $functional_inputs
set_input_delay {*}$tester -min 0.0 $functional_inputs
set_output_delay {*}$tester -max 16.0 $functional_outputs
set_output_delay {*}$tester -min 0.0 $functional_outputs
