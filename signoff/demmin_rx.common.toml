# 80,000 cells on a 4 mm2 L: the tools take several times their default time
patience = 3
# the tester drives the four scan clocks from one timing generator at one period, and in capture pulses
# them in a fixed order, so paths between the groups are synchronous there
related_clocks = [["scan_clk0", "scan_clk1", "scan_clk2", "scan_clk3"]]

[vars]
# the run whose activity gives power, and the mode whose clocks and case analysis apply: the memory
# BIST's is read with -D workload=test=bist, the shift peak with -D workload=+test=shift_peak -D power_mode=shift
workload = "test=workload"
power_mode = "func"

[power]
workload = "$workload"
mode = "$power_mode"

[[macro]]
name = "RM_IHPSG13_1P_64x64_c2_bm_bist"

# release 1.1: the functional peak, measured on the sign-off's functional workload
[[goal]]
figure = "power_mw"
max = 100

# modes

[[mode]]
name = "func"
sdc = ["constraints/func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/shift.sdc"]

[[mode]]
name = "capture"
sdc = ["constraints/capture.sdc"]

# the macro's Liberty limits A_DOUT to 6.4e-14 pF, which no cell meets; the flow's copy and the SDC say 64 fF
[[timing.macro_pin]]
name = ["*u_macro/A_DOUT*"]
reason = "the kit's Liberty gives the read data a load limit of 6.4e-14 pF, a unit slip for 64 fF, which the SDC sets instead"

# scan

[[inserted]]
hold = { scan_en = 0, scan_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "the flow swaps every flop for a scan flop and stitches the chains by location after placement; the RTL declares the ports with the outputs gated off"

# clock-domain crossings


[[crossing]]
scheme = "synchroniser"
from = ["u_config_sync.request", "u_config_sync.acknowledge", "u_config_sync.loaded", "u_status_sync.request", "u_status_sync.acknowledge"]
modes = ["func"]
reason = "the four-phase handshake flags between core_clk and ring_clk, each into a two-flop sync_cell"

[[crossing]]
scheme = "qualified"
from = ["u_config_sync.hold", "u_status_sync.hold", "u_status_sync.snapshot_taken"]
modes = ["func"]
reason = "held configuration and status words and the flag that tells whether the status word took a snapshot, taken only after the synchronized request or acknowledge shows them stable"

[[crossing]]
scheme = "reset"
from = ["core_rst_n", "ring_rst_n"]
modes = ["func"]
reason = "asynchronous reset pins, released through reset_sync in their own domain"

[[crossing]]
scheme = "other"
from = ["core_rst_n", "ring_rst_n"]
modes = ["shift", "capture"]
reason = "in the test modes scan_mode bypasses the reset synchronizers, so the tester drives the resets directly"
