include flow/config.mk
include tools/tools.mk

BUILD := build/$(TOP)
REPORTS := $(BUILD)/reports
LOGS := $(BUILD)/logs
SYNTH_DIR := build/synth

export DESIGN := $(TOP)
export BUILD REPORTS SYNTH_DIR PLATFORM_DIR SRAM SYNTH_THREADS SYNTH_EFFORT RTL_FILES KEEP_CELLS
export SYNTH_NETLIST := $(SYNTH_DIR)/$(TOP).v
export SRAM_LIB_DIR := $(BUILD)/views
export SDC := constraints/func.sdc

CONSTRAINTS := constraints/func.sdc constraints/electrical.sdc
FLOW_COMMON := flow/config.mk flow/setup.tcl flow/parasitics.tcl flow/extract.tcl flow/settings.tcl $(CONSTRAINTS)

.PHONY: synth floorplan grid scan place check-constraints check-floorplan floorplan-faults checks picture ci-flow clean-flow correlate FORCE

synth: $(SYNTH_NETLIST)
floorplan: $(BUILD)/2_1_floorplan.odb
grid: $(BUILD)/2_2_grid.odb
scan: $(BUILD)/2_3_scan.odb
place: $(BUILD)/3_place.odb

# a stage is redone when the content of its inputs or its settings change, not their dates
define content_stamp
	@mkdir -p $(dir $@) $(REPORTS) $(LOGS)
	@{ sha256sum $(1); echo '$(2)'; } | sha256sum > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; echo "$(notdir $@): inputs changed"; fi
endef

define run_stage
	@echo "$(1)"
	@$(3) $(PNR_RUN) $(2) > $(LOGS)/$(1).log 2>&1 || { tail -20 $(LOGS)/$(1).log; exit 1; }
endef

# the macros' Liberty gives the read data a load limit of 6.4e-14 pF; the run-time copy says 64 fF
$(SRAM_LIB_DIR)/%.lib: $(PLATFORM_DIR)/lib/%.lib
	@mkdir -p $(dir $@)
	sed 's/max_capacitance  : "6.4e-14"/max_capacitance : 0.064/' $< > $@

SRAM_LIBS := $(foreach corner,slow_1p08V_125C typ_1p20V_25C fast_1p32V_m55C,$(SRAM_LIB_DIR)/$(SRAM)_$(corner).lib)

$(SYNTH_DIR)/synth.stamp: $(SRAM_LIBS) FORCE
	$(call content_stamp,$(RTL_FILES) tools/synth.tcl $(CONSTRAINTS) $(SRAM_LIBS),$(SYNTH_EFFORT) $(KEEP_CELLS) $(TOOL_VERSIONS))

$(SYNTH_NETLIST): $(SYNTH_DIR)/synth.stamp
	@echo synthesis
	@$(SYNTH_RUN) > $(SYNTH_DIR)/synth.log 2>&1 || { tail -20 $(SYNTH_DIR)/synth.log; exit 1; }
	@$(SYNTH_SUMMARY) $(SYNTH_DIR)/synth.log || true

$(BUILD)/floorplan.stamp: $(SYNTH_NETLIST) FORCE
	$(call content_stamp,$< $(FLOW_COMMON) flow/floorplan.tcl flow/macros.tcl flow/pins.tcl,$(TOOL_VERSIONS))

$(BUILD)/2_1_floorplan.odb: $(BUILD)/floorplan.stamp
	$(call run_stage,2_1_floorplan,flow/floorplan.tcl)

$(BUILD)/grid.stamp: $(BUILD)/2_1_floorplan.odb FORCE
	$(call content_stamp,$< $(FLOW_COMMON) flow/grid.tcl flow/tapcell.tcl flow/pdn.tcl,$(TOOL_VERSIONS))

$(BUILD)/2_2_grid.odb: $(BUILD)/grid.stamp
	$(call run_stage,2_2_grid,flow/grid.tcl,INPUT_DB=$(BUILD)/2_1_floorplan.odb)

$(BUILD)/scan.stamp: $(BUILD)/2_2_grid.odb FORCE
	$(call content_stamp,$< $(FLOW_COMMON) flow/scan_swap.tcl,$(TOOL_VERSIONS))

$(BUILD)/2_3_scan.odb: $(BUILD)/scan.stamp
	$(call run_stage,2_3_scan,flow/scan_swap.tcl,INPUT_DB=$(BUILD)/2_2_grid.odb)

