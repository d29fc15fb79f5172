# weevil: RTL to GDS, checks and sign-off

SHELL := /bin/bash
PYTHON ?= python3
BUILD ?= build
KLAYOUT_PYTHON ?= python3

-include tools/tools.mk
-include flow/weevil.mk
-include flow/weevil_b0.mk
-include flow/weevil_b1.mk
-include flow/weevil_b2.mk
-include flow/weevil_b3.mk
-include flow/handoff.mk
-include scripts/checks.mk
-include scripts/b0_checks.mk
-include scripts/b1_checks.mk
-include scripts/b2_bench.mk
-include scripts/b3_bench.mk
-include scripts/b3_checks.mk
-include scripts/skew.mk
-include sim/netlist.mk

.PHONY: cases check-cases lint bench early check-place check-final signoff-timing bench-four-state ci ci-function ci-layout ci-early ci-a0-final ci-a0-routed ci-a0-timing ci-a0-checks ci-b0 ci-b0-checks ci-b1 ci-b1-checks ci-b2 ci-b3 signoff

# test vectors from the reference model
cases:
	$(PYTHON) model/make_cases.py

check-cases:
	rm -rf $(BUILD)/cases
	$(PYTHON) model/make_cases.py --out $(BUILD)/cases
	diff -r $(BUILD)/cases tests/cases

