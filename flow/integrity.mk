# the analyses read the final layout's DEF, netlist and extractions beside final.gds, with the scripts
# of release 1.4 in eco/metal
.PHONY: glitch-limits glitch-limits-fault coupling glitch glitch-fault threshold threshold-fault
.PHONY: delay delay-fault current current-fault current-fault-run

ANALYSIS := build/analysis
ANALYSIS_THREADS ?= 4
ANALYSIS_RUN = $(call pnr_run_threads,$(ANALYSIS_THREADS))
MODE_SDCS := $(addprefix constraints/,$(addsuffix .sdc,$(MODES)))

# glitch limits of every receiving cell pin of the final netlist and of the committed table, from
# ngspice at both corners; the regenerated table must equal the committed one, so a cell type that the
# table lacks fails, and one that the netlist no longer uses does not
LIMITS_DIR := $(ANALYSIS)/limits
GLITCH_LIMITS ?= eco/metal/glitch_limits.tsv
LIMITS_RUN = python3 eco/metal/limits/glitch_limits.py --jobs $(ANALYSIS_THREADS)

glitch-limits: $(BUILD)/final.gds
	@mkdir -p $(LIMITS_DIR)
	@echo "glitch limits from ngspice"
	@$(LIMITS_RUN) --netlist $(BUILD)/6_final.v --cover $(GLITCH_LIMITS) --work $(LIMITS_DIR)/decks \
	  --out $(LIMITS_DIR)/glitch_limits.tsv > $(LIMITS_DIR)/limits.log 2>&1 || { grep -m10 FAIL $(LIMITS_DIR)/limits.log; tail -1 $(LIMITS_DIR)/limits.log; exit 1; }
	@diff $(GLITCH_LIMITS) $(LIMITS_DIR)/glitch_limits.tsv > $(LIMITS_DIR)/table.diff || \
	  { echo "glitch-limits: the regenerated table differs from $(GLITCH_LIMITS)"; head -20 $(LIMITS_DIR)/table.diff; exit 1; }
	@grep "sg13g2_buf_1 output" $(LIMITS_DIR)/limits.log
	@echo "glitch-limits: $$(tail -1 $(LIMITS_DIR)/limits.log), table equal to $(GLITCH_LIMITS)"

# the buffer judged at its own input must fall below the sanity floor
glitch-limits-fault:
	@mkdir -p $(LIMITS_DIR)/fault
	@if $(LIMITS_RUN) --case tests/cases/metal/limits/input_observed.tsv --work $(LIMITS_DIR)/fault/decks \
	  --out $(LIMITS_DIR)/fault/glitch_limits.tsv > $(LIMITS_DIR)/fault/limits.log 2>&1; then \
	  echo "glitch-limits-fault: input_observed.tsv passed the limit generator"; exit 1; fi
	@grep -q "below the sanity floor" $(LIMITS_DIR)/fault/limits.log || \
	  { echo "glitch-limits-fault: the generator failed for another reason"; tail -5 $(LIMITS_DIR)/fault/limits.log; exit 1; }
	@echo "glitch-limits-fault: $$(grep -m1 'below the sanity floor' $(LIMITS_DIR)/fault/limits.log)"

# extraction with coupling kept per net pair; couplings under the threshold (fF) go to ground
COUPLE_THRESHOLD ?= 0.1
COUPLE := $(ANALYSIS)/couple/couple.spef
COUPLE_ALL := $(ANALYSIS)/couple_all/couple.spef

$(ANALYSIS)/couple/couple.stamp: $(BUILD)/final.gds FORCE
	$(call content_stamp,$(BUILD)/6_final.def eco/metal/couple.tcl flow/parasitics.tcl,$(COUPLE_THRESHOLD))

