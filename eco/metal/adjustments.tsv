# rules that the first route of 1.4 (run metal_r1, on the rules of the 1.3 analyses alone) showed to be needed
net	rule	reason
net115311	triple_spacing	glitch 0.361 of the supply against 0.250 at fast on the 1.4 trial metal_r1 with double spacing (scan_en)
net115518	triple_spacing	glitch 0.288 of the supply against 0.250 at fast on the 1.4 trial metal_r1 with double spacing (scan_en)
net108758	triple_spacing	glitch 0.267 of the supply against 0.250 at fast on the 1.4 trial metal_r1 with double spacing (scan_mode)
clknet_leaf_4_u_test_clocks_core_root_3_	none	under the wide rule its Metal5 side area broke the antenna rule at clkbuf_leaf_15_u_test_clocks_core_root_3_/A (ratio 451 against 200 in metal_r1) and the router's bridges could not mend it; a diode would be a new cell, so the net keeps its 1.3 wiring and its current stays over (2.64 of its limit)
# rules that the closing run signoff_18 (held route of commit 8cb54fe) showed to be wrong
net	rule	reason
net110655	none	its double spacing sent it round a detour in signoff_18 (Metal5 39 to 612 um, wire 0.40 to 1.05 kohm) and its peak rose from 0.208 to 0.424 of the supply at fast; held in its 1.3 wiring instead