lint:
	verilator --lint-only -Wall -Wno-DECLFILENAME --top-module weevil rtl/*.sv sim/macros/*.v sim/cells/*.v

# function checks of the sign-off on the sources
bench:
	signoff run signoff/weevil.toml --only lock,design,bench --out $(BUILD)/signoff/bench

early: $(BUILD)/weevil/place/weevil.def
	signoff run signoff/weevil.toml --early $(BUILD)/weevil/place/weevil.def --out $(BUILD)/signoff/early
	$(MAKE) equiv-synth equiv-place

# the placed design against the sizing target and its listed misses
check-place: $(BUILD)/weevil/place/weevil.odb
	python3 scripts/placed_cells.py $(BUILD)/weevil/place/weevil.def | tee $(BUILD)/weevil/place/placed_cells.txt
	python3 scripts/check_slack.py $(BUILD)/weevil/place/slack.txt --stage placed

# the routed design against its listed misses
check-final: $(BUILD)/weevil/final/weevil.odb
	python3 scripts/check_slack.py $(BUILD)/weevil/route_global/slack.txt --stage global
	python3 scripts/check_route.py --drc $(BUILD)/weevil/final/route_drc.rpt --unrouted $(BUILD)/weevil/final/unrouted.txt \
	  --def $(BUILD)/weevil/final/weevil.def

# routed timing and limits on sign-off's own extraction, between layouts
signoff-timing: $(BUILD)/weevil/final/weevil.gds
	signoff run signoff/weevil.toml -j $(SIGNOFF_CORES) --only slack,electrical --out $(BUILD)/signoff/timing

# The function checks and the layout run side by side. The layout takes 8 threads (10 in detailed
# routing) and the sign-off runs beside it 4 cores each, so the 15 cores stay busy. The early
# sign-off of the placed DEF takes 3 beside the routing, which needs nothing from it.
SIGNOFF_CORES ?= 4
EARLY_CORES ?= 3

# the patched sources are written once, ahead of both branches that read them
ci:
	$(MAKE) -j1 b1-src b2-src b3-src
	$(MAKE) -j2 ci-function ci-layout

ci-function: check-cases bench-four-state b1-bench-four-state b2-bench-four-state b2-bench-on-b1 \
  b3-bench-four-state b3-bench-on-b2
	signoff run signoff/weevil.toml -j $(SIGNOFF_CORES) --only lock,design,bench,coverage,mutants --out $(BUILD)/signoff/ci
	signoff run signoff/weevil_b1.toml -j $(SIGNOFF_CORES) --only lock,design,bench --out $(BUILD)/signoff/ci_b1
	signoff run signoff/weevil_b2.toml -j $(SIGNOFF_CORES) --only lock,design,bench --out $(BUILD)/signoff/ci_b2
	signoff run signoff/weevil_b3.toml -j $(SIGNOFF_CORES) --only lock,design,bench --out $(BUILD)/signoff/ci_b3

ci-layout:
	$(MAKE) -j1 place check-place check-scripts
	$(MAKE) -j2 ci-early ci-a0-final
	$(MAKE) -j2 ci-a0-routed ci-b0

ci-early:
	signoff run signoff/weevil.toml -j $(EARLY_CORES) --early $(BUILD)/weevil/place/weevil.def --out $(BUILD)/signoff/early

ci-a0-final:
	$(MAKE) -j1 final check-final gds

# A0's routed checks, beside the B0 ECO on the A0 database
ci-a0-routed:
	$(MAKE) -j2 ci-a0-timing ci-a0-checks

ci-a0-timing:
	$(MAKE) -j1 signoff-timing

ci-a0-checks:
	$(MAKE) -j1 check-targets DEF=$(BUILD)/weevil/final/weevil.def
	$(MAKE) -j1 equiv-synth equiv-final
	$(MAKE) -j1 scan-shift reset-x NETLIST=$(BUILD)/weevil/final/weevil.v

# B0's checks beside the B1 ECO on the B0 database
ci-b0:
	$(MAKE) -j1 b0-gds THREADS=6
	$(MAKE) -j2 ci-b0-checks ci-b1

ci-b0-checks:
	$(MAKE) -j1 check-b0 b0-equiv b0-netlist-sim
	signoff run signoff/weevil_b0.toml -j $(SIGNOFF_CORES) -D a0=$(BUILD)/weevil -D b0=$(BUILD)/weevil_b0 \
	  --early $(BUILD)/weevil_b0/final/weevil.def --out $(BUILD)/signoff/early_b0

# B1's checks beside B2's ECO on the B1 database, and B3's on B2's
ci-b1:
	$(MAKE) -j1 b1-gds THREADS=6
	$(MAKE) -j2 ci-b1-checks ci-b2-b3

ci-b1-checks:
	$(MAKE) -j1 check-b1 b1-equiv b1-contain b1-netlist-sim
	signoff run signoff/weevil_b1.toml -j $(SIGNOFF_CORES) -D b0=$(BUILD)/weevil_b0 -D b1=$(BUILD)/weevil_b1 \
	  --early $(BUILD)/weevil_b1/final/weevil.def --out $(BUILD)/signoff/early_b1

# B2 to GDS, its timing in six sessions a layout side by side, its checks and early sign-off
ci-b2:
	$(MAKE) -j1 b2-src check-b2-plan b2-synth b2-gds b2-patch-fails THREADS=4
	$(MAKE) -j6 b2-start b2-timing THREADS=2
	$(MAKE) -j1 b2-compare b2-compare-fails b2-equiv b2-equiv-b1 b2-equiv-b1-fails b2-netlist-sim b2-picture
	signoff run signoff/weevil_b2.toml -j $(SIGNOFF_CORES) -D b1=$(BUILD)/weevil_b1 -D b2=$(BUILD)/weevil_b2 \
	  --early $(BUILD)/weevil_b2/final/weevil.def --out $(BUILD)/signoff/early_b2

# B3 to GDS once B2 is built, its timing in six sessions side by side, its checks, proof, gate-level
# runs and early sign-off
ci-b2-b3:
	$(MAKE) -j1 b2-src b2-gds THREADS=4
	$(MAKE) -j2 ci-b2 ci-b3

ci-b3:
	$(MAKE) -j1 b3-src b3-gds THREADS=6
	$(MAKE) -j6 b3-timing THREADS=2
	$(MAKE) -j1 check-b3 b3-equiv b3-netlist-sim
	signoff run signoff/weevil_b3.toml -j $(SIGNOFF_CORES) -D b2=$(BUILD)/weevil_b2 -D b3=$(BUILD)/weevil_b3 \
	  --early $(BUILD)/weevil_b3/final/weevil.def --out $(BUILD)/signoff/early_b3

# Every level from the sources to GDS, the whole sign-off of each in turn, then every own check,
# each run to its end. SIGNOFF_FLAGS=--record writes each run's figures to runs/signoff.csv.
SIGNOFF_FLAGS ?=

signoff: gds b0-gds b1-gds b2-gds b3-gds
	$(MAKE) -k -j1 signoff-weevil signoff-weevil_b0 signoff-weevil_b1 signoff-weevil_b2 signoff-weevil_b3; verdicts=$$?; \
	$(MAKE) -k check-final check-targets check-scripts cts routed-timing equiv-final scan-shift reset-x \
	  check-b0 b0-compare b0-equiv b0-netlist-sim check-b1 b1-equiv b1-contain b1-netlist-sim b1-bench-four-state \
	  check-b2-plan b2-patch-fails b2-start b2-timing b2-compare b2-compare-fails b2-equiv b2-equiv-b1 b2-equiv-b1-fails \
	  b2-netlist-sim b2-picture b2-counter-timing b2-bench-four-state b2-bench-on-b1 \
	  b3-timing check-b3 b3-equiv b3-netlist-sim b3-bench-four-state b3-bench-on-b2 skew-survey \
	  DEF=$(BUILD)/weevil/final/weevil.def NETLIST=$(BUILD)/weevil/final/weevil.v; checks=$$?; \
	test $$verdicts -eq 0 -a $$checks -eq 0

.PHONY: signoff-weevil signoff-weevil_b0 signoff-weevil_b1
signoff-weevil:
	signoff run signoff/weevil.toml $(SIGNOFF_FLAGS) --out $(BUILD)/signoff/weevil

signoff-weevil_b0:
	signoff run signoff/weevil_b0.toml $(SIGNOFF_FLAGS) -D a0=$(BUILD)/weevil -D b0=$(BUILD)/weevil_b0 \
	  --out $(BUILD)/signoff/weevil_b0

# B1's bench, coverage, mutants and RTL checks read the patched sources under build/
signoff-weevil_b1: b1-src
	signoff run signoff/weevil_b1.toml $(SIGNOFF_FLAGS) -D b0=$(BUILD)/weevil_b0 -D b1=$(BUILD)/weevil_b1 \
	  --out $(BUILD)/signoff/weevil_b1

# B2's bench, coverage, mutants and RTL checks read the doubly patched sources under build/
.PHONY: signoff-weevil_b2
signoff-weevil_b2: b2-src b2-synth
	signoff run signoff/weevil_b2.toml $(SIGNOFF_FLAGS) -D b1=$(BUILD)/weevil_b1 -D b2=$(BUILD)/weevil_b2 \
	  --out $(BUILD)/signoff/weevil_b2

# B3's bench, coverage, mutants and RTL checks read its sources, and its modes its constraints, under build/
.PHONY: signoff-weevil_b3
signoff-weevil_b3: b3-src b3-synth
	signoff run signoff/weevil_b3.toml $(SIGNOFF_FLAGS) -D b2=$(BUILD)/weevil_b2 -D b3=$(BUILD)/weevil_b3 \
	  --out $(BUILD)/signoff/weevil_b3

# the bench in the four-state simulator, and from random start states
bench-four-state:
	$(SIMULATOR_BENCH) $(BUILD)/simulator
