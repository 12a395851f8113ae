# the start is release 1.3's GDS as signed off, rebuilt by its own stages; the copy is rewritten only when
# the hash changes, so that stages which depend on it by date are not redone
METAL_START := $(METAL_DIR)/start.sha256

.PHONY: metal-start metal-start-fault

metal-start: $(METAL_START)

$(METAL_START): $(ECO_BUILD)/final.gds eco/metal/start.sha256 FORCE
	@mkdir -p $(dir $@)
	@scripts/start_gds.sh $(ECO_BUILD)/final.gds eco/metal/start.sha256
	@cmp -s eco/metal/start.sha256 $@ || cp eco/metal/start.sha256 $@

# the hash check must fail on a GDS that is not the start's, and for that reason
metal-start-fault:
	@mkdir -p $(METAL_DIR)
	@printf 'not release 1.3\n' > $(METAL_DIR)/wrong.gds
	@if scripts/start_gds.sh $(METAL_DIR)/wrong.gds eco/metal/start.sha256 > $(METAL_DIR)/wrong.log 2>&1; then \
	  echo "metal-start-fault: $(METAL_DIR)/wrong.gds passed the start check"; exit 1; fi
	@grep -q 'not the signed-off' $(METAL_DIR)/wrong.log || { echo "metal-start-fault: failed for another reason"; cat $(METAL_DIR)/wrong.log; exit 1; }
	@echo "metal-start-fault: $$(cat $(METAL_DIR)/wrong.log)"

