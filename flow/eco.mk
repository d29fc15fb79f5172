# routed timing and the repair on the routed database, both on sign-off's extraction of the routed DEF
.PHONY: routed-timing eco

EXTRACT_SCRIPTS := $(WEEVIL_FLOW)/extract.tcl
TIMING_SCRIPTS := $(WEEVIL_FLOW)/timing.tcl
ECO_SCRIPTS := $(WEEVIL_FLOW)/eco.tcl
ROUTED_CORNERS := SS TT FF
ROUTED_MODES := func shift

routed-timing: $(foreach corner,$(ROUTED_CORNERS),$(WEEVIL_BUILD)/final/timing_$(corner).txt)
eco: $(WEEVIL_BUILD)/eco/weevil.odb

$(WEEVIL_BUILD)/final/extract/weevil.spef: $(WEEVIL_BUILD)/final/weevil.def $(COMMON_SCRIPTS) $(EXTRACT_SCRIPTS)
	@mkdir -p $(@D)
	EXTRACT_DEF=$< EXTRACT_SPEF=$@ $(call measure,extract,$(@D)) $(OPENROAD) $(EXTRACT_SCRIPTS) > $(@D)/extract.log 2>&1 \
	  || (tail -20 $(@D)/extract.log; rm -f $@; false)
	@cat $(@D)/time.txt

# one session a corner and mode, named CORNER_MODE
.PRECIOUS: $(WEEVIL_BUILD)/final/timing/%/slack.txt
$(WEEVIL_BUILD)/final/timing/%/slack.txt: $(WEEVIL_BUILD)/final/extract/weevil.spef $(COMMON_SCRIPTS) $(TIMING_SCRIPTS)
	@mkdir -p $(@D)
	TIMING_STAGE=final TIMING_CORNER=$(firstword $(subst _, ,$*)) FLOW_SDC=sdc/$(lastword $(subst _, ,$*)).sdc \
	  TIMING_SPEF=$< TIMING_REPORT=$@ $(call measure,timing $*,$(@D)) \
	  $(call layout_run,$(TIMING_SCRIPTS),$(@D)/timing.log) > /dev/null || (tail -5 $(@D)/timing.log; rm -f $@; false)

$(WEEVIL_BUILD)/final/timing_%.txt: $(foreach mode,$(ROUTED_MODES),$(WEEVIL_BUILD)/final/timing/%_$(mode)/slack.txt)
	cat $(foreach mode,$(ROUTED_MODES),$(@D)/timing/$*_$(mode)/slack.txt $(@D)/timing/$*_$(mode)/time.txt) > $@
	@grep -E '^(clock|core_clk|fabric_clk|mode|worst)|^timing' $@

# repair between detailed routing and fill. ECO_SETUP_MARGIN and ECO_HOLD_MARGIN in the
# environment replace the settings' margins.
$(WEEVIL_BUILD)/eco/weevil.odb: $(WEEVIL_BUILD)/route/weevil.odb $(COMMON_SCRIPTS) $(ECO_SCRIPTS) $(EXTRACT_SCRIPTS)
	@mkdir -p $(@D)
	FLOW_EXTRACT="$(OPENROAD) $(EXTRACT_SCRIPTS)" $(call measure,eco,$(@D)) \
	  $(call layout_run,$(ECO_SCRIPTS),$(@D)/eco.log) > /dev/null || (tail -20 $(@D)/eco.log; rm -f $@; false)
	@cat $(@D)/time.txt $(@D)/slack_before.txt $(@D)/slack_after.txt
	@grep -E '^(setup|cells|nets|router)' $(@D)/changes.txt
