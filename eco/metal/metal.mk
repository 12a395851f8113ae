# release 1.4: crosstalk and current density of the 1.3 layout, and the metal-only ECO that mends them
METAL_DIR := build/metal
METAL_BUILD := $(METAL_DIR)/$(TOP)
METAL_ANALYSIS := $(METAL_DIR)/analysis

# the two layouts that the analyses read: 1.3 (start) and 1.4 (metal); each folder holds 6_final.def,
# 6_final.v, 6_final_slow.spef, 6_final_fast.spef and final.gds under the main flow's names
LAYOUT_start := $(ECO_BUILD)
LAYOUT_metal := $(METAL_BUILD)
METAL_LAYOUTS := start metal

# extraction with coupling kept per net pair; couplings under the threshold (fF) go to ground
COUPLE_THRESHOLD ?= 0.1

define metal_couple
$(METAL_ANALYSIS)/$(1)/couple/couple.stamp: $(LAYOUT_$(1))/final.gds FORCE
	$$(call content_stamp,$(LAYOUT_$(1))/6_final.def eco/metal/couple.tcl flow/parasitics.tcl,$(COUPLE_THRESHOLD))

$(METAL_ANALYSIS)/$(1)/couple/couple.spef: $(METAL_ANALYSIS)/$(1)/couple/couple.stamp
	@echo "coupling extraction of $(1)"
	@COUPLE_DEF=$(LAYOUT_$(1))/6_final.def COUPLE_SPEF=$$@ COUPLE_THRESHOLD=$(COUPLE_THRESHOLD) \
	  openroad -no_init -exit eco/metal/couple.tcl > $$(@D)/couple.log 2>&1 || { tail -5 $$(@D)/couple.log; exit 1; }

.PHONY: metal-couple-$(1)
metal-couple-$(1): $(METAL_ANALYSIS)/$(1)/couple/couple.spef
endef
$(foreach layout,$(METAL_LAYOUTS),$(eval $(call metal_couple,$(layout))))

# the analyses, the layout stages and the configuration's targets, one include each
include $(sort $(filter-out eco/metal/metal.mk,$(wildcard eco/metal/*.mk)))
