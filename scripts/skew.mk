# flop skew of the routed layouts on sign-off's extraction, against the clock-tree stage on estimated wires

SKEW_OUT ?= $(or $(BUILD),build)/checks/skew
SKEW_CORNERS := SS FF
SKEW_JOBS ?= 2
SKEW_THREADS ?= 2
SKEW_WORST ?= 20

# Each view is a layout, the setup and constraints that time it, and whether it is routed. The
# tree stage is A0's, which B0, B1, B2 and B3 keep. tree is the clock report's reading of the
# stage's DEF, with every clock wire priced on the tree's layer. tree_db is the stage's database,
# which keeps the clock routing layers, so the estimate prices the trunks on those as it did for
# the tree builder.
SKEW_ROUTED := a0 b0 b1 b3
SKEW_TREES := tree tree_db
SKEW_BREAKDOWN ?= b1
SKEW_VIEWS := $(SKEW_ROUTED) $(SKEW_TREES)

skew_layout_a0 := $(WEEVIL_BUILD)/final/weevil.def
skew_layout_b0 := $(B0_BUILD)/final/weevil.def
skew_layout_b1 := $(B1_BUILD)/final/weevil.def
skew_layout_b3 := $(B3_BUILD)/final/weevil.def
skew_layout_tree := $(WEEVIL_BUILD)/cts/weevil.def
skew_layout_tree_db := $(WEEVIL_BUILD)/cts/weevil.odb

skew_setup_a0 := $(WEEVIL_SETUP)
skew_setup_b0 := $(B0_SETUP)
skew_setup_b1 := $(B1_SETUP)
skew_setup_b3 := $(B3_SETUP)
skew_setup_tree := $(WEEVIL_SETUP)
skew_setup_tree_db := $(WEEVIL_SETUP)

skew_sdc_b3 := $(B3_SRC)/sdc/func.sdc
skew_sdc = $(or $(skew_sdc_$(1)),$(WEEVIL_SDC))

# the tree stages time the worst setup paths of these routed views
skew_pairs_tree := b1
skew_pairs_tree_db := b1

.PHONY: skew-survey skew-sessions FORCE

skew-survey:
	$(MAKE) -j$(SKEW_JOBS) skew-sessions THREADS=$(SKEW_THREADS)
	$(PYTHON) scripts/skew_breakdown.py --out $(SKEW_OUT) --report $(SKEW_OUT)/skew.txt \
	  $(foreach view,$(SKEW_ROUTED),--routed $(view)=$(skew_layout_$(view))) \
	  $(foreach view,$(SKEW_TREES),--tree $(view)) --breakdown $(SKEW_BREAKDOWN) --reference tree --reference tree_db \
	  > $(SKEW_OUT)/breakdown.log || (cat $(SKEW_OUT)/breakdown.log; false)
	@sed -n '1,/^$$/p' $(SKEW_OUT)/skew.txt

skew-sessions: $(foreach view,$(SKEW_VIEWS),$(foreach corner,$(SKEW_CORNERS),$(SKEW_OUT)/$(view)/survey_$(corner).txt))

# The layouts come from their own make runs and are never built from here. Each view's note of its
# layout changes only with the file, so a rebuilt layout is surveyed again.
$(SKEW_OUT)/%/layout.txt: FORCE
	@mkdir -p $(@D)
	@test -f "$(skew_layout_$*)" || (echo "skew: no layout for $* at '$(skew_layout_$*)'; build it first"; false)
	@ls -l --time-style=full-iso $(skew_layout_$*) > $@.new
	@cmp -s $@.new $@ && rm $@.new || mv $@.new $@
FORCE:

# extract.tcl takes its thread count from the setup, and A0's holds it at 8, so every layout is
# extracted with B0's setup, which follows THREADS and reads the same kit
$(foreach view,$(SKEW_ROUTED),$(SKEW_OUT)/$(view)/weevil.spef): $(SKEW_OUT)/%/weevil.spef: $(SKEW_OUT)/%/layout.txt \
    $(WEEVIL_FLOW)/extract.tcl
	EXTRACT_DEF=$(skew_layout_$*) EXTRACT_SPEF=$@ FLOW_SETUP=$(B0_SETUP) FLOW_THREADS=$(THREADS) \
	  $(OPENROAD) $(WEEVIL_FLOW)/extract.tcl > $(@D)/extract.log 2>&1 || (tail -20 $(@D)/extract.log; rm -f $@; false)

skew_session = SKEW_DB=$(skew_layout_$(1)) SKEW_CORNER=$(2) SKEW_OUT=$(SKEW_OUT)/$(1) SKEW_WORST=$(SKEW_WORST) \
  SKEW_SPEF=$(if $(filter $(1),$(SKEW_ROUTED)),$(SKEW_OUT)/$(1)/weevil.spef) \
  SKEW_PAIRS=$(if $(skew_pairs_$(1)),$(SKEW_OUT)/$(skew_pairs_$(1))/paths_$(2).tsv) \
  FLOW_SETUP=$(skew_setup_$(1)) FLOW_SDC=$(call skew_sdc,$(1)) FLOW_THREADS=$(THREADS) \
  $(call layout_run,scripts/skew_survey.tcl,$(SKEW_OUT)/$(1)/survey_$(2).log) > /dev/null \
  || (tail -5 $(SKEW_OUT)/$(1)/survey_$(2).log; rm -f $(SKEW_OUT)/$(1)/survey_$(2).txt; false)

define skew_view
$(SKEW_OUT)/$(1)/survey_$(2).txt: $(SKEW_OUT)/$(1)/layout.txt scripts/skew_survey.tcl $(skew_setup_$(1)) \
    $(call skew_sdc,$(1)) $(if $(filter $(1),$(SKEW_ROUTED)),$(SKEW_OUT)/$(1)/weevil.spef) \
    $(if $(skew_pairs_$(1)),$(SKEW_OUT)/$(skew_pairs_$(1))/survey_$(2).txt)
	$$(call skew_session,$(1),$(2))
endef
$(foreach view,$(SKEW_VIEWS),$(foreach corner,$(SKEW_CORNERS),$(eval $(call skew_view,$(view),$(corner)))))
