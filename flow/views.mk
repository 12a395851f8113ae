# hand-off views of the final layout: abstract, timing models by mode and corner, netlist, parasitics,
# constraints, GDS and the ring register map
.PHONY: views

VIEWS := $(BUILD)/views_out
VIEWS_WORK := $(BUILD)/views_work
VIEW_CORNERS := slow fast
STA ?= sta
OPENROAD ?= openroad

VIEW_FILES := $(VIEWS)/$(TOP).lef $(VIEWS)/$(TOP).gds $(VIEWS)/$(TOP).v $(VIEWS)/$(TOP)_registers.csv \
  $(foreach corner,$(VIEW_CORNERS),$(VIEWS)/$(TOP)_$(corner).spef) \
  $(foreach mode,$(MODES),$(VIEWS)/$(TOP)_$(mode).sdc) \
  $(foreach mode,$(MODES),$(foreach corner,$(VIEW_CORNERS),$(VIEWS)/$(TOP)_$(mode)_$(corner).lib))

views: $(VIEW_FILES)
	@for file in $^; do \
	  [ -s $$file ] || { echo "views: $$file is missing or empty"; exit 1; }; \
	done
	@echo "views: $(words $^) files in $(VIEWS)"

# the final stage writes its netlist and parasitics beside its database
$(BUILD)/6_final.v $(foreach corner,$(VIEW_CORNERS),$(BUILD)/6_final_$(corner).spef): $(BUILD)/6_final.odb
	@[ -s $@ ] || { echo "$@ is missing after the final stage"; exit 1; }

# the models are written from constraints without set_driving_cell, whose cell would be counted into
# every arc; the sourced files are filtered too. The bare copies also leave out every path exception, so
# that the block can be timed as a model without exceptions sees it.
EXCEPTIONS := ^[[:space:]]*set_\(max_delay\|min_delay\|false_path\|multicycle_path\)[[:space:]]

