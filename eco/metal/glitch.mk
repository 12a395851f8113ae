# crosstalk glitch on the quiet nets, and the coupling kept by the extraction's threshold
GLITCH_LIMITS ?= eco/metal/glitch_limits.tsv
GLITCH_WATCH := reset_tree_101104607
GLITCH_CORNERS := slow fast
GLITCH_SCRIPT = python3 eco/metal/glitch.py --platform $(PLATFORM_DIR) --sram $(SRAM) --sram-views $(SRAM_LIB_DIR) \
  $(addprefix --watch ,$(GLITCH_WATCH))

SIGNOFF_OUT_start := $(ECO_SIGNOFF_OUT)
SIGNOFF_OUT_metal := build/signoff/$(TOP)-metal

# the dumps run at 4 threads; a target-specific PNR_THREADS would reach the layout stages' stamps
GLITCH_PNR_RUN = $(subst -threads $(PNR_THREADS),-threads 4,$(PNR_RUN))

define metal_glitch
$(METAL_ANALYSIS)/$(1)/glitch/timing/done: $(LAYOUT_$(1))/final.gds $(SRAM_LIBS) eco/metal/glitch_timing.tcl flow/settings.tcl $(addprefix constraints/,$(addsuffix .sdc,$(MODES)))
	@mkdir -p $$(@D) && rm -f $$@
	@echo "slews of $(1) in every mode at both corners"
	@for mode in $(MODES); do for corner in $(GLITCH_CORNERS); do \
	  env LAYOUT=$(LAYOUT_$(1)) CORNER=$$$$corner SDC=constraints/$$$$mode.sdc SLEWS=$$(@D)/slews_$$$${mode}_$$$$corner.tsv \
	    $$$$([ $$$$mode.$$$$corner = func.slow ] && echo NETS=$$(@D)/nets.tsv) \
	    $$(GLITCH_PNR_RUN) eco/metal/glitch_timing.tcl > $$(@D)/$$$${mode}_$$$$corner.log 2>&1 \
	    || { tail -5 $$(@D)/$$$${mode}_$$$$corner.log; exit 1; }; \
	done; done
	@touch $$@

