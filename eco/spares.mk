# spare-cell clusters: the map, and the scripts' cases
.PHONY: spares-picture spare-cases

# the map draws the macros, the pins and the spares alone
spares-picture: $(ECO_BUILD)/7_2_spares.odb
	awk '/^(NETS|SPECIALNETS) /{skip = 1} /^END (NETS|SPECIALNETS)/{skip = 0; next} skip || /^(TRACKS|GCELLGRID|ROW) /{next} \
	  /^COMPONENTS /{inside = 1} /^END COMPONENTS/{inside = 0} inside && /^ *- / && $$2 !~ /^spare_/ && $$3 !~ /^$(SRAM)/{next} {print}' \
	  $(ECO_BUILD)/7_2_spares.def > $(ECO_BUILD)/spares_map.def
	QT_QPA_PLATFORM=offscreen PICTURE_DEF=$(ECO_BUILD)/spares_map.def PICTURE=$(ECO_BUILD)/spares.png \
	  openroad -no_init -exit flow/picture.tcl > $(ECO_BUILD)/logs/spares_picture.log 2>&1

# prefixed spares pass both scripts; a spare without the prefix fails each, and so does a spare flop
# stitched into a chain
SPARE_CASES := tests/cases/spares

define spare_fault
	@if $(1) > $(SIM_DIR)/spare_fault.log 2>&1; then echo "spare-cases: $(2) passed"; exit 1; fi
	@grep -q '$(3)' $(SIM_DIR)/spare_fault.log || { echo "spare-cases: $(2) failed for another reason"; cat $(SIM_DIR)/spare_fault.log; exit 1; }
	@echo "$(2): $$(grep -m1 '$(3)' $(SIM_DIR)/spare_fault.log)"
endef

SPARE_CHAINS = python3 tests/scan/scan_chains.py $(SPARE_CASES)/$(1).v --models $(SIM_DIR)/liberty_cells.v \
  --settings flow/settings.tcl --output $(SIM_DIR)/spare_chains.txt

spare-cases: $(SIM_DIR)/liberty_cells.v
	$(call SPARE_CHAINS,chains)
	python3 scripts/cell_kinds.py $(SPARE_CASES)/synthesized.v $(SPARE_CASES)/kinds.def
	$(call spare_fault,$(call SPARE_CHAINS,unprefixed_flop),unprefixed_flop.v,scan flops in no chain)
	$(call spare_fault,$(call SPARE_CHAINS,chained_spare),chained_spare.v,spare scan flops in a chain)
	$(call spare_fault,python3 scripts/cell_kinds.py $(SPARE_CASES)/synthesized.v $(SPARE_CASES)/unprefixed_gate.def,unprefixed_gate.def,cells of no known kind)
