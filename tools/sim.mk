# simulation: a two-state build with the Verilator interface for the scan shift, and four-state event
# simulation with the kit's cell models for the reset check
SIM_THREADS ?= 3

# $(call sim_two_state,BUILD_DIR,TOP,FILES), which leaves the executable $(call sim_two_state_binary,BUILD_DIR,TOP)
sim_two_state = $(SIM) verilate --binary --timing --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style \
  --x-initial unique --x-assign unique -j $(SIM_THREADS) --Mdir $(1) --top-module $(2) $(3)
sim_two_state_binary = $(1)/V$(2)
SIM_RANDOM_START = +verilator+rand+reset+2 +verilator+seed+1

# $(call sim_four_state,TOP,FILES)
sim_four_state = $(SIM) sim -DFUNCTIONAL -nospecify --timescale 1ns/1ps --top $(1) $(2)

# a random start state from a chosen seed, for scripts that put the seed in place of {seed}
SIM_RANDOM_START_SEEDED = +verilator+rand+reset+2 +verilator+seed+{seed}
