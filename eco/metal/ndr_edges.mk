# the nets that carry a non-default rule in a layout, by rule, with their nearest approach to the
# block's outline and their ports, for the integration notes; the fault takes the rules out of a copy
# of the DEF and needs the script to refuse it
.PHONY: metal-ndr-edges metal-ndr-edges-start metal-ndr-edges-fault
NDR_EDGES = python3 eco/metal/ndr_edges.py --tech-lef $(PLATFORM_DIR)/lef/sg13g2_tech.lef

metal-ndr-edges: $(LAYOUT_metal)/final.gds
	@mkdir -p $(METAL_ANALYSIS)/metal
	$(NDR_EDGES) --def $(LAYOUT_metal)/6_final.def --title "1.4 layout" --report $(METAL_ANALYSIS)/metal/ndr_edges.tsv

metal-ndr-edges-start: $(LAYOUT_start)/final.gds
	@mkdir -p $(METAL_ANALYSIS)/start
	$(NDR_EDGES) --def $(LAYOUT_start)/6_final.def --title "1.3 layout" --report $(METAL_ANALYSIS)/start/ndr_edges.tsv

metal-ndr-edges-fault: $(LAYOUT_start)/final.gds
	@mkdir -p $(METAL_ANALYSIS)/fault
	@sed '/^NONDEFAULTRULES/,/^END NONDEFAULTRULES/d' $(LAYOUT_start)/6_final.def > $(METAL_ANALYSIS)/fault/no_rules.def
	@if $(NDR_EDGES) --def $(METAL_ANALYSIS)/fault/no_rules.def --report $(METAL_ANALYSIS)/fault/ndr_edges.tsv \
	  > $(METAL_ANALYSIS)/fault/ndr_edges.log 2>&1; then echo "metal-ndr-edges-fault: a DEF without rules passed"; exit 1; fi
	@grep -q 'no NONDEFAULTRULES section' $(METAL_ANALYSIS)/fault/ndr_edges.log || \
	  { echo "metal-ndr-edges-fault: failed for another reason"; cat $(METAL_ANALYSIS)/fault/ndr_edges.log; exit 1; }
	@echo "metal-ndr-edges-fault: $$(cat $(METAL_ANALYSIS)/fault/ndr_edges.log)"
