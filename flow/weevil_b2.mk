# revision B2, a metal-only ECO on the routed B1 database
ifndef B1_BUILD
include flow/weevil_b1.mk
endif

B2_BUILD ?= $(or $(BUILD),build)/weevil_b2
B2_FLOW := flow/weevil_b2
B2_SRC := $(B2_BUILD)/src
B2_PATCHES := eco/b2_rtl.patch eco/b2_tb.patch
B2_RTL := $(patsubst rtl/%,$(B2_SRC)/rtl/%,$(WEEVIL_RTL))
B2_TB := $(patsubst tb/%,$(B2_SRC)/tb/%,$(sort $(wildcard tb/*.sv)))

.PHONY: b2-src b2-synth

# B1's patched sources with B2's patches on top, written as B1's are
b2-src: $(B2_SRC)/patched.txt
$(B2_SRC)/patched.txt: $(B2_PATCHES) $(B1_SRC)/patched.txt
	rm -rf $(B2_BUILD)/src_new && mkdir -p $(B2_BUILD)/src_new $(B2_SRC)/rtl $(B2_SRC)/tb
	cp -r $(B1_SRC)/rtl $(B1_SRC)/tb $(B2_BUILD)/src_new/
	for patch in $(B2_PATCHES); do test -s $$patch || continue; \
	  patch -p1 --batch --forward --no-backup-if-mismatch -d $(B2_BUILD)/src_new < $$patch || exit 1; done
	cd $(B2_BUILD)/src_new && for file in rtl/* tb/*; do cmp -s $$file ../src/$$file || cp $$file ../src/$$file; done
	cd $(B2_SRC) && for file in rtl/* tb/*; do test -e ../src_new/$$file || rm $$file; done
	rm -rf $(B2_BUILD)/src_new
	cd $(B2_SRC) && sha256sum rtl/* tb/* > patched.txt
	@echo "patched sources: $(B1_PATCHES) $(B2_PATCHES)"
$(B2_RTL) $(B2_TB): $(B2_SRC)/patched.txt ;

# the doubly patched sources synthesized with A0's settings, the reference of the equivalence
# checks only: the B2 layout is made by connection edits
b2-synth: $(B2_BUILD)/synth/weevil.v

B2_SYNTH_INPUTS = SYNTH_OUT=$(@D) SYNTH_SOURCES="$(B2_RTL)" SYNTH_SDC=$(WEEVIL_SDC) SYNTH_PARAMETERS="LANES=$(WEEVIL_LANES)"

$(B2_BUILD)/synth/weevil.v: $(B2_RTL) $(wildcard sdc/*.sdc) $(FLOW_SETUP) tools/synth.tcl scripts/cell_counts.py
	@mkdir -p $(@D)
	$(B2_SYNTH_INPUTS) $(SYNTH) synchronizers > $(@D)/synchronizers.log 2>&1 || (tail -20 $(@D)/synchronizers.log; false)
	$(B2_SYNTH_INPUTS) $(call measure,b2 synth,$(@D)) $(SYNTH) > $(@D)/synth.log 2>&1 || (tail -20 $(@D)/synth.log; false)
	python3 scripts/cell_counts.py $@ --setup $(FLOW_SETUP) --out $(@D)/cells.txt
	@tail -5 $(@D)/cells.txt; cat $(@D)/time.txt

# every B2 layout step runs on the B2 settings and folder, with make's thread count
B2_SETUP := $(B2_FLOW)/setup.tcl
B2_ENV = FLOW_SETUP=$(B2_SETUP) FLOW_BUILD=$(B2_BUILD) FLOW_THREADS=$(THREADS)
B2_SCRIPTS := $(B2_SETUP) $(B1_SETUP) $(B0_SETUP) $(COMMON_SCRIPTS) $(FLOW_WIRING_CHECK)
B2_EDITS := eco/b2_edits.txt

.PHONY: b2-plan check-b2-plan b2-patch b2-route b2-eco b2-final b2-gds

# The edit list is committed; its generator must still give it from the patch and B1's layout.
b2-plan: $(B2_BUILD)/plan/edits.txt
$(B2_BUILD)/plan/edits.txt: eco/b2_patch.txt $(B1_BUILD)/final/weevil.def $(B2_FLOW)/plan.py
	@mkdir -p $(@D)
	$(PYTHON) $(B2_FLOW)/plan.py --patch eco/b2_patch.txt --def $(B1_BUILD)/final/weevil.def \
	  --edits $@ --report $(@D)/plan.txt --nets $(@D)/nets.txt || (rm -f $@; false)

check-b2-plan: $(B2_BUILD)/plan/edits.txt
	diff $(B2_EDITS) $< && echo "the committed edit list is the generator's"

# the connection edits on the routed B1 database, fill and all
b2-patch: $(B2_BUILD)/patch/weevil.odb
$(B2_BUILD)/patch/weevil.odb: $(B1_BUILD)/final/weevil.odb $(B2_EDITS) $(B2_SCRIPTS) $(B2_FLOW)/patch.tcl
	@mkdir -p $(@D)
	PATCH_START=$(B1_BUILD)/final/weevil.odb PATCH_EDITS=$(B2_EDITS) PATCH_OUT=$(@D) $(B2_ENV) \
	  $(call measure,b2 patch,$(@D)) $(call layout_run,$(B2_FLOW)/patch.tcl,$(@D)/patch.log) > /dev/null \
	  || (grep 'PATCH STOP' $(@D)/patch.log || tail -20 $(@D)/patch.log; rm -f $@; false)
	@cat $(@D)/time.txt; head -3 $(@D)/changes.txt

# the changed nets routed in a scratch copy that holds every other wire, then spliced in
b2-route: $(B2_BUILD)/route/weevil.def
$(B2_BUILD)/route/weevil.def: $(B2_BUILD)/patch/weevil.odb $(B2_SCRIPTS) $(B2_FLOW)/route.tcl $(B2_FLOW)/splice.py
	@mkdir -p $(@D)
	ROUTE_PATCH=$(B2_BUILD)/patch ROUTE_OUT=$(@D) $(B2_ENV) $(call measure,b2 route,$(@D)) \
	  $(call layout_run,$(B2_FLOW)/route.tcl,$(@D)/route.log) > /dev/null || (tail -20 $(@D)/route.log; false)
	@cat $(@D)/time.txt $(@D)/summary.txt
	$(PYTHON) $(B2_FLOW)/splice.py --patched $(B2_BUILD)/patch/weevil.def --scratch $(@D)/scratch.def \
	  --nets $(B2_BUILD)/patch/nets.txt --branches $(@D)/branches.txt --out $@ || (rm -f $@; false)

# the spliced layout read back, with its wiring checked by metal
b2-eco: $(B2_BUILD)/eco/weevil.odb
$(B2_BUILD)/eco/weevil.odb: $(B2_BUILD)/route/weevil.def $(B2_SCRIPTS) $(B2_FLOW)/import.tcl
	@mkdir -p $(@D)
	IMPORT_DEF=$< $(B2_ENV) $(call measure,b2 eco,$(@D)) \
	  $(call layout_run,$(B2_FLOW)/import.tcl,$(@D)/import.log) > /dev/null || (tail -20 $(@D)/import.log; rm -f $@; false)
	@cat $(@D)/time.txt $(@D)/wiring.txt
	@grep -q '^wiring faults 0$$' $(@D)/wiring.txt || (rm -f $@; false)

# B0's final stage: checks, netlist and the chain trace; B1's fill stays as it is
b2-final: $(B2_BUILD)/final/weevil.odb
$(B2_BUILD)/final/weevil.odb: $(B2_BUILD)/eco/weevil.odb $(B2_SCRIPTS) $(B0_FLOW)/final.tcl
	@mkdir -p $(@D)
	$(B2_ENV) $(call measure,b2 final,$(@D)) \
	  $(call layout_run,$(B0_FLOW)/final.tcl,$(@D)/final.log) > /dev/null || (tail -20 $(@D)/final.log; rm -f $@; false)
	@cat $(@D)/time.txt $(@D)/unrouted.txt
	python3 scripts/placed_cells.py $(@D)/weevil.def | tee $(@D)/placed_cells.txt

$(B2_BUILD)/%/weevil.def: $(B2_BUILD)/%/weevil.odb ;
$(B2_BUILD)/final/weevil.v $(B2_BUILD)/final/scan_chains.txt: $(B2_BUILD)/final/weevil.odb ;

b2-gds: $(B2_BUILD)/final/weevil.gds
$(B2_BUILD)/final/weevil.gds: $(B2_BUILD)/final/weevil.odb scripts/gds_merge.py
	$(KLAYOUT_PYTHON) scripts/gds_merge.py --def $(B2_BUILD)/final/weevil.def \
	  --tech $(FLOW_HOME)/platforms/asap7/KLayout/asap7.lyt \
	  --lef $(FLOW_HOME)/platforms/asap7/lef/asap7_tech_1x_201209.lef \
	  $(foreach file,$(wildcard $(FLOW_HOME)/platforms/asap7/lef/asap7sc7p5t_28_*_1x_220121a.lef) $(foreach macro,fakeram_256x64 fakeram7_64x256 fakeregfile_64x64 fakeregfile_128x64,$(FLOW_HOME)/platforms/asap7/lef/$(macro).lef),--lef $(file)) \
	  $(foreach file,$(wildcard $(FLOW_HOME)/platforms/asap7/gds/asap7sc7p5t_28_*_220121a.gds),--gds $(file)) \
	  --allow-empty 'fake*' --out $@ > $(@D)/gds_merge.log 2>&1 || (cat $(@D)/gds_merge.log; rm -f $@; false)
	@cat $(@D)/gds_merge.log
	LAYOUT_DEF=$(B2_BUILD)/final/weevil.def LAYOUT_PNG=$(@D)/weevil.png \
	  $(KLAYOUT_PYTHON) scripts/layout_picture.py > $(@D)/picture.log 2>&1 || (cat $(@D)/picture.log; false)

# the B2 netlist against the doubly patched sources in full, with the reference's stages as hints
.PHONY: b2-equiv b2-equiv-b1 b2-equiv-b1-fails
b2-equiv: $(B2_BUILD)/equiv/final/pass.txt
$(B2_BUILD)/equiv/final/pass.txt: $(B2_BUILD)/final/weevil.v $(B2_RTL) $(B2_BUILD)/synth/weevil.v $(EQUIV_SCRIPT)
	@mkdir -p $(@D)
	EQUIV_SOURCES="$(B2_RTL)" EQUIV_PARAMETERS="LANES=$(WEEVIL_LANES)" FLOW_BUILD=$(B2_BUILD) \
	  EQUIV_HINTS=$(B2_BUILD)/synth/stages $(call measure,equiv b2,$(@D)) \
	  $(EQUIV) final > $(@D)/equiv.log 2>&1 || (tail -5 $(@D)/equiv.log; false)
	@cat $@ $(@D)/time.txt

# and against B1's routed netlist at every point outside the D cones of skips and read-data bit 8,
# whose flops take a free input of their own in both netlists
B2_CHANGED_REGISTERS := $(foreach bit,$(shell seq 0 31),u_xcore.skips[$(bit)]) u_ahb.ahb_hrdata[8]
B2_EQUIV_B1_THREADS ?= 4
b2_equiv_b1 = $(EQUIV_NETLISTS) --golden $(B1_BUILD)/final/weevil.v --candidate $(1) \
  --work $(2) --threads $(B2_EQUIV_B1_THREADS) --label "$(3)" $(foreach register,$(B2_CHANGED_REGISTERS),--free '$(register)')

b2-equiv-b1: $(B2_BUILD)/equiv/b1/pass.txt
$(B2_BUILD)/equiv/b1/pass.txt: $(B2_BUILD)/final/weevil.v $(B1_BUILD)/final/weevil.v $(EQUIV_NETLISTS_SCRIPT)
	@mkdir -p $(@D)
	FLOW_SETUP=$(B2_SETUP) $(call measure,equiv b2 b1,$(@D)) $(call b2_equiv_b1,$<,$(@D),B2 against B1 outside the changed cones) \
	  > $(@D)/equiv.log 2>&1 || (tail -5 $(@D)/equiv.log; false)
	@cat $@ $(@D)/time.txt

# The same proof on a copy of the B2 netlist in which bit 9 of the read data also takes the ID
# term: it must fail.
b2-equiv-b1-fails: $(B2_BUILD)/final/weevil.v $(B1_BUILD)/final/weevil.v
	@mkdir -p $(B2_BUILD)/equiv/b1_changed
	$(PYTHON) scripts/netlist_rewire.py $< --cell 'u_ahb.ahb_hrdata[9]$$_SDFFE_PP0P_' --pin D --net b2_identity_8 \
	  --out $(B2_BUILD)/equiv/b1_changed/weevil.v
	if FLOW_SETUP=$(B2_SETUP) $(call b2_equiv_b1,$(B2_BUILD)/equiv/b1_changed/weevil.v,$(B2_BUILD)/equiv/b1_changed/work,B2 with one more change) \
	  > $(B2_BUILD)/equiv/b1_changed/equiv.log 2>&1; then \
	  echo "b2-equiv-b1-fails: the proof passed on a netlist with one more change"; false; \
	else grep -E 'failed with exit' $(B2_BUILD)/equiv/b1_changed/equiv.log; \
	  grep -q 'failed with exit 1' $(B2_BUILD)/equiv/b1_changed/equiv.log; fi

# Timing of B1 and B2 on sign-off's extraction of each DEF, one session a corner and mode, with
# B1's constraints: slack, failing ends, the clock spread and the lead of each macro clock pin.
# THREADS=2 with make -j6 runs the six sessions of a layout side by side.
B2_SURVEY := flow/weevil_b1_fast/survey.tcl
B2_CORNERS := SS TT FF
B2_MODES := func shift
B2_VIEWS := $(foreach corner,$(B2_CORNERS),$(foreach mode,$(B2_MODES),$(corner)_$(mode)))

.PHONY: b2-start b2-timing
b2-start: $(foreach view,$(B2_VIEWS),$(B2_BUILD)/start/survey_$(view).txt)
b2-timing: $(foreach view,$(B2_VIEWS),$(B2_BUILD)/final/timing/survey_$(view).txt)

$(B2_BUILD)/start/weevil.spef: $(B1_BUILD)/final/weevil.def $(WEEVIL_FLOW)/extract.tcl
	@mkdir -p $(@D)
	EXTRACT_DEF=$< EXTRACT_SPEF=$@ $(B2_ENV) $(OPENROAD) $(WEEVIL_FLOW)/extract.tcl > $(@D)/extract.log 2>&1 \
	  || (tail -20 $(@D)/extract.log; rm -f $@; false)

$(B2_BUILD)/final/timing/weevil.spef: $(B2_BUILD)/final/weevil.def $(WEEVIL_FLOW)/extract.tcl
	@mkdir -p $(@D)
	EXTRACT_DEF=$< EXTRACT_SPEF=$@ $(B2_ENV) $(OPENROAD) $(WEEVIL_FLOW)/extract.tcl > $(@D)/extract.log 2>&1 \
	  || (tail -20 $(@D)/extract.log; rm -f $@; false)

b2_survey_run = SURVEY_CORNER=$(firstword $(subst _, ,$(2))) FLOW_SDC=sdc/$(lastword $(subst _, ,$(2))).sdc \
  SURVEY_DB=$(1)/weevil.odb SURVEY_SPEF=$(3) SURVEY_REPORT=$(4) SURVEY_LAUNCH_LIST= \
  FLOW_SETUP=$(B2_SETUP) FLOW_BUILD=$(B2_BUILD) FLOW_THREADS=$(THREADS) \
  $(call layout_run,$(B2_SURVEY),$(basename $(4)).log) > /dev/null || (tail -5 $(basename $(4)).log; rm -f $(4); false)

$(B2_BUILD)/start/survey_%.txt: $(B2_BUILD)/start/weevil.spef $(B2_SURVEY) $(B2_SCRIPTS)
	$(call b2_survey_run,$(B1_BUILD)/final,$*,$<,$@)

$(B2_BUILD)/final/timing/survey_%.txt: $(B2_BUILD)/final/timing/weevil.spef $(B2_SURVEY) $(B2_SCRIPTS) \
    $(B2_BUILD)/final/weevil.odb
	$(call b2_survey_run,$(B2_BUILD)/final,$*,$<,$@)
	@sed -n '1,5p' $@

# the B2 netlist in the gate-level runs, with B1's patched reset bench (B2's bench patch leaves it)
.PHONY: b2-netlist-sim
b2-netlist-sim: $(B2_SRC)/patched.txt
	$(MAKE) scan-shift reset-x NETLIST=$(B2_BUILD)/final/weevil.v NETLIST_NAME=weevil_b2_final \
	  SCAN_STITCH_REPORT=$(B0_STITCH_REPORT) RESET_X_BENCH=$(B2_SRC)/tb/reset_x_tb.sv \
	  SCAN_SHIFT_BENCH=$(B2_SRC)/tb/scan_shift_tb.sv SCAN_SPARES=spare_

# the comparison with B1: cells, pins, nets and wires by layer, clock wires, masks, chains, spares,
# clock spread and macro leads
B2_CHECKS := $(or $(BUILD),build)/checks/b2
B2_LYP := $(FLOW_HOME)/platforms/asap7/KLayout/asap7.lyp
b2_compare = $(PYTHON) scripts/compare_b2.py --b1-def $(B1_BUILD)/final/weevil.def --b2-def $(1) \
  --b1-gds $(B1_BUILD)/final/weevil.gds --b2-gds $(B2_BUILD)/final/weevil.gds --lyp $(B2_LYP) \
  --b1-chains $(B1_BUILD)/final/scan_chains.txt --b2-chains $(B2_BUILD)/final/scan_chains.txt \
  --b1-surveys $(B2_BUILD)/start --b2-surveys $(B2_BUILD)/final/timing --nets $(B2_BUILD)/patch/nets.txt \
  --plan $(B2_BUILD)/plan/plan.txt --out $(2)

.PHONY: b2-compare b2-compare-fails b2-picture record-b2
b2-compare: $(B2_BUILD)/final/weevil.gds $(B2_BUILD)/plan/edits.txt b2-start b2-timing
	@mkdir -p $(B2_CHECKS)
	$(call b2_compare,$(B2_BUILD)/final/weevil.def,$(B2_CHECKS)/b2_comparison.rst)

# the comparison on a copy of the B2 DEF in which one clock leaf wire is one track off: it must fail
b2-compare-fails: $(B2_BUILD)/final/weevil.gds $(B2_BUILD)/plan/edits.txt b2-start b2-timing
	@mkdir -p $(B2_CHECKS)/moved_clock
	$(PYTHON) scripts/def_nudge.py $(B2_BUILD)/final/weevil.def --net-prefix clknet_leaf_ --out $(B2_CHECKS)/moved_clock/weevil.def
	if $(call b2_compare,$(B2_CHECKS)/moved_clock/weevil.def,$(B2_CHECKS)/moved_clock/comparison.rst) \
	  > $(B2_CHECKS)/moved_clock/compare.log 2>&1; then \
	  echo "b2-compare-fails: the comparison passed with a clock wire moved"; false; \
	else grep -E 'MISS' $(B2_CHECKS)/moved_clock/compare.log; \
	  grep -q 'MISS  clock nets with a wire moved' $(B2_CHECKS)/moved_clock/compare.log; fi

# the B2 layout with the ECO's wires and spare gates marked, whole and around the counter
b2-picture: $(B2_BUILD)/final/eco_wires.png
$(B2_BUILD)/final/eco_wires.png: $(B2_BUILD)/final/weevil.def $(B2_BUILD)/plan/edits.txt scripts/b2_picture.py
	$(KLAYOUT_PYTHON) scripts/b2_picture.py --def $< --nets $(B2_BUILD)/patch/nets.txt --plan $(B2_BUILD)/plan/plan.txt \
	  --setup $(WEEVIL_SETUP) --out $@ --zoom-out $(@D)/eco_wires_counter.png --window 88 62 126 134

# the run's comparison, pictures and spare map, as the documents quote them
record-b2: b2-compare b2-picture
	cp $(B2_CHECKS)/b2_comparison.rst runs/b2_comparison.rst
	cp $(B2_BUILD)/final/weevil.png runs/b2_layout.png
	cp $(B2_BUILD)/final/eco_wires.png runs/b2_eco_wires.png
	cp $(B2_BUILD)/final/eco_wires_counter.png runs/b2_eco_wires_counter.png

# The edit stage on lists with one bad edit each, a resize, a cell that B1 lacks and a net that is
# neither B1's nor new: each must stop before anything is written.
.PHONY: b2-patch-fails
b2-patch-fails: $(B1_BUILD)/final/weevil.odb $(B2_EDITS)
	@set -e; for case in resize foreign net; do \
	  folder=$(B2_BUILD)/patch_fails/$$case; rm -rf $$folder; mkdir -p $$folder; \
	  cp $(B2_EDITS) $$folder/edits.txt; \
	  case $$case in \
	    resize) echo 'resize spare_7_3 NOR2x2_ASAP7_75t_R' >> $$folder/edits.txt ;; \
	    foreign) echo 'connect eco_b2_new_buffer A b2_restart' >> $$folder/edits.txt ;; \
	    net) printf 'disconnect spare_7_1 A spare_7_tie_net\nconnect spare_7_1 A other_net\n' >> $$folder/edits.txt ;; \
	  esac; \
	  if PATCH_START=$(B1_BUILD)/final/weevil.odb PATCH_EDITS=$$folder/edits.txt PATCH_OUT=$$folder $(B2_ENV) \
	    $(call layout_run,$(B2_FLOW)/patch.tcl,$$folder/patch.log) > /dev/null 2>&1; then \
	    echo "b2-patch-fails: the $$case edit was applied"; exit 1; fi; \
	  grep 'PATCH STOP' $$folder/patch.log; test ! -e $$folder/weevil.odb; \
	done

# setup and slew at SS at the D pins of the changed registers, in B1 and in B2
.PHONY: b2-counter-timing
b2-counter-timing: $(B2_BUILD)/start/counter_SS.txt $(B2_BUILD)/final/timing/counter_SS.txt
$(B2_BUILD)/start/counter_SS.txt: $(B2_BUILD)/start/weevil.spef $(B2_FLOW)/counter.tcl
	COUNTER_DB=$(B1_BUILD)/final/weevil.odb COUNTER_SPEF=$< COUNTER_REPORT=$@ $(B2_ENV) \
	  $(call layout_run,$(B2_FLOW)/counter.tcl,$(basename $@).log) > /dev/null || (tail -5 $(basename $@).log; rm -f $@; false)
$(B2_BUILD)/final/timing/counter_SS.txt: $(B2_BUILD)/final/timing/weevil.spef $(B2_FLOW)/counter.tcl
	COUNTER_DB=$(B2_BUILD)/final/weevil.odb COUNTER_SPEF=$< COUNTER_REPORT=$@ $(B2_ENV) \
	  $(call layout_run,$(B2_FLOW)/counter.tcl,$(basename $@).log) > /dev/null || (tail -5 $(basename $@).log; rm -f $@; false)
