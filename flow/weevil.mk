ifndef LAYOUT
include tools/tools.mk
endif

WEEVIL_BUILD ?= $(or $(BUILD),build)/weevil
WEEVIL_LANES ?= $(shell sed -n 's/.*parameter int LANES = \([0-9]*\).*/\1/p' rtl/weevil.sv)
WEEVIL_RTL ?= $(sort $(wildcard rtl/*.sv))
WEEVIL_SDC ?= sdc/func.sdc
WEEVIL_LAYOUT_SDC ?= sdc/layout.sdc
WEEVIL_FLOW := flow/weevil

WEEVIL_SETUP ?= $(WEEVIL_FLOW)/setup.tcl
export FLOW_SETUP := $(WEEVIL_SETUP)
export FLOW_BUILD := $(WEEVIL_BUILD)
export FLOW_SDC := $(WEEVIL_LAYOUT_SDC)

COMMON_SCRIPTS := $(FLOW_SETUP) $(FLOW_HOOKS) flow/lib/common.tcl $(wildcard sdc/*.sdc)
FLOORPLAN_SCRIPTS := $(addprefix $(WEEVIL_FLOW)/,floorplan.tcl scan_swap.tcl power.tcl)
PLACE_SCRIPTS := $(addprefix $(WEEVIL_FLOW)/,place.tcl scan_stitch.tcl)

# wall time and peak memory of each stage go beside its results
measure = /usr/bin/time -f '$(1) %e s %M kB' -o $(2)/time.txt

.PHONY: synth floorplan place

synth: $(WEEVIL_BUILD)/synth/weevil.v
floorplan: $(WEEVIL_BUILD)/floorplan/weevil.odb
place: $(WEEVIL_BUILD)/place/weevil.odb

SYNTH_INPUTS = SYNTH_OUT=$(@D) SYNTH_SOURCES="$(WEEVIL_RTL)" SYNTH_SDC=$(WEEVIL_SDC) SYNTH_PARAMETERS="LANES=$(WEEVIL_LANES)"

$(WEEVIL_BUILD)/synth/weevil.v: $(WEEVIL_RTL) $(wildcard sdc/*.sdc) $(FLOW_SETUP) tools/synth.tcl scripts/cell_counts.py
	@mkdir -p $(@D)
	$(SYNTH_INPUTS) $(SYNTH) synchronizers > $(@D)/synchronizers.log 2>&1 || (tail -20 $(@D)/synchronizers.log; false)
	$(SYNTH_INPUTS) $(call measure,synth,$(@D)) $(SYNTH) > $(@D)/synth.log 2>&1 || (tail -20 $(@D)/synth.log; false)
	python3 scripts/cell_counts.py $@ --setup $(FLOW_SETUP) --out $(@D)/cells.txt
	@cat $(@D)/cells.txt $(@D)/time.txt

$(WEEVIL_BUILD)/floorplan/weevil.odb: $(WEEVIL_BUILD)/synth/weevil.v $(COMMON_SCRIPTS) $(FLOORPLAN_SCRIPTS)
	@mkdir -p $(@D)
	$(call measure,floorplan,$(@D)) $(call layout_run,$(WEEVIL_FLOW)/floorplan.tcl,$(@D)/floorplan.log) > /dev/null \
	  || (tail -20 $(@D)/floorplan.log; false)
	@cat $(@D)/time.txt

$(WEEVIL_BUILD)/place/weevil.odb: $(WEEVIL_BUILD)/floorplan/weevil.odb $(COMMON_SCRIPTS) $(PLACE_SCRIPTS)
	@mkdir -p $(@D)
	$(call measure,place,$(@D)) $(call layout_run,$(WEEVIL_FLOW)/place.tcl,$(@D)/place.log) > /dev/null \
	  || (tail -20 $(@D)/place.log; false)
	@cat $(@D)/time.txt
	LAYOUT_DEF=$(@D)/weevil.def LAYOUT_PNG=$(@D)/weevil.png \
	  $(KLAYOUT_PYTHON) scripts/layout_picture.py > $(@D)/picture.log 2>&1 || (cat $(@D)/picture.log; false)
	python3 scripts/check_floorplan.py --def $(@D)/weevil.def --setup $(FLOW_SETUP) > $(@D)/check_floorplan.txt \
	  || (cat $(@D)/check_floorplan.txt; false)
	@tail -1 $(@D)/check_floorplan.txt

$(WEEVIL_BUILD)/%/weevil.def: $(WEEVIL_BUILD)/%/weevil.odb ;

# clock tree, with timing repair behind it
.PHONY: cts

CTS_SCRIPTS := $(WEEVIL_FLOW)/clock.tcl

cts: $(WEEVIL_BUILD)/cts/clock_SS.txt $(WEEVIL_BUILD)/cts/clock_FF.txt

$(WEEVIL_BUILD)/cts/weevil.odb: $(WEEVIL_BUILD)/place/weevil.odb $(COMMON_SCRIPTS) $(CTS_SCRIPTS)
	@mkdir -p $(@D)
	$(call measure,cts,$(@D)) $(call layout_run,$(WEEVIL_FLOW)/clock.tcl,$(@D)/clock.log) > /dev/null \
	  || (tail -20 $(@D)/clock.log; false)
	@cat $(@D)/time.txt $(@D)/slack.txt
	python3 scripts/placed_cells.py $(@D)/weevil.def | tee $(@D)/placed_cells.txt
	python3 scripts/check_floorplan.py --def $(@D)/weevil.def --setup $(FLOW_SETUP) > $(@D)/check_floorplan.txt \
	  || (cat $(@D)/check_floorplan.txt; false)
	@grep -i utilization $(@D)/check_floorplan.txt; tail -1 $(@D)/check_floorplan.txt

# skew and insertion delay over flops and macro clock pins, in one session a corner.
# CLOCK_SKEW_LIMIT and MACRO_OFFSET_LIMIT on the command line replace the settings.
$(WEEVIL_BUILD)/cts/clock_%.txt: $(WEEVIL_BUILD)/cts/weevil.odb scripts/clock_report.tcl $(COMMON_SCRIPTS)
	CLOCK_CORNER=$* CLOCK_REPORT=$@ $(call layout_run,scripts/clock_report.tcl,$(@D)/clock_$*.log) > /dev/null \
	  || (cat $@ 2> /dev/null || tail -5 $(@D)/clock_$*.log; rm -f $@; false)
	@tail -6 $@


# equivalence with the sources, of the synthesized, placed and routed netlists
.PHONY: equiv-synth equiv-place equiv-final

equiv-synth: $(WEEVIL_BUILD)/equiv/synth/pass.txt
equiv-place: $(WEEVIL_BUILD)/equiv/place/pass.txt
equiv-final: $(WEEVIL_BUILD)/equiv/final/pass.txt

EQUIV_INPUTS = EQUIV_SOURCES="$(WEEVIL_RTL)" EQUIV_PARAMETERS="LANES=$(WEEVIL_LANES)"

$(WEEVIL_BUILD)/equiv/%/pass.txt: $(WEEVIL_BUILD)/%/weevil.v $(WEEVIL_RTL) $(FLOW_SETUP) $(EQUIV_SCRIPT)
	@mkdir -p $(@D)
	$(EQUIV_INPUTS) $(call measure,equiv $*,$(@D)) $(EQUIV) $* > $(@D)/equiv.log 2>&1 || (tail -5 $(@D)/equiv.log; false)
	@cat $@ $(@D)/time.txt

$(WEEVIL_BUILD)/place/weevil.v: $(WEEVIL_BUILD)/place/weevil.odb ;

# routing: global route with repair, detailed route, repair on the routed layout (flow/eco.mk), then fill
.PHONY: route-global route final gds

ROUTE_GLOBAL_SCRIPTS := $(WEEVIL_FLOW)/route_global.tcl
ROUTE_SCRIPTS := $(WEEVIL_FLOW)/route.tcl
FINAL_SCRIPTS := $(WEEVIL_FLOW)/final.tcl

route-global: $(WEEVIL_BUILD)/route_global/weevil.odb
route: $(WEEVIL_BUILD)/route/weevil.odb
final: $(WEEVIL_BUILD)/final/weevil.odb
gds: $(WEEVIL_BUILD)/final/weevil.gds

$(WEEVIL_BUILD)/route_global/weevil.odb: $(WEEVIL_BUILD)/cts/weevil.odb $(COMMON_SCRIPTS) $(ROUTE_GLOBAL_SCRIPTS)
	@mkdir -p $(@D)
	$(call measure,route_global,$(@D)) $(call layout_run,$(ROUTE_GLOBAL_SCRIPTS),$(@D)/route_global.log) > /dev/null \
	  || (tail -20 $(@D)/route_global.log; false)
	@cat $(@D)/time.txt $(@D)/slack.txt
	@grep -E 'GRT-9010|GRT-9011' $(@D)/route_global.log | tail -2

$(WEEVIL_BUILD)/route/weevil.odb: $(WEEVIL_BUILD)/route_global/weevil.odb $(COMMON_SCRIPTS) $(ROUTE_SCRIPTS)
	@mkdir -p $(@D)
	$(call measure,route,$(@D)) $(call layout_run,$(ROUTE_SCRIPTS),$(@D)/route.log) > /dev/null \
	  || (tail -20 $(@D)/route.log; false)
	@cat $(@D)/time.txt
	@grep -E 'DRT-9910|Violations left' $(@D)/route.log || true

$(WEEVIL_BUILD)/final/weevil.odb: $(WEEVIL_BUILD)/eco/weevil.odb $(COMMON_SCRIPTS) $(FINAL_SCRIPTS)
	@mkdir -p $(@D)
	$(call measure,final,$(@D)) $(call layout_run,$(WEEVIL_FLOW)/final.tcl,$(@D)/final.log) > /dev/null \
	  || (tail -20 $(@D)/final.log; false)
	@cat $(@D)/time.txt $(@D)/unrouted.txt
	python3 scripts/placed_cells.py $(@D)/weevil.def | tee $(@D)/placed_cells.txt

$(WEEVIL_BUILD)/final/weevil.v: $(WEEVIL_BUILD)/final/weevil.odb ;

# the kit's cell layouts merged into the routed DEF; the fake macros have no layout
$(WEEVIL_BUILD)/final/weevil.gds: $(WEEVIL_BUILD)/final/weevil.odb scripts/gds_merge.py
	$(KLAYOUT_PYTHON) scripts/gds_merge.py --def $(WEEVIL_BUILD)/final/weevil.def \
	  --tech $(FLOW_HOME)/platforms/asap7/KLayout/asap7.lyt \
	  --lef $(FLOW_HOME)/platforms/asap7/lef/asap7_tech_1x_201209.lef \
	  $(foreach file,$(wildcard $(FLOW_HOME)/platforms/asap7/lef/asap7sc7p5t_28_*_1x_220121a.lef) $(foreach macro,fakeram_256x64 fakeram7_64x256 fakeregfile_64x64 fakeregfile_128x64,$(FLOW_HOME)/platforms/asap7/lef/$(macro).lef),--lef $(file)) \
	  $(foreach file,$(wildcard $(FLOW_HOME)/platforms/asap7/gds/asap7sc7p5t_28_*_220121a.gds),--gds $(file)) \
	  --allow-empty 'fake*' --out $@ > $(@D)/gds_merge.log 2>&1 || (cat $(@D)/gds_merge.log; rm -f $@; false)
	@cat $(@D)/gds_merge.log
	LAYOUT_DEF=$(WEEVIL_BUILD)/final/weevil.def LAYOUT_PNG=$(@D)/weevil.png \
	  $(KLAYOUT_PYTHON) scripts/layout_picture.py > $(@D)/picture.log 2>&1 || (cat $(@D)/picture.log; false)

# the committed pictures of the routed layout: macros, cells, M7 bands and straps, and cell density
.PHONY: picture density
picture: $(WEEVIL_BUILD)/final/weevil.def scripts/layout_picture.py
	LAYOUT_DEF=$< LAYOUT_PNG=doc/layout.png LAYOUT_WIDTH=1200 \
	  $(KLAYOUT_PYTHON) scripts/layout_picture.py > $(WEEVIL_BUILD)/final/picture_doc.log 2>&1 \
	  || (cat $(WEEVIL_BUILD)/final/picture_doc.log; false)

density: $(WEEVIL_BUILD)/final/weevil.def scripts/density_picture.py
	$(KLAYOUT_PYTHON) scripts/density_picture.py --def $< --setup $(FLOW_SETUP) --out runs/density.png \
	  --east-cut $(shell sed -n 's/^set b0_strip //p' $(FLOW_SETUP)) > $(WEEVIL_BUILD)/final/density.txt \
	  || (cat $(WEEVIL_BUILD)/final/density.txt; false)
	@cat $(WEEVIL_BUILD)/final/density.txt

# hold buffers of the clock-tree stage by the endpoints that they serve
.PHONY: hold-breakdown
hold-breakdown: $(WEEVIL_BUILD)/cts/weevil.odb scripts/hold_breakdown.tcl
	HOLD_STAGE=cts HOLD_REPORT=$(WEEVIL_BUILD)/cts/hold_breakdown.txt \
	  $(call layout_run,scripts/hold_breakdown.tcl,$(WEEVIL_BUILD)/cts/hold_breakdown.log) > /dev/null \
	  || (tail -5 $(WEEVIL_BUILD)/cts/hold_breakdown.log; false)
	@head -30 $(WEEVIL_BUILD)/cts/hold_breakdown.txt

# the B0 outline tried on a copy of an A0 stage: cells that would move, band densities after the cut
.PHONY: b0-trial
B0_TRIAL_STAGE ?= place
b0-trial: $(WEEVIL_BUILD)/b0_trial/$(B0_TRIAL_STAGE)/b0_trial.txt
$(WEEVIL_BUILD)/b0_trial/%/b0_trial.txt: $(WEEVIL_BUILD)/%/weevil.odb scripts/b0_trial.tcl $(COMMON_SCRIPTS)
	@mkdir -p $(@D)
	B0_TRIAL_DB=$< B0_TRIAL_OUT=$(@D) $(call layout_run,scripts/b0_trial.tcl,$(@D)/b0_trial.log) > /dev/null \
	  || (cat $@ 2> /dev/null || tail -5 $(@D)/b0_trial.log; rm -f $@; false)
	@cat $@

include flow/eco.mk
