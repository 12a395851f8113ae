# release 1.3: the functional patch on release 1.2's routed database, in a build folder of its own, so
# that no stage of the main flow sees it
ECO_BUILD := build/eco/$(TOP)
ECO_REPORTS := $(ECO_BUILD)/reports
ECO_LOGS := $(ECO_BUILD)/logs
ECO_SYNTH_NETLIST ?= build/eco/synth/$(TOP).v
ECO_ENV = BUILD=$(ECO_BUILD) REPORTS=$(ECO_REPORTS)
ECO_COMMON := $(FLOW_COMMON) eco/placement.tcl

# the registers whose next state the wider pairing window changes
ECO_REGISTERS := u_aligner.paired u_aligner.waiting[0] u_aligner.waiting[1]

define eco_stage
	@mkdir -p $(ECO_REPORTS) $(ECO_LOGS)
	@echo "eco $(1)"
	@$(3) $(ECO_ENV) $(PNR_RUN) $(2) > $(ECO_LOGS)/$(1).log 2>&1 || { tail -20 $(ECO_LOGS)/$(1).log; exit 1; }
endef

.PHONY: eco-cones eco-patch eco-spares eco-route eco-repair eco-fill eco-final eco-gds eco-picture eco-paths

eco-cones: $(ECO_BUILD)/cones.tcl
eco-patch: $(ECO_BUILD)/7_1_patch.odb
eco-spares: $(ECO_BUILD)/7_2_spares.odb
eco-route: $(ECO_BUILD)/7_3_route.odb
eco-repair: $(ECO_BUILD)/7_4_repair.odb
eco-fill: $(ECO_BUILD)/7_5_fill.odb
eco-final: $(ECO_BUILD)/6_final.odb
eco-gds: $(ECO_BUILD)/final.gds

# the changed cones, from the ECO's synthesis, and the start nets that they join, with the proof that
# no other register changed
$(ECO_BUILD)/cones.stamp: $(ECO_START) $(BUILD)/6_final.odb $(ECO_SYNTH_NETLIST) FORCE
	$(call content_stamp,$(SYNTH_NETLIST) $(ECO_SYNTH_NETLIST) $(BUILD)/6_final.v eco/cones.py,$(ECO_REGISTERS))

$(ECO_BUILD)/cones.tcl: $(ECO_BUILD)/cones.stamp
	@mkdir -p $(ECO_REPORTS) $(ECO_LOGS)
	@echo "eco cones"
	@python3 eco/cones.py --start $(SYNTH_NETLIST) --eco $(ECO_SYNTH_NETLIST) --final $(BUILD)/6_final.v \
	  --liberty $(PLATFORM_DIR)/lib/sg13g2_stdcell_slow_1p08V_125C.lib $(SRAM_LIB_DIR)/$(SRAM)_slow_1p08V_125C.lib \
	  --registers $(foreach register,$(ECO_REGISTERS),'$(register)') --proof $(ECO_BUILD)/proof --jobs $(PNR_THREADS) \
	  --output $@ --report $(ECO_REPORTS)/cones.rpt > $(ECO_LOGS)/cones.log 2>&1 || { tail -5 $(ECO_LOGS)/cones.log; exit 1; }
	@tail -2 $(ECO_LOGS)/cones.log

# the proof must stop when a register that changed is left out of the list
.PHONY: eco-cones-fault
eco-cones-fault: $(ECO_BUILD)/cones.tcl
	@mkdir -p $(ECO_DIR)/cones_fault
	@if python3 eco/cones.py --start $(SYNTH_NETLIST) --eco $(ECO_SYNTH_NETLIST) --final $(BUILD)/6_final.v \
	  --liberty $(PLATFORM_DIR)/lib/sg13g2_stdcell_slow_1p08V_125C.lib $(SRAM_LIB_DIR)/$(SRAM)_slow_1p08V_125C.lib \
	  --registers 'u_aligner.paired' 'u_aligner.waiting[0]' --proof $(ECO_DIR)/cones_fault/proof --jobs 4 \
	  --output $(ECO_DIR)/cones_fault/cones.tcl --report $(ECO_DIR)/cones_fault/cones.rpt > $(ECO_DIR)/cones_fault/cones.log 2>&1; then \
	  echo "eco-cones-fault: the proof passed without u_aligner.waiting[1]"; exit 1; fi
	@grep -q 'registers proved to differ are' $(ECO_DIR)/cones_fault/cones.log || { echo "eco-cones-fault: failed for another reason"; tail -3 $(ECO_DIR)/cones_fault/cones.log; exit 1; }
	@echo "eco-cones-fault: $$(grep -m1 'registers proved to differ are' $(ECO_DIR)/cones_fault/cones.log)"

# cones copied in, dead gates swept, new cells placed with every start cell locked
$(ECO_BUILD)/patch.stamp: $(ECO_START) $(ECO_BUILD)/cones.tcl FORCE
	$(call content_stamp,$(BUILD)/6_final.odb $< $(ECO_COMMON) eco/patch.tcl,$(TOOL_VERSIONS))

