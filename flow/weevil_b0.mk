# revision B0, an ECO on the routed A0 database
ifndef COMMON_SCRIPTS
include flow/weevil.mk
endif

B0_BUILD ?= $(or $(BUILD),build)/weevil_b0
B0_FLOW := flow/weevil_b0
B0_SETUP := $(B0_FLOW)/setup.tcl
B0_START ?= $(WEEVIL_BUILD)/final/weevil.odb

# every B0 step runs on the B0 settings and folder, with make's thread count
B0_ENV = FLOW_SETUP=$(B0_SETUP) FLOW_BUILD=$(B0_BUILD) FLOW_THREADS=$(THREADS)
B0_SCRIPTS := $(B0_SETUP) $(COMMON_SCRIPTS)
B0_ECO_SCRIPTS := $(WEEVIL_FLOW)/eco.tcl $(WEEVIL_FLOW)/extract.tcl

.PHONY: b0-cut b0-route b0-eco b0-final b0-gds

b0-cut: $(B0_BUILD)/cut/weevil.odb
b0-route: $(B0_BUILD)/route/weevil.odb
b0-eco: $(B0_BUILD)/eco/weevil.odb
b0-final: $(B0_BUILD)/final/weevil.odb
b0-gds: $(B0_BUILD)/final/weevil.gds

$(B0_BUILD)/cut/weevil.odb: $(B0_START) $(B0_SCRIPTS) $(B0_FLOW)/cut.tcl $(WEEVIL_FLOW)/power.tcl
	@mkdir -p $(@D)
	ECO_START=$(B0_START) $(B0_ENV) $(call measure,b0 cut,$(@D)) \
	  $(call layout_run,$(B0_FLOW)/cut.tcl,$(@D)/cut.log) > /dev/null || (tail -20 $(@D)/cut.log; false)
	@cat $(@D)/time.txt $(@D)/cut.txt

$(B0_BUILD)/route/weevil.odb: $(B0_BUILD)/cut/weevil.odb $(B0_SCRIPTS) $(B0_FLOW)/route.tcl
	@mkdir -p $(@D)
	$(B0_ENV) $(call measure,b0 route,$(@D)) \
	  $(call layout_run,$(B0_FLOW)/route.tcl,$(@D)/route.log) > /dev/null || (tail -20 $(@D)/route.log; false)
	@cat $(@D)/time.txt
	@grep -E 'nets routed again|Number of violations' $(@D)/route.log | tail -2

# the A0 repair on the routed database, by buffering, sizing and Vt swaps
$(B0_BUILD)/eco/weevil.odb: $(B0_BUILD)/route/weevil.odb $(B0_SCRIPTS) $(B0_ECO_SCRIPTS)
	@mkdir -p $(@D)
	FLOW_EXTRACT="$(OPENROAD) $(WEEVIL_FLOW)/extract.tcl" $(B0_ENV) $(call measure,b0 eco,$(@D)) \
	  $(call layout_run,$(WEEVIL_FLOW)/eco.tcl,$(@D)/eco.log) > /dev/null || (tail -20 $(@D)/eco.log; rm -f $@; false)
	@cat $(@D)/time.txt $(@D)/slack_before.txt $(@D)/slack_after.txt
	@grep -E '^(setup|cells|nets|router)' $(@D)/changes.txt

$(B0_BUILD)/final/weevil.odb: $(B0_BUILD)/eco/weevil.odb $(B0_SCRIPTS) $(B0_FLOW)/final.tcl
	@mkdir -p $(@D)
	$(B0_ENV) $(call measure,b0 final,$(@D)) \
	  $(call layout_run,$(B0_FLOW)/final.tcl,$(@D)/final.log) > /dev/null || (tail -20 $(@D)/final.log; false)
	@cat $(@D)/time.txt $(@D)/unrouted.txt
	python3 scripts/placed_cells.py $(@D)/weevil.def | tee $(@D)/placed_cells.txt

$(B0_BUILD)/%/weevil.def: $(B0_BUILD)/%/weevil.odb ;
$(B0_BUILD)/final/weevil.v $(B0_BUILD)/final/scan_chains.txt: $(B0_BUILD)/final/weevil.odb ;

# the same merge of the kit's cell layouts as A0's
$(B0_BUILD)/final/weevil.gds: $(B0_BUILD)/final/weevil.odb scripts/gds_merge.py
	$(KLAYOUT_PYTHON) scripts/gds_merge.py --def $(B0_BUILD)/final/weevil.def \
	  --tech $(FLOW_HOME)/platforms/asap7/KLayout/asap7.lyt \
	  --lef $(FLOW_HOME)/platforms/asap7/lef/asap7_tech_1x_201209.lef \
	  $(foreach file,$(wildcard $(FLOW_HOME)/platforms/asap7/lef/asap7sc7p5t_28_*_1x_220121a.lef) $(foreach macro,fakeram_256x64 fakeram7_64x256 fakeregfile_64x64 fakeregfile_128x64,$(FLOW_HOME)/platforms/asap7/lef/$(macro).lef),--lef $(file)) \
	  $(foreach file,$(wildcard $(FLOW_HOME)/platforms/asap7/gds/asap7sc7p5t_28_*_220121a.gds),--gds $(file)) \
	  --allow-empty 'fake*' --out $@ > $(@D)/gds_merge.log 2>&1 || (cat $(@D)/gds_merge.log; rm -f $@; false)
	@cat $(@D)/gds_merge.log
	LAYOUT_DEF=$(B0_BUILD)/final/weevil.def LAYOUT_PNG=$(@D)/weevil.png \
	  $(KLAYOUT_PYTHON) scripts/layout_picture.py > $(@D)/picture.log 2>&1 || (cat $(@D)/picture.log; false)

# the B0 netlist against the sources, as A0's; with A0's own proof this makes the two netlists equal
.PHONY: b0-equiv
b0-equiv: $(B0_BUILD)/equiv/final/pass.txt
$(B0_BUILD)/equiv/final/pass.txt: $(B0_BUILD)/final/weevil.v $(WEEVIL_RTL) $(EQUIV_SCRIPT)
	@mkdir -p $(@D)
	$(EQUIV_INPUTS) FLOW_BUILD=$(B0_BUILD) EQUIV_HINTS=$(WEEVIL_BUILD)/synth/stages $(call measure,equiv b0,$(@D)) \
	  $(EQUIV) final > $(@D)/equiv.log 2>&1 \
	  || (tail -5 $(@D)/equiv.log; false)
	@cat $@ $(@D)/time.txt
