# revision B3, a functional ECO on the routed B2 database
ifndef B2_BUILD
include flow/weevil_b2.mk
endif

B3_BUILD ?= $(or $(BUILD),build)/weevil_b3
B3_FLOW := flow/weevil_b3
B3_SRC := $(B3_BUILD)/src
B3_PATCHES := eco/b3_rtl.patch eco/b3_tb.patch eco/b3_sdc.patch
B3_RTL := $(patsubst rtl/%,$(B3_SRC)/rtl/%,$(WEEVIL_RTL))
B3_TB := $(patsubst tb/%,$(B3_SRC)/tb/%,$(sort $(wildcard tb/*.sv)))
B3_SDC := $(patsubst sdc/%,$(B3_SRC)/sdc/%,$(wildcard sdc/*.sdc))

.PHONY: b3-src b3-synth

# B2's patched sources with B3's patches on top, and the constraints with B3's patch, written as
# B1's sources are
b3-src: $(B3_SRC)/patched.txt
$(B3_SRC)/patched.txt: $(B3_PATCHES) $(B2_SRC)/patched.txt $(wildcard sdc/*.sdc)
	rm -rf $(B3_BUILD)/src_new && mkdir -p $(B3_BUILD)/src_new $(B3_SRC)/rtl $(B3_SRC)/tb $(B3_SRC)/sdc
	cp -r $(B2_SRC)/rtl $(B2_SRC)/tb sdc $(B3_BUILD)/src_new/
	for patch in $(B3_PATCHES); do test -s $$patch || continue; \
	  patch -p1 --batch --forward --no-backup-if-mismatch -d $(B3_BUILD)/src_new < $$patch || exit 1; done
	cd $(B3_BUILD)/src_new && for file in rtl/* tb/* sdc/*; do cmp -s $$file ../src/$$file || cp $$file ../src/$$file; done
	cd $(B3_SRC) && for file in rtl/* tb/* sdc/*; do test -e ../src_new/$$file || rm $$file; done
	rm -rf $(B3_BUILD)/src_new
	cd $(B3_SRC) && sha256sum rtl/* tb/* sdc/* > patched.txt
	@echo "patched sources: $(B1_PATCHES) $(B2_PATCHES) $(B3_PATCHES)"
$(B3_RTL) $(B3_TB) $(B3_SDC): $(B3_SRC)/patched.txt ;

# the B3 sources synthesized with A0's settings: the cones that the ECO copies, and the reference
# of the equivalence checks
b3-synth: $(B3_BUILD)/synth/weevil.v

B3_SYNTH_INPUTS = SYNTH_OUT=$(@D) SYNTH_SOURCES="$(B3_RTL)" SYNTH_SDC=$(B3_SRC)/sdc/func.sdc SYNTH_PARAMETERS="LANES=$(WEEVIL_LANES)"

$(B3_BUILD)/synth/weevil.v: $(B3_RTL) $(B3_SDC) $(FLOW_SETUP) tools/synth.tcl scripts/cell_counts.py
	@mkdir -p $(@D)
	$(B3_SYNTH_INPUTS) $(SYNTH) synchronizers > $(@D)/synchronizers.log 2>&1 || (tail -20 $(@D)/synchronizers.log; false)
	$(B3_SYNTH_INPUTS) $(call measure,b3 synth,$(@D)) $(SYNTH) > $(@D)/synth.log 2>&1 || (tail -20 $(@D)/synth.log; false)
	python3 scripts/cell_counts.py $@ --setup $(FLOW_SETUP) --out $(@D)/cells.txt
	@tail -5 $(@D)/cells.txt; cat $(@D)/time.txt

# every B3 layout step runs on the B3 settings and folder, with make's thread count
B3_SETUP := $(B3_FLOW)/setup.tcl
B3_START ?= $(B2_BUILD)/final/weevil.odb
B3_ENV = FLOW_SETUP=$(B3_SETUP) FLOW_BUILD=$(B3_BUILD) FLOW_THREADS=$(THREADS) FLOW_SDC=$(B3_SRC)/sdc/layout.sdc
B3_SCRIPTS := $(B3_SETUP) $(B1_SETUP) $(B0_SETUP) $(COMMON_SCRIPTS) $(B3_SDC)

.PHONY: b3-plan b3-patch b3-route b3-eco b3-final b3-gds

b3-plan: $(B3_BUILD)/plan/edits.tcl
b3-patch: $(B3_BUILD)/patch/weevil.odb
b3-route: $(B3_BUILD)/route/weevil.odb
b3-eco: $(B3_BUILD)/eco/weevil.odb
b3-final: $(B3_BUILD)/final/weevil.odb
b3-gds: $(B3_BUILD)/final/weevil.gds

# renames, cones of the changed pins and the new registers from the B3 synthesis, dead B2 gates
$(B3_BUILD)/plan/edits.tcl: $(B3_BUILD)/synth/weevil.v $(B2_BUILD)/final/weevil.def eco/b3_points.txt \
  $(B3_FLOW)/plan.py $(B1_FLOW)/cone_copy.py
	@mkdir -p $(@D)
	$(PYTHON) $(B3_FLOW)/plan.py --netlist $(B3_BUILD)/synth/weevil.v --def $(B2_BUILD)/final/weevil.def \
	  --points eco/b3_points.txt $(foreach lef,$(B1_CELL_LEFS),--lef '$(lef)') \
	  --tcl $@ --report $(@D)/plan.txt || (rm -f $@; false)
	@head -8 $(@D)/plan.txt

$(B3_BUILD)/patch/weevil.odb: $(B3_START) $(B3_BUILD)/plan/edits.tcl $(B3_SCRIPTS) $(B3_FLOW)/patch.tcl
	@mkdir -p $(@D)
	PATCH_START=$(B3_START) PATCH_EDITS=$(B3_BUILD)/plan/edits.tcl PATCH_PLAN=$(B3_BUILD)/plan/plan.txt $(B3_ENV) \
	  $(call measure,b3 patch,$(@D)) $(call layout_run,$(B3_FLOW)/patch.tcl,$(@D)/patch.log) > /dev/null \
	  || (tail -20 $(@D)/patch.log; rm -f $@; false)
	@cat $(@D)/time.txt; head -5 $(@D)/changes.txt

# B1's route of the changed nets alone
$(B3_BUILD)/route/weevil.odb: $(B3_BUILD)/patch/weevil.odb $(B3_SCRIPTS) $(B1_FLOW)/route.tcl
	@mkdir -p $(@D)
	$(B3_ENV) $(call measure,b3 route,$(@D)) \
	  $(call layout_run,$(B1_FLOW)/route.tcl,$(@D)/route.log) > /dev/null || (tail -20 $(@D)/route.log; rm -f $@; false)
	@cat $(@D)/time.txt
	@grep -E 'nets routed again|Number of violations' $(@D)/route.log | tail -2

# A0's repair on the routed database, on sign-off's extraction, as in B1
$(B3_BUILD)/eco/weevil.odb: $(B3_BUILD)/route/weevil.odb $(B3_SCRIPTS) $(B0_ECO_SCRIPTS)
	@mkdir -p $(@D)
	FLOW_EXTRACT="$(OPENROAD) $(WEEVIL_FLOW)/extract.tcl" $(B3_ENV) $(call measure,b3 eco,$(@D)) \
	  $(call layout_run,$(WEEVIL_FLOW)/eco.tcl,$(@D)/eco.log) > /dev/null || (tail -20 $(@D)/eco.log; rm -f $@; false)
	@touch $@ $(@D)/weevil.def
	@cat $(@D)/time.txt $(@D)/slack_before.txt $(@D)/slack_after.txt
	@grep -E '^(setup|cells|nets|router)' $(@D)/changes.txt

# B0's final stage: fill, checks, netlist and the chain trace
$(B3_BUILD)/final/weevil.odb: $(B3_BUILD)/eco/weevil.odb $(B3_SCRIPTS) $(B0_FLOW)/final.tcl
	@mkdir -p $(@D)
	$(B3_ENV) $(call measure,b3 final,$(@D)) \
	  $(call layout_run,$(B0_FLOW)/final.tcl,$(@D)/final.log) > /dev/null || (tail -20 $(@D)/final.log; rm -f $@; false)
	@cat $(@D)/time.txt $(@D)/unrouted.txt
	python3 scripts/placed_cells.py $(@D)/weevil.def | tee $(@D)/placed_cells.txt

$(B3_BUILD)/%/weevil.def: $(B3_BUILD)/%/weevil.odb ;
$(B3_BUILD)/final/weevil.v $(B3_BUILD)/final/scan_chains.txt: $(B3_BUILD)/final/weevil.odb ;

$(B3_BUILD)/final/weevil.gds: $(B3_BUILD)/final/weevil.odb scripts/gds_merge.py
	$(KLAYOUT_PYTHON) scripts/gds_merge.py --def $(B3_BUILD)/final/weevil.def \
	  --tech $(FLOW_HOME)/platforms/asap7/KLayout/asap7.lyt \
	  --lef $(FLOW_HOME)/platforms/asap7/lef/asap7_tech_1x_201209.lef \
	  $(foreach file,$(wildcard $(FLOW_HOME)/platforms/asap7/lef/asap7sc7p5t_28_*_1x_220121a.lef) $(foreach macro,fakeram_256x64 fakeram7_64x256 fakeregfile_64x64 fakeregfile_128x64,$(FLOW_HOME)/platforms/asap7/lef/$(macro).lef),--lef $(file)) \
	  $(foreach file,$(wildcard $(FLOW_HOME)/platforms/asap7/gds/asap7sc7p5t_28_*_220121a.gds),--gds $(file)) \
	  --allow-empty 'fake*' --out $@ > $(@D)/gds_merge.log 2>&1 || (cat $(@D)/gds_merge.log; rm -f $@; false)
	@cat $(@D)/gds_merge.log
	LAYOUT_DEF=$(B3_BUILD)/final/weevil.def LAYOUT_PNG=$(@D)/weevil.png \
	  $(KLAYOUT_PYTHON) scripts/layout_picture.py > $(@D)/picture.log 2>&1 || (cat $(@D)/picture.log; false)

# Timing of B3 on sign-off's extraction of its DEF, one session a corner and mode, with B3's
# constraints, as B2's survey. THREADS=2 with make -j6 runs the six sessions side by side.
B3_VIEWS := $(B2_VIEWS)

.PHONY: b3-timing
b3-timing: $(foreach view,$(B3_VIEWS),$(B3_BUILD)/final/timing/survey_$(view).txt)

$(B3_BUILD)/final/timing/weevil.spef: $(B3_BUILD)/final/weevil.def $(WEEVIL_FLOW)/extract.tcl
	@mkdir -p $(@D)
	EXTRACT_DEF=$< EXTRACT_SPEF=$@ $(B3_ENV) $(OPENROAD) $(WEEVIL_FLOW)/extract.tcl > $(@D)/extract.log 2>&1 \
	  || (tail -20 $(@D)/extract.log; rm -f $@; false)

$(B3_BUILD)/final/timing/survey_%.txt: $(B3_BUILD)/final/timing/weevil.spef $(B2_SURVEY) $(B3_SCRIPTS) \
    $(B3_BUILD)/final/weevil.odb
	SURVEY_CORNER=$(firstword $(subst _, ,$*)) FLOW_SDC=$(B3_SRC)/sdc/$(lastword $(subst _, ,$*)).sdc \
	  SURVEY_DB=$(B3_BUILD)/final/weevil.odb SURVEY_SPEF=$< SURVEY_REPORT=$@ SURVEY_LAUNCH_LIST= \
	  FLOW_SETUP=$(B3_SETUP) FLOW_BUILD=$(B3_BUILD) FLOW_THREADS=$(THREADS) \
	  $(call layout_run,$(B2_SURVEY),$(basename $@).log) > /dev/null || (tail -5 $(basename $@).log; rm -f $@; false)
	@sed -n '1,5p' $@
