# the items that the glitch, delay and current analyses of the 1.4 layout leave over their limit, as
# committed excerpts of their reports (runs/remaining_1_4); REMAINING_RUN names the run for the header
.PHONY: metal-remaining
REMAINING_RUN ?= $(error name the run that wrote the reports: make metal-remaining REMAINING_RUN=...)

metal-remaining:
	python3 eco/metal/remaining.py --analysis $(METAL_ANALYSIS)/metal --run "$(REMAINING_RUN)" --out runs/remaining_1_4
