# the start is release 1.3's GDS as signed off, rebuilt by its own stages; the copy is rewritten only when
# the hash changes, so that stages which depend on it by date are not redone
METAL_START := $(METAL_DIR)/start.sha256

.PHONY: metal-start metal-start-fault

metal-start: $(METAL_START)

$(METAL_START): $(ECO_BUILD)/final.gds eco/metal/start.sha256 FORCE
	@mkdir -p $(dir $@)
	@scripts/start_gds.sh $(ECO_BUILD)/final.gds eco/metal/start.sha256
	@cmp -s eco/metal/start.sha256 $@ || cp eco/metal/start.sha256 $@

# the hash check must fail on a GDS that is not the start's, and for that reason
metal-start-fault:
	@mkdir -p $(METAL_DIR)
	@printf 'not release 1.3\n' > $(METAL_DIR)/wrong.gds
	@if scripts/start_gds.sh $(METAL_DIR)/wrong.gds eco/metal/start.sha256 > $(METAL_DIR)/wrong.log 2>&1; then \
	  echo "metal-start-fault: $(METAL_DIR)/wrong.gds passed the start check"; exit 1; fi
	@grep -q 'not the signed-off' $(METAL_DIR)/wrong.log || { echo "metal-start-fault: failed for another reason"; cat $(METAL_DIR)/wrong.log; exit 1; }
	@echo "metal-start-fault: $$(cat $(METAL_DIR)/wrong.log)"

# layout stages on the start's final database: non-default rules on the nets of eco/metal/fixes.tsv,
# those nets routed again, then the start's own final stage and GDS script
METAL_REPORTS := $(METAL_BUILD)/reports
METAL_LOGS := $(METAL_BUILD)/logs
METAL_ENV = BUILD=$(METAL_BUILD) REPORTS=$(METAL_REPORTS)
METAL_FIXES := eco/metal/fixes.tsv

define metal_stage
	@mkdir -p $(METAL_REPORTS) $(METAL_LOGS)
	@start=$$(date +%s); $(3) $(METAL_ENV) $(PNR_RUN) $(2) > $(METAL_LOGS)/$(1).log 2>&1 || { tail -20 $(METAL_LOGS)/$(1).log; exit 1; }; \
	  echo "metal $(1): $$(($$(date +%s) - start)) s"
endef

.PHONY: metal-rules metal-route metal-final metal-gds metal-layout

metal-rules: $(METAL_BUILD)/8_1_rules.odb
metal-route: $(METAL_BUILD)/8_2_route.odb
metal-final: $(METAL_BUILD)/6_final.odb
metal-gds: $(METAL_BUILD)/final.gds
metal-layout: $(METAL_BUILD)/final.gds

$(METAL_BUILD)/rules.stamp: $(METAL_START) $(ECO_BUILD)/6_final.odb FORCE
	$(call content_stamp,$(ECO_BUILD)/6_final.odb $(METAL_FIXES) $(FLOW_COMMON) eco/metal/rules.tcl eco/metal/clock_rules.tcl tools/layout_trial.tcl,$(TOOL_VERSIONS))

$(METAL_BUILD)/8_1_rules.odb: $(METAL_BUILD)/rules.stamp
	$(call metal_stage,8_1_rules,eco/metal/rules.tcl,INPUT_DB=$(ECO_BUILD)/6_final.odb FIXES=$(METAL_FIXES))

# nets near a load or slew limit in the start, with their length there: those whose wire capacitance,
# raised by KEEP_SCALE, breaks a limit in some mode (at 1.8, all 37 nets that run signoff_17's route
# pushed over a limit were among them)
KEEP_SCALE := 1.8
$(METAL_BUILD)/keep.stamp: $(METAL_START) $(ECO_BUILD)/6_final.odb FORCE
	$(call content_stamp,$(ECO_BUILD)/6_final.odb $(ECO_BUILD)/6_final.spef $(FLOW_COMMON) eco/metal/keep.tcl,$(TOOL_VERSIONS) $(KEEP_SCALE))

