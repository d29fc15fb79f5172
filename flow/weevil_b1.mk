# revision B1, a functional ECO on the routed B0 database
ifndef COMMON_SCRIPTS
include flow/weevil.mk
endif

B1_BUILD ?= $(or $(BUILD),build)/weevil_b1
B1_FLOW := flow/weevil_b1
B1_SRC := $(B1_BUILD)/src
B1_PATCHES := eco/rtl.patch eco/tb.patch
B1_RTL := $(patsubst rtl/%,$(B1_SRC)/rtl/%,$(WEEVIL_RTL))
B1_TB := $(patsubst tb/%,$(B1_SRC)/tb/%,$(sort $(wildcard tb/*.sv)))

.PHONY: b1-src

# the frozen sources copied under build/ and patched there; rtl/ and tb/ stay as released. A file
# is written only when its content changes, so that a bench patch leaves synthesis alone.
b1-src: $(B1_SRC)/patched.txt
$(B1_SRC)/patched.txt: $(B1_PATCHES) $(WEEVIL_RTL) $(wildcard tb/*.sv)
	rm -rf $(B1_BUILD)/src_new && mkdir -p $(B1_BUILD)/src_new $(B1_SRC)/rtl $(B1_SRC)/tb
	cp -r rtl tb $(B1_BUILD)/src_new/
	for patch in $(B1_PATCHES); do patch -p1 --batch --forward --no-backup-if-mismatch -d $(B1_BUILD)/src_new < $$patch || exit 1; done
	cd $(B1_BUILD)/src_new && for file in rtl/* tb/*; do cmp -s $$file ../src/$$file || cp $$file ../src/$$file; done
	cd $(B1_SRC) && for file in rtl/* tb/*; do test -e ../src_new/$$file || rm $$file; done
	rm -rf $(B1_BUILD)/src_new
	cd $(B1_SRC) && sha256sum rtl/* tb/* > patched.txt
	@echo "patched sources: $(B1_PATCHES)"
$(B1_RTL) $(B1_TB): $(B1_SRC)/patched.txt ;

# the patched sources synthesized with A0's settings
.PHONY: b1-synth
b1-synth: $(B1_BUILD)/synth/weevil.v

B1_SYNTH_INPUTS = SYNTH_OUT=$(@D) SYNTH_SOURCES="$(B1_RTL)" SYNTH_SDC=$(WEEVIL_SDC) SYNTH_PARAMETERS="LANES=$(WEEVIL_LANES)"

$(B1_BUILD)/synth/weevil.v: $(B1_RTL) $(wildcard sdc/*.sdc) $(FLOW_SETUP) tools/synth.tcl scripts/cell_counts.py
	@mkdir -p $(@D)
	$(B1_SYNTH_INPUTS) $(SYNTH) synchronizers > $(@D)/synchronizers.log 2>&1 || (tail -20 $(@D)/synchronizers.log; false)
	$(B1_SYNTH_INPUTS) $(call measure,b1 synth,$(@D)) $(SYNTH) > $(@D)/synth.log 2>&1 || (tail -20 $(@D)/synth.log; false)
	python3 scripts/cell_counts.py $@ --setup $(FLOW_SETUP) --out $(@D)/cells.txt
	@tail -5 $(@D)/cells.txt; cat $(@D)/time.txt

# every B1 layout step runs on the B1 settings and folder, with make's thread count
B1_SETUP := $(B1_FLOW)/setup.tcl
B1_START ?= $(B0_BUILD)/final/weevil.odb
B1_ENV = FLOW_SETUP=$(B1_SETUP) FLOW_BUILD=$(B1_BUILD) FLOW_THREADS=$(THREADS)
B1_SCRIPTS := $(B1_SETUP) $(B0_SETUP) $(COMMON_SCRIPTS)
B1_CELL_LEFS := $(FLOW_HOME)/platforms/asap7/lef/asap7sc7p5t_28_*_1x_220121a.lef $(FLOW_HOME)/platforms/asap7/lef/fake*.lef

.PHONY: b1-plan b1-patch b1-route b1-eco b1-final b1-gds

b1-plan: $(B1_BUILD)/plan/edits.tcl
b1-patch: $(B1_BUILD)/patch/weevil.odb
b1-route: $(B1_BUILD)/route/weevil.odb
b1-eco: $(B1_BUILD)/eco/weevil.odb
b1-final: $(B1_BUILD)/final/weevil.odb
b1-gds: $(B1_BUILD)/final/weevil.gds

# cones of the changed pins copied from the patched synthesis, dead B0 gates, spare modules
$(B1_BUILD)/plan/edits.tcl: $(B1_BUILD)/synth/weevil.v $(B0_BUILD)/final/weevil.def eco/points.txt \
  $(B1_FLOW)/spares.cfg $(B1_FLOW)/cone_copy.py
	@mkdir -p $(@D)
	$(PYTHON) $(B1_FLOW)/cone_copy.py --netlist $(B1_BUILD)/synth/weevil.v --def $(B0_BUILD)/final/weevil.def \
	  --points eco/points.txt --spares $(B1_FLOW)/spares.cfg $(foreach lef,$(B1_CELL_LEFS),--lef '$(lef)') \
	  --tcl $@ --report $(@D)/plan.txt || (rm -f $@; false)
	@head -6 $(@D)/plan.txt

$(B1_BUILD)/patch/weevil.odb: $(B1_START) $(B1_BUILD)/plan/edits.tcl $(B1_SCRIPTS) $(B1_FLOW)/patch.tcl
	@mkdir -p $(@D)
	PATCH_START=$(B1_START) PATCH_EDITS=$(B1_BUILD)/plan/edits.tcl $(B1_ENV) $(call measure,b1 patch,$(@D)) \
	  $(call layout_run,$(B1_FLOW)/patch.tcl,$(@D)/patch.log) > /dev/null || (tail -20 $(@D)/patch.log; rm -f $@; false)
	@cat $(@D)/time.txt; head -3 $(@D)/changes.txt

$(B1_BUILD)/route/weevil.odb: $(B1_BUILD)/patch/weevil.odb $(B1_SCRIPTS) $(B1_FLOW)/route.tcl
	@mkdir -p $(@D)
	$(B1_ENV) $(call measure,b1 route,$(@D)) \
	  $(call layout_run,$(B1_FLOW)/route.tcl,$(@D)/route.log) > /dev/null || (tail -20 $(@D)/route.log; rm -f $@; false)
	@cat $(@D)/time.txt
	@grep -E 'nets routed again|Number of violations' $(@D)/route.log | tail -2

# A0's repair on the routed database, by buffering, sizing and Vt swaps, on sign-off's extraction.
# Where nothing needs repair it copies the routed database with its date, so the copy is touched.
$(B1_BUILD)/eco/weevil.odb: $(B1_BUILD)/route/weevil.odb $(B1_SCRIPTS) $(B0_ECO_SCRIPTS)
	@mkdir -p $(@D)
	FLOW_EXTRACT="$(OPENROAD) $(WEEVIL_FLOW)/extract.tcl" $(B1_ENV) $(call measure,b1 eco,$(@D)) \
	  $(call layout_run,$(WEEVIL_FLOW)/eco.tcl,$(@D)/eco.log) > /dev/null || (tail -20 $(@D)/eco.log; rm -f $@; false)
	@touch $@ $(@D)/weevil.def
	@cat $(@D)/time.txt $(@D)/slack_before.txt $(@D)/slack_after.txt
	@grep -E '^(setup|cells|nets|router)' $(@D)/changes.txt

# B0's final stage: fill, checks, netlist and the chain trace
$(B1_BUILD)/final/weevil.odb: $(B1_BUILD)/eco/weevil.odb $(B1_SCRIPTS) $(B0_FLOW)/final.tcl
	@mkdir -p $(@D)
	$(B1_ENV) $(call measure,b1 final,$(@D)) \
	  $(call layout_run,$(B0_FLOW)/final.tcl,$(@D)/final.log) > /dev/null || (tail -20 $(@D)/final.log; rm -f $@; false)
	@cat $(@D)/time.txt $(@D)/unrouted.txt
	python3 scripts/placed_cells.py $(@D)/weevil.def | tee $(@D)/placed_cells.txt

$(B1_BUILD)/%/weevil.def: $(B1_BUILD)/%/weevil.odb ;
$(B1_BUILD)/final/weevil.v $(B1_BUILD)/final/scan_chains.txt: $(B1_BUILD)/final/weevil.odb ;

$(B1_BUILD)/final/weevil.gds: $(B1_BUILD)/final/weevil.odb scripts/gds_merge.py
	$(KLAYOUT_PYTHON) scripts/gds_merge.py --def $(B1_BUILD)/final/weevil.def \
	  --tech $(FLOW_HOME)/platforms/asap7/KLayout/asap7.lyt \
	  --lef $(FLOW_HOME)/platforms/asap7/lef/asap7_tech_1x_201209.lef \
	  $(foreach file,$(wildcard $(FLOW_HOME)/platforms/asap7/lef/asap7sc7p5t_28_*_1x_220121a.lef) $(foreach macro,fakeram_256x64 fakeram7_64x256 fakeregfile_64x64 fakeregfile_128x64,$(FLOW_HOME)/platforms/asap7/lef/$(macro).lef),--lef $(file)) \
	  $(foreach file,$(wildcard $(FLOW_HOME)/platforms/asap7/gds/asap7sc7p5t_28_*_220121a.gds),--gds $(file)) \
	  --allow-empty 'fake*' --out $@ > $(@D)/gds_merge.log 2>&1 || (cat $(@D)/gds_merge.log; rm -f $@; false)
	@cat $(@D)/gds_merge.log
	LAYOUT_DEF=$(B1_BUILD)/final/weevil.def LAYOUT_PNG=$(@D)/weevil.png \
	  $(KLAYOUT_PYTHON) scripts/layout_picture.py > $(@D)/picture.log 2>&1 || (cat $(@D)/picture.log; false)

# the B1 netlist against the patched sources in full, with B1's own synthesis stages as hints
.PHONY: b1-equiv
b1-equiv: $(B1_BUILD)/equiv/final/pass.txt
$(B1_BUILD)/equiv/final/pass.txt: $(B1_BUILD)/final/weevil.v $(B1_RTL) $(EQUIV_SCRIPT)
	@mkdir -p $(@D)
	EQUIV_SOURCES="$(B1_RTL)" EQUIV_PARAMETERS="LANES=$(WEEVIL_LANES)" FLOW_BUILD=$(B1_BUILD) \
	  EQUIV_HINTS=$(B1_BUILD)/synth/stages $(call measure,equiv b1,$(@D)) \
	  $(EQUIV) final > $(@D)/equiv.log 2>&1 || (tail -5 $(@D)/equiv.log; false)
	@cat $@ $(@D)/time.txt

# the B1 netlist in the gate-level runs, with the patched reset bench, which requires the decision
# outputs known after reset
.PHONY: b1-netlist-sim
b1-netlist-sim: $(B1_SRC)/patched.txt
	$(MAKE) scan-shift reset-x NETLIST=$(B1_BUILD)/final/weevil.v NETLIST_NAME=weevil_b1_final \
	  SCAN_STITCH_REPORT=$(B0_STITCH_REPORT) RESET_X_BENCH=$(B1_SRC)/tb/reset_x_tb.sv \
	  SCAN_SHIFT_BENCH=$(B1_SRC)/tb/scan_shift_tb.sv SCAN_SPARES=spare_

# the spare-cell map of the integration notes, written again from the routed B2 layout with the
# gates that B2 took
.PHONY: spare-map
SPARE_MAP_RUN ?= 14b
spare-map: $(or $(BUILD),build)/weevil_b2/final/weevil.def $(B1_BUILD)/plan/edits.tcl $(or $(BUILD),build)/weevil_b2/plan/edits.txt
	$(PYTHON) scripts/spare_map.py --def $< --plan $(B1_BUILD)/plan/plan.txt --taken $(or $(BUILD),build)/weevil_b2/plan/plan.txt \
	  --level B2 --run $(SPARE_MAP_RUN) --out doc/spare_map.rst

# the patched bench in the four-state simulator, every run of A0's and the B1 reset tests, each also
# from random start states
.PHONY: b1-bench-four-state
B1_BENCH_TESTS := decision_reset decision_reset_min
b1-bench-four-state: $(B1_SRC)/patched.txt
	sed -e 's|^rtl/|$(B1_SRC)/rtl/|' -e 's|^tb/|$(B1_SRC)/tb/|' tb/weevil_tb.f > $(B1_SRC)/weevil_tb.f
	BENCH_FILES=$(B1_SRC)/weevil_tb.f BENCH_EXTRA="$(B1_BENCH_TESTS)" $(SIMULATOR_BENCH) $(B1_BUILD)/simulator