$(BUILD)/place.stamp: $(BUILD)/2_3_scan.odb FORCE
	$(call content_stamp,$< $(FLOW_COMMON) flow/place.tcl flow/scan_stitch.tcl,$(TOOL_VERSIONS))

$(BUILD)/3_place.odb: $(BUILD)/place.stamp
	$(call run_stage,3_place,flow/place.tcl,INPUT_DB=$(BUILD)/2_3_scan.odb)

# every mode's constraints on the placed design
check-constraints: $(BUILD)/3_place.odb
	@for mode in $(MODES); do \
	  SDC=constraints/$$mode.sdc INPUT_DB=$(BUILD)/3_place.odb $(PNR_RUN) flow/check_sdc.tcl > $(LOGS)/sdc_$$mode.log 2>&1 || exit 1; \
	done
	python3 scripts/check_constraints.py $(foreach mode,$(MODES),$(LOGS)/sdc_$(mode).log:$(REPORTS)/sdc_$(mode).rpt) $(LOGS)/3_place.log

# the floorplan and scan rules on the placed design
check-floorplan: $(BUILD)/3_place.odb
	python3 scripts/check_floorplan.py --def $(BUILD)/3_place.def --first $(BUILD)/3_1_gplace.def --settings flow/settings.tcl --platform $(PLATFORM_DIR) --sram $(SRAM)

# each planted fault must fail the floorplan check
floorplan-faults: $(BUILD)/3_place.odb
	@for fault in macro_orientation pin_edge halo chain_length layer utilization outline_1_1 flat_box; do \
	  if python3 scripts/check_floorplan.py --def $(BUILD)/3_place.def --first $(BUILD)/3_1_gplace.def --settings flow/settings.tcl --platform $(PLATFORM_DIR) --sram $(SRAM) --break $$fault > $(LOGS)/floorplan_fault_$$fault.log; then \
	    echo "fault $$fault passed the floorplan check"; exit 1; \
	  else grep FAIL $(LOGS)/floorplan_fault_$$fault.log | head -3 | sed "s/^/$$fault: /"; fi; \
	done

checks: check-constraints check-floorplan

picture: $(BUILD)/3_place.odb
	QT_QPA_PLATFORM=offscreen PICTURE_DEF=$(BUILD)/3_place.def PICTURE=$(BUILD)/placed.png openroad -no_init -exit flow/picture.tcl > $(LOGS)/picture.log 2>&1

ci-flow: check-constraints check-floorplan

clean-flow:
	rm -rf $(BUILD) $(SYNTH_DIR)

FORCE:

# scan shift through every chain, and four-state simulation from reset
.PHONY: scan-shift four-state

SIM_DIR := $(BUILD)/sim
NETLIST := $(BUILD)/3_place.v
SCAN_NETLIST ?= $(NETLIST)
KIT_MODELS := $(PDK_ROOT)/ihp-sg13g2/libs.ref
CELL_MODELS := $(KIT_MODELS)/sg13g2_stdcell/verilog/sg13g2_udp.v $(KIT_MODELS)/sg13g2_stdcell/verilog/sg13g2_stdcell.v
SRAM_MODELS := $(KIT_MODELS)/sg13g2_sram/verilog/RM_IHPSG13_1P_core_behavioral_bm_bist.v $(KIT_MODELS)/sg13g2_sram/verilog/$(SRAM).v

$(NETLIST): $(BUILD)/3_place.odb flow/write_netlist.tcl
	$(call run_stage,write_netlist,flow/write_netlist.tcl,INPUT_DB=$(BUILD)/3_place.odb)

# two-state cell models from the Liberty, which leaves out the clock gate; its model is in tb/models
$(SIM_DIR)/liberty_cells.v: $(PLATFORM_DIR)/lib/sg13g2_stdcell_slow_1p08V_125C.lib
	@mkdir -p $(dir $@)
	TMPDIR=/tmp yosys -q -p 'read_liberty -ignore_miss_func $<; write_verilog -noattr $@'

SCAN_MODELS := $(SIM_DIR)/liberty_cells.v tb/models/sg13g2_slgcp_1.sv tests/scan/macro_stand_in.sv
SCAN_BENCH := tests/scan/scan_shift_pkg.sv rtl/demmin_pkg.sv $(SCAN_MODELS) $(SCAN_NETLIST) tests/scan/scan_shift_tb.sv