$(ECO_BUILD)/7_1_patch.odb: $(ECO_BUILD)/patch.stamp
	$(call eco_stage,7_1_patch,eco/patch.tcl,INPUT_DB=$(BUILD)/6_final.odb CONES=$(ECO_BUILD)/cones.tcl)

$(ECO_BUILD)/spares.stamp: $(ECO_BUILD)/7_1_patch.odb FORCE
	$(call content_stamp,$< $(ECO_COMMON) eco/spares.tcl,$(TOOL_VERSIONS))

$(ECO_BUILD)/7_2_spares.odb: $(ECO_BUILD)/spares.stamp
	$(call eco_stage,7_2_spares,eco/spares.tcl,INPUT_DB=$(ECO_BUILD)/7_1_patch.odb)

# the touched nets routed again, the rest of the start's wiring kept
$(ECO_BUILD)/route.stamp: $(ECO_BUILD)/7_2_spares.odb FORCE
	$(call content_stamp,$< $(ECO_BUILD)/7_1_patch.nets $(ECO_COMMON) eco/route.tcl,$(TOOL_VERSIONS) $(PNR_THREADS))

$(ECO_BUILD)/7_3_route.odb: $(ECO_BUILD)/route.stamp
	$(call eco_stage,7_3_route,eco/route.tcl,INPUT_DB=$(ECO_BUILD)/7_2_spares.odb)

# timing repaired on the new cells alone, every mode at both corners
$(ECO_BUILD)/repair.stamp: $(ECO_BUILD)/7_3_route.odb FORCE
	$(call content_stamp,$< $(ECO_COMMON) eco/repair.tcl flow/reports.tcl constraints/shift.sdc constraints/capture.sdc constraints/test_pins.sdc,$(TOOL_VERSIONS) $(PNR_THREADS))

$(ECO_BUILD)/7_4_repair.odb: $(ECO_BUILD)/repair.stamp
	$(call eco_stage,7_4_repair,eco/repair.tcl,INPUT_DB=$(ECO_BUILD)/7_3_route.odb)

$(ECO_BUILD)/fill.stamp: $(ECO_BUILD)/7_4_repair.odb FORCE
	$(call content_stamp,$< $(ECO_COMMON) eco/fill.tcl,$(TOOL_VERSIONS))

$(ECO_BUILD)/7_5_fill.odb: $(ECO_BUILD)/fill.stamp
	$(call eco_stage,7_5_fill,eco/fill.tcl,INPUT_DB=$(ECO_BUILD)/7_4_repair.odb)

# the final outputs under the main flow's names, by the start's own final stage and GDS script
$(ECO_BUILD)/final.stamp: $(ECO_BUILD)/7_5_fill.odb FORCE
	$(call content_stamp,$< $(FLOW_COMMON) flow/final.tcl flow/reports.tcl,$(TOOL_VERSIONS))

$(ECO_BUILD)/6_final.odb: $(ECO_BUILD)/final.stamp
	$(call eco_stage,6_final,flow/final.tcl,INPUT_DB=$(ECO_BUILD)/7_5_fill.odb $(BOTH_CORNERS))

$(ECO_BUILD)/gds.stamp: $(ECO_BUILD)/6_final.odb FORCE
	$(call content_stamp,$(ECO_BUILD)/6_final.def flow/gds.py,$(SRAM))

$(ECO_BUILD)/final.gds: $(ECO_BUILD)/gds.stamp
	@echo "eco final.gds"
	@$(GDS_PYTHON) flow/gds.py $(ECO_BUILD)/6_final.def $@ > $(ECO_LOGS)/gds.log 2>&1 || { tail -20 $(ECO_LOGS)/gds.log; exit 1; }

# the ECO layout with the new cells and the spares marked
eco-picture: $(ECO_BUILD)/6_final.odb
	QT_QPA_PLATFORM=offscreen PICTURE_DEF=$(ECO_BUILD)/6_final.def PICTURE=$(ECO_BUILD)/eco.png openroad -gui -no_init eco/picture.tcl > $(ECO_LOGS)/picture.log 2>&1

# the changed registers' worst paths on the start and on the ECO layout, slow corner, extracted wires
eco-paths: $(ECO_BUILD)/6_final.odb
	@mkdir -p $(ECO_REPORTS) $(ECO_LOGS)
	INPUT_DB=$(BUILD)/6_final.odb PARASITICS=$(BUILD)/6_final_slow.spef PATHS=$(ECO_REPORTS)/paths_start.rpt \
	  REGISTERS='$(ECO_REGISTERS)' $(PNR_RUN) eco/paths.tcl > $(ECO_LOGS)/paths_start.log 2>&1
	INPUT_DB=$(ECO_BUILD)/6_final.odb PARASITICS=$(ECO_BUILD)/6_final_slow.spef PATHS=$(ECO_REPORTS)/paths_eco.rpt \
	  REGISTERS='$(ECO_REGISTERS)' $(PNR_RUN) eco/paths.tcl > $(ECO_LOGS)/paths_eco.log 2>&1
	@head -4 $(ECO_REPORTS)/paths_start.rpt
	@head -4 $(ECO_REPORTS)/paths_eco.rpt
