# current density of the supply, clock and signal wires and vias of each layout
.PHONY: metal-current-start metal-current metal-current-fault

CURRENT_THREADS := 4
CURRENT_VOLTS := 1.32
CURRENT_SUPPLY_VOLTS := 1.2
CURRENT_LEFS := --tech-lef $(PLATFORM_DIR)/lef/sg13g2_tech.lef --cell-lef $(PLATFORM_DIR)/lef/sg13g2_stdcell.lef \
  --cell-lef $(PLATFORM_DIR)/lef/$(SRAM).lef

# the sign-off's runs of each layout at the functional, shift and BIST peaks; the functional run also
# gives the toggle rate of every net
CURRENT_RUNS_start ?= $(ECO_SIGNOFF_OUT) build/signoff/eco_shift_peak build/signoff/eco_bist
CURRENT_RUNS_metal ?= build/signoff/$(TOP)-metal build/signoff/metal_shift_peak build/signoff/metal_bist

# $(call current_check,LAYOUT FOLDER,OUTPUT FOLDER,DEF,SIGN-OFF RUNS)
define current_check
	@mkdir -p $(2)
	@for run in $(4); do [ -s $$run/power/instances.tsv ] || { echo "current: no power table in $$run"; exit 1; }; done
	@[ -s $(word 1,$(4))/activity/activity.tcl ] || { echo "current: no activity in $(word 1,$(4))"; exit 1; }
	@for mode in func shift; do \
	  CURRENT_MODE=$$mode CURRENT_DEF=$(3) CURRENT_SPEF=$(1)/6_final_fast.spef CURRENT_EDGES=$(2)/edges_$$mode.tsv \
	    $(PNR_RUN) eco/metal/current_edges.tcl > $(2)/edges_$$mode.log 2>&1 || { tail -5 $(2)/edges_$$mode.log; exit 1; }; \
	done
	@CURRENT_DEF=$(3) CURRENT_OUT=$(2) CURRENT_SUPPLY_VOLTS=$(CURRENT_SUPPLY_VOLTS) \
	  CURRENT_POWER="func $(word 1,$(4))/power/instances.tsv shift $(word 2,$(4))/power/instances.tsv bist $(word 3,$(4))/power/instances.tsv" \
	  $(PNR_RUN) eco/metal/current_supply.tcl > $(2)/supply.log 2>&1 || { tail -5 $(2)/supply.log; exit 1; }
	@grep '^current supply' $(2)/supply.log
	python3 eco/metal/current.py --def $(3) $(CURRENT_LEFS) --edges $(2)/edges_func.tsv --edges $(2)/edges_shift.tsv \
	  --spef $(1)/6_final_slow.spef --activity $(word 1,$(4))/activity/activity.tcl --volts $(CURRENT_VOLTS) \
	  $(foreach mode,func shift bist,$(foreach net,VDD VSS,--supply $(2)/$(mode)_$(net).em.csv)) \
	  --title "$(3)" --report $(2)/current.rpt --nets $(2)/nets.tsv $(5)
endef

metal-current-start metal-current current-fault-run: private PNR_THREADS := $(CURRENT_THREADS)

metal-current-start: $(LAYOUT_start)/final.gds $(SRAM_LIBS)
	$(call current_check,$(LAYOUT_start),$(METAL_ANALYSIS)/start/current,$(LAYOUT_start)/6_final.def,$(CURRENT_RUNS_start),--report-only)

metal-current: $(LAYOUT_metal)/final.gds $(SRAM_LIBS)
	$(call current_check,$(LAYOUT_metal),$(METAL_ANALYSIS)/metal/current,$(LAYOUT_metal)/6_final.def,$(CURRENT_RUNS_metal))

# the check must fail on a copy of the 1.3 layout whose ring clock trunk is drawn at a fifth of its
# width, and name that net
CURRENT_FAULT_NET := clknet_0_ring_clk
CURRENT_FAULT_DIR := $(METAL_ANALYSIS)/fault/current

metal-current-fault: $(LAYOUT_start)/final.gds $(SRAM_LIBS)
	@mkdir -p $(CURRENT_FAULT_DIR)
	python3 tests/cases/metal/current/narrow_net.py $(LAYOUT_start)/6_final.def $(CURRENT_FAULT_DIR)/narrow.def \
	  --net $(CURRENT_FAULT_NET) --scale 0.2 --tech-lef $(PLATFORM_DIR)/lef/sg13g2_tech.lef
	@[ -s $(METAL_ANALYSIS)/start/current/current.rpt ] || { echo "metal-current-fault: no report of metal-current-start"; exit 1; }
	@if grep -qE '^$(CURRENT_FAULT_NET) +clock +(wire|via)' $(METAL_ANALYSIS)/start/current/current.rpt; then \
	  echo "metal-current-fault: $(CURRENT_FAULT_NET) is over its limit before it is narrowed"; exit 1; fi
	@if $(MAKE) --no-print-directory current-fault-run > $(CURRENT_FAULT_DIR)/run.log 2>&1; then \
	  echo "metal-current-fault: the narrowed $(CURRENT_FAULT_NET) passed"; exit 1; fi
	@grep -q '^current: cannot judge' $(CURRENT_FAULT_DIR)/run.log && { tail -3 $(CURRENT_FAULT_DIR)/run.log; exit 1; } || true
	@grep -E '^$(CURRENT_FAULT_NET) +clock +(wire|via)' $(CURRENT_FAULT_DIR)/current.rpt | head -3 | grep . \
	  || { echo "metal-current-fault: $(CURRENT_FAULT_NET) is not over its limit"; exit 1; }

.PHONY: current-fault-run

current-fault-run:
	$(call current_check,$(LAYOUT_start),$(CURRENT_FAULT_DIR),$(CURRENT_FAULT_DIR)/narrow.def,$(CURRENT_RUNS_start))
