# hand-off views of the final layout: abstract, timing models by mode and corner, netlist, parasitics,
# constraints and GDS
.PHONY: views

VIEWS := $(BUILD)/views_out
VIEWS_WORK := $(BUILD)/views_work
VIEW_CORNERS := slow fast
STA ?= sta
OPENROAD ?= openroad

VIEW_FILES := $(VIEWS)/$(TOP).lef $(VIEWS)/$(TOP).gds $(VIEWS)/$(TOP).v \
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
# every arc; the sourced files are filtered too
$(VIEWS_WORK)/sdc.stamp: $(wildcard constraints/*.sdc)
	@mkdir -p $(VIEWS_WORK)/sdc
	@for file in $^; do \
	  sed -e '/^[[:space:]]*set_driving_cell[[:space:]]/d' \
	    -e 's|^\([[:space:]]*source[[:space:]]\{1,\}\)constraints/|\1$(VIEWS_WORK)/sdc/|' $$file > $(VIEWS_WORK)/sdc/$$(basename $$file) || exit 1; \
	done
	@if grep -n 'set_driving_cell\|source[[:space:]]*constraints/' $(VIEWS_WORK)/sdc/*.sdc; then echo "constraints not filtered"; exit 1; fi
	@touch $@

$(VIEWS)/$(TOP).lef: $(BUILD)/6_final.odb flow/views.tcl flow/settings.tcl
	@mkdir -p $(VIEWS) $(LOGS)
	$(call run_stage,views_abstract,flow/views.tcl,VIEW=abstract INPUT_DB=$< ABSTRACT_LEF=$@.new)
	@VIEW=check_abstract ABSTRACT_LEF=$@.new $(OPENROAD) -no_init -exit flow/views.tcl > $(LOGS)/views_abstract_check.log 2>&1 || { grep -h 'FAIL\|rror' $(LOGS)/views_abstract_check.log; exit 1; }
	@mv $@.new $@

# one session for each mode and corner; the slow session also writes the mode's constraints as read
define timing_model
$(VIEWS)/$(TOP)_$(1)_$(2).lib: $(BUILD)/6_final.odb $(BUILD)/6_final_$(2).spef $(BUILD)/6_final.v $(VIEWS_WORK)/sdc.stamp flow/views.tcl flow/settings.tcl
	@mkdir -p $(VIEWS) $(LOGS)
	$$(call run_stage,views_$(1)_$(2),flow/views.tcl,VIEW=model CORNER=$(2) INPUT_DB=$(BUILD)/6_final.odb PARASITICS=$(BUILD)/6_final_$(2).spef SDC=$(VIEWS_WORK)/sdc/$(1).sdc TIMING_MODEL=$$@.new $(if $(filter slow,$(2)),MODE_SDC=$(VIEWS)/$(TOP)_$(1).sdc))
	@VIEW=check_model MODE=$(1) NETLIST=$(BUILD)/6_final.v TIMING_MODEL=$$@.new $(STA) -no_init -exit flow/views.tcl > $(LOGS)/views_$(1)_$(2)_check.log 2>&1 || { grep -h 'FAIL\|rror' $(LOGS)/views_$(1)_$(2)_check.log | head -20; exit 1; }
	@mv $$@.new $$@
endef
$(foreach mode,$(MODES),$(foreach corner,$(VIEW_CORNERS),$(eval $(call timing_model,$(mode),$(corner)))))

$(foreach mode,$(MODES),$(VIEWS)/$(TOP)_$(mode).sdc): $(VIEWS)/$(TOP)_%.sdc: $(VIEWS)/$(TOP)_%_slow.lib
	@[ -s $@ ] || { echo "$@ was not written with $<"; exit 1; }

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