$(VIEWS_WORK)/sdc.stamp: $(wildcard constraints/*.sdc) flow/views.mk
	@mkdir -p $(VIEWS_WORK)/sdc/bare
	@for file in $(filter %.sdc,$^); do \
	  name=$$(basename $$file); \
	  sed -e '/^[[:space:]]*set_driving_cell[[:space:]]/d' \
	    -e 's|^\([[:space:]]*source[[:space:]]\{1,\}\)constraints/|\1$(VIEWS_WORK)/sdc/|' $$file > $(VIEWS_WORK)/sdc/$$name || exit 1; \
	  sed -e '/$(EXCEPTIONS)/d' -e 's|$(VIEWS_WORK)/sdc/|$(VIEWS_WORK)/sdc/bare/|' $(VIEWS_WORK)/sdc/$$name > $(VIEWS_WORK)/sdc/bare/$$name || exit 1; \
	done
	@if grep -n 'set_driving_cell\|source[[:space:]]*constraints/' $(VIEWS_WORK)/sdc/*.sdc $(VIEWS_WORK)/sdc/bare/*.sdc; then echo "constraints not filtered"; exit 1; fi
	@if grep -n '$(EXCEPTIONS)' $(VIEWS_WORK)/sdc/bare/*.sdc; then echo "exceptions left in the bare constraints"; exit 1; fi
	@touch $@

$(VIEWS)/$(TOP).lef: $(BUILD)/6_final.odb flow/views.tcl flow/settings.tcl
	@mkdir -p $(VIEWS) $(LOGS)
	$(call run_stage,views_abstract,flow/views.tcl,VIEW=abstract INPUT_DB=$< ABSTRACT_LEF=$@.new)
	@VIEW=check_abstract ABSTRACT_LEF=$@.new $(OPENROAD) -no_init -exit flow/views.tcl > $(LOGS)/views_abstract_check.log 2>&1 || { grep -h 'FAIL\|rror' $(LOGS)/views_abstract_check.log; exit 1; }
	@grep -h '^abstract:' $(LOGS)/views_abstract_check.log
	@mv $@.new $@

# each mode's own constraints as signed off, loaded on the delivered netlist, where every name must be
# found and nothing may warn
define mode_constraints
$(VIEWS)/$(TOP)_$(1).sdc: $(BUILD)/6_final.odb $(BUILD)/6_final_slow.spef $(VIEWS)/$(TOP).v $(wildcard constraints/*.sdc) flow/views.tcl flow/settings.tcl
	@mkdir -p $(VIEWS) $(LOGS)
	$$(call run_stage,views_sdc_$(1),flow/views.tcl,VIEW=constraints INPUT_DB=$(BUILD)/6_final.odb PARASITICS=$(BUILD)/6_final_slow.spef SDC=constraints/$(1).sdc MODE_SDC=$$@.new)
	@VIEW=check_constraints MODE=$(1) NETLIST=$(VIEWS)/$(TOP).v MODE_SDC=$$@.new $(STA) -no_init -exit flow/views.tcl > $(LOGS)/views_sdc_$(1)_check.log 2>&1 || { grep -h 'FAIL\|rror' $(LOGS)/views_sdc_$(1)_check.log | head -20; exit 1; }
	@if grep -h '^Warning' $(LOGS)/views_sdc_$(1)_check.log; then echo "$$@: warnings on loading"; exit 1; fi
	@grep -h '^constraints:' $(LOGS)/views_sdc_$(1)_check.log
	@mv $$@.new $$@
endef
$(foreach mode,$(MODES),$(eval $(call mode_constraints,$(mode))))

# the flat block's port timing at each mode and corner, with its constraints and without its exceptions
define port_timing
$(VIEWS_WORK)/timing/$(1)_$(2)_$(3).tsv: $(VIEWS)/$(TOP).v $(VIEWS)/$(TOP)_$(2).spef $(VIEWS_WORK)/sdc.stamp $(VIEWS)/$(TOP)_$(1).sdc flow/views.tcl flow/settings.tcl
	@mkdir -p $$(dir $$@) $(LOGS)
	$$(call run_stage,views_timing_$(1)_$(2)_$(3),flow/views.tcl,VIEW=port_timing MODE=$(1) CORNER=$(2) NETLIST=$(VIEWS)/$(TOP).v PARASITICS=$(VIEWS)/$(TOP)_$(2).spef SDC=$(VIEWS_WORK)/sdc/$(if $(filter bare,$(3)),bare/)$(1).sdc MODE_SDC=$(VIEWS)/$(TOP)_$(1).sdc PORT_TIMING=$$@.new)
	@mv $$@.new $$@
endef
$(foreach mode,$(MODES),$(foreach corner,$(VIEW_CORNERS),$(foreach kind,block bare,$(eval $(call port_timing,$(mode),$(corner),$(kind))))))

# one session for each mode and corner, then the model's ports and clocks against the netlist and its
# arcs against the flat block's port timing
define timing_model
$(VIEWS)/$(TOP)_$(1)_$(2).lib: $(BUILD)/6_final.odb $(BUILD)/6_final_$(2).spef $(VIEWS)/$(TOP).v $(VIEWS_WORK)/sdc.stamp $(VIEWS)/$(TOP)_$(1).sdc $(VIEWS_WORK)/timing/$(1)_$(2)_block.tsv $(VIEWS_WORK)/timing/$(1)_$(2)_bare.tsv flow/views.tcl flow/settings.tcl
	@mkdir -p $(VIEWS) $(LOGS)
	$$(call run_stage,views_$(1)_$(2),flow/views.tcl,VIEW=model CORNER=$(2) INPUT_DB=$(BUILD)/6_final.odb PARASITICS=$(BUILD)/6_final_$(2).spef SDC=$(VIEWS_WORK)/sdc/$(1).sdc TIMING_MODEL=$$@.new)
	@VIEW=check_model MODE=$(1) NETLIST=$(VIEWS)/$(TOP).v TIMING_MODEL=$$@.new $(STA) -no_init -exit flow/views.tcl > $(LOGS)/views_$(1)_$(2)_check.log 2>&1 || { grep -h 'FAIL\|rror' $(LOGS)/views_$(1)_$(2)_check.log | head -20; exit 1; }
	@VIEW=compare_model MODE=$(1) NETLIST=$(VIEWS)/$(TOP).v TIMING_MODEL=$$@.new MODE_SDC=$(VIEWS)/$(TOP)_$(1).sdc VIEWS_WORK=$(VIEWS_WORK) \
	  PORT_TIMING=$(VIEWS_WORK)/timing/$(1)_$(2)_block.tsv PORT_TIMING_BARE=$(VIEWS_WORK)/timing/$(1)_$(2)_bare.tsv COMPARISON=$(REPORTS)/views_$(1)_$(2)_model.tsv \
	  $(STA) -no_init -exit flow/views.tcl > $(LOGS)/views_$(1)_$(2)_compare.log 2>&1 || { grep -h 'FAIL\|rror' $(LOGS)/views_$(1)_$(2)_compare.log | head -20; exit 1; }
	@grep -h '^model: .*port checks' $(LOGS)/views_$(1)_$(2)_compare.log | sed 's|^|$(1) $(2) |'
	@mv $$@.new $$@
endef
$(foreach mode,$(MODES),$(foreach corner,$(VIEW_CORNERS),$(eval $(call timing_model,$(mode),$(corner)))))

# the register map, from the RTL and held to the interface document's tables
$(VIEWS)/$(TOP)_registers.csv: scripts/register_map.py doc/interface.rst $(RTL_FILES)
	@mkdir -p $(VIEWS)
	python3 scripts/register_map.py --rtl rtl --interface doc/interface.rst --output $@.new
	@mv $@.new $@

$(VIEWS)/$(TOP).v: $(BUILD)/6_final.v
	@[ -s $< ] || { echo "$< is empty"; exit 1; }
	@mkdir -p $(VIEWS)
	cp $< $@

$(VIEWS)/$(TOP)_%.spef: $(BUILD)/6_final_%.spef
	@[ -s $< ] || { echo "$< is empty"; exit 1; }
	@mkdir -p $(VIEWS)
	cp $< $@

$(VIEWS)/$(TOP).gds: $(BUILD)/final.gds
	@[ -s $< ] || { echo "$< is empty"; exit 1; }
	@mkdir -p $(VIEWS)
	cp $< $@
