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
FLOW_COMMON := flow/config.mk flow/setup.tcl flow/settings.tcl $(CONSTRAINTS)

.PHONY: synth floorplan grid scan place check-constraints check-floorplan checks picture ci-flow clean-flow FORCE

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

checks: check-constraints check-floorplan

picture: $(BUILD)/3_place.odb
	QT_QPA_PLATFORM=offscreen PICTURE_DEF=$(BUILD)/3_place.def PICTURE=$(BUILD)/placed.png openroad -no_init -exit flow/picture.tcl > $(LOGS)/picture.log 2>&1

ci-flow: check-constraints check-floorplan

clean-flow:
	rm -rf $(BUILD) $(SYNTH_DIR)

FORCE:
