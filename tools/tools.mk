# synthesis
SYNTH := gatesyn
SYNTH_THREADS ?= 8
SYNTH_RUN = $(SYNTH) --run-record $(SYNTH_DIR)/synth.record.json tools/synth.tcl
SYNTH_SUMMARY = grep -hE 'FLOW-040|PROOF-001'

# place and route, which takes OpenROAD's Tcl
PNR := laypnr
PNR_THREADS ?= 8
pnr_run_threads = $(PNR) -no_init -no_splash -exit -threads $(1)
PNR_RUN = $(call pnr_run_threads,$(PNR_THREADS))

# the net that the repair's crosstalk warning names last in the given logs, or nothing
coupling_warned_net = $(shell sed -n 's/.*RSZ-9971.*: \([^ ]*\) may move by .*/\1/p' $(1) /dev/null | tail -1)

# simulation and equivalence check
SIM := poppy
EQCHECK := eqcheck
include tools/sim.mk
include tools/equivalence.mk

TOOL_VERSIONS = $(shell $(SYNTH) --version 2>&1 | head -1; $(PNR) -version 2>&1 | head -1)
