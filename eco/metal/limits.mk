# glitch limits of every receiving cell pin of the 1.3 netlist, from ngspice at both corners
LIMITS_DIR := $(METAL_DIR)/limits
LIMITS_TABLE := eco/metal/glitch_limits.tsv
LIMITS_RUN = python3 eco/metal/limits/glitch_limits.py --jobs 4

.PHONY: metal-limits metal-limits-fault metal-limits-margin

# about 7 minutes on four cores; the regenerated table must equal the committed one
metal-limits: $(LAYOUT_start)/final.gds
	@mkdir -p $(LIMITS_DIR)
	@echo "glitch limits from ngspice"
	@$(LIMITS_RUN) --netlist $(LAYOUT_start)/6_final.v --work $(LIMITS_DIR)/decks \
	  --out $(LIMITS_DIR)/glitch_limits.tsv > $(LIMITS_DIR)/limits.log 2>&1 || { grep -m10 FAIL $(LIMITS_DIR)/limits.log; tail -1 $(LIMITS_DIR)/limits.log; exit 1; }
	@diff $(LIMITS_TABLE) $(LIMITS_DIR)/glitch_limits.tsv > $(LIMITS_DIR)/table.diff || \
	  { echo "metal-limits: the regenerated table differs from $(LIMITS_TABLE)"; head -20 $(LIMITS_DIR)/table.diff; exit 1; }
	@grep "sg13g2_buf_1 output" $(LIMITS_DIR)/limits.log
	@echo "metal-limits: $$(tail -1 $(LIMITS_DIR)/limits.log), table equal to $(LIMITS_TABLE)"

# the buffer judged at its own input must fall below the sanity floor
metal-limits-fault:
	@mkdir -p $(LIMITS_DIR)/fault
	@if $(LIMITS_RUN) --case tests/cases/metal/limits/input_observed.tsv --work $(LIMITS_DIR)/fault/decks \
	  --out $(LIMITS_DIR)/fault/glitch_limits.tsv > $(LIMITS_DIR)/fault/limits.log 2>&1; then \
	  echo "metal-limits-fault: input_observed.tsv passed the limit generator"; exit 1; fi
	@grep -q "below the sanity floor" $(LIMITS_DIR)/fault/limits.log || \
	  { echo "metal-limits-fault: the generator failed for another reason"; tail -5 $(LIMITS_DIR)/fault/limits.log; exit 1; }
	@echo "metal-limits-fault: $$(grep -m1 'below the sanity floor' $(LIMITS_DIR)/fault/limits.log)"

# transistor-level peak of a coupled glitch against the first-order model, which the margin rests on
metal-limits-margin:
	@mkdir -p $(LIMITS_DIR)/margin
	@python3 eco/metal/limits/margin_check.py $(LIMITS_DIR)/margin > $(LIMITS_DIR)/margin.tsv || { tail -3 $(LIMITS_DIR)/margin.tsv; exit 1; }
	@tail -1 $(LIMITS_DIR)/margin.tsv