$(COUPLE): $(ANALYSIS)/couple/couple.stamp
	@echo "coupling extraction"
	@COUPLE_DEF=$(BUILD)/6_final.def COUPLE_SPEF=$@ COUPLE_THRESHOLD=$(COUPLE_THRESHOLD) \
	  openroad -no_init -exit eco/metal/couple.tcl > $(@D)/couple.log 2>&1 || { tail -5 $(@D)/couple.log; exit 1; }

coupling: $(COUPLE)

# every coupling kept, to measure what the threshold lumps
$(COUPLE_ALL): $(BUILD)/final.gds eco/metal/couple.tcl flow/parasitics.tcl
	@mkdir -p $(@D)
	@echo "extraction with every coupling kept"
	@COUPLE_DEF=$(BUILD)/6_final.def COUPLE_SPEF=$@ COUPLE_THRESHOLD=0 \
	  openroad -no_init -exit eco/metal/couple.tcl > $(@D)/couple.log 2>&1 || { tail -5 $(@D)/couple.log; exit 1; }

# crosstalk glitch on the quiet nets; the net that the router warned of last, if any, must be traced as
# a victim
GLITCH_DIR := $(ANALYSIS)/glitch
GLITCH_TIMING := $(GLITCH_DIR)/timing
GLITCH_CORNERS := slow fast
GLITCH_WATCH = $(call coupling_warned_net,$(sort $(wildcard $(LOGS)/[0-9]_*.log)))
GLITCH_SCRIPT = python3 eco/metal/glitch.py --platform $(PLATFORM_DIR) --sram $(SRAM) --sram-views $(SRAM_LIB_DIR) \
  $(addprefix --watch ,$(GLITCH_WATCH))
GLITCH_INPUTS = --nets $(GLITCH_TIMING)/nets.tsv --timing $(GLITCH_TIMING) --limits $(GLITCH_LIMITS)

$(GLITCH_TIMING)/done: $(BUILD)/final.gds $(SRAM_LIBS) eco/metal/glitch_timing.tcl flow/settings.tcl $(MODE_SDCS)
	@mkdir -p $(@D) && rm -f $@
	@echo "slews in every mode at both corners"
	@for mode in $(MODES); do for corner in $(GLITCH_CORNERS); do \
	  env LAYOUT=$(BUILD) CORNER=$$corner SDC=constraints/$$mode.sdc SLEWS=$(@D)/slews_$${mode}_$$corner.tsv \
	    $$([ $$mode.$$corner = func.slow ] && echo NETS=$(@D)/nets.tsv) \
	    $(ANALYSIS_RUN) eco/metal/glitch_timing.tcl > $(@D)/$${mode}_$$corner.log 2>&1 \
	    || { tail -5 $(@D)/$${mode}_$$corner.log; exit 1; }; \
	done; done
	@touch $@

