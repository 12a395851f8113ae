ECO_DIR := build/eco
ECO_SRC := $(ECO_DIR)/src
ECO_SYNTH_DIR := $(ECO_DIR)/synth
ECO_SYNTH_NETLIST := $(ECO_SYNTH_DIR)/$(TOP).v
ECO_BUILD := $(ECO_DIR)/$(TOP)
ECO_PATCHES := $(sort $(wildcard eco/*.patch))
ECO_SIGNOFF_OUT := build/signoff/$(TOP)-eco

.PHONY: eco-sources eco-synth eco-start eco-start-fault eco-layout

# patched copy of the sources
ECO_COPIED := rtl tb model tests/unit design.json

eco-sources: $(ECO_SRC)/design.json

$(ECO_DIR)/sources.stamp: FORCE
	$(call content_stamp,$(shell find $(ECO_COPIED) -type f ! -name '*.pyc' | sort) $(ECO_PATCHES) scripts/eco_design.py,$(ECO_COPIED))

# $(call apply_patches,FOLDER): a patch that is rejected, needs fuzz or looks applied already fails
apply_patches = for patch in $(ECO_PATCHES); do \
  echo "$(1): $$patch"; \
  patch -p1 --batch --forward --fuzz=0 --no-backup-if-mismatch -s -d $(1) -i $(CURDIR)/$$patch || { echo "$$patch does not apply to $(1)"; exit 1; }; \
done

$(ECO_SRC)/design.json: $(ECO_DIR)/sources.stamp
	@rm -rf $(ECO_SRC) && mkdir -p $(ECO_SRC)
	@rsync -a --relative --exclude __pycache__ $(ECO_COPIED) $(ECO_SRC)/
	@$(call apply_patches,$(ECO_SRC)) || { rm -rf $(ECO_SRC); exit 1; }
	python3 scripts/eco_design.py $(ECO_SRC) $(ECO_SRC)/design.json || { rm -rf $(ECO_SRC); exit 1; }

.PHONY: eco-patch-fault

# the patches applied a second time, to the patched copy, must fail
eco-patch-fault: $(ECO_SRC)/design.json
	@rm -rf $(ECO_DIR)/twice && cp -r $(ECO_SRC) $(ECO_DIR)/twice
	@if ( $(call apply_patches,$(ECO_DIR)/twice) ) > $(ECO_DIR)/twice.log 2>&1; then \
	  echo "eco-patch-fault: the patches applied twice"; exit 1; fi
	@grep -h 'does not apply' $(ECO_DIR)/twice.log

# synthesis of the copy, with the main synthesis' script and settings
ECO_RTL_FILES = $(shell python3 -c 'import json; print(" ".join(json.load(open("$(ECO_SRC)/design.json"))["files"]))' 2>/dev/null)

eco-synth: $(ECO_SYNTH_NETLIST)

$(ECO_SYNTH_DIR)/synth.stamp $(ECO_SYNTH_NETLIST): SYNTH_DIR := $(ECO_SYNTH_DIR)
$(ECO_SYNTH_DIR)/synth.stamp $(ECO_SYNTH_NETLIST): SYNTH_NETLIST := $(ECO_SYNTH_NETLIST)
$(ECO_SYNTH_DIR)/synth.stamp $(ECO_SYNTH_NETLIST): RTL_FILES = $(ECO_RTL_FILES)

$(ECO_SYNTH_DIR)/synth.stamp: $(SRAM_LIBS) $(ECO_SRC)/design.json FORCE
	@[ -n "$(RTL_FILES)" ] || { echo "no RTL files in $(ECO_SRC)/design.json"; exit 1; }
	$(call content_stamp,$(RTL_FILES) tools/synth.tcl $(CONSTRAINTS) $(SRAM_LIBS),$(SYNTH_EFFORT) $(KEEP_CELLS) $(TOOL_VERSIONS))

$(ECO_SYNTH_NETLIST): $(ECO_SYNTH_DIR)/synth.stamp
	@echo synthesis of the ECO
	@$(SYNTH_RUN) > $(SYNTH_DIR)/synth.log 2>&1 || { tail -20 $(SYNTH_DIR)/synth.log; exit 1; }
	@$(SYNTH_SUMMARY) $(SYNTH_DIR)/synth.log || true

# the start is release 1.2's GDS as signed off, rebuilt by the main flow; the file is rewritten only
# when the hash changes, so that stages which depend on it by date are not redone
START_GDS := $(BUILD)/final.gds
ECO_START := $(ECO_DIR)/start.sha256

eco-start: $(ECO_START)

$(ECO_START): $(START_GDS) eco/start.sha256 FORCE
	@mkdir -p $(dir $@)
	@scripts/start_gds.sh $(START_GDS) eco/start.sha256
	@cmp -s eco/start.sha256 $@ || cp eco/start.sha256 $@

# the hash check must fail on a GDS that is not the start's
eco-start-fault:
	@mkdir -p $(ECO_DIR)
	@printf 'not release 1.2\n' > $(ECO_DIR)/wrong.gds
	@if scripts/start_gds.sh $(ECO_DIR)/wrong.gds eco/start.sha256; then \
	  echo "eco-start-fault: $(ECO_DIR)/wrong.gds passed the start check"; exit 1; \
	else echo "eco-start-fault: the wrong GDS fails the start check"; fi

# layout stages from the start's final database, and the spare cells
include eco/layout.mk
include eco/spares.mk

# the ECO's bench against the release RTL and its own, the seed sweep and the stop search
include eco/function.mk

eco-layout: $(ECO_BUILD)/final.gds

# the project's checks on the ECO layout: the main targets with BUILD moved to the ECO's folder, whose
# final files carry the main flow's names and are taken as built, so that no flow stage runs there
ECO_FINAL := $(addprefix $(ECO_BUILD)/,6_final.odb 6_final.def 6_final.v 6_final.spef 6_final_slow.spef 6_final_fast.spef final.gds)
ECO_CHECKS := check-clocks scan-shift four-state bist-netlist ir correlate gating-share hold-classes

ECO_CHECKS_MAKE = $(MAKE) --no-print-directory BUILD=$(ECO_BUILD) BUILT_LAYOUT=1 $(addprefix -o ,$(ECO_FINAL)) \
  SYNTH_DIR=$(ECO_SYNTH_DIR) SRAM_LIB_DIR=$(SRAM_LIB_DIR) RTL_FILES='$(ECO_RTL_FILES)' BENCH_SOURCES=$(ECO_SRC) \
  SIGNOFF_OUT=$(ECO_SIGNOFF_OUT) POWER_DIR=$(ECO_DIR)/power SCAN_NETLIST=$(ECO_BUILD)/6_final.v \
  FOUR_STATE_NETLISTS=$(ECO_BUILD)/6_final.v HOLD_START=$(BUILD)

.PHONY: $(addprefix eco-,$(ECO_CHECKS)) eco-views eco-cell-kinds

$(addprefix eco-,$(ECO_CHECKS)): eco-%: $(ECO_BUILD)/final.gds $(SRAM_LIBS) $(ECO_SRC)/design.json
	@mkdir -p $(ECO_BUILD)/logs $(ECO_BUILD)/reports
	@$(ECO_CHECKS_MAKE) $*

# taken as built, the final files look older than anything made from them, so the views are written afresh
eco-views: $(ECO_BUILD)/final.gds $(SRAM_LIBS) $(ECO_SRC)/design.json
	@rm -rf $(ECO_BUILD)/views_out $(ECO_BUILD)/views_work
	@mkdir -p $(ECO_BUILD)/logs $(ECO_BUILD)/reports
	@$(ECO_CHECKS_MAKE) views

# the start's netlist is read as built, since the start's checks beside this one may be reading its stamps
eco-cell-kinds: $(ECO_BUILD)/final.gds $(ECO_SYNTH_NETLIST)
	python3 scripts/cell_kinds.py $(SYNTH_NETLIST) $(ECO_SYNTH_NETLIST) $(ECO_BUILD)/6_final.def

# release 1.4, a metal-only ECO on this one's final layout
include eco/metal/metal.mk
