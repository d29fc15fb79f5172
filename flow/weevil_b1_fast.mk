# the fast grade of revision B1: a timing ECO on the routed B1 database with core_clk at 870 ps
ifndef B1_BUILD
include flow/weevil_b1.mk
endif

FAST_BUILD ?= $(or $(BUILD),build)/weevil_b1_fast
FAST_FLOW := flow/weevil_b1_fast
FAST_SETUP := $(FAST_FLOW)/setup.tcl
FAST_SDC_DIR := sdc_b1_fast
FAST_LAYOUT_SDC := $(FAST_SDC_DIR)/layout.sdc
# the routed B1 database of the last B1 stage before fill
FAST_START := $(B1_BUILD)/eco
FAST_ENV = FLOW_SETUP=$(FAST_SETUP) FLOW_BUILD=$(FAST_BUILD) FLOW_THREADS=$(THREADS) FLOW_SDC=$(FAST_LAYOUT_SDC)
FAST_SCRIPTS := $(FAST_SETUP) $(B1_SETUP) $(B0_SETUP) $(FLOW_SETUP) $(FLOW_HOOKS) flow/lib/common.tcl \
  $(wildcard $(FAST_SDC_DIR)/*.sdc)
FAST_EXTRACT = $(OPENROAD) $(WEEVIL_FLOW)/extract.tcl
FAST_CORNERS := SS FF
FAST_MODES := func shift

.PHONY: fast-sources check-fast-sources fast-start fast-eco fast-final fast-gds fast-timing

# the fast grade's constraints and design file, written from B1's by their generator
fast-sources:
	$(PYTHON) scripts/fast_sources.py

check-fast-sources:
	$(PYTHON) scripts/fast_sources.py --check

# Rounds of the ECO, each on the previous one's routed database with sign-off's extraction of its
# DEF. A round whose views all meet the margins changes nothing.
FAST_ROUNDS := round1 round2

$(FAST_BUILD)/round1/weevil.odb: $(FAST_START)/weevil.odb $(FAST_SCRIPTS) $(FAST_FLOW)/repair.tcl $(WEEVIL_FLOW)/extract.tcl
$(FAST_BUILD)/round2/weevil.odb: $(FAST_BUILD)/round1/weevil.odb $(FAST_SCRIPTS) $(FAST_FLOW)/repair.tcl $(WEEVIL_FLOW)/extract.tcl
$(FAST_BUILD)/round1/weevil.odb: FAST_FROM = $(FAST_START)
$(FAST_BUILD)/round2/weevil.odb: FAST_FROM = $(FAST_BUILD)/round1
$(FAST_BUILD)/round%/weevil.odb:
	@mkdir -p $(@D)
	FAST_STAGE=round$* FAST_FROM=$(FAST_FROM) FLOW_EXTRACT="$(FAST_EXTRACT)" $(FAST_ENV) \
	  $(call measure,fast round$*,$(@D)) $(call layout_run,$(FAST_FLOW)/repair.tcl,$(@D)/repair.log) > /dev/null \
	  || (tail -20 $(@D)/repair.log; rm -f $@; false)
	@cat $(@D)/time.txt $(@D)/slack_after.txt
	@grep -E '^(cells|nets|router|step)' $(@D)/changes.txt

# the last round is the ECO's result, which B0's final stage reads from eco/
fast-eco: $(FAST_BUILD)/eco/weevil.odb
$(FAST_BUILD)/eco/weevil.odb: $(FAST_BUILD)/$(lastword $(FAST_ROUNDS))/weevil.odb
	@mkdir -p $(@D)
	cp $(<D)/weevil.odb $(<D)/weevil.def $(@D)/
	cat $(foreach round,$(FAST_ROUNDS),$(FAST_BUILD)/$(round)/changes.txt) > $(@D)/changes.txt
	awk '$$1 == "swapped" { print $$2 }' $(@D)/changes.txt | sort -u > $(@D)/swapped.txt

# B0's final stage: fill, checks, netlist and the chain trace
fast-final: $(FAST_BUILD)/final/weevil.odb
$(FAST_BUILD)/final/weevil.odb: $(FAST_BUILD)/eco/weevil.odb $(FAST_SCRIPTS) $(B0_FLOW)/final.tcl
	@mkdir -p $(@D)
	$(FAST_ENV) $(call measure,fast final,$(@D)) \
	  $(call layout_run,$(B0_FLOW)/final.tcl,$(@D)/final.log) > /dev/null || (tail -20 $(@D)/final.log; rm -f $@; false)
	@cat $(@D)/time.txt $(@D)/unrouted.txt
	python3 scripts/placed_cells.py $(@D)/weevil.def | tee $(@D)/placed_cells.txt

$(FAST_BUILD)/%/weevil.def: $(FAST_BUILD)/%/weevil.odb ;
$(FAST_BUILD)/final/weevil.v $(FAST_BUILD)/final/scan_chains.txt: $(FAST_BUILD)/final/weevil.odb ;

fast-gds: $(FAST_BUILD)/final/weevil.gds
$(FAST_BUILD)/final/weevil.gds: $(FAST_BUILD)/final/weevil.odb scripts/gds_merge.py
	$(KLAYOUT_PYTHON) scripts/gds_merge.py --def $(FAST_BUILD)/final/weevil.def \
	  --tech $(FLOW_HOME)/platforms/asap7/KLayout/asap7.lyt \
	  --lef $(FLOW_HOME)/platforms/asap7/lef/asap7_tech_1x_201209.lef \
	  $(foreach file,$(wildcard $(FLOW_HOME)/platforms/asap7/lef/asap7sc7p5t_28_*_1x_220121a.lef) $(foreach macro,fakeram_256x64 fakeram7_64x256 fakeregfile_64x64 fakeregfile_128x64,$(FLOW_HOME)/platforms/asap7/lef/$(macro).lef),--lef $(file)) \
	  $(foreach file,$(wildcard $(FLOW_HOME)/platforms/asap7/gds/asap7sc7p5t_28_*_220121a.gds),--gds $(file)) \
	  --allow-empty 'fake*' --out $@ > $(@D)/gds_merge.log 2>&1 || (cat $(@D)/gds_merge.log; rm -f $@; false)
	@cat $(@D)/gds_merge.log
	LAYOUT_DEF=$(FAST_BUILD)/final/weevil.def LAYOUT_PNG=$(@D)/weevil.png \
	  $(KLAYOUT_PYTHON) scripts/layout_picture.py > $(@D)/picture.log 2>&1 || (cat $(@D)/picture.log; false)

# Timing at 870 ps of a layout on sign-off's extraction of its DEF, one session a corner and mode:
# slack, failing ends by unit, Vt mix, the plan's port and macro paths and clock arrivals; for the
# fast grade also the hold of the paths from every register that the ECO swapped. start/ is the
# routed B1 layout, the run record's first row; final/timing/ is the fast grade. THREADS=2 with
# make -j4 runs the four sessions side by side.
FAST_SURVEY := $(FAST_FLOW)/survey.tcl
fast-start: $(foreach corner,$(FAST_CORNERS),$(foreach mode,$(FAST_MODES),$(FAST_BUILD)/start/survey_$(corner)_$(mode).txt))
fast-timing: $(foreach corner,$(FAST_CORNERS),$(foreach mode,$(FAST_MODES),$(FAST_BUILD)/final/timing/survey_$(corner)_$(mode).txt))

$(FAST_BUILD)/start/weevil.spef: $(FAST_START)/weevil.def $(WEEVIL_FLOW)/extract.tcl
	@mkdir -p $(@D)
	EXTRACT_DEF=$< EXTRACT_SPEF=$@ $(FAST_ENV) $(OPENROAD) $(WEEVIL_FLOW)/extract.tcl > $(@D)/extract.log 2>&1 \
	  || (tail -20 $(@D)/extract.log; rm -f $@; false)

$(FAST_BUILD)/final/timing/weevil.spef: $(FAST_BUILD)/final/weevil.def $(WEEVIL_FLOW)/extract.tcl
	@mkdir -p $(@D)
	EXTRACT_DEF=$< EXTRACT_SPEF=$@ $(FAST_ENV) $(OPENROAD) $(WEEVIL_FLOW)/extract.tcl > $(@D)/extract.log 2>&1 \
	  || (tail -20 $(@D)/extract.log; rm -f $@; false)

fast_survey_run = SURVEY_CORNER=$(firstword $(subst _, ,$(2))) FLOW_SDC=$(FAST_SDC_DIR)/$(lastword $(subst _, ,$(2))).sdc \
  SURVEY_DB=$(1)/weevil.odb SURVEY_SPEF=$(3) SURVEY_REPORT=$(4) SURVEY_LAUNCH_LIST=$(5) \
  FLOW_SETUP=$(FAST_SETUP) FLOW_BUILD=$(FAST_BUILD) FLOW_THREADS=$(THREADS) \
  $(call layout_run,$(FAST_SURVEY),$(basename $(4)).log) > /dev/null || (tail -5 $(basename $(4)).log; rm -f $(4); false)

$(FAST_BUILD)/start/survey_%.txt: $(FAST_BUILD)/start/weevil.spef $(FAST_SURVEY) $(FAST_SCRIPTS)
	$(call fast_survey_run,$(FAST_START),$*,$<,$@,)

$(FAST_BUILD)/final/timing/survey_%.txt: $(FAST_BUILD)/final/timing/weevil.spef $(FAST_SURVEY) $(FAST_SCRIPTS) \
    $(FAST_BUILD)/eco/weevil.odb
	$(call fast_survey_run,$(FAST_BUILD)/final,$*,$<,$@,$(FAST_BUILD)/eco/swapped.txt)
	@sed -n '1,5p' $@

# the fast grade's netlist against the patched sources in full, with B1's synthesis stages as hints
.PHONY: fast-equiv fast-equiv-b1 fast-netlist-sim fast-picture
fast-equiv: $(FAST_BUILD)/equiv/final/pass.txt
$(FAST_BUILD)/equiv/final/pass.txt: $(FAST_BUILD)/final/weevil.v $(B1_RTL) $(EQUIV_SCRIPT)
	@mkdir -p $(@D)
	EQUIV_SOURCES="$(B1_RTL)" EQUIV_PARAMETERS="LANES=$(WEEVIL_LANES)" FLOW_BUILD=$(FAST_BUILD) \
	  EQUIV_HINTS=$(B1_BUILD)/synth/stages $(call measure,equiv fast,$(@D)) \
	  $(EQUIV) final > $(@D)/equiv.log 2>&1 || (tail -5 $(@D)/equiv.log; false)
	@cat $@ $(@D)/time.txt

# and against B1's routed netlist, register by register
FAST_EQUIV_B1_THREADS ?= 4
fast-equiv-b1: $(FAST_BUILD)/equiv/b1/pass.txt
$(FAST_BUILD)/equiv/b1/pass.txt: $(FAST_BUILD)/final/weevil.v $(B1_BUILD)/final/weevil.v
	@mkdir -p $(@D)
	FLOW_SETUP=$(FAST_SETUP) $(call measure,equiv fast b1,$(@D)) $(EQUIV_NETLISTS) --golden $(B1_BUILD)/final/weevil.v \
	  --candidate $(FAST_BUILD)/final/weevil.v --work $(@D) --threads $(FAST_EQUIV_B1_THREADS) \
	  --label "fast grade against B1" > $(@D)/equiv.log 2>&1 || (tail -5 $(@D)/equiv.log; false)
	@cat $@ $(@D)/time.txt

# the fast grade's netlist in the gate-level runs, with B1's patched benches
fast-netlist-sim: $(B1_SRC)/patched.txt
	$(MAKE) scan-shift reset-x NETLIST=$(FAST_BUILD)/final/weevil.v NETLIST_NAME=weevil_b1_fast_final \
	  SCAN_STITCH_REPORT=$(B0_STITCH_REPORT) RESET_X_BENCH=$(B1_SRC)/tb/reset_x_tb.sv \
	  SCAN_SHIFT_BENCH=$(B1_SRC)/tb/scan_shift_tb.sv SCAN_SPARES=spare_

# the cells that the ECO swapped, resized or added, marked over the layout
fast-picture: $(FAST_BUILD)/final/eco_cells.png
$(FAST_BUILD)/final/eco_cells.png: $(FAST_BUILD)/final/weevil.def $(B1_BUILD)/final/weevil.def scripts/eco_picture.py
	$(KLAYOUT_PYTHON) scripts/eco_picture.py --reference $(B1_BUILD)/final/weevil.def --def $< --setup $(WEEVIL_SETUP) \
	  --title "fast grade of B1: cells that the timing ECO changed, over the routed layout" --out $@

# the fast grade's layout and ECO pictures of the run that the README quotes, copied into runs/
.PHONY: record-fast-pictures
record-fast-pictures: $(FAST_BUILD)/final/weevil.gds $(FAST_BUILD)/final/eco_cells.png
	cp $(FAST_BUILD)/final/weevil.png runs/fast_layout.png
	cp $(FAST_BUILD)/final/eco_cells.png runs/fast_eco_cells.png