$(METAL_ANALYSIS)/$(1)/glitch/victims.tsv: $(METAL_ANALYSIS)/$(1)/glitch/timing/done eco/metal/glitch.py design.json signoff/demmin_rx.common.toml $(wildcard constraints/*.sdc)
	$(GLITCH_SCRIPT) --nets $$(<D)/nets.tsv --victims $$@

.PHONY: metal-glitch-$(1) metal-threshold-$(1)
metal-glitch-$(1): $(METAL_ANALYSIS)/$(1)/glitch/timing/done $(METAL_ANALYSIS)/$(1)/couple/couple.spef $(GLITCH_LIMITS)
	$(GLITCH_SCRIPT) --nets $(METAL_ANALYSIS)/$(1)/glitch/timing/nets.tsv --timing $(METAL_ANALYSIS)/$(1)/glitch/timing \
	  --couple $(METAL_ANALYSIS)/$(1)/couple/couple.spef --limits $(GLITCH_LIMITS) \
	  --report $(METAL_ANALYSIS)/$(1)/glitch/glitch.rpt --table $(METAL_ANALYSIS)/$(1)/glitch/glitch.tsv \
	  $(if $(filter start,$(1)),--report-only)

# every coupling kept, to measure what the threshold lumps
$(METAL_ANALYSIS)/$(1)/couple_all/couple.spef: $(LAYOUT_$(1))/final.gds eco/metal/couple.tcl flow/parasitics.tcl
	@mkdir -p $$(@D)
	@echo "extraction of $(1) with every coupling kept"
	@COUPLE_DEF=$(LAYOUT_$(1))/6_final.def COUPLE_SPEF=$$@ COUPLE_THRESHOLD=0 \
	  openroad -no_init -exit eco/metal/couple.tcl > $$(@D)/couple.log 2>&1 || { tail -5 $$(@D)/couple.log; exit 1; }

metal-threshold-$(1): $(METAL_ANALYSIS)/$(1)/glitch/victims.tsv $(METAL_ANALYSIS)/$(1)/couple_all/couple.spef $(METAL_ANALYSIS)/$(1)/couple/couple.spef
	python3 eco/metal/threshold.py --victims $(METAL_ANALYSIS)/$(1)/glitch/victims.tsv \
	  --full $(METAL_ANALYSIS)/$(1)/couple_all/couple.spef --kept $(METAL_ANALYSIS)/$(1)/couple/couple.spef \
	  --threshold $(COUPLE_THRESHOLD) $$(call signoff_parasitics,$(1)) --table $(METAL_ANALYSIS)/$(1)/glitch/threshold.tsv
endef

# the sign-off's typical extraction where a sign-off run of the layout left one, else the flow's
SIGNOFF_TYPICAL := typ_1p20V_25C
signoff_parasitics = --signoff $(or $(wildcard $(SIGNOFF_OUT_$(1))/parasitics/$(SIGNOFF_TYPICAL).spef),$(LAYOUT_$(1))/6_final.spef)

$(foreach layout,$(METAL_LAYOUTS),$(eval $(call metal_glitch,$(layout))))

.PHONY: metal-glitch metal-threshold
metal-glitch: metal-glitch-metal
metal-threshold: metal-threshold-metal

# failing cases on the 1.3 layout: the reset net nearest its limit with ten times the coupling to its
# largest aggressor, and every coupling element under 1 fF lumped to ground
GLITCH_FAULT := $(METAL_ANALYSIS)/start/glitch/fault
GLITCH_START_INPUTS = --nets $(METAL_ANALYSIS)/start/glitch/timing/nets.tsv --timing $(METAL_ANALYSIS)/start/glitch/timing \
  --limits $(GLITCH_LIMITS)

.PHONY: metal-glitch-fault metal-threshold-fault
metal-glitch-fault: $(METAL_ANALYSIS)/start/glitch/timing/done $(METAL_ANALYSIS)/start/couple/couple.spef $(GLITCH_LIMITS)
	@mkdir -p $(GLITCH_FAULT)
	@$(GLITCH_SCRIPT) $(GLITCH_START_INPUTS) --couple $(METAL_ANALYSIS)/start/couple/couple.spef \
	  --table $(GLITCH_FAULT)/start.tsv > $(GLITCH_FAULT)/start.log 2>&1 || true
	@python3 tests/cases/metal/glitch/raise_coupling.py --spef $(METAL_ANALYSIS)/start/couple/couple.spef \
	  --table $(GLITCH_FAULT)/start.tsv --output $(GLITCH_FAULT)/raised.spef | tee $(GLITCH_FAULT)/raised.log
	@if $(GLITCH_SCRIPT) $(GLITCH_START_INPUTS) --couple $(GLITCH_FAULT)/raised.spef --table $(GLITCH_FAULT)/raised.tsv \
	  > $(GLITCH_FAULT)/glitch.log 2>&1; then echo "metal-glitch-fault: the glitch script passed on the raised coupling"; exit 1; fi
	@net=$$(sed -n 's/: coupling to .*//p' $(GLITCH_FAULT)/raised.log); \
	  awk -F'\t' -v net="$$net" 'NR == 1 {for (i = 1; i <= NF; i++) column[$$i] = i; next} \
	    $$column["net"] == net && $$column["margin"] < 0 {found = 1; print "metal-glitch-fault: " net " at " $$column["corner"] \
	      ", peak " $$column["peak"] " against limit " $$column["limit"]} END {exit !found}' $(GLITCH_FAULT)/raised.tsv \
	  || { echo "metal-glitch-fault: $$net is not over its limit on the raised coupling"; exit 1; }

metal-threshold-fault: $(METAL_ANALYSIS)/start/glitch/victims.tsv $(METAL_ANALYSIS)/start/couple_all/couple.spef
	@mkdir -p $(GLITCH_FAULT)
	@python3 tests/cases/metal/glitch/lump_couplings.py --spef $(METAL_ANALYSIS)/start/couple_all/couple.spef --below 1 \
	  --output $(GLITCH_FAULT)/lumped.spef
	@if python3 eco/metal/threshold.py --victims $(METAL_ANALYSIS)/start/glitch/victims.tsv \
	  --full $(METAL_ANALYSIS)/start/couple_all/couple.spef --kept $(GLITCH_FAULT)/lumped.spef --threshold 1 \
	  --signoff $(LAYOUT_start)/6_final.spef --table $(GLITCH_FAULT)/threshold.tsv > $(GLITCH_FAULT)/threshold.log; \
	  then echo "metal-threshold-fault: the check passed with couplings under 1 fF lumped"; exit 1; fi
	@grep -E '^(threshold|FAIL)' $(GLITCH_FAULT)/threshold.log
