ifndef LAYOUT
include tools/tools.mk
endif

WEEVIL_BUILD ?= $(or $(BUILD),build)/weevil
WEEVIL_LANES ?= $(shell sed -n 's/.*parameter int LANES = \([0-9]*\).*/\1/p' rtl/weevil.sv)
WEEVIL_RTL ?= $(sort $(wildcard rtl/*.sv))
WEEVIL_SDC ?= sdc/func.sdc
WEEVIL_FLOW := flow/weevil

WEEVIL_SETUP ?= $(WEEVIL_FLOW)/setup.tcl
export FLOW_SETUP := $(WEEVIL_SETUP)
export FLOW_BUILD := $(WEEVIL_BUILD)
export FLOW_SDC := $(WEEVIL_SDC)

COMMON_SCRIPTS := $(FLOW_SETUP) flow/lib/common.tcl
FLOORPLAN_SCRIPTS := $(addprefix $(WEEVIL_FLOW)/,floorplan.tcl scan_swap.tcl power.tcl)
PLACE_SCRIPTS := $(addprefix $(WEEVIL_FLOW)/,place.tcl scan_stitch.tcl)

# wall time and peak memory of each stage go beside its results
measure = /usr/bin/time -f '$(1) %e s %M kB' -o $(2)/time.txt

.PHONY: synth floorplan place

synth: $(WEEVIL_BUILD)/synth/weevil.v
floorplan: $(WEEVIL_BUILD)/floorplan/weevil.odb
place: $(WEEVIL_BUILD)/place/weevil.odb

SYNTH_INPUTS = SYNTH_OUT=$(@D) SYNTH_SOURCES="$(WEEVIL_RTL)" SYNTH_SDC=$(WEEVIL_SDC) SYNTH_PARAMETERS="LANES=$(WEEVIL_LANES)"

$(WEEVIL_BUILD)/synth/weevil.v: $(WEEVIL_RTL) $(WEEVIL_SDC) $(FLOW_SETUP) tools/synth.tcl scripts/cell_counts.py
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
	QT_QPA_PLATFORM=offscreen LAYOUT_DEF=$(@D)/weevil.def LAYOUT_PNG=$(@D)/weevil.png \
	  $(OPENROAD) scripts/layout_picture.tcl > $(@D)/picture.log 2>&1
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


# equivalence with the sources, of the synthesized and the placed netlist
.PHONY: equiv-synth equiv-place

equiv-synth: $(WEEVIL_BUILD)/equiv/synth/pass.txt
equiv-place: $(WEEVIL_BUILD)/equiv/place/pass.txt

EQUIV_INPUTS = EQUIV_SOURCES="$(WEEVIL_RTL)" EQUIV_PARAMETERS="LANES=$(WEEVIL_LANES)"

$(WEEVIL_BUILD)/equiv/%/pass.txt: $(WEEVIL_BUILD)/%/weevil.v $(WEEVIL_RTL) $(FLOW_SETUP) $(EQUIV_SCRIPT)
	@mkdir -p $(@D)
	$(EQUIV_INPUTS) $(call measure,equiv $*,$(@D)) $(EQUIV) $* > $(@D)/equiv.log 2>&1 || (tail -5 $(@D)/equiv.log; false)
	@cat $@ $(@D)/time.txt

$(WEEVIL_BUILD)/place/weevil.v: $(WEEVIL_BUILD)/place/weevil.odb ;
