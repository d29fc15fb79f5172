# revision B1 held to the routed B0: cells, cones, nets, pins, chains, clock tree and floorplan,
# and B1 proved equal to B0 while the core reset is held off

B1_REFERENCE ?= $(or $(BUILD),build)/weevil_b0/final
B1_FINAL ?= $(or $(BUILD),build)/weevil_b1/final
B1_CHANGES ?= $(or $(BUILD),build)/weevil_b1/patch/changes.txt
# B0's checks, on A0's settings and held to the A0 DEF, which B1 keeps
B1_A0 ?= $(or $(BUILD),build)/weevil/final/weevil.def
B1_CHECKS_SETUP ?= $(CHECKS_SETUP)
B1_CHECKS_OUT ?= $(CHECKS_BUILD)/b1
B1_COMPARISON ?= $(B1_CHECKS_OUT)/b1_comparison.rst
B1_MOVED_MACROS ?= $(B0_MOVED_MACROS)
B1_PENDING ?= signoff/pending

# The change reconnects the D pins of the decision registers and the test enable of their clock
# gate. Only * is a wildcard in these patterns.
B1_CHANGED_PINS ?= u_front.u_egress.dec_data[*/D u_front.u_egress.dec_metric_q[*/D u_front.u_egress.dec_tag[*/D \
  u_front.u_egress.dec_status[*/D u_front.u_egress.u_decision_gate.*/SE
B1_CLOCKS ?= core_clk fabric_clk

# files of names, one a line: nets that may be routed again with unchanged pins, and clock tree
# cells that the change may alter
B1_REROUTE_ALLOWED ?=
B1_CLOCK_ALLOWED ?=

# containment: B1 equal to B0 with the core reset register held at 0 in both
B1_CONTAIN_OUT ?= $(B1_CHECKS_OUT)/contain
B1_CORE_RESET ?= u_reset.core_rst
B1_CONTAIN_BUDGET ?= 900
B1_CONTAIN_THREADS ?= 4

b1_compare = $(PYTHON) scripts/compare_b1.py --b0 $(B1_REFERENCE)/weevil.def --b1 $(B1_FINAL)/weevil.def \
  --b0-netlist $(B1_REFERENCE)/weevil.v --b1-netlist $(B1_FINAL)/weevil.v --a0 $(B1_A0) \
  --setup $(B1_CHECKS_SETUP) --pending $(B1_PENDING) --changes $(B1_CHANGES) \
  $(foreach pin,$(B1_CHANGED_PINS),--changed-pin '$(pin)') $(foreach clock,$(B1_CLOCKS),--clock $(clock)) \
  $(if $(B1_REROUTE_ALLOWED),--rerouted-allowed $(B1_REROUTE_ALLOWED)) \
  $(if $(B1_CLOCK_ALLOWED),--clock-allowed $(B1_CLOCK_ALLOWED)) \
  $(foreach macro,$(B1_MOVED_MACROS),--moved-macro $(macro))

.PHONY: check-b1 b1-compare check-b1-vt check-b1-pin-order b1-contain check-b1-contain-cases record-comparisons

check-b1: b1-compare check-b1-vt check-b1-pin-order

b1-compare:
	@mkdir -p $(B1_CHECKS_OUT)
	$(b1_compare) --report $(B1_COMPARISON) > $(B1_CHECKS_OUT)/compare.txt || (cat $(B1_CHECKS_OUT)/compare.txt; false)
	@grep -e "moved" -e "removed" -e "reconnected" -e "not listed" -e "chains other" $(B1_CHECKS_OUT)/compare.txt
	@tail -1 $(B1_CHECKS_OUT)/compare.txt

check-b1-vt:
	@mkdir -p $(B1_CHECKS_OUT)
	$(PYTHON) scripts/check_vt.py --def $(B1_FINAL)/weevil.def --setup $(B1_CHECKS_SETUP) > $(B1_CHECKS_OUT)/vt.txt \
	  || (cat $(B1_CHECKS_OUT)/vt.txt; false)
	@cat $(B1_CHECKS_OUT)/vt.txt

# A0's order, in which the east pins may move, as for B0
check-b1-pin-order:
	@mkdir -p $(B1_CHECKS_OUT)
	$(PYTHON) scripts/pin_order.py check --def $(B1_FINAL)/weevil.def --setup $(B1_CHECKS_SETUP) --order $(PIN_ORDER) \
	  > $(B1_CHECKS_OUT)/pin_order.txt || (cat $(B1_CHECKS_OUT)/pin_order.txt; false)
	@cat $(B1_CHECKS_OUT)/pin_order.txt

# Both netlists lose scan_out and hold scan_en at 0. Registers are paired by name, and the spare
# flops of B1 drive nothing.
b1-contain:
	@test -f $(B1_REFERENCE)/weevil.v || { echo "b1-contain: no netlist at $(B1_REFERENCE)/weevil.v"; exit 1; }
	@test -f $(B1_FINAL)/weevil.v || { echo "b1-contain: no netlist at $(B1_FINAL)/weevil.v"; exit 1; }
	@mkdir -p $(B1_CONTAIN_OUT)
	FLOW_SETUP=$(B1_CHECKS_SETUP) $(EQUIV_NETLISTS) --golden $(B1_REFERENCE)/weevil.v --candidate $(B1_FINAL)/weevil.v \
	  --work $(B1_CONTAIN_OUT) --tie $(B1_CORE_RESET)=0 --budget $(B1_CONTAIN_BUDGET) --threads $(B1_CONTAIN_THREADS) \
	  --label "B1 against B0 with $(B1_CORE_RESET) at 0" > $(B1_CONTAIN_OUT)/contain.log 2>&1 \
	  || (tail -5 $(B1_CONTAIN_OUT)/contain.log; false)
	@cat $(B1_CONTAIN_OUT)/pass.txt

# The containment proof on B1 against B0, and on B1 copies that change one decision register,
# which must fail. Without B1 the cases take the placed netlist on both sides.
B1_CONTAIN_CASES ?= $(if $(wildcard $(B1_FINAL)/weevil.v),--contain-golden $(B1_REFERENCE)/weevil.v \
  --contain-candidate $(B1_FINAL)/weevil.v)

check-b1-contain-cases:
	$(PYTHON) scripts/test_checks.py --def $(PLACED_DEF) --setup $(CHECKS_SETUP) \
	  --slack $(dir $(PLACED_DEF))slack.txt --out $(CHECKS_BUILD)/selftest_contain --jobs 1 \
	  --group containment --equiv-netlists "$(EQUIV_NETLISTS)" --equiv-threads $(B1_CONTAIN_THREADS) $(B1_CONTAIN_CASES)

record-comparisons::
	cp $(B1_COMPARISON) runs/b1_comparison.rst