scan-shift: $(SCAN_NETLIST) $(SIM_DIR)/liberty_cells.v
	@mkdir -p $(LOGS)
	python3 tests/scan/scan_chains.py $(SCAN_NETLIST) --models $(SCAN_MODELS) --settings flow/settings.tcl --output $(SIM_DIR)/scan_chains.txt
	@$(call sim_two_state,$(SIM_DIR)/scan_shift,scan_shift_tb,$(SCAN_BENCH)) > $(LOGS)/scan_shift_build.log 2>&1 || { tail -20 $(LOGS)/scan_shift_build.log; exit 1; }
	@$(call sim_two_state_binary,$(SIM_DIR)/scan_shift,scan_shift_tb) +chains=$(SIM_DIR)/scan_chains.txt $(SIM_RANDOM_START) > $(LOGS)/scan_shift.log 2>&1; status=$$?; grep -v '^- ' $(LOGS)/scan_shift.log | tail -20; exit $$status

# the RTL, then each netlist of the flow
FOUR_STATE_NETLISTS := $(NETLIST)

four-state: $(FOUR_STATE_NETLISTS)
	@mkdir -p $(LOGS)
	@echo "four-state: RTL"
	@$(call sim_four_state,four_state_tb,$(CELL_MODELS) $(SRAM_MODELS) $(RTL_FILES) tests/four_state/four_state_tb.sv) > $(LOGS)/four_state_rtl.log 2>&1; status=$$?; tail -12 $(LOGS)/four_state_rtl.log; exit $$status
	@for netlist in $(FOUR_STATE_NETLISTS); do \
	  echo "four-state: $$netlist"; \
	  log=$(LOGS)/four_state_$$(basename $$netlist .v).log; \
	  $(call sim_four_state,four_state_tb,$(CELL_MODELS) $(SRAM_MODELS) rtl/demmin_pkg.sv $$netlist tests/four_state/four_state_tb.sv) > $$log 2>&1; status=$$?; \
	  tail -12 $$log; [ $$status -eq 0 ] || exit $$status; \
	done

# the March BIST started from the ring, on the final netlist with the kit's cell and memory models
.PHONY: bist-netlist

BIST_NETLIST ?= $(BUILD)/6_final.v
BENCH_SOURCES ?= .
BIST_BENCH := $(CELL_MODELS) $(SRAM_MODELS) $(BENCH_SOURCES)/tb/line_pkg.sv $(BENCH_SOURCES)/tb/bench_pkg.sv $(BIST_NETLIST) $(BENCH_SOURCES)/tb/demmin_rx_tb.sv

bist-netlist: $(BIST_NETLIST)
	@mkdir -p $(LOGS)
	@$(call sim_four_state,demmin_rx_tb,$(BIST_BENCH)) +test=bist > $(LOGS)/bist_netlist.log 2>&1; status=$$?; \
	  grep -E '^(BIST done|edge|[0-9]+ cycles|BENCH)' $(LOGS)/bist_netlist.log | tail -8; \
	  [ $$status -eq 0 ] && grep -q '^BENCH PASS' $(LOGS)/bist_netlist.log

# every run of the top-level bench over more seeds, each from a random start state
.PHONY: bench-seeds

BENCH_DIR := build/bench
BENCH_SEEDS ?= 1 2 3 4 5 6 7 8 9 10 11 12
BENCH_JOBS ?= 6
BENCH_FILES := $(shell python3 -c "import json; d = json.load(open('design.json')); print(' '.join(d['files'] + d['bench']['files']))")

BENCH_BINARY := $(call sim_two_state_binary,$(BENCH_DIR)/obj,demmin_rx_tb)

