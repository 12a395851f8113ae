# the ECO's bench and unit benches against the release RTL and the ECO's, the seed sweep, and the search
# for the longest output stop at the widest skew
.PHONY: eco-bench-proof eco-unit eco-bench-seeds

ECO_SRC ?= build/eco/src
ECO_FUNCTION := build/eco/function
ECO_RELEASE_SRC := $(ECO_FUNCTION)/start
ECO_PERIOD := 7.757
ECO_SKEW_RUNS := skew_late_lane1 skew_late_lane0
RELEASE_BENCH = $(call sim_two_state_binary,$(ECO_FUNCTION)/start_bench,demmin_rx_tb)
ECO_BENCH = $(call sim_two_state_binary,$(ECO_FUNCTION)/eco_bench,demmin_rx_tb)

# $(call copy_bench_files,COPY): the design's and the bench's files, inside the copy where it has them
copy_bench_files = $(shell python3 -c "import json, os; d = json.load(open('$(1)/design.json')); \
  print(' '.join(os.path.join('$(1)', f) if os.path.exists(os.path.join('$(1)', f)) else f for f in d['files'] + d['bench']['files']))")

# the release RTL with the ECO's test patches, those that leave rtl/ alone
ECO_TEST_PATCHES = $(shell grep -L '^--- a/rtl/' $(sort $(wildcard eco/*.patch)))

$(ECO_RELEASE_SRC)/design.json: $(wildcard eco/*.patch) FORCE
	@rm -rf $(ECO_RELEASE_SRC) && mkdir -p $(ECO_RELEASE_SRC)
	@rsync -a --relative --exclude __pycache__ rtl tb model tests/unit design.json $(ECO_RELEASE_SRC)/
	@for patch in $(ECO_TEST_PATCHES); do \
	  patch -p1 --batch --forward --fuzz=0 --no-backup-if-mismatch -s -d $(ECO_RELEASE_SRC) -i $(CURDIR)/$$patch || { echo "$$patch does not apply to the release sources"; exit 1; }; \
	done

# the ECO bench on either RTL
$(RELEASE_BENCH): $(ECO_RELEASE_SRC)/design.json FORCE
	@$(call sim_two_state,$(dir $@),demmin_rx_tb,$(ECO_RELEASE_SRC)/tb/models/*.sv $(SRAM_MODELS) $(call copy_bench_files,$(ECO_RELEASE_SRC))) > $(ECO_FUNCTION)/start_bench.log 2>&1 || { tail -20 $(ECO_FUNCTION)/start_bench.log; exit 1; }

$(ECO_BENCH): eco-sources FORCE
	@mkdir -p $(ECO_FUNCTION)
	@$(call sim_two_state,$(dir $@),demmin_rx_tb,$(ECO_SRC)/tb/models/*.sv $(SRAM_MODELS) $(call copy_bench_files,$(ECO_SRC))) > $(ECO_FUNCTION)/eco_bench.log 2>&1 || { tail -20 $(ECO_FUNCTION)/eco_bench.log; exit 1; }

# Both skew runs must fail on the release RTL, whose window of 78 cycles is too narrow for the new phases,
# and only there: the run's checks before the first phase must pass. On the ECO's RTL they must pass and
# report a paired skew of at least 85 cycles.
eco-bench-proof: $(RELEASE_BENCH) $(ECO_BENCH)
	@for run in $(ECO_SKEW_RUNS); do \
	  log=$(ECO_FUNCTION)/start_$$run.log; \
	  if $(RELEASE_BENCH) +test=$$run +period_ns=$(ECO_PERIOD) > $$log 2>&1; then \
	    echo "$$run passed on the release RTL"; exit 1; fi; \
	  early=$$(awk '/^old gap placement: the marker/ {exit} /^edge [0-9]+: |never arrived/ {n++} END {print n + 0}' $$log); \
	  phases=$$(grep -cE '^edge [0-9]+: (old gap placement|8 gap cycles): status reads 0b' $$log); \
	  if [ $$early -ne 0 ] || [ $$phases -ne 2 ]; then \
	    echo "$$run on the release RTL: $$early failures before the new phases, $$phases phases unpaired (see $$log)"; exit 1; fi; \
	  echo "$$run, release RTL, window 78: fails in both new phases, as it must"; \
	  grep -E '^(old gap placement|8 gap cycles): the marker|status reads 0b' $$log | sed 's/^/  /'; \
	done
	@for run in $(ECO_SKEW_RUNS); do \
	  log=$(ECO_FUNCTION)/eco_$$run.log; \
	  $(ECO_BENCH) +test=$$run +period_ns=$(ECO_PERIOD) > $$log 2>&1 || { grep -v '^- ' $$log | tail -12; exit 1; }; \
	  grep -qx 'BENCH PASS' $$log || { echo "$$run: no BENCH PASS on the ECO's RTL"; exit 1; }; \
	  skew=$$(sed -n 's/^FIGURE paired_skew_cycles //p' $$log); \
	  [ -n "$$skew" ] && [ $$skew -ge 85 ] || { echo "$$run: paired skew '$$skew' on the ECO's RTL, expected 85 or more"; exit 1; }; \
	  echo "$$run, ECO RTL, window 86: passes, lanes paired at $$skew cycles of skew"; \
	done

# the unit benches of the copy; the aligner's cases at plus and minus 86 must fail on the release RTL,
# and its cases 87 cycles apart on a window of 87
ECO_WIDE_WINDOW := $(ECO_FUNCTION)/window_87
ECO_WINDOW_86_RUNS := alarm_early_86 alarm_late_86 drop_early_86 drop_late_86 lock_early_86 lock_late_86 pair_early_86 pair_late_86

eco-unit: eco-sources $(ECO_RELEASE_SRC)/design.json
	cd $(ECO_SRC)/tests/unit/model && sh run.sh
	sh $(ECO_SRC)/tests/unit/readout/run.sh $(CURDIR)/$(ECO_FUNCTION)/unit_eco
	@sh $(ECO_RELEASE_SRC)/tests/unit/readout/run.sh $(CURDIR)/$(ECO_FUNCTION)/unit_start > $(ECO_FUNCTION)/unit_start.log 2>&1 \
	  && { echo "the aligner's cases at 86 cycles passed on the release RTL"; exit 1; } || true
	@wrong=$$(sed -n 's/^WRONG \([^ ]*\) .*/\1/p' $(ECO_FUNCTION)/unit_start.log | LC_ALL=C sort | tr '\n' ' '); \
	  [ "$$wrong" = "$(sort $(ECO_WINDOW_86_RUNS)) " ] || { echo "release RTL: wrong runs '$$wrong', expected the runs at 86 cycles"; exit 1; }; \
	  echo "release RTL, window 78: the aligner's runs at 86 cycles fail, as they must: $$wrong"
	@mkdir -p $(ECO_WIDE_WINDOW)
	@sed "s/PAIR_WINDOW = 12'sd86;/PAIR_WINDOW = 12'sd87;/" $(ECO_SRC)/rtl/lane_aligner.sv > $(ECO_WIDE_WINDOW)/lane_aligner.sv
	@grep -q "PAIR_WINDOW = 12'sd87;" $(ECO_WIDE_WINDOW)/lane_aligner.sv || { echo "no window of 86 in the ECO's aligner"; exit 1; }
	@$(call sim_two_state,$(ECO_WIDE_WINDOW)/obj,aligner_tb,$(ECO_SRC)/tb/models/sg13g2_slgcp_1.sv $(ECO_SRC)/rtl/clock_gate.sv $(ECO_WIDE_WINDOW)/lane_aligner.sv $(ECO_SRC)/tests/unit/readout/aligner_tb.sv) > $(ECO_WIDE_WINDOW)/build.log 2>&1 || { tail -20 $(ECO_WIDE_WINDOW)/build.log; exit 1; }
	@for skew in -87 87; do \
	  $(call sim_two_state_binary,$(ECO_WIDE_WINDOW)/obj,aligner_tb) +test=apart +skew=$$skew > $(ECO_WIDE_WINDOW)/apart_$$skew.log 2>&1; \
	  if grep -qx 'BENCH PASS' $(ECO_WIDE_WINDOW)/apart_$$skew.log; then echo "window 87: lanes $$skew cycles apart stayed apart"; exit 1; fi; \
	  echo "window 87, lanes $$skew cycles apart: $$(grep -m1 '^CHECK' $(ECO_WIDE_WINDOW)/apart_$$skew.log)"; \
	done

# every run of the ECO bench over seeds 1 to 12 from random starts
eco-bench-seeds: $(ECO_BENCH)
	python3 scripts/bench_seeds.py --binary $< --design $(ECO_SRC)/design.json --seeds $(BENCH_SEEDS) \
	  --start '$(SIM_RANDOM_START_SEEDED)' --period $(ECO_PERIOD) --jobs $(BENCH_JOBS) --logs $(ECO_FUNCTION)/seeds

# the longest m_axis_tready stop that loses nothing at 85 cycles of skew, over the stop's phase; the
# specification derives 117 cycles at the window of 86
.PHONY: eco-stop-search

eco-stop-search: $(ECO_BENCH)
	python3 scripts/stop_search.py --binary $< --period $(ECO_PERIOD) --require 117 --jobs $(BENCH_JOBS) --logs $(ECO_FUNCTION)/stops
