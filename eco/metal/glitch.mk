# crosstalk glitch on the quiet nets, and the coupling kept by the extraction's threshold
GLITCH_LIMITS ?= eco/metal/glitch_limits.tsv
GLITCH_WATCH := reset_tree_101104607
GLITCH_CORNERS := slow fast
GLITCH_SCRIPT = python3 eco/metal/glitch.py --platform $(PLATFORM_DIR) --sram $(SRAM) --sram-views $(SRAM_LIB_DIR) \
  $(addprefix --watch ,$(GLITCH_WATCH))

# the sign-off's own extraction where a sign-off run of the layout left one, else the layout's
SIGNOFF_OUT_start := $(ECO_SIGNOFF_OUT)
SIGNOFF_OUT_metal := build/signoff/$(TOP)-metal
THRESHOLD_FAULT := 5

define metal_glitch
$(METAL_ANALYSIS)/$(1)/glitch/timing/done: PNR_THREADS := 4
$(METAL_ANALYSIS)/$(1)/glitch/timing/done: $(LAYOUT_$(1))/final.gds $(SRAM_LIBS) eco/metal/glitch_timing.tcl flow/settings.tcl $(addprefix constraints/,$(addsuffix .sdc,$(MODES)))
	@mkdir -p $$(@D) && rm -f $$@
	@echo "slews of $(1) in every mode at both corners"
	@for mode in $(MODES); do for corner in $(GLITCH_CORNERS); do \
	  env LAYOUT=$(LAYOUT_$(1)) CORNER=$$$$corner SDC=constraints/$$$$mode.sdc SLEWS=$$(@D)/slews_$$$${mode}_$$$$corner.tsv \
	    $$$$([ $$$$mode.$$$$corner = func.slow ] && echo NETS=$$(@D)/nets.tsv) \
	    $$(PNR_RUN) eco/metal/glitch_timing.tcl > $$(@D)/$$$${mode}_$$$$corner.log 2>&1 \
	    || { tail -5 $$(@D)/$$$${mode}_$$$$corner.log; exit 1; }; \
	done; done
	@touch $$@

$(METAL_ANALYSIS)/$(1)/glitch/victims.tsv: $(METAL_ANALYSIS)/$(1)/glitch/timing/done eco/metal/glitch.py
	$(GLITCH_SCRIPT) --nets $$(<D)/nets.tsv --victims $$@

.PHONY: metal-glitch-$(1) metal-threshold-$(1)
metal-glitch-$(1): $(METAL_ANALYSIS)/$(1)/glitch/timing/done $(METAL_ANALYSIS)/$(1)/couple/couple.spef $(GLITCH_LIMITS)
	$(GLITCH_SCRIPT) --nets $(METAL_ANALYSIS)/$(1)/glitch/timing/nets.tsv --timing $(METAL_ANALYSIS)/$(1)/glitch/timing \
	  --couple $(METAL_ANALYSIS)/$(1)/couple/couple.spef --limits $(GLITCH_LIMITS) \
	  --report $(METAL_ANALYSIS)/$(1)/glitch/glitch.rpt --table $(METAL_ANALYSIS)/$(1)/glitch/glitch.tsv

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

# the sign-off writes its slow corner's parasitics with the capacitance scaled
signoff_parasitics = $(if $(wildcard $(SIGNOFF_OUT_$(1))/parasitics/$(SIGNOFF_CORNER_slow).spef),\
  --signoff $(SIGNOFF_OUT_$(1))/parasitics/$(SIGNOFF_CORNER_slow).spef --signoff-scale $(SLOW_CAPACITANCE),\
  --signoff $(LAYOUT_$(1))/6_final.spef --signoff-scale 1)
SLOW_CAPACITANCE = $(shell sed -n 's/^set corner_capacitance {slow \([0-9.]*\) .*/\1/p' flow/settings.tcl)

$(foreach layout,$(METAL_LAYOUTS),$(eval $(call metal_glitch,$(layout))))

.PHONY: metal-glitch metal-threshold
metal-glitch: metal-glitch-metal
metal-threshold: metal-threshold-metal
