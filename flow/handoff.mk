# Hand-off views for chip integration

HANDOFF = $(PRE_ROOT)/build/handoff

# Top timing and abstract views
# Each corner is written in a session of its own.
WOLFFISH_PRE_VIEWS = $(WOLFFISH_PRE_BUILD)/views
WOLFFISH_PRE_VIEW = $(WOLFFISH_PRE_FLOW) CORNERS=$(1) PRE_VIEW_NAME=$(2) PRE_VIEW_LEF=$(3) \
  PRE_VIEW_DIR=$(WOLFFISH_PRE_VIEWS) \
  run RUN_SCRIPT=$(WOLFFISH_PRE_REPO)/flow/wolffish_pre/write_views.tcl RUN_LOG_NAME_STEM=views_$(2)

.PHONY: handoff handoff-base wolffish_pre-handoff-views

wolffish_pre-handoff-views:
	test -f $(WOLFFISH_PRE_RESULTS)/6_final.odb
	$(call WOLFFISH_PRE_VIEW,slow,slow,1)
	$(call WOLFFISH_PRE_VIEW,fast,fast,0)
	$(call WOLFFISH_PRE_VIEW,typical,typical,0)
	test -s $(WOLFFISH_PRE_VIEWS)/wolffish_pre.lef
	for corner in slow fast typical; do test -s $(WOLFFISH_PRE_VIEWS)/wolffish_pre_$$corner.lib || exit 1; done

# Collect one level's views
# $(1) folder, $(2) design, $(3) results, $(4) views folder, $(5) LEF,
# $(6) constraints folder, the repository's own when left out
# The kit has one extraction rule set, so the SPEF of every corner holds the
# same parasitics.
define HANDOFF_LEVEL
	mkdir -p $(1)
	cp $(3)/6_final.gds $(1)/$(2).gds
	cp $(3)/6_final.odb $(1)/$(2).odb
	cp $(3)/6_final.v $(1)/$(2).v
	cp $(5) $(1)/$(2).lef
	cp $(4)/$(2)_slow.lib $(1)/$(2)_ss.lib
	cp $(4)/$(2)_typical.lib $(1)/$(2)_tt.lib
	cp $(4)/$(2)_fast.lib $(1)/$(2)_ff.lib
	for corner in ss tt ff; do cp $(3)/6_final.spef $(1)/$(2)_$$corner.spef; done
	for mode in func shift; do cp $(or $(6),$(PRE_ROOT)/constraints)/$(2).$$mode.sdc $(1)/$(2)_$$mode.sdc; done
	cd $(1) && ls -l
endef

# Base revision
handoff-base: wolffish_pre-handoff-views
	rm -rf $(HANDOFF)/base
	$(call HANDOFF_LEVEL,$(HANDOFF)/base/pre_sketch,pre_sketch,$(PRE_BUILD)/results/asap7/pre_sketch/base,$(PRE_VIEWS),$(PRE_BUILD)/results/asap7/pre_sketch/base/pre_sketch.lef)
	$(call HANDOFF_LEVEL,$(HANDOFF)/base/wolffish_pre,wolffish_pre,$(WOLFFISH_PRE_RESULTS),$(WOLFFISH_PRE_VIEWS),$(WOLFFISH_PRE_VIEWS)/wolffish_pre.lef)
	@echo "handoff: base views in $(HANDOFF)/base"

# Revised top views
# The revision's copy of the top configuration looks for the partition's
# typical view under its own tree, so the revised one is named here.
ECO_TOP_VIEWS = $(ECO_TOP_BUILD)/views_$(ECO_REVISION)
ECO_TOP_VIEW = $(ECO_TOP_ORFS) PRE_SKETCH_TYPICAL_LIB=$(ECO_PRE_VIEWS)/pre_sketch_typical.lib \
  CORNERS=$(1) PRE_VIEW_NAME=$(1) PRE_VIEW_LEF=$(2) PRE_VIEW_DIR=$(ECO_TOP_VIEWS) \
  run RUN_SCRIPT=$(WOLFFISH_PRE_REPO)/flow/wolffish_pre/write_views.tcl RUN_LOG_NAME_STEM=views_$(1)

.PHONY: handoff-$(ECO_REVISION) wolffish_pre-eco-handoff-views

wolffish_pre-eco-handoff-views:
	test -f $(ECO_TOP_RESULTS)/6_final.odb
	$(call ECO_TOP_VIEW,slow,1)
	$(call ECO_TOP_VIEW,fast,0)
	$(call ECO_TOP_VIEW,typical,0)
	test -s $(ECO_TOP_VIEWS)/wolffish_pre.lef
	for corner in slow fast typical; do test -s $(ECO_TOP_VIEWS)/wolffish_pre_$$corner.lib || exit 1; done

# Revision, with the partition's revised views and the tree's constraints
handoff-$(ECO_REVISION): wolffish_pre-eco-handoff-views
	rm -rf $(HANDOFF)/$(ECO_REVISION)
	$(call HANDOFF_LEVEL,$(HANDOFF)/$(ECO_REVISION)/pre_sketch,pre_sketch,$(ECO_PRE_RESULTS),$(ECO_PRE_VIEWS),$(ECO_PRE_RESULTS)/pre_sketch.lef,$(ECO_TREE)/constraints)
	$(call HANDOFF_LEVEL,$(HANDOFF)/$(ECO_REVISION)/wolffish_pre,wolffish_pre,$(ECO_TOP_RESULTS),$(ECO_TOP_VIEWS),$(ECO_TOP_VIEWS)/wolffish_pre.lef,$(ECO_TREE)/constraints)
	@echo "handoff: $(ECO_REVISION) views in $(HANDOFF)/$(ECO_REVISION)"

handoff: handoff-base handoff-$(ECO_REVISION)
