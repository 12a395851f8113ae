# design
TOP := demmin_rx
SRAM := RM_IHPSG13_1P_64x64_c2_bm_bist
PLATFORM_DIR ?= $(FLOW_HOME)/platforms/ihp-sg13g2
RTL_FILES ?= $(shell python3 -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))' 2>/dev/null)

# synthesis; the clock roots have no readers until the flow moves flops onto them
SYNTH_EFFORT ?= medium
KEEP_CELLS ?= u_test_clocks

# modes, each with its constraints in constraints/MODE.sdc
MODES := func shift capture
