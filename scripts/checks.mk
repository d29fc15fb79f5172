PYTHON ?= python3
CHECKS_BUILD ?= $(or $(BUILD),build)/checks
CHECKS_SETUP ?= flow/weevil/setup.tcl
CHECKS_OUT ?= $(CHECKS_BUILD)/targets
PLACED_DEF ?= $(or $(BUILD),build)/weevil/place/weevil.def
FLOORPLAN_DEF ?= $(or $(BUILD),build)/weevil/floorplan/weevil.def
DEF ?= $(or $(BUILD),build)/weevil/final/weevil.def
PIN_ORDER = $(shell sed -n 's/^set pin_order_file \(.*\)/\1/p' $(CHECKS_SETUP))

.PHONY: check-scripts check-targets check-vt check-count check-pin-order check-floorplan pin-order

# every check against broken copies of the placed design
check-scripts:
	$(PYTHON) scripts/test_checks.py --def $(PLACED_DEF) --setup $(CHECKS_SETUP) \
	  --slack $(dir $(PLACED_DEF))slack.txt --out $(CHECKS_BUILD)/selftest --jobs 3 \
	  --equiv-netlists "$(EQUIV_NETLISTS)" $(B1_CONTAIN_CASES)

# targets that sign-off does not measure
check-targets: check-vt check-count check-pin-order check-floorplan

check-vt:
	@mkdir -p $(CHECKS_OUT)
	$(PYTHON) scripts/check_vt.py --def $(DEF) --setup $(CHECKS_SETUP) > $(CHECKS_OUT)/vt.txt || (cat $(CHECKS_OUT)/vt.txt; false)
	@cat $(CHECKS_OUT)/vt.txt

check-count:
	@mkdir -p $(CHECKS_OUT)
	$(PYTHON) scripts/placed_cells.py $(DEF) --setup $(CHECKS_SETUP) > $(CHECKS_OUT)/placed_cells.txt || (cat $(CHECKS_OUT)/placed_cells.txt; false)
	@cat $(CHECKS_OUT)/placed_cells.txt

check-pin-order:
	@mkdir -p $(CHECKS_OUT)
	$(PYTHON) scripts/pin_order.py check --def $(DEF) --setup $(CHECKS_SETUP) > $(CHECKS_OUT)/pin_order.txt || (cat $(CHECKS_OUT)/pin_order.txt; false)
	@cat $(CHECKS_OUT)/pin_order.txt

check-floorplan:
	@mkdir -p $(CHECKS_OUT)
	$(PYTHON) scripts/check_floorplan.py --def $(DEF) --setup $(CHECKS_SETUP) > $(CHECKS_OUT)/check_floorplan.txt \
	  || (cat $(CHECKS_OUT)/check_floorplan.txt; false)
	@grep -i -e utilization -e "M7 tracks" $(CHECKS_OUT)/check_floorplan.txt; tail -1 $(CHECKS_OUT)/check_floorplan.txt

# The pin order is the reference that later layouts are held to, so it is written again
# only on purpose, after a floorplan change that moves pins.
pin-order:
	$(PYTHON) scripts/pin_order.py write --def $(FLOORPLAN_DEF) --out $(PIN_ORDER)
