# Coherent I/O adapter build

SIGNOFF ?= signoff
CONFIG  := signoff/cioa.toml
BUILD   := build

.PHONY: help model bench function lock ci-install bench-cases bench-align bench-round-trip bench-phases bench-misses

help:
	@echo "make bench      lock, design and testbench through sign-off"
	@echo "make function   bench with coverage and mutants, as CI runs it"
	@echo "make model      protocol model checks (outside CI)"
	@echo "make bench-cases       the testbench on each bad design in tests/cases/bench"
	@echo "make bench-align       the testbench with the aligner's hold-back check, on the RTL and tests/cases/align"
	@echo "make bench-round-trip  the workload's streams with a slower home (HOME_NS)"
	@echo "make bench-phases      the fast_home write streams at 20 to 77 ns with core_clk's start swept (PHASE_ARGS)"
	@echo "make bench-misses      the testbench runs that fail on the RTL, listed in the README (MISS_RUNS)"
	@echo "make bench-power-up    the resets run from random power-up states, on the RTL and tests/cases/power_up"
	@echo "make flow-place synthesis to detailed placement (see doc/layout.rst)"
	@echo "make signoff    the layout to GDS, its views, the whole sign-off and the own checks"
	@echo "make views      the hand-off views of the final layout in build/views"

include flow/flow.mk

# Check the locked limits against the project's copy
lock:
	$(SIGNOFF) run $(CONFIG) --only lock --out $(BUILD)/signoff_lock

# Run the testbench on the RTL
bench:
	$(SIGNOFF) run $(CONFIG) --only lock,design,bench --out $(BUILD)/signoff_bench

# Run the testbench with coverage and mutants
function:
	$(SIGNOFF) run $(CONFIG) --only lock,design,bench,coverage,mutants --out $(BUILD)/signoff_function

# The testbench must fail on each bad design in tests/cases/bench
BENCH_CORES ?= 4
BENCH_PIN   ?= taskset -c 0-$(shell echo $$(($(BENCH_CORES) - 1)))

bench-cases:
	$(BENCH_PIN) python3 checks/bench_cases.py --jobs $(BENCH_CORES)

# The aligner's hold-back check must pass on the RTL and fail on each bad design in tests/cases/align
bench-align:
	$(BENCH_PIN) python3 checks/bench_align.py --jobs $(BENCH_CORES)

# Write and read streams with the home answering at each latency of HOME_NS
HOME_NS ?= 140

bench-round-trip:
	$(BENCH_PIN) python3 checks/bench_round_trip.py --jobs $(BENCH_CORES) $(HOME_NS)

# Write streams with the home at 20, 40, 60, 75 and 77 ns, each with core_clk
# started at 16 phases against tx_clk; every run must pass
PHASE_ARGS ?=
bench-phases:
	$(BENCH_PIN) python3 checks/bench_phases.py --jobs $(BENCH_CORES) $(PHASE_ARGS)

# Runs that fail on the RTL and stand as listed misses in the README
MISS_RUNS ?= "+test=lookalike_exact_stream +seed=2" "+test=lookalike_exact_stream +seed=4"

bench-misses:
	$(BENCH_PIN) python3 checks/bench_misses.py --jobs $(BENCH_CORES) $(MISS_RUNS)

# Check the link protocol models
model:
	bash model/protocol/run.sh

# Install what CI uses that a new machine may lack
ci-install:
	@for command in signoff verilator yosys openroad klayout python3 taskset; do \
	  command -v $$command > /dev/null || { echo "missing: $$command"; exit 1; }; \
	done
	@test -d $(FLOW_HOME)/platforms/asap7 || { echo "missing: $(FLOW_HOME)/platforms/asap7"; exit 1; }

# Write and check the hand-off views of the final layout
.PHONY: views
views: flow-views

# Build the layout to GDS and run the whole sign-off and the project's checks
.PHONY: signoff
signoff: flow-signoff