.PHONY: bench-build
bench-build:
	@mkdir -p $(BENCH_DIR)
	@$(call sim_two_state,$(BENCH_DIR)/obj,demmin_rx_tb,tb/models/*.sv $(SRAM_MODELS) $(BENCH_FILES)) > $(BENCH_DIR)/build.log 2>&1 || { tail -20 $(BENCH_DIR)/build.log; exit 1; }

bench-seeds: bench-build
	python3 scripts/bench_seeds.py --binary $(BENCH_BINARY) --seeds $(BENCH_SEEDS) \
	  --start '$(SIM_RANDOM_START_SEEDED)' --period 7.757 --jobs $(BENCH_JOBS) --logs $(BENCH_DIR)/logs

# both skew runs must pair the lanes at 85 cycles of skew or more: 600 ns of skew and 8 cycles of valid
# gaps that hold back the later lane
.PHONY: bench-skew bench-skew-fault
SKEW_RUNS := skew_late_lane1 skew_late_lane0
SKEW_MIN := 85

bench-skew: bench-build
	@for run in $(SKEW_RUNS); do \
	  log=$(BENCH_DIR)/$$run.log; \
	  $(BENCH_BINARY) +test=$$run +period_ns=7.757 > $$log 2>&1 || { grep -v '^- ' $$log | tail -12; exit 1; }; \
	  grep -qx 'BENCH PASS' $$log || { echo "$$run: no BENCH PASS"; exit 1; }; \
	  skew=$$(sed -n 's/^FIGURE paired_skew_cycles //p' $$log); \
	  [ -n "$$skew" ] && [ $$skew -ge $(SKEW_MIN) ] || { echo "$$run: paired skew '$$skew', expected $(SKEW_MIN) or more"; exit 1; }; \
	  echo "$$run: lanes paired at $$skew cycles of skew"; \
	done

# with the aligner's pairing window at 78 cycles, as in release 1.2, both skew runs must fail in both of
# their gap phases, and every check before those phases must pass
SKEW_NARROW := $(BENCH_DIR)/window_78
SKEW_NARROW_BINARY := $(call sim_two_state_binary,$(SKEW_NARROW)/obj,demmin_rx_tb)

bench-skew-fault:
	@mkdir -p $(SKEW_NARROW)
	@sed "s/PAIR_WINDOW = 12'sd[0-9]*;/PAIR_WINDOW = 12'sd78;/" rtl/lane_aligner.sv > $(SKEW_NARROW)/lane_aligner.sv
	@grep -q "PAIR_WINDOW = 12'sd78;" $(SKEW_NARROW)/lane_aligner.sv || { echo "bench-skew-fault: no pairing window in rtl/lane_aligner.sv"; exit 1; }
	@$(call sim_two_state,$(SKEW_NARROW)/obj,demmin_rx_tb,tb/models/*.sv $(SRAM_MODELS) $(patsubst rtl/lane_aligner.sv,$(SKEW_NARROW)/lane_aligner.sv,$(BENCH_FILES))) \
	  > $(SKEW_NARROW)/build.log 2>&1 || { tail -20 $(SKEW_NARROW)/build.log; exit 1; }
	@for run in $(SKEW_RUNS); do \
	  log=$(SKEW_NARROW)/$$run.log; \
	  if $(SKEW_NARROW_BINARY) +test=$$run +period_ns=7.757 > $$log 2>&1; then \
	    echo "$$run passed with a window of 78 cycles"; exit 1; fi; \
	  early=$$(awk '/^old gap placement: the marker/ {exit} /^edge [0-9]+: |never arrived/ {n++} END {print n + 0}' $$log); \
	  phases=$$(grep -cE '^edge [0-9]+: (old gap placement|8 gap cycles): status reads 0b' $$log); \
	  if [ $$early -ne 0 ] || [ $$phases -ne 2 ]; then \
	    echo "$$run, window 78: $$early failures before the gap phases, $$phases phases unpaired (see $$log)"; exit 1; fi; \
	  echo "$$run, window 78: fails in both gap phases, as it must"; \
	  grep -E '^(old gap placement|8 gap cycles): the marker|status reads 0b' $$log | sed 's/^/  /'; \
	done

# the aligner's unit cases bound its window from both sides: at 78 cycles exactly the cases whose lanes
# pair more than 78 cycles apart must fail (86 cycles, 80 in long_600, 87 less a 1-cycle gap in gap_1),
# and at 87 the lanes 87 cycles apart must pair
.PHONY: aligner-window-fault
WINDOW_DIR := build/unit/window
WINDOW_86_RUNS := alarm_early_86 alarm_late_86 drop_early_86 drop_late_86 lock_early_86 lock_late_86 pair_early_86 pair_late_86 \
  slot0_early slot0_late waits_early waits_late_four gap_1 solo_early solo_late long_300 long_512 long_513 long_600 \
  lone_5 lone_15 lone_20 lone_30 lone_100 lone_300

aligner-window-fault:
	@rm -rf $(WINDOW_DIR) && mkdir -p $(WINDOW_DIR)/78
	@rsync -a --relative rtl tb/models tests/unit/readout $(WINDOW_DIR)/78/
	@sed -i "s/PAIR_WINDOW = 12'sd[0-9]*;/PAIR_WINDOW = 12'sd78;/" $(WINDOW_DIR)/78/rtl/lane_aligner.sv
	@grep -q "PAIR_WINDOW = 12'sd78;" $(WINDOW_DIR)/78/rtl/lane_aligner.sv || { echo "aligner-window-fault: no pairing window in rtl/lane_aligner.sv"; exit 1; }
	@sh $(WINDOW_DIR)/78/tests/unit/readout/run.sh $(CURDIR)/$(WINDOW_DIR)/78/build > $(WINDOW_DIR)/78.log 2>&1 \
	  && { echo "aligner-window-fault: every case passed with a window of 78 cycles"; exit 1; } || true
	@wrong=$$(sed -n 's/^WRONG \([^ ]*\) .*/\1/p' $(WINDOW_DIR)/78.log | LC_ALL=C sort | tr '\n' ' '); \
	  [ "$$wrong" = "$(sort $(WINDOW_86_RUNS)) " ] || { echo "window 78: wrong runs '$$wrong', expected the runs at 86 cycles"; exit 1; }; \
	  echo "window 78: the aligner's runs more than 78 cycles apart fail, as they must: $$wrong"
	@mkdir -p $(WINDOW_DIR)/87
	@sed "s/PAIR_WINDOW = 12'sd[0-9]*;/PAIR_WINDOW = 12'sd87;/" rtl/lane_aligner.sv > $(WINDOW_DIR)/87/lane_aligner.sv
	@$(call sim_two_state,$(WINDOW_DIR)/87/obj,aligner_tb,tb/models/sg13g2_slgcp_1.sv rtl/clock_gate.sv $(WINDOW_DIR)/87/lane_aligner.sv tests/unit/readout/aligner_tb.sv) \
	  > $(WINDOW_DIR)/87/build.log 2>&1 || { tail -20 $(WINDOW_DIR)/87/build.log; exit 1; }
	@for skew in -87 87; do \
	  $(call sim_two_state_binary,$(WINDOW_DIR)/87/obj,aligner_tb) +test=apart +skew=$$skew > $(WINDOW_DIR)/87/apart_$$skew.log 2>&1; \
	  if grep -qx 'BENCH PASS' $(WINDOW_DIR)/87/apart_$$skew.log; then echo "window 87: lanes $$skew cycles apart stayed apart"; exit 1; fi; \
	  echo "window 87, lanes $$skew cycles apart: $$(grep -m1 '^CHECK' $(WINDOW_DIR)/87/apart_$$skew.log)"; \
	done

# the placed netlist against the RTL, in functional mode
.PHONY: equivalence

equivalence: $(NETLIST)
	@$(EQUIVALENCE_RUN) $(NETLIST) $(BUILD)/equivalence

# clock tree, routing and the final layout, repaired and timed at the slow and fast corners
.PHONY: cts global-route route eco final gds routed-picture check-clocks hold-classes

BOTH_CORNERS := CORNERS="slow fast"
GDS_PYTHON ?= $(or $(PYTHON_EXE),python3)

cts: $(BUILD)/4_cts.odb
global-route: $(BUILD)/5_1_grt.odb
route: $(BUILD)/5_2_route.odb
eco: $(BUILD)/5_3_eco.odb
final: $(BUILD)/6_final.odb
gds: $(BUILD)/final.gds

$(BUILD)/cts.stamp: $(BUILD)/3_place.odb FORCE
	$(call content_stamp,$< $(FLOW_COMMON) flow/cts.tcl flow/channels.tcl flow/reports.tcl,$(TOOL_VERSIONS))

$(BUILD)/4_cts.odb: $(BUILD)/cts.stamp
	$(call run_stage,4_cts,flow/cts.tcl,INPUT_DB=$(BUILD)/3_place.odb $(BOTH_CORNERS))

$(BUILD)/global_route.stamp: $(BUILD)/4_cts.odb FORCE
	$(call content_stamp,$< $(FLOW_COMMON) flow/route.tcl flow/rules.tcl flow/channels.tcl flow/reports.tcl,$(TOOL_VERSIONS))

$(BUILD)/5_1_grt.odb: $(BUILD)/global_route.stamp
	$(call run_stage,5_1_grt,flow/route.tcl,INPUT_DB=$(BUILD)/4_cts.odb $(BOTH_CORNERS))

$(BUILD)/route.stamp: $(BUILD)/5_1_grt.odb FORCE
	$(call content_stamp,$< $(FLOW_COMMON) flow/detail_route.tcl,$(TOOL_VERSIONS) $(PNR_THREADS))

$(BUILD)/5_2_route.odb: $(BUILD)/route.stamp
	$(call run_stage,5_2_route,flow/detail_route.tcl,INPUT_DB=$(BUILD)/5_1_grt.odb $(BOTH_CORNERS))

$(BUILD)/eco.stamp: $(BUILD)/5_2_route.odb FORCE
	$(call content_stamp,$< $(FLOW_COMMON) flow/eco.tcl flow/reports.tcl constraints/shift.sdc constraints/capture.sdc constraints/test_pins.sdc,$(TOOL_VERSIONS) $(PNR_THREADS))

$(BUILD)/5_3_eco.odb: $(BUILD)/eco.stamp
	$(call run_stage,5_3_eco,flow/eco.tcl,INPUT_DB=$(BUILD)/5_2_route.odb)

$(BUILD)/final.stamp: $(BUILD)/5_3_eco.odb FORCE
	$(call content_stamp,$< $(FLOW_COMMON) flow/final.tcl flow/reports.tcl,$(TOOL_VERSIONS))

$(BUILD)/6_final.odb: $(BUILD)/final.stamp
	$(call run_stage,6_final,flow/final.tcl,INPUT_DB=$(BUILD)/5_3_eco.odb $(BOTH_CORNERS))

$(BUILD)/gds.stamp: $(BUILD)/6_final.odb FORCE
	$(call content_stamp,$(BUILD)/6_final.def flow/gds.py,$(SRAM))

$(BUILD)/final.gds: $(BUILD)/gds.stamp
	@echo final.gds
	@$(GDS_PYTHON) flow/gds.py $(BUILD)/6_final.def $@ > $(LOGS)/gds.log 2>&1 || { tail -20 $(LOGS)/gds.log; exit 1; }

routed-picture: $(BUILD)/6_final.odb
	QT_QPA_PLATFORM=offscreen PICTURE_DEF=$(BUILD)/6_final.def PICTURE=$(BUILD)/routed.png openroad -no_init -exit flow/picture.tcl > $(LOGS)/routed_picture.log 2>&1

# skew within each clock and the stagger of the shift groups, on the final layout's parasitics
# hold repair cells of the final layout by class, binding mode and corner, and the stage that added them
hold-classes: $(BUILD)/6_final.odb
	PNR_RUN="$(PNR) -no_init -no_splash -exit -threads 2" python3 scripts/hold_classes.py $(BUILD) $(if $(HOLD_START),--start $(HOLD_START)) > $(LOGS)/hold_classes.log 2>&1 || { tail -5 $(LOGS)/hold_classes.log; exit 1; }
	@sed -n '1,/^$$/p' $(REPORTS)/hold_classes/hold_classes.rpt

check-clocks: $(BUILD)/6_final.odb
	@for mode in func shift; do \
	  SDC=constraints/$$mode.sdc INPUT_DB=$(BUILD)/6_final.odb PARASITICS=$(BUILD)/6_final $(BOTH_CORNERS) $(PNR_RUN) flow/clock_check.tcl > $(LOGS)/clocks_$$mode.log 2>&1 || { grep -h FAIL $(LOGS)/clocks_$$mode.log; exit 1; }; \
	  cat $(REPORTS)/6_final_$${mode}_clock.rpt; \
	done

# the flow's timing of the final layout against the sign-off's, every mode at both corners; needs a
# whole sign-off run of the same layout in SIGNOFF_OUT
SIGNOFF_OUT ?= build/signoff/$(TOP)
SIGNOFF_CORNER_slow := slow_1p08V_125C
SIGNOFF_CORNER_fast := fast_1p32V_m40C
correlate: $(BUILD)/6_final.odb
	@mkdir -p $(BUILD)/correlate
	@for mode in $(MODES); do for corner in slow fast; do \
	  CORNER=$$corner SDC=constraints/$$mode.sdc INPUT_DB=$(BUILD)/6_final.odb CORRELATION=$(BUILD)/correlate/$${mode}_$$corner.tsv \
	    SIGNOFF_SPEF=$(SIGNOFF_OUT)/parasitics/$$(if [ $$corner = slow ]; then echo $(SIGNOFF_CORNER_slow); else echo $(SIGNOFF_CORNER_fast); fi).spef $(PNR_RUN) flow/correlate.tcl > $(LOGS)/correlate_$${mode}_$$corner.log 2>&1 \
	    || { tail -5 $(LOGS)/correlate_$${mode}_$$corner.log; exit 1; }; \
	done; done
	python3 scripts/correlate_timing.py --flow $(BUILD)/correlate --signoff $(SIGNOFF_OUT)

# static drop at the shift peak on the final layout
include flow/ir.mk

# hand-off views of the final layout
include flow/views.mk

# the checks of every landing, each counted by scripts/ci_checks.sh
.PHONY: ci signoff
ci:
	scripts/ci_checks.sh

# everything from a clean checkout to GDS, the whole sign-off and the project's own checks on the final
# layout, each counted by scripts/signoff_checks.sh
signoff:
	scripts/signoff_checks.sh

# clock gating: enable duties on the functional workload, the estimate from release 1.0, and the share of
# flops behind a gate in the final netlist
.PHONY: duty-1-0 duty-gates gating-estimate gating-share

POWER_DIR := build/power
RELEASE_1_0 := 633b9e1
# the 1.0 sign-off's power report and final netlist, from a build of release 1.0
POWER_1_0 ?= $(POWER_DIR)/release_1_0

duty-1-0:
	@rm -rf $(POWER_DIR)/rtl_1_0 && mkdir -p $(POWER_DIR)/rtl_1_0
	git archive $(RELEASE_1_0) rtl tb design.json | tar -x -C $(POWER_DIR)/rtl_1_0
	@files=$$(cd $(POWER_DIR)/rtl_1_0 && python3 -c "import json; d = json.load(open('design.json')); print(' '.join('$(POWER_DIR)/rtl_1_0/' + f for f in d['files'] + d['bench']['files']))"); \
	  $(call sim_two_state,$(POWER_DIR)/duty_1_0,demmin_rx_tb,$(POWER_DIR)/rtl_1_0/tb/models/*.sv $(SRAM_MODELS) $$files tests/power/duty_1_0.sv) > $(POWER_DIR)/duty_1_0_build.log 2>&1 || { tail -20 $(POWER_DIR)/duty_1_0_build.log; exit 1; }
	$(call sim_two_state_binary,$(POWER_DIR)/duty_1_0,demmin_rx_tb) +test=workload +seed=1 +period_ns=7.757 > $(POWER_DIR)/duty_1_0.log
	grep -q '^BENCH PASS' $(POWER_DIR)/duty_1_0.log

gating-estimate: duty-1-0
	python3 scripts/gating_estimate.py $(POWER_DIR)/duty_1_0.log $(POWER_1_0)/instances.tsv $(POWER_1_0)/6_final.v --command "make gating-estimate" --output runs/gating_estimate.rst

duty-gates:
	@mkdir -p $(POWER_DIR)
	@$(call sim_two_state,$(POWER_DIR)/duty_gates,demmin_rx_tb,tb/models/*.sv $(SRAM_MODELS) $(BENCH_FILES) tests/power/duty_gates.sv) > $(POWER_DIR)/duty_gates_build.log 2>&1 || { tail -20 $(POWER_DIR)/duty_gates_build.log; exit 1; }
	$(call sim_two_state_binary,$(POWER_DIR)/duty_gates,demmin_rx_tb) +test=workload +seed=1 +period_ns=7.757 > $(POWER_DIR)/duty_gates.log
	grep -q '^BENCH PASS' $(POWER_DIR)/duty_gates.log

gating-share: $(BUILD)/6_final.odb
	python3 scripts/gating_share.py $(BUILD)/6_final.v --activity $(SIGNOFF_OUT)/activity/activity.tcl
	tests/power/gate_removed.sh $(BUILD)/6_final.v $(SIGNOFF_OUT)/activity/activity.tcl $(POWER_DIR)/gate_removed

# no clock gate's enable may come only from flops behind that gate; the case in tests/cases must fail
.PHONY: gate-enables

gate-enables: $(SYNTH_NETLIST)
	python3 scripts/gate_enables.py $(SYNTH_NETLIST)
	@if python3 scripts/gate_enables.py tests/cases/gate_enables/held.v > /dev/null; then \
	  echo "gate-enables: the held gate in tests/cases/gate_enables/held.v was not found"; exit 1; fi

# crosstalk and current density of the final layout
include flow/integrity.mk
