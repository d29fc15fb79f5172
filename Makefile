# weevil: RTL to placed database, checks and sign-off

SHELL := /bin/bash
PYTHON ?= python3
BUILD ?= build

-include tools/tools.mk
-include flow/weevil.mk

.PHONY: cases check-cases lint bench early check-place bench-four-state ci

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

ci: check-cases bench-four-state
	signoff run signoff/weevil.toml --only lock,design,bench,mutants --out $(BUILD)/signoff/ci
	$(MAKE) place check-place
	signoff run signoff/weevil.toml --early $(BUILD)/weevil/place/weevil.def --out $(BUILD)/signoff/early
	$(MAKE) equiv-synth equiv-place

# the bench in the four-state simulator, and from random start states
bench-four-state:
	$(SIMULATOR_BENCH) $(BUILD)/simulator
