# revision B0 held to the routed A0: cells, pins, macros and chains, floorplan, Vt mix and pin order

B0_REFERENCE ?= $(or $(BUILD),build)/weevil/final
B0_FINAL ?= $(or $(BUILD),build)/weevil_b0/final
# A0's settings, because the checks take the strip from them and B0's own settings set it to 0
B0_CHECKS_SETUP ?= $(CHECKS_SETUP)
B0_CHECKS_OUT ?= $(CHECKS_BUILD)/b0
B0_COMPARISON ?= $(B0_CHECKS_OUT)/b0_comparison.rst
B0_PIN_ORDER ?= flow/weevil_b0/pin_order.txt
B0_PIN_ORDER_OUT ?= $(B0_CHECKS_OUT)/b0_pin_order.txt
B0_MOVED_MACROS ?=
# B0 keeps the chains of A0, which were last stitched with the clock tree
B0_STITCH_REPORT ?= $(or $(BUILD),build)/weevil/cts/scan_chains.txt

b0_compare = $(PYTHON) scripts/compare_revisions.py --a0 $(B0_REFERENCE)/weevil.def --b0 $(B0_FINAL)/weevil.def \
  --a0-netlist $(B0_REFERENCE)/weevil.v --b0-netlist $(B0_FINAL)/weevil.v --setup $(B0_CHECKS_SETUP) \
  $(foreach macro,$(B0_MOVED_MACROS),--moved-macro $(macro))

.PHONY: check-b0 check-b0-compare check-b0-floorplan check-b0-vt check-b0-pin-order b0-compare b0-netlist-sim \
  record-comparisons

check-b0: check-b0-compare check-b0-floorplan check-b0-vt check-b0-pin-order

check-b0-compare:
	@mkdir -p $(B0_CHECKS_OUT)
	$(b0_compare) --report $(B0_CHECKS_OUT)/b0_comparison.rst > $(B0_CHECKS_OUT)/compare.txt \
	  || (cat $(B0_CHECKS_OUT)/compare.txt; false)
	@grep -e "moved" -e "pins not" $(B0_CHECKS_OUT)/compare.txt; tail -1 $(B0_CHECKS_OUT)/compare.txt

check-b0-floorplan:
	@mkdir -p $(B0_CHECKS_OUT)
	$(PYTHON) scripts/check_floorplan.py --def $(B0_FINAL)/weevil.def --setup $(B0_CHECKS_SETUP) \
	  --reference $(B0_REFERENCE)/weevil.def $(foreach macro,$(B0_MOVED_MACROS),--moved-macro $(macro)) \
	  > $(B0_CHECKS_OUT)/check_floorplan.txt || (cat $(B0_CHECKS_OUT)/check_floorplan.txt; false)
	@grep -i -e utilization -e "M7 tracks" -e "A0 place" $(B0_CHECKS_OUT)/check_floorplan.txt
	@tail -1 $(B0_CHECKS_OUT)/check_floorplan.txt

check-b0-vt:
	@mkdir -p $(B0_CHECKS_OUT)
	$(PYTHON) scripts/check_vt.py --def $(B0_FINAL)/weevil.def --setup $(B0_CHECKS_SETUP) > $(B0_CHECKS_OUT)/vt.txt \
	  || (cat $(B0_CHECKS_OUT)/vt.txt; false)
	@cat $(B0_CHECKS_OUT)/vt.txt

# A0's order, in which the east pins may move
check-b0-pin-order:
	@mkdir -p $(B0_CHECKS_OUT)
	$(PYTHON) scripts/pin_order.py check --def $(B0_FINAL)/weevil.def --setup $(B0_CHECKS_SETUP) --order $(PIN_ORDER) \
	  > $(B0_CHECKS_OUT)/pin_order.txt || (cat $(B0_CHECKS_OUT)/pin_order.txt; false)
	@cat $(B0_CHECKS_OUT)/pin_order.txt

# The comparison and the B0 pin order are written into the build folder. The pin order must equal
# the committed one line for line, apart from the comment naming its sources.
b0-compare:
	@mkdir -p $(dir $(B0_COMPARISON)) $(dir $(B0_PIN_ORDER_OUT))
	rm -f $(B0_PIN_ORDER_OUT)
	$(b0_compare) --report $(B0_COMPARISON) --pin-order $(B0_PIN_ORDER_OUT)
	@test -f $(B0_PIN_ORDER_OUT) || { echo "b0-compare: no pin order written to $(B0_PIN_ORDER_OUT)"; exit 1; }
	diff <(grep -v '^#' $(B0_PIN_ORDER)) <(grep -v '^#' $(B0_PIN_ORDER_OUT)) > $(B0_PIN_ORDER_OUT).diff \
	  || { echo "b0-compare: the pin order differs from $(B0_PIN_ORDER)"; head -20 $(B0_PIN_ORDER_OUT).diff; exit 1; }

# the run records in runs/, taken from the build folder only when asked
record-comparisons::
	cp $(B0_COMPARISON) runs/b0_comparison.rst

# The simulation folder is named apart from A0's, whose netlist is also final/weevil.v.
b0-netlist-sim:
	$(MAKE) scan-shift reset-x NETLIST=$(B0_FINAL)/weevil.v NETLIST_NAME=weevil_b0_final \
	  SCAN_STITCH_REPORT=$(B0_STITCH_REPORT)
