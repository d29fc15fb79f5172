# revision B3 held to the routed B2, its reset path, its proof and its gate-level runs

B3_CHECKS := $(or $(BUILD),build)/checks/b3
B3_NEW_REGISTERS := u_reset.u_core_rst_fabric_sync.sync_first$$_DFF_P_ u_reset.u_core_rst_fabric_sync.q$$_DFF_P_
B3_LEFS := $(foreach lef,$(B1_CELL_LEFS),--lef '$(lef)')

b3_compare = $(PYTHON) scripts/compare_b3.py --b2 $(B2_BUILD)/final/weevil.def --b3 $(1) \
  --changes $(B3_BUILD)/patch/changes.txt --b2-chains $(B2_BUILD)/final/scan_chains.txt \
  --b3-chains $(B3_BUILD)/final/scan_chains.txt $(foreach register,$(B3_NEW_REGISTERS),--new-register '$(register)') \
  --report $(2)

# the fabric copy of the core reset may reach only the first stage of its synchronizer
b3_reset_fanout = $(PYTHON) scripts/check_reset_fanout.py --def $(1) $(B3_LEFS) \
  --source 'u_reset.u_core_rst_fabric.rst$$_DFF_PN1_/QN' --allowed 'u_reset.u_core_rst_fabric_sync.sync_first*/D'

.PHONY: check-b3 b3-compare b3-compare-fails check-b3-reset check-b3-reset-fails b3-equiv b3-netlist-sim record-b3

check-b3: b3-compare b3-compare-fails check-b3-reset check-b3-reset-fails

b3-compare: $(B3_BUILD)/final/weevil.gds
	@mkdir -p $(B3_CHECKS)
	$(call b3_compare,$(B3_BUILD)/final/weevil.def,$(B3_CHECKS)/b3_comparison.rst) > $(B3_CHECKS)/compare.txt \
	  || (cat $(B3_CHECKS)/compare.txt; false)
	@cat $(B3_CHECKS)/compare.txt

# the comparison on a copy of the B3 DEF in which one kept B2 flop sits one site east: it must fail
b3-compare-fails: $(B3_BUILD)/final/weevil.gds
	@mkdir -p $(B3_CHECKS)/moved_cell
	awk '$$1 == "-" && $$2 == "u_ahb.xreq$$_SDFFE_PP0P_" && $$6 == "(" { $$7 += 54; $$0 = "    " $$0 } { print }' \
	  $(B3_BUILD)/final/weevil.def > $(B3_CHECKS)/moved_cell/weevil.def
	! cmp -s $(B3_BUILD)/final/weevil.def $(B3_CHECKS)/moved_cell/weevil.def
	if $(call b3_compare,$(B3_CHECKS)/moved_cell/weevil.def,$(B3_CHECKS)/moved_cell/comparison.rst) \
	  > $(B3_CHECKS)/moved_cell/compare.log 2>&1; then \
	  echo "b3-compare-fails: the comparison passed with a B2 flop moved"; false; \
	else grep -E 'MISS' $(B3_CHECKS)/moved_cell/compare.log; \
	  grep -q 'MISS  B2 cells moved' $(B3_CHECKS)/moved_cell/compare.log; fi

check-b3-reset: $(B3_BUILD)/final/weevil.def
	@mkdir -p $(B3_CHECKS)
	$(call b3_reset_fanout,$<) > $(B3_CHECKS)/reset_fanout.txt || (cat $(B3_CHECKS)/reset_fanout.txt; false)
	@cat $(B3_CHECKS)/reset_fanout.txt

# on B2's layout, where the same net reaches the crossing's logic, the check must fail
check-b3-reset-fails: $(B2_BUILD)/final/weevil.def
	@mkdir -p $(B3_CHECKS)
	if $(call b3_reset_fanout,$<) > $(B3_CHECKS)/reset_fanout_b2.txt 2>&1; then \
	  echo "check-b3-reset-fails: B2's layout passed"; false; \
	else grep -E 'stray|FAIL' $(B3_CHECKS)/reset_fanout_b2.txt; fi

# the B3 netlist against B3's sources in full, with the reference's stages as hints
b3-equiv: $(B3_BUILD)/equiv/final/pass.txt
$(B3_BUILD)/equiv/final/pass.txt: $(B3_BUILD)/final/weevil.v $(B3_RTL) $(B3_BUILD)/synth/weevil.v $(EQUIV_SCRIPT)
	@mkdir -p $(@D)
	EQUIV_SOURCES="$(B3_RTL)" EQUIV_PARAMETERS="LANES=$(WEEVIL_LANES)" FLOW_BUILD=$(B3_BUILD) \
	  EQUIV_HINTS=$(B3_BUILD)/synth/stages $(call measure,equiv b3,$(@D)) \
	  $(EQUIV) final > $(@D)/equiv.log 2>&1 || (tail -5 $(@D)/equiv.log; false)
	@cat $@ $(@D)/time.txt

# the scan shift through every chain and the four-state reset run on the B3 netlist, with A0's
# stitch report under B3's names
B3_STITCH_REPORT := $(B3_BUILD)/final/stitch_report.txt
$(B3_STITCH_REPORT): $(B0_STITCH_REPORT) $(B3_BUILD)/patch/changes.txt scripts/stitch_renamed.py
	$(PYTHON) scripts/stitch_renamed.py --report $(B0_STITCH_REPORT) --changes $(B3_BUILD)/patch/changes.txt --out $@

b3-netlist-sim: $(B3_SRC)/patched.txt $(B3_STITCH_REPORT)
	$(MAKE) scan-shift reset-x NETLIST=$(B3_BUILD)/final/weevil.v NETLIST_NAME=weevil_b3_final \
	  SCAN_STITCH_REPORT=$(B3_STITCH_REPORT) RESET_X_BENCH=$(B3_SRC)/tb/reset_x_tb.sv \
	  SCAN_SHIFT_BENCH=$(B3_SRC)/tb/scan_shift_tb.sv SCAN_SPARES=spare_

# the run's comparison and layout picture, as the documents quote them
record-b3: b3-compare b3-picture
	cp $(B3_CHECKS)/b3_comparison.rst runs/b3_comparison.rst
	cp $(B3_BUILD)/final/weevil.png runs/b3_layout.png
	cp $(B3_BUILD)/final/eco_cells.png runs/b3_eco_cells.png

# the cells that B3 added, resized or moved, marked over the routed layout
.PHONY: b3-picture
b3-picture: $(B3_BUILD)/final/eco_cells.png
$(B3_BUILD)/final/eco_cells.png: $(B3_BUILD)/final/weevil.def $(B2_BUILD)/final/weevil.def scripts/eco_picture.py
	$(KLAYOUT_PYTHON) scripts/eco_picture.py --reference $(B2_BUILD)/final/weevil.def --def $< --setup $(WEEVIL_SETUP) \
	  --title "B3: cells that the ECO added, and the 33 kept cells that it renamed, over the routed layout" --out $@
