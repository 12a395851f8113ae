# Demmin-RX, one dual-lane receiver block, flat, in IHP SG13G2
kind = "block"
kit = "ihp-sg13g2"

# about 31,000 cells is an estimate, and synthesis settings alone move the count by half, so the size entered is twice it
cells = 62000

[limits]
# 2% at 1.25 times the peak power; the static drop scales with current, so 1.6% at the workload's power
ir_drop_pct = 1.6

[routing]
# TopMetal2 belongs to the chip
top_layer = "TopMetal1"
top_supply_layer = "TopMetal1"

# clocks by mode

[[timing.clock]]
name = ["core_clk"]
modes = ["func"]
period_ns = 7.757
uncertainty_ns = [0.05, 0.23]

[[timing.clock]]
name = ["ring_clk"]
modes = ["func"]
period_ns = 50.0
uncertainty_ns = [0.05, 1.0]

[[timing.clock]]
name = ["scan_clk0", "scan_clk1", "scan_clk2", "scan_clk3"]
modes = ["shift", "capture"]
period_ns = 40.0
uncertainty_ns = [0.05, 1.0]

# port budgets by interface and mode

[[timing.port]]
name = ["lane0_*", "lane1_*"]
modes = ["func"]
input_ns = [0.0, 3.5]

[[timing.port]]
name = ["m_axis_*"]
modes = ["func"]
input_ns = [0.0, 3.9]
output_ns = [0.0, 3.9]

[[timing.port]]
name = ["ring_*", "bist_*"]
modes = ["func"]
input_ns = [0.0, 20.0]
output_ns = [0.0, 20.0]

# in the test modes every port is a tester pin at the scan budget
[[timing.port]]
name = ["*"]
modes = ["shift", "capture"]
input_ns = [0.0, 16.0]
output_ns = [0.0, 16.0]

[[timing.port]]
name = ["*"]
driver = "sg13g2_buf_2"
load_ff = 20.0

# sustained line rate: both lanes' superframes every 105.6 cycles
[[goal]]
figure = "bench_superframe_cycles"
max = 105.6

# later lane's last superframe word to that frame's first output beat, without contention
[[goal]]
figure = "bench_max_latency_cycles"
max = 112

# outline of release 1.2: the cells and macros of the 1.1 netlist at 52% starting utilization of the L
# need 3.90 mm2 of core, a bounding box of about 2,652 x 1,989 um with the notch counted; the bound
# holds utilization at 51.4% or more
[[goal]]
figure = "die_area_um2"
max = 5330000
