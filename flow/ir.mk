# static drop on each rail, fed at the taps as placed, at 1.25 times the power of each mode's peak. The
# sign-off's own power and drop checks measure every peak from a run of the bench (the shift peak with
# -D power_mode=shift -D workload=+test=shift_peak); make ir repeats the shift peak at the slow corner
# with the activity set on the scan flops, and ir-func and ir-bist repeat the others from a given
# activity file
.PHONY: ir ir-shift ir-func ir-bist

IR_DB ?= $(BUILD)/6_final.odb
IR_SPEF ?= $(BUILD)/6_final_slow.spef
IR_DIR := $(BUILD)/ir
IR_SCOPE ?= demmin_rx_tb/dut
IR_ACTIVITY_func ?= $(IR_DIR)/workload.vcd
IR_ACTIVITY_bist ?= $(IR_DIR)/bist.vcd
IR_LIMIT_PCT ?= 2.0

ir: ir-shift

ir-shift ir-func ir-bist: ir-%: $(IR_DB)
	@mkdir -p $(IR_DIR) $(REPORTS) $(LOGS)
	@IR_MODE=$* IR_OUT=$(IR_DIR) IR_SPEF=$(IR_SPEF) IR_ACTIVITY=$(IR_ACTIVITY_$*) IR_SCOPE=$(IR_SCOPE) \
	  IR_LIMIT_PCT=$(IR_LIMIT_PCT) INPUT_DB=$(IR_DB) $(PNR_RUN) flow/ir.tcl > $(LOGS)/ir_$*.log 2>&1; status=$$?; \
	  grep '^ir ' $(LOGS)/ir_$*.log; \
	  [ $$status -eq 0 ] || { grep -h 'Error' $(LOGS)/ir_$*.log | tail -3; exit 1; }
