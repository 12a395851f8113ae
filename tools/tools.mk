# synthesis
SYNTH := gatesyn
SYNTH_THREADS ?= 8
SYNTH_RUN = $(SYNTH) --run-record $(SYNTH_DIR)/synth.record.json tools/synth.tcl
SYNTH_SUMMARY = grep -hE 'FLOW-040|PROOF-001'

# place and route, which takes OpenROAD's Tcl
PNR := laypnr
PNR_THREADS ?= 8
PNR_RUN = $(PNR) -no_init -no_splash -exit -threads $(PNR_THREADS)

# simulation and equivalence check
SIM := poppy
EQCHECK := eqcheck
include tools/sim.mk
include tools/equivalence.mk

TOOL_VERSIONS = $(shell $(SYNTH) --version 2>&1 | head -1; $(PNR) -version 2>&1 | head -1)