$(METAL_BUILD)/8_1_keep.tsv: $(METAL_BUILD)/keep.stamp
	$(call metal_stage,8_1_keep,eco/metal/keep.tcl,INPUT_DB=$(ECO_BUILD)/6_final.odb PARASITICS=$(ECO_BUILD)/6_final $(BOTH_CORNERS) KEEP=$@ KEEP_SCALE=$(KEEP_SCALE))

# those nets, less the fix list's, and the quiet victims that the fix list holds (rule hold), held in
# place through the route as special wires (hold.py), and
# their own wiring put back after it (splice.py); each DEF goes into the database by load.tcl
LOAD_STAGE = $(METAL_ENV) DEF_IN=$(1) STAGE=$(2) $(PNR_RUN) eco/metal/load.tcl > $(METAL_LOGS)/$(2).log 2>&1 || { tail -20 $(METAL_LOGS)/$(2).log; exit 1; }

$(METAL_BUILD)/hold.stamp: $(METAL_BUILD)/8_1_rules.odb $(METAL_BUILD)/8_1_keep.tsv FORCE
	$(call content_stamp,$(METAL_BUILD)/8_1_rules.def $(METAL_BUILD)/8_1_rules.nets $(METAL_BUILD)/8_1_quiet.nets $(METAL_BUILD)/8_1_keep.tsv eco/metal/hold.py eco/metal/load.tcl,$(TOOL_VERSIONS))

$(METAL_BUILD)/8_2_hold.odb: $(METAL_BUILD)/hold.stamp
	@mkdir -p $(METAL_REPORTS) $(METAL_LOGS)
	@HOLD_DEF_IN=$(METAL_BUILD)/8_1_rules.def HOLD_KEEP=$(METAL_BUILD)/8_1_keep.tsv HOLD_FIXES=$(METAL_BUILD)/8_1_rules.nets \
	  HOLD_QUIET=$(METAL_BUILD)/8_1_quiet.nets \
	  HOLD_DEF_OUT=$(METAL_BUILD)/8_2_hold.def HOLD_LIST=$(METAL_BUILD)/8_2_hold.nets \
	  openroad -python -exit eco/metal/hold.py > $(METAL_LOGS)/8_2_hold_special.log 2>&1 || { tail -5 $(METAL_LOGS)/8_2_hold_special.log; exit 1; }
	@tail -1 $(METAL_LOGS)/8_2_hold_special.log
	@$(call LOAD_STAGE,$(METAL_BUILD)/8_2_hold.def,8_2_hold)

# the router's result follows its thread count, so the route keeps eight whatever the caller gives
METAL_ROUTE_THREADS := 8

$(METAL_BUILD)/route.stamp: $(METAL_BUILD)/8_2_hold.odb FORCE
	$(call content_stamp,$< $(METAL_BUILD)/8_1_rules.nets $(FLOW_COMMON) eco/metal/route.tcl eco/metal/clock_rules.tcl tools/layout_trial.tcl,$(TOOL_VERSIONS) $(METAL_ROUTE_THREADS))

$(METAL_BUILD)/8_2_held.odb: override private PNR_THREADS := $(METAL_ROUTE_THREADS)
$(METAL_BUILD)/8_2_held.odb: $(METAL_BUILD)/route.stamp
	$(call metal_stage,8_2_held,eco/metal/route.tcl,INPUT_DB=$(METAL_BUILD)/8_2_hold.odb)

$(METAL_BUILD)/8_2_route.odb: $(METAL_BUILD)/8_2_held.odb eco/metal/splice.py
	@python3 eco/metal/splice.py $(METAL_BUILD)/8_2_held.def $(METAL_BUILD)/8_1_rules.def $(METAL_BUILD)/8_2_hold.nets \
	  $(METAL_BUILD)/8_2_spliced.def
	@$(call LOAD_STAGE,$(METAL_BUILD)/8_2_spliced.def,8_2_route)
	@grep -h 'violations by the router' $(METAL_LOGS)/8_2_route.log

