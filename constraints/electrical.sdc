# on-chip variation
set_timing_derate -early -cell_delay 0.95
set_timing_derate -late -cell_delay 1.05
set_timing_derate -early -net_delay 0.95
set_timing_derate -late -net_delay 1.05

# drivers and loads at the pins, clocks included
set_driving_cell -lib_cell sg13g2_buf_2 -pin X [all_inputs]
set_load 0.020 [all_outputs]

# the macros' Liberty gives their read data a load limit of 6.4e-14 pF, which no cell meets; 64 fF is meant
set_max_capacitance 0.064 [get_pins -of_objects [get_cells -hierarchical -filter "ref_name == RM_IHPSG13_1P_64x64_c2_bm_bist"] -filter "name =~ A_DOUT*"]
