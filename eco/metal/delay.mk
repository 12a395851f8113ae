# delay from coupling, an estimate: every mode at both corners on late and early wires bounded from the
# coupling extraction, against the same timing on the sign-off's extraction
DELAY_SCRIPT := eco/metal/delay.py
DELAY_TIMING := eco/metal/delay.tcl
DELAY_RUNS := $(foreach mode,$(MODES),$(foreach corner,slow fast,$(mode)_$(corner)))
DELAY_TARGET_start := metal-delay-start
DELAY_TARGET_metal := metal-delay
DELAY_SIGNOFF_start := build/signoff/$(TOP)-eco
DELAY_SIGNOFF_metal := build/signoff/$(TOP)-metal

# DELAY_REPORT_ONLY=1 reports negative paths without failing
DELAY_REPORT_ONLY ?=

# one timing run: $(1) output folder, $(2) mode, $(3) corner, $(4) netlist, $(5) early wires, $(6) late
# wires, $(7) paths listed below this slack (ns), $(8) driver slews written where given
define delay_timing
	@mkdir -p $(1)
	@CORNER=$(3) SDC=constraints/$(2).sdc NETLIST=$(4) SPEF_MIN=$(5) SPEF_MAX=$(6) OUT=$(1) DETAIL_SLACK=$(7) \
	  $(if $(8),SLEWS=$(8)) $(PNR_RUN) $(DELAY_TIMING) > $(1)/timing.log 2>&1 || { tail -5 $(1)/timing.log; exit 1; }
	@test -s $(1)/endpoints.tsv || { echo "$(1): no endpoints"; exit 1; }
endef

define delay_run
$(METAL_ANALYSIS)/$(1)/delay/baseline/$(2)_$(3)/endpoints.tsv: $(LAYOUT_$(1))/6_final.v $(LAYOUT_$(1))/final.gds $(DELAY_TIMING)
	@echo "delay baseline of $(1), $(2) at $(3)"
	$$(call delay_timing,$$(@D),$(2),$(3),$(LAYOUT_$(1))/6_final.v,$(LAYOUT_$(1))/6_final_$(3).spef,$(LAYOUT_$(1))/6_final_$(3).spef,0.3,$$(@D)/slews.tsv)

$(METAL_ANALYSIS)/$(1)/delay/estimate/$(2)_$(3)/endpoints.tsv: $(METAL_ANALYSIS)/$(1)/delay/$(3).bounds.json $(DELAY_TIMING)
	@echo "delay estimate of $(1), $(2) at $(3)"
	$$(call delay_timing,$$(@D),$(2),$(3),$(LAYOUT_$(1))/6_final.v,$$(<D)/$(3).early.spef,$$(<D)/$(3).late.spef,0)

$(METAL_ANALYSIS)/$(1)/delay/baseline/$(2)_$(3)/endpoints.tsv $(METAL_ANALYSIS)/$(1)/delay/estimate/$(2)_$(3)/endpoints.tsv: private PNR_THREADS = 4
endef

define delay_corner
$(METAL_ANALYSIS)/$(1)/delay/$(2).bounds.json: $(METAL_ANALYSIS)/$(1)/couple/couple.spef $(DELAY_SCRIPT) \
  $(foreach mode,$(MODES),$(METAL_ANALYSIS)/$(1)/delay/baseline/$(mode)_$(2)/endpoints.tsv)
	@echo "late and early wires of $(1) at $(2)"
	python3 $(DELAY_SCRIPT) bounds --spef $$< --corner $(2) \
	  --slews $(foreach mode,$(MODES),$$(@D)/baseline/$(mode)_$(2)/slews.tsv) \
	  --late $$(@D)/$(2).late.spef --early $$(@D)/$(2).early.spef --summary $$@
endef

define delay_layout
.PHONY: $(DELAY_TARGET_$(1))
$(DELAY_TARGET_$(1)): $(foreach run,$(DELAY_RUNS),$(METAL_ANALYSIS)/$(1)/delay/baseline/$(run)/endpoints.tsv \
  $(METAL_ANALYSIS)/$(1)/delay/estimate/$(run)/endpoints.tsv)
	python3 $(DELAY_SCRIPT) report --layout $(1) --runs $(METAL_ANALYSIS)/$(1)/delay \
	  --couple $(METAL_ANALYSIS)/$(1)/couple/couple.spef --summaries $(METAL_ANALYSIS)/$(1)/delay/slow.bounds.json \
	  $(METAL_ANALYSIS)/$(1)/delay/fast.bounds.json --signoff $(DELAY_SIGNOFF_$(1)) \
	  --signoff-corners slow=$(SIGNOFF_CORNER_slow) fast=$(SIGNOFF_CORNER_fast) \
	  --out $(METAL_ANALYSIS)/$(1)/delay/delay.rpt $(if $(or $(DELAY_REPORT_ONLY),$(filter start,$(1))),--report-only)