# neighbours that the new rules pushed over a load or slew limit are routed again
$(METAL_BUILD)/repair.stamp: $(METAL_BUILD)/8_2_route.odb FORCE
	$(call content_stamp,$(METAL_BUILD)/8_2_route.def $(FLOW_COMMON) eco/metal/repair.tcl eco/metal/limit_check.tcl tools/net_routing.tcl,$(TOOL_VERSIONS) $(METAL_ROUTE_THREADS))

$(METAL_BUILD)/8_3_repair.odb: override private PNR_THREADS := $(METAL_ROUTE_THREADS)
$(METAL_BUILD)/8_3_repair.odb: $(METAL_BUILD)/repair.stamp
	$(call metal_stage,8_3_repair,eco/metal/repair.tcl,INPUT_DB=$(METAL_BUILD)/8_2_route.odb $(BOTH_CORNERS))

# nets over an antenna rule after the repair, routed again with jumpers and bridges, and then any net
# that this pushed over a load or slew limit; the stage fails if any is left
$(METAL_BUILD)/antenna.stamp: $(METAL_BUILD)/8_3_repair.odb FORCE
	$(call content_stamp,$(METAL_BUILD)/8_3_repair.def $(FLOW_COMMON) eco/metal/antenna.tcl eco/metal/limit_check.tcl tools/net_routing.tcl,$(TOOL_VERSIONS) $(METAL_ROUTE_THREADS))

$(METAL_BUILD)/8_4_antenna.odb: override private PNR_THREADS := $(METAL_ROUTE_THREADS)
$(METAL_BUILD)/8_4_antenna.odb: $(METAL_BUILD)/antenna.stamp
	$(call metal_stage,8_4_antenna,eco/metal/antenna.tcl,INPUT_DB=$(METAL_BUILD)/8_3_repair.odb $(BOTH_CORNERS))

$(METAL_BUILD)/final.stamp: $(METAL_BUILD)/8_4_antenna.odb FORCE
	$(call content_stamp,$< $(FLOW_COMMON) flow/final.tcl flow/reports.tcl,$(TOOL_VERSIONS))

$(METAL_BUILD)/6_final.odb: $(METAL_BUILD)/final.stamp
	$(call metal_stage,6_final,flow/final.tcl,INPUT_DB=$(METAL_BUILD)/8_4_antenna.odb $(BOTH_CORNERS))

$(METAL_BUILD)/gds.stamp: $(METAL_BUILD)/6_final.odb FORCE
	$(call content_stamp,$(METAL_BUILD)/6_final.def flow/gds.py,$(SRAM))

$(METAL_BUILD)/final.gds: $(METAL_BUILD)/gds.stamp
	@echo "metal final.gds"
	@$(GDS_PYTHON) flow/gds.py $(METAL_BUILD)/6_final.def $@ > $(METAL_LOGS)/gds.log 2>&1 || { tail -20 $(METAL_LOGS)/gds.log; exit 1; }
	@sha256sum $@

# the project's checks on the 1.4 layout, as on 1.3's: the main targets with BUILD moved to the metal
# folder, whose final files are taken as built, and 1.3's synthesis and sources
METAL_FINAL := $(addprefix $(METAL_BUILD)/,6_final.odb 6_final.def 6_final.v 6_final.spef 6_final_slow.spef 6_final_fast.spef final.gds)
METAL_SIGNOFF_OUT := build/signoff/$(TOP)-metal