$(GLITCH_DIR)/victims.tsv: $(GLITCH_TIMING)/done eco/metal/glitch.py design.json signoff/demmin_rx.common.toml $(wildcard constraints/*.sdc)
	$(GLITCH_SCRIPT) --nets $(GLITCH_TIMING)/nets.tsv --victims $@

glitch: $(GLITCH_TIMING)/done $(COUPLE) $(GLITCH_LIMITS)
	$(GLITCH_SCRIPT) $(GLITCH_INPUTS) --couple $(COUPLE) --report $(GLITCH_DIR)/glitch.rpt --table $(GLITCH_DIR)/glitch.tsv

# the reset net nearest its limit among those within it, with the coupling to its largest aggressor
# raised ten times and at least to four times the net's total capacitance, must come out over its limit;
# other nets may be over already, so the net is what is judged
GLITCH_FAULT := $(GLITCH_DIR)/fault

glitch-fault: $(GLITCH_TIMING)/done $(COUPLE) $(GLITCH_LIMITS)
	@mkdir -p $(GLITCH_FAULT)
	@$(GLITCH_SCRIPT) $(GLITCH_INPUTS) --couple $(COUPLE) --table $(GLITCH_FAULT)/layout.tsv > $(GLITCH_FAULT)/layout.log 2>&1 || true
	@[ -s $(GLITCH_FAULT)/layout.tsv ] || { echo "glitch-fault: no glitch table of the layout"; tail -3 $(GLITCH_FAULT)/layout.log; exit 1; }
	@python3 tests/cases/metal/glitch/raise_coupling.py --spef $(COUPLE) --table $(GLITCH_FAULT)/layout.tsv --within-limit --to-total 4 \
	  --output $(GLITCH_FAULT)/raised.spef | tee $(GLITCH_FAULT)/raised.log
	@if $(GLITCH_SCRIPT) $(GLITCH_INPUTS) --couple $(GLITCH_FAULT)/raised.spef --table $(GLITCH_FAULT)/raised.tsv \
	  > $(GLITCH_FAULT)/glitch.log 2>&1; then echo "glitch-fault: the glitch script passed on the raised coupling"; exit 1; fi
	@net=$$(sed -n 's/: coupling to .*//p' $(GLITCH_FAULT)/raised.log); \
	  awk -F'\t' -v net="$$net" 'NR == 1 {for (i = 1; i <= NF; i++) column[$$i] = i; next} \
	    $$column["net"] == net && $$column["margin"] < 0 {found = 1; print "glitch-fault: " net " at " $$column["corner"] \
	      ", peak " $$column["peak"] " against limit " $$column["limit"]} END {exit !found}' $(GLITCH_FAULT)/raised.tsv \
	  || { echo "glitch-fault: $$net is not over its limit on the raised coupling"; exit 1; }

# couplings kept by the threshold on each victim, against the sign-off's typical extraction where a
# sign-off run of the layout left one, else the flow's
SIGNOFF_TYPICAL := typ_1p20V_25C
THRESHOLD_SIGNOFF = $(or $(wildcard $(SIGNOFF_OUT)/parasitics/$(SIGNOFF_TYPICAL).spef),$(BUILD)/6_final.spef)

threshold: $(GLITCH_DIR)/victims.tsv $(COUPLE_ALL) $(COUPLE)
	python3 eco/metal/threshold.py --victims $(GLITCH_DIR)/victims.tsv --full $(COUPLE_ALL) --kept $(COUPLE) \
	  --threshold $(COUPLE_THRESHOLD) --signoff $(THRESHOLD_SIGNOFF) --table $(GLITCH_DIR)/threshold.tsv

# every coupling element under 1 fF lumped to ground must fail the threshold check
threshold-fault: $(GLITCH_DIR)/victims.tsv $(COUPLE_ALL)
	@mkdir -p $(GLITCH_FAULT)
	@python3 tests/cases/metal/glitch/lump_couplings.py --spef $(COUPLE_ALL) --below 1 --output $(GLITCH_FAULT)/lumped.spef
	@if python3 eco/metal/threshold.py --victims $(GLITCH_DIR)/victims.tsv --full $(COUPLE_ALL) --kept $(GLITCH_FAULT)/lumped.spef \
	  --threshold 1 --signoff $(BUILD)/6_final.spef --table $(GLITCH_FAULT)/threshold.tsv > $(GLITCH_FAULT)/threshold.log; \
	  then echo "threshold-fault: the check passed with couplings under 1 fF lumped"; exit 1; fi
	@grep -E '^(threshold|FAIL)' $(GLITCH_FAULT)/threshold.log

# delay from coupling, an estimate: every mode at both corners on late and early wires bounded from the
# coupling extraction, against the same timing on the sign-off's extraction; DELAY_REPORT_ONLY=1
# reports negative paths without failing
DELAY_DIR := $(ANALYSIS)/delay
DELAY_SCRIPT := eco/metal/delay.py
DELAY_TIMING := eco/metal/delay.tcl
DELAY_RUNS := $(foreach mode,$(MODES),$(foreach corner,slow fast,$(mode)_$(corner)))
DELAY_REPORT_ONLY ?=

# one timing run: $(1) output folder, $(2) mode, $(3) corner, $(4) netlist, $(5) early wires, $(6) late
# wires, $(7) paths listed below this slack (ns), $(8) driver slews written where given
define delay_timing
	@mkdir -p $(1)
	@CORNER=$(3) SDC=constraints/$(2).sdc NETLIST=$(4) SPEF_MIN=$(5) SPEF_MAX=$(6) OUT=$(1) DETAIL_SLACK=$(7) \
	  $(if $(8),SLEWS=$(8)) $(ANALYSIS_RUN) $(DELAY_TIMING) > $(1)/timing.log 2>&1 || { tail -5 $(1)/timing.log; exit 1; }
	@test -s $(1)/endpoints.tsv || { echo "$(1): no endpoints"; exit 1; }
endef

define delay_run
$(DELAY_DIR)/baseline/$(1)_$(2)/endpoints.tsv: $(BUILD)/final.gds $(DELAY_TIMING)
	@echo "delay baseline, $(1) at $(2)"
	$$(call delay_timing,$$(@D),$(1),$(2),$(BUILD)/6_final.v,$(BUILD)/6_final_$(2).spef,$(BUILD)/6_final_$(2).spef,0.3,$$(@D)/slews.tsv)

$(DELAY_DIR)/estimate/$(1)_$(2)/endpoints.tsv: $(DELAY_DIR)/$(2).bounds.json $(DELAY_TIMING)
	@echo "delay estimate, $(1) at $(2)"
	$$(call delay_timing,$$(@D),$(1),$(2),$(BUILD)/6_final.v,$(DELAY_DIR)/$(2).early.spef,$(DELAY_DIR)/$(2).late.spef,0)
endef

define delay_corner
$(DELAY_DIR)/$(1).bounds.json: $(COUPLE) $(DELAY_SCRIPT) $(foreach mode,$(MODES),$(DELAY_DIR)/baseline/$(mode)_$(1)/endpoints.tsv)
	@echo "late and early wires at $(1)"
	python3 $(DELAY_SCRIPT) bounds --spef $(COUPLE) --corner $(1) \
	  --slews $(foreach mode,$(MODES),$(DELAY_DIR)/baseline/$(mode)_$(1)/slews.tsv) \
	  --late $(DELAY_DIR)/$(1).late.spef --early $(DELAY_DIR)/$(1).early.spef --summary $$@
endef

$(foreach corner,slow fast,$(eval $(call delay_corner,$(corner)))\
  $(foreach mode,$(MODES),$(eval $(call delay_run,$(mode),$(corner)))))

delay: $(foreach run,$(DELAY_RUNS),$(DELAY_DIR)/baseline/$(run)/endpoints.tsv $(DELAY_DIR)/estimate/$(run)/endpoints.tsv)
	python3 $(DELAY_SCRIPT) report --layout $(BUILD) --runs $(DELAY_DIR) --couple $(COUPLE) \
	  --summaries $(DELAY_DIR)/slow.bounds.json $(DELAY_DIR)/fast.bounds.json --signoff $(SIGNOFF_OUT) \
	  --signoff-corners slow=$(SIGNOFF_CORNER_slow) fast=$(SIGNOFF_CORNER_fast) \
	  --out $(DELAY_DIR)/delay.rpt $(if $(DELAY_REPORT_ONLY),--report-only)

# the worst capture hold path at the fast corner that passes a hold cell, with its hold buffers bypassed
# in copies of the netlist and extractions, must come out negative
DELAY_FAULT := $(DELAY_DIR)/fault
DELAY_CAPTURE := $(DELAY_DIR)/baseline/capture_fast

$(DELAY_FAULT)/short.v: $(DELAY_CAPTURE)/endpoints.tsv $(COUPLE) $(DELAY_SCRIPT)
	@mkdir -p $(@D)
	python3 $(DELAY_SCRIPT) short --endpoints $(DELAY_CAPTURE)/endpoints.tsv --paths $(DELAY_CAPTURE)/paths.tsv \
	  --netlist $(BUILD)/6_final.v --out-netlist $@ \
	  --spefs $(COUPLE) $(@D)/couple.spef $(BUILD)/6_final_fast.spef $(@D)/fast.spef \
	  | tee $(@D)/short.txt

$(DELAY_FAULT)/baseline/capture_fast/endpoints.tsv: $(DELAY_FAULT)/short.v $(DELAY_TIMING)
	$(call delay_timing,$(@D),capture,fast,$<,$(DELAY_FAULT)/fast.spef,$(DELAY_FAULT)/fast.spef,0.3,$(@D)/slews.tsv)

$(DELAY_FAULT)/fast.bounds.json: $(DELAY_FAULT)/baseline/capture_fast/endpoints.tsv
	python3 $(DELAY_SCRIPT) bounds --spef $(@D)/couple.spef --corner fast --slews $(@D)/baseline/capture_fast/slews.tsv \
	  --late $(@D)/fast.late.spef --early $(@D)/fast.early.spef --summary $@

$(DELAY_FAULT)/estimate/capture_fast/endpoints.tsv: $(DELAY_FAULT)/fast.bounds.json
	$(call delay_timing,$(@D),capture,fast,$(DELAY_FAULT)/short.v,$(DELAY_FAULT)/fast.early.spef,$(DELAY_FAULT)/fast.late.spef,0)

delay-fault: $(DELAY_FAULT)/estimate/capture_fast/endpoints.tsv
	@if python3 $(DELAY_SCRIPT) report --layout "$(BUILD) with one hold path short" --runs $(DELAY_FAULT) --couple $(DELAY_FAULT)/couple.spef \
	  --summaries $(DELAY_FAULT)/fast.bounds.json --modes capture --corners fast --out $(DELAY_FAULT)/delay.rpt > $(DELAY_FAULT)/report.log 2>&1; then \
	  echo "delay-fault: the short hold path passed"; exit 1; fi
	@grep -q "^delay: .* paths negative on the estimate" $(DELAY_FAULT)/report.log || { echo "delay-fault: failed for another reason"; tail -5 $(DELAY_FAULT)/report.log; exit 1; }
	@grep -qF "$$(cut -d' ' -f1 $(DELAY_FAULT)/short.txt)" $(DELAY_FAULT)/delay.rpt || { echo "delay-fault: the short path is not among the negative ones"; exit 1; }
	@echo "delay-fault: $$(tail -1 $(DELAY_FAULT)/report.log)"

# current density of the supply, clock and signal wires and vias, from the sign-off's power runs at the
# functional, shift and BIST peaks; the functional run also gives the toggle rate of every net
CURRENT_DIR := $(ANALYSIS)/current
CURRENT_VOLTS := 1.32
CURRENT_SUPPLY_VOLTS := 1.2
CURRENT_LEFS := --tech-lef $(PLATFORM_DIR)/lef/sg13g2_tech.lef --cell-lef $(PLATFORM_DIR)/lef/sg13g2_stdcell.lef \
  --cell-lef $(PLATFORM_DIR)/lef/$(SRAM).lef
CURRENT_RUNS ?= $(SIGNOFF_OUT) build/signoff/shift_peak build/signoff/bist

# $(call current_check,OUTPUT FOLDER,DEF)
define current_check
	@mkdir -p $(1)
	@for run in $(CURRENT_RUNS); do [ -s $$run/power/instances.tsv ] || { echo "current: no power table in $$run"; exit 1; }; done
	@[ -s $(word 1,$(CURRENT_RUNS))/activity/activity.tcl ] || { echo "current: no activity in $(word 1,$(CURRENT_RUNS))"; exit 1; }
	@for mode in func shift; do \
	  CURRENT_MODE=$$mode CURRENT_DEF=$(2) CURRENT_SPEF=$(BUILD)/6_final_fast.spef CURRENT_EDGES=$(1)/edges_$$mode.tsv \
	    $(ANALYSIS_RUN) eco/metal/current_edges.tcl > $(1)/edges_$$mode.log 2>&1 || { tail -5 $(1)/edges_$$mode.log; exit 1; }; \
	done
	@CURRENT_DEF=$(2) CURRENT_OUT=$(1) CURRENT_SUPPLY_VOLTS=$(CURRENT_SUPPLY_VOLTS) \
	  CURRENT_POWER="func $(word 1,$(CURRENT_RUNS))/power/instances.tsv shift $(word 2,$(CURRENT_RUNS))/power/instances.tsv bist $(word 3,$(CURRENT_RUNS))/power/instances.tsv" \
	  $(ANALYSIS_RUN) eco/metal/current_supply.tcl > $(1)/supply.log 2>&1 || { tail -5 $(1)/supply.log; exit 1; }
	@grep '^current supply' $(1)/supply.log
	python3 eco/metal/current.py --def $(2) $(CURRENT_LEFS) --edges $(1)/edges_func.tsv --edges $(1)/edges_shift.tsv \
	  --spef $(BUILD)/6_final_slow.spef --activity $(word 1,$(CURRENT_RUNS))/activity/activity.tcl --volts $(CURRENT_VOLTS) \
	  $(foreach mode,func shift bist,$(foreach net,VDD VSS,--supply $(1)/$(mode)_$(net).em.csv)) \
	  --title "$(2)" --report $(1)/current.rpt --nets $(1)/nets.tsv
endef

current: $(BUILD)/final.gds $(SRAM_LIBS)
	$(call current_check,$(CURRENT_DIR),$(BUILD)/6_final.def)

# the clock net whose worst wire or via comes nearest its limit without passing it in the report of
# make current, drawn at a fifth of its width in a copy of the layout, must come out over its limit
CURRENT_FAULT := $(CURRENT_DIR)/fault
CURRENT_FAULT_NET = $(shell awk -F'\t' 'NR > 1 && $$2 == "clock" && $$3 < 1 {print $$1; exit}' $(CURRENT_DIR)/nets.tsv 2>/dev/null)

current-fault: $(BUILD)/final.gds $(SRAM_LIBS)
	@[ -s $(CURRENT_DIR)/current.rpt ] && [ -s $(CURRENT_DIR)/nets.tsv ] || { echo "current-fault: no report of make current"; exit 1; }
	@[ -n "$(CURRENT_FAULT_NET)" ] || { echo "current-fault: no clock net within its limit in $(CURRENT_DIR)/nets.tsv"; exit 1; }
	@mkdir -p $(CURRENT_FAULT)
	python3 tests/cases/metal/current/narrow_net.py $(BUILD)/6_final.def $(CURRENT_FAULT)/narrow.def \
	  --net $(CURRENT_FAULT_NET) --scale 0.2 --tech-lef $(PLATFORM_DIR)/lef/sg13g2_tech.lef
	@if grep -qE '^$(CURRENT_FAULT_NET) +clock +(wire|via)' $(CURRENT_DIR)/current.rpt; then \
	  echo "current-fault: $(CURRENT_FAULT_NET) is over its limit before it is narrowed"; exit 1; fi
	@if $(MAKE) --no-print-directory current-fault-run > $(CURRENT_FAULT)/run.log 2>&1; then \
	  echo "current-fault: the narrowed $(CURRENT_FAULT_NET) passed"; exit 1; fi
	@grep -q '^current: cannot judge' $(CURRENT_FAULT)/run.log && { tail -3 $(CURRENT_FAULT)/run.log; exit 1; } || true
	@grep -E '^$(CURRENT_FAULT_NET) +clock +(wire|via)' $(CURRENT_FAULT)/current.rpt | head -3 | grep . \
	  || { echo "current-fault: $(CURRENT_FAULT_NET) is not over its limit"; exit 1; }

current-fault-run:
	$(call current_check,$(CURRENT_FAULT),$(CURRENT_FAULT)/narrow.def)
