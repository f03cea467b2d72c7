# ==========================================================================
# views.mk : hand-off views of a signed-off revision
# ==========================================================================

VIEWS_DIR     = $(BUILD)/views/$(REVISION)
VIEW_STAGE    = $(FLOW_BUILD)/$(SIGNOFF_STAGE)
VIEW_CORNERS := slow typ fast
VIEW_MODES   := func shift
VIEW_SCRIPTS := flow/write_views.tcl $(FLOW_ROUTE) $(FLOW_CONSTRAINTS)
VIEW_FILES    = $(VIEWS_DIR)/ctc.gds $(VIEWS_DIR)/ctc.lef $(VIEWS_DIR)/ctc.v \
                $(foreach corner,$(VIEW_CORNERS),$(VIEWS_DIR)/ctc_$(corner).lib $(VIEWS_DIR)/ctc_$(corner).spef) \
                $(foreach mode,$(VIEW_MODES),$(VIEWS_DIR)/ctc_$(mode).sdc)
VIEW_RUN      = VIEWS_STAGE=$(SIGNOFF_STAGE) VIEWS_DIR=$(VIEWS_DIR)
VIEW_CHECK    = $(VIEW_RUN) VIEWS_STEP=check $(OPENROAD) -log $(VIEWS_DIR)/check.log flow/write_views.tcl

.PHONY: views revision-views views-check

# Both revisions that are handed off, each from its own signed-off stage
HANDOFF_REVISIONS := base eco2

views:
	for revision in $(HANDOFF_REVISIONS); do \
	    env -u FLOW_BUILD -u FLOW_SOURCES $(MAKE) revision-views REVISION=$$revision || exit 1; \
	done

revision-views: $(VIEW_FILES)
	$(VIEW_CHECK)

# The views as built, against the database and each other
views-check:
	$(VIEW_CHECK)

# --------------------------------------------------------------------------
# Views
# --------------------------------------------------------------------------

# The stage's outputs carry their own dates in the build folder, and the
# stamp covers the scripts and constraints that write the views
$(VIEWS_DIR)/views.stamp: flow-always
	$(call stamp,$(VIEW_SCRIPTS),$(REVISION) $(SIGNOFF_STAGE))

$(VIEWS_DIR)/ctc.gds: $(VIEW_STAGE).gds
	@mkdir -p $(@D)
	cp $< $@

$(VIEWS_DIR)/ctc.lef: $(VIEWS_DIR)/views.stamp $(VIEW_STAGE).odb
	$(VIEW_RUN) VIEWS_STEP=abstract $(OPENROAD) -log $(VIEWS_DIR)/abstract.log flow/write_views.tcl

$(VIEWS_DIR)/ctc.v $(VIEWS_DIR)/ctc_pg.v &: $(VIEWS_DIR)/views.stamp $(VIEW_STAGE).odb
	$(VIEW_RUN) VIEWS_STEP=netlist $(OPENROAD) -log $(VIEWS_DIR)/netlist.log flow/write_views.tcl

# One corner per session: with several loaded, the fast model takes the
# slow corner's clock-to-output
$(VIEWS_DIR)/ctc_%.lib: $(VIEWS_DIR)/views.stamp $(VIEW_STAGE).odb $(VIEW_STAGE).spef
	$(VIEW_RUN) VIEWS_STEP=model VIEWS_CORNER=$* $(OPENROAD) -log $(VIEWS_DIR)/model_$*.log flow/write_views.tcl

$(VIEWS_DIR)/ctc_%.spef: $(VIEWS_DIR)/views.stamp $(VIEW_STAGE).spef
	$(VIEW_RUN) VIEWS_STEP=spef VIEWS_CORNER=$* $(OPENROAD) -log $(VIEWS_DIR)/spef_$*.log flow/write_views.tcl

$(VIEWS_DIR)/ctc_%.sdc: $(VIEWS_DIR)/views.stamp $(VIEW_STAGE).odb $(VIEW_STAGE).spef
	$(VIEW_RUN) VIEWS_STEP=sdc VIEWS_MODE=$* $(OPENROAD) -log $(VIEWS_DIR)/sdc_$*.log flow/write_views.tcl