METAL_CHECKS_MAKE = $(MAKE) --no-print-directory BUILD=$(METAL_BUILD) BUILT_LAYOUT=1 $(addprefix -o ,$(METAL_FINAL)) \
  SYNTH_DIR=$(ECO_SYNTH_DIR) SRAM_LIB_DIR=$(SRAM_LIB_DIR) RTL_FILES='$(ECO_RTL_FILES)' BENCH_SOURCES=$(ECO_SRC) \
  SIGNOFF_OUT=$(METAL_SIGNOFF_OUT) POWER_DIR=$(METAL_DIR)/power SCAN_NETLIST=$(METAL_BUILD)/6_final.v \
  FOUR_STATE_NETLISTS=$(METAL_BUILD)/6_final.v HOLD_START=$(BUILD)

.PHONY: $(addprefix metal-,$(ECO_CHECKS)) metal-views metal-cell-kinds

$(addprefix metal-,$(ECO_CHECKS)): metal-%: $(METAL_BUILD)/final.gds $(SRAM_LIBS) $(ECO_SRC)/design.json
	@mkdir -p $(METAL_LOGS) $(METAL_REPORTS)
	@$(METAL_CHECKS_MAKE) $*

metal-views: $(METAL_BUILD)/final.gds $(SRAM_LIBS) $(ECO_SRC)/design.json
	@rm -rf $(METAL_BUILD)/views_out $(METAL_BUILD)/views_work
	@mkdir -p $(METAL_LOGS) $(METAL_REPORTS)
	@$(METAL_CHECKS_MAKE) views

metal-cell-kinds: $(METAL_BUILD)/final.gds $(ECO_SYNTH_NETLIST)
	python3 scripts/cell_kinds.py $(SYNTH_NETLIST) $(ECO_SYNTH_NETLIST) $(METAL_BUILD)/6_final.def

# the fix list must be what its generator writes from the analyses of 1.3 and the adjustments
FIXES_SCRIPT = python3 eco/metal/fixes.py --glitch $(METAL_ANALYSIS)/start/glitch/glitch.tsv \
  --delay $(METAL_ANALYSIS)/start/delay/delay.rpt --current $(METAL_ANALYSIS)/start/current/nets.tsv \
  --adjustments eco/metal/adjustments.tsv

.PHONY: metal-fixes metal-fixes-fault
metal-fixes:
	@mkdir -p $(METAL_DIR)
	$(FIXES_SCRIPT) --output $(METAL_DIR)/fixes.tsv
	@diff -q $(METAL_FIXES) $(METAL_DIR)/fixes.tsv || { echo "metal-fixes: $(METAL_FIXES) is not what the analyses of 1.3 give"; exit 1; }

# a list with one net taken out must fail the comparison
metal-fixes-fault:
	@mkdir -p $(METAL_DIR)
	@sed '3d' $(METAL_FIXES) > $(METAL_DIR)/fixes_short.tsv
	@if $(MAKE) --no-print-directory -o $(ECO_BUILD)/final.gds metal-fixes METAL_FIXES=$(METAL_DIR)/fixes_short.tsv > $(METAL_DIR)/fixes_fault.log 2>&1; then \
	  echo "metal-fixes-fault: a list without $$(sed -n 3p $(METAL_FIXES) | cut -f1) passed"; exit 1; fi
	@grep -q 'is not what the analyses' $(METAL_DIR)/fixes_fault.log || { echo "metal-fixes-fault: failed for another reason"; tail -3 $(METAL_DIR)/fixes_fault.log; exit 1; }
	@echo "metal-fixes-fault: a list without $$(sed -n 3p $(METAL_FIXES) | cut -f1) fails"

# the macros and the wires of every net that 1.4 routed again, fixed and repaired
.PHONY: metal-picture
metal-picture: $(METAL_BUILD)/final.gds
	python3 eco/metal/picture.py $(METAL_BUILD)/6_final.def $(METAL_BUILD)/8_1_rules.nets $(METAL_BUILD)/8_3_repair.nets $(METAL_BUILD)/picture.def
	QT_QPA_PLATFORM=offscreen PICTURE_DEF=$(METAL_BUILD)/picture.def PICTURE=$(METAL_BUILD)/metal.png \
	  openroad -no_init -exit flow/picture.tcl > $(METAL_LOGS)/picture.log 2>&1
