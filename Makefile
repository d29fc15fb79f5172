# weevil: RTL to GDS, checks and sign-off

SHELL := /bin/bash
PYTHON ?= python3
BUILD ?= build
KLAYOUT_PYTHON ?= python3

-include tools/tools.mk
-include flow/weevil.mk
-include scripts/checks.mk
-include scripts/b0_checks.mk
-include sim/netlist.mk

.PHONY: cases check-cases lint bench early check-place check-final signoff-timing bench-four-state ci ci-function ci-layout signoff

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
# routing) and the sign-off runs beside it 4 cores each, so the 15 cores stay busy.
SIGNOFF_CORES ?= 4

ci:
	$(MAKE) -j2 ci-function ci-layout

ci-function: check-cases bench-four-state
	signoff run signoff/weevil.toml -j $(SIGNOFF_CORES) --only lock,design,bench,coverage,mutants --out $(BUILD)/signoff/ci

ci-layout:
	$(MAKE) -j1 place check-place check-scripts
	signoff run signoff/weevil.toml -j $(SIGNOFF_CORES) --early $(BUILD)/weevil/place/weevil.def --out $(BUILD)/signoff/early
	$(MAKE) -j1 final check-final gds signoff-timing
	$(MAKE) -j1 check-targets DEF=$(BUILD)/weevil/final/weevil.def
	$(MAKE) -j1 equiv-synth equiv-final
	$(MAKE) -j1 scan-shift reset-x NETLIST=$(BUILD)/weevil/final/weevil.v

# every stage to GDS, the whole sign-off, then the project's own checks, each run to its end
# SIGNOFF_FLAGS=--record writes the run's figures to runs/signoff.csv.
SIGNOFF_FLAGS ?=

signoff: gds
	signoff run signoff/weevil.toml $(SIGNOFF_FLAGS) --out $(BUILD)/signoff/weevil; verdict=$$?; \
	$(MAKE) -k check-final check-targets check-scripts cts routed-timing equiv-final scan-shift reset-x \
	  DEF=$(BUILD)/weevil/final/weevil.def NETLIST=$(BUILD)/weevil/final/weevil.v; checks=$$?; \
	test $$verdict -eq 0 -a $$checks -eq 0

# the bench in the four-state simulator, and from random start states
bench-four-state:
	$(SIMULATOR_BENCH) $(BUILD)/simulator
