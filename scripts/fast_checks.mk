# the fast grade of B1 held to the routed B1, with the timing surveys and sign-off's power and IR drop

FAST_REFERENCE ?= $(or $(BUILD),build)/weevil_b1/final
FAST_FINAL ?= $(or $(BUILD),build)/weevil_b1_fast/final
FAST_CHANGES ?= $(or $(BUILD),build)/weevil_b1_fast/eco/changes.txt
FAST_START_SURVEYS ?= $(or $(BUILD),build)/weevil_b1_fast/start
FAST_SURVEYS ?= $(FAST_FINAL)/timing
FAST_COMPARE_SETUP ?= flow/weevil_b1_fast/setup.tcl
# B1's checks, on A0's settings and held to the A0 DEF, which the fast grade keeps
FAST_CHECKS_SETUP ?= $(CHECKS_SETUP)
FAST_A0 ?= $(or $(BUILD),build)/weevil/final/weevil.def
FAST_MOVED_MACROS ?= $(B1_MOVED_MACROS)
FAST_PENDING ?= signoff/pending
FAST_CHECKS_OUT ?= $(CHECKS_BUILD)/fast
FAST_COMPARISON ?= $(FAST_CHECKS_OUT)/fast_comparison.rst

# Sign-off reports with power and IR drop. Where either is missing, the comparison states that
# power and IR drop were not compared and ends INCOMPLETE.
FAST_B1_SIGNOFF ?= $(wildcard $(or $(BUILD),build)/signoff/weevil_b1/report.json)
FAST_SIGNOFF ?= $(wildcard $(or $(BUILD),build)/signoff/weevil_b1_fast/report.json)

# The flop skew of core_clk over the plan's 60 ps is B1's, and the fast grade may not touch the tree.
FAST_SKEW_WAIVER ?= the fast grade keeps the clock tree of B1 cell for cell, in place, size and Vt (the design review, \
  row V2), and its flop skew stays within 2 ps of B1's. On sign-off's extraction of the routed layout that tree spreads \
  the flops' clock arrivals of core_clk by 81.3 ps at SS and 65.9 ps at FF. The plan's 60 ps was set and met at the \
  tree stage on estimated wires (46.7 and 40.6 ps in A0 run 10e). The routed spread was first measured here, on B1, \
  and A0 and B0, whose tree B1 keeps, were not measured on routed wires. Sign-off times the routed clocks in both \
  modes at every corner and passes.

fast_compare = $(PYTHON) scripts/compare_fast.py --b1 $(FAST_REFERENCE)/weevil.def --fast $(FAST_FINAL)/weevil.def \
  --b1-chains $(FAST_REFERENCE)/scan_chains.txt --fast-chains $(FAST_FINAL)/scan_chains.txt \
  --start-surveys $(FAST_START_SURVEYS) --fast-surveys $(FAST_SURVEYS) --changes $(FAST_CHANGES) \
  --setup $(FAST_COMPARE_SETUP) --checks-setup $(FAST_CHECKS_SETUP) --a0 $(FAST_A0) --pending $(FAST_PENDING) \
  $(if $(FAST_B1_SIGNOFF),--b1-signoff $(FAST_B1_SIGNOFF)) $(if $(FAST_SIGNOFF),--fast-signoff $(FAST_SIGNOFF)) \
  $(foreach macro,$(FAST_MOVED_MACROS),--moved-macro $(macro)) $(if $(FAST_SKEW_WAIVER),--waive-skew "$(strip $(FAST_SKEW_WAIVER))")

.PHONY: fast-compare record-comparisons

fast-compare:
	@mkdir -p $(FAST_CHECKS_OUT)
	$(fast_compare) --report $(FAST_COMPARISON) > $(FAST_CHECKS_OUT)/compare.txt || (cat $(FAST_CHECKS_OUT)/compare.txt; false)
	@grep -e "standard cells moved" -e "claims" -e "skew" -e "leads changed" -e "launch holds" -e "SLVT" \
	  -e "power" -e "IR drop" $(FAST_CHECKS_OUT)/compare.txt
	@tail -1 $(FAST_CHECKS_OUT)/compare.txt

record-comparisons::
	cp $(FAST_COMPARISON) runs/fast_comparison.rst
