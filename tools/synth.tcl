set top $::env(DESIGN)
set netlist $::env(SYNTH_NETLIST)
set reports $::env(SYNTH_DIR)
set platform $::env(PLATFORM_DIR)

set_thread_count $::env(SYNTH_THREADS)

# kit views, slow corner, macro last
read_liberty $platform/lib/sg13g2_stdcell_slow_1p08V_125C.lib
read_liberty $::env(SRAM_LIB_DIR)/$::env(SRAM)_slow_1p08V_125C.lib
read_lef $platform/lef/sg13g2_tech.lef
read_lef $platform/lef/sg13g2_stdcell.lef
read_lef $platform/lef/$::env(SRAM).lef

# scan flops come from the flow's swap, and latches, tri-states, pads, delay and fill cells must not appear
set_dont_use {
  sg13g2_IOPad* sg13g2_sdf* sg13g2_dlhq* sg13g2_dlhr* sg13g2_dllr* sg13g2_dlygate*
  sg13g2_ebufn* sg13g2_einvn* sg13g2_sighold sg13g2_lgcp_1 sg13g2_dfrbp_2
  sg13g2_antennanp sg13g2_fill_* sg13g2_decap_*
}

# registers keep their names and stay, also those equal or constant from reset, for the RTL check
set_register_policy keep
set_keep_registers

read_rtl -top $top {*}$::env(RTL_FILES)
link_design $top

# the spare clock roots and the gated scan outputs have no readers until the flow moves flops and stitches chains
set_dont_touch [get_cells -hierarchical $::env(KEEP_CELLS)]

read_sdc -read_dir /opt/signoff $::env(SDC)

synthesize -effort $::env(SYNTH_EFFORT)

report_results > $reports/synth_results.rpt
report_cell_usage > $reports/synth_cells.rpt
report_checks -path_count 10 > $reports/synth_paths.rpt
write_netlist $netlist