endef

$(foreach layout,$(METAL_LAYOUTS),\
  $(eval $(call delay_layout,$(layout)))\
  $(foreach corner,slow fast,$(eval $(call delay_corner,$(layout),$(corner)))\
    $(foreach mode,$(MODES),$(eval $(call delay_run,$(layout),$(mode),$(corner))))))

# the fault: the worst capture hold path between shift groups at the fast corner, with its hold
# buffers bypassed in copies of the 1.3 netlist and extractions, must come out negative
DELAY_FAULT := $(METAL_ANALYSIS)/start/delay/fault
DELAY_START_CAPTURE := $(METAL_ANALYSIS)/start/delay/baseline/capture_fast

$(DELAY_FAULT)/short.v: $(DELAY_START_CAPTURE)/endpoints.tsv $(METAL_ANALYSIS)/start/couple/couple.spef $(DELAY_SCRIPT)
	@mkdir -p $(@D)
	python3 $(DELAY_SCRIPT) short --endpoints $(DELAY_START_CAPTURE)/endpoints.tsv --paths $(DELAY_START_CAPTURE)/paths.tsv \
	  --netlist $(LAYOUT_start)/6_final.v --out-netlist $@ \
	  --spefs $(METAL_ANALYSIS)/start/couple/couple.spef $(@D)/couple.spef $(LAYOUT_start)/6_final_fast.spef $(@D)/fast.spef \
	  | tee $(@D)/short.txt

$(DELAY_FAULT)/baseline/capture_fast/endpoints.tsv: $(DELAY_FAULT)/short.v $(DELAY_TIMING)
	$(call delay_timing,$(@D),capture,fast,$<,$(DELAY_FAULT)/fast.spef,$(DELAY_FAULT)/fast.spef,0.3,$(@D)/slews.tsv)

$(DELAY_FAULT)/fast.bounds.json: $(DELAY_FAULT)/baseline/capture_fast/endpoints.tsv
	python3 $(DELAY_SCRIPT) bounds --spef $(@D)/couple.spef --corner fast --slews $(@D)/baseline/capture_fast/slews.tsv \
	  --late $(@D)/fast.late.spef --early $(@D)/fast.early.spef --summary $@

$(DELAY_FAULT)/estimate/capture_fast/endpoints.tsv: $(DELAY_FAULT)/fast.bounds.json
	$(call delay_timing,$(@D),capture,fast,$(DELAY_FAULT)/short.v,$(DELAY_FAULT)/fast.early.spef,$(DELAY_FAULT)/fast.late.spef,0)

$(DELAY_FAULT)/baseline/capture_fast/endpoints.tsv $(DELAY_FAULT)/estimate/capture_fast/endpoints.tsv: private PNR_THREADS = 4

.PHONY: metal-delay-fault
metal-delay-fault: $(DELAY_FAULT)/estimate/capture_fast/endpoints.tsv
	@if python3 $(DELAY_SCRIPT) report --layout "1.3 with one hold path short" --runs $(DELAY_FAULT) --couple $(DELAY_FAULT)/couple.spef \
	  --summaries $(DELAY_FAULT)/fast.bounds.json --modes capture --corners fast --out $(DELAY_FAULT)/delay.rpt > $(DELAY_FAULT)/report.log 2>&1; then \
	  echo "metal-delay-fault: the short hold path passed"; exit 1; fi
	@grep -q "^delay: .* paths negative on the estimate" $(DELAY_FAULT)/report.log || { echo "metal-delay-fault: failed for another reason"; tail -5 $(DELAY_FAULT)/report.log; exit 1; }
	@grep -qF "$$(cut -d' ' -f1 $(DELAY_FAULT)/short.txt)" $(DELAY_FAULT)/delay.rpt || { echo "metal-delay-fault: the short path is not among the negative ones"; exit 1; }
	@echo "metal-delay-fault: $$(tail -1 $(DELAY_FAULT)/report.log)"
