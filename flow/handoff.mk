# Hand-off views for chip integration

HANDOFF = $(PRE_ROOT)/build/handoff

# Top timing and abstract views
# Each corner is written in a session of its own, the three side by side.
WOLFFISH_PRE_VIEWS = $(WOLFFISH_PRE_BUILD)/views
WOLFFISH_PRE_VIEW = $(WOLFFISH_PRE_FLOW) CORNERS=$(1) PRE_VIEW_NAME=$(2) PRE_VIEW_LEF=$(3) \
  PRE_VIEW_DIR=$(WOLFFISH_PRE_VIEWS) \
  run RUN_SCRIPT=$(WOLFFISH_PRE_REPO)/flow/wolffish_pre/write_views.tcl RUN_LOG_NAME_STEM=views_$(2)

.PHONY: handoff handoff-base wolffish_pre-handoff-views

wolffish_pre-handoff-views:
	test -f $(WOLFFISH_PRE_RESULTS)/6_final.odb
	status=0; \
	$(call WOLFFISH_PRE_VIEW,slow,slow,1) & slow=$$!; \
	$(call WOLFFISH_PRE_VIEW,fast,fast,0) & fast=$$!; \
	$(call WOLFFISH_PRE_VIEW,typical,typical,0) & typical=$$!; \
	for pid in $$slow $$fast $$typical; do wait $$pid || status=1; done; exit $$status
	test -s $(WOLFFISH_PRE_VIEWS)/wolffish_pre.lef
	for corner in slow fast typical; do test -s $(WOLFFISH_PRE_VIEWS)/wolffish_pre_$$corner.lib || exit 1; done

# Collect one level's views
# $(1) folder, $(2) design, $(3) results, $(4) views folder, $(5) LEF
# The kit has one extraction rule set, so the level's single SPEF serves every
# corner.
define HANDOFF_LEVEL
	mkdir -p $(1)
	cp $(3)/6_final.gds $(1)/$(2).gds
	cp $(3)/6_final.odb $(1)/$(2).odb
	cp $(3)/6_final.v $(1)/$(2).v
	cp $(5) $(1)/$(2).lef
	cp $(4)/$(2)_slow.lib $(1)/$(2)_ss.lib
	cp $(4)/$(2)_typical.lib $(1)/$(2)_tt.lib
	cp $(4)/$(2)_fast.lib $(1)/$(2)_ff.lib
	cp $(3)/6_final.spef $(1)/$(2).spef
endef

# Write one level's constraints for each mode from its final database
# $(1) folder, $(2) design, $(3) results, $(4) constraints folder, $(5) flow
# command, $(6) checks folder
# Each mode is written in one session and read back in a second one.
HANDOFF_CHECKS = $(PRE_ROOT)/build/handoff_checks
define HANDOFF_SDC
	mkdir -p $(6)
	for mode in func shift; do \
	  for check in write check; do \
	    echo "handoff: $(2) $$mode constraints, $$check"; \
	    env $$([ $$check = check ] && echo HANDOFF_CHECK=1) HANDOFF_MODE=$$mode \
	      HANDOFF_ODB=$(3)/6_final.odb HANDOFF_SPEF=$(3)/6_final.spef \
	      HANDOFF_SOURCE_SDC=$(4)/$(2).$$mode.sdc HANDOFF_SDC=$(1)/$(2)_$$mode.sdc \
	      HANDOFF_SLACKS=$(6)/$(2)_$$mode.slacks HANDOFF_SCRATCH=$(6)/liberty \
	      $(5) CORNERS=slow run RUN_SCRIPT=$(PRE_ROOT)/flow/common/handoff_sdc.tcl \
	      RUN_LOG_NAME_STEM=handoff_sdc_$${mode}_$$check > $(6)/$(2)_$${mode}_$$check.log 2>&1 || \
	      { grep "^handoff_sdc:\|Error" $(6)/$(2)_$${mode}_$$check.log; exit 1; }; \
	    grep "^handoff_sdc:" $(6)/$(2)_$${mode}_$$check.log; \
	  done; \
	done
endef

# Base revision
handoff-base: wolffish_pre-handoff-views
	rm -rf $(HANDOFF)/base $(HANDOFF_CHECKS)/base
	$(call HANDOFF_LEVEL,$(HANDOFF)/base/pre_sketch,pre_sketch,$(PRE_BUILD)/results/asap7/pre_sketch/base,$(PRE_VIEWS),$(PRE_BUILD)/results/asap7/pre_sketch/base/pre_sketch.lef)
	$(call HANDOFF_SDC,$(HANDOFF)/base/pre_sketch,pre_sketch,$(PRE_BUILD)/results/asap7/pre_sketch/base,$(PRE_ROOT)/constraints,$(PRE_ORFS),$(HANDOFF_CHECKS)/base)
	$(call HANDOFF_LEVEL,$(HANDOFF)/base/wolffish_pre,wolffish_pre,$(WOLFFISH_PRE_RESULTS),$(WOLFFISH_PRE_VIEWS),$(WOLFFISH_PRE_VIEWS)/wolffish_pre.lef)
	$(call HANDOFF_SDC,$(HANDOFF)/base/wolffish_pre,wolffish_pre,$(WOLFFISH_PRE_RESULTS),$(PRE_ROOT)/constraints,$(WOLFFISH_PRE_FLOW),$(HANDOFF_CHECKS)/base)
	cd $(HANDOFF)/base && ls -l *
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
	status=0; \
	$(call ECO_TOP_VIEW,slow,1) & slow=$$!; \
	$(call ECO_TOP_VIEW,fast,0) & fast=$$!; \
	$(call ECO_TOP_VIEW,typical,0) & typical=$$!; \
	for pid in $$slow $$fast $$typical; do wait $$pid || status=1; done; exit $$status
	test -s $(ECO_TOP_VIEWS)/wolffish_pre.lef
	for corner in slow fast typical; do test -s $(ECO_TOP_VIEWS)/wolffish_pre_$$corner.lib || exit 1; done

# Revision, with the partition's revised views and the tree's constraints
handoff-$(ECO_REVISION): wolffish_pre-eco-handoff-views
	rm -rf $(HANDOFF)/$(ECO_REVISION) $(HANDOFF_CHECKS)/$(ECO_REVISION)
	$(call HANDOFF_LEVEL,$(HANDOFF)/$(ECO_REVISION)/pre_sketch,pre_sketch,$(ECO_PRE_RESULTS),$(ECO_PRE_VIEWS),$(ECO_PRE_RESULTS)/pre_sketch.lef)
	$(call HANDOFF_SDC,$(HANDOFF)/$(ECO_REVISION)/pre_sketch,pre_sketch,$(ECO_PRE_RESULTS),$(ECO_TREE)/constraints,$(ECO_PRE_ORFS),$(HANDOFF_CHECKS)/$(ECO_REVISION))
	$(call HANDOFF_LEVEL,$(HANDOFF)/$(ECO_REVISION)/wolffish_pre,wolffish_pre,$(ECO_TOP_RESULTS),$(ECO_TOP_VIEWS),$(ECO_TOP_VIEWS)/wolffish_pre.lef)
	$(call HANDOFF_SDC,$(HANDOFF)/$(ECO_REVISION)/wolffish_pre,wolffish_pre,$(ECO_TOP_RESULTS),$(ECO_TREE)/constraints,$(ECO_TOP_ORFS) PRE_SKETCH_TYPICAL_LIB=$(ECO_PRE_VIEWS)/pre_sketch_typical.lib,$(HANDOFF_CHECKS)/$(ECO_REVISION))
	cd $(HANDOFF)/$(ECO_REVISION) && ls -l *
	@echo "handoff: $(ECO_REVISION) views in $(HANDOFF)/$(ECO_REVISION)"

# Read each revision's folder back as a new user would
# Every level, mode and corner gets a session of its own with the folder and
# the kit's cell views alone. All of them run, and the target fails at the end
# when one was refused.
HANDOFF_READBACK = openroad -no_init -no_splash -threads 4 -exit $(PRE_ROOT)/flow/common/handoff_readback.tcl

.PHONY: handoff-readback-base handoff-readback-$(ECO_REVISION) test-handoff-bad test-handoff-sdc-bad

handoff-readback-base handoff-readback-$(ECO_REVISION): handoff-readback-%:
	test -d $(HANDOFF)/$*
	mkdir -p $(HANDOFF_CHECKS)/$*
	status=0; \
	for level in pre_sketch wolffish_pre; do \
	  for mode in func shift; do \
	    for corner in ss tt ff; do \
	      log=$(HANDOFF_CHECKS)/$*/readback_$${level}_$${mode}_$$corner.log; \
	      HANDOFF_DIR=$(HANDOFF)/$* HANDOFF_LEVEL=$$level HANDOFF_MODE=$$mode HANDOFF_CORNER=$$corner \
	        HANDOFF_SCRATCH=$(HANDOFF_CHECKS)/$*/liberty_$$corner $(HANDOFF_READBACK) > $$log 2>&1 || status=1; \
	      grep "^readback:" $$log | grep -v " from " || { echo "readback: FAIL $$level $$mode $$corner did not run"; tail -5 $$log; status=1; }; \
	      grep -q "^readback: $$level $$mode $$corner pass" $$log || status=1; \
	    done; \
	  done; \
	done; \
	if [ $$status -eq 0 ]; then echo "handoff-readback-$*: pass, every level, mode and corner read back"; \
	else echo "handoff-readback-$*: FAIL"; fi; \
	exit $$status

# The read-back must refuse a folder whose constraints source a missing file
HANDOFF_BAD = $(PRE_ROOT)/build/tests/handoff_sourced_sdc
test-handoff-bad:
	test -d $(HANDOFF)/base/pre_sketch
	rm -rf $(HANDOFF_BAD)
	mkdir -p $(HANDOFF_BAD)/base/pre_sketch
	for file in $(HANDOFF)/base/pre_sketch/*; do ln -s $$file $(HANDOFF_BAD)/base/pre_sketch/; done
	rm $(HANDOFF_BAD)/base/pre_sketch/pre_sketch_func.sdc
	cat $(PRE_ROOT)/tests/cases/handoff_sourced_sdc/head.sdc $(HANDOFF)/base/pre_sketch/pre_sketch_func.sdc \
	  > $(HANDOFF_BAD)/base/pre_sketch/pre_sketch_func.sdc
	HANDOFF_DIR=$(HANDOFF_BAD)/base HANDOFF_LEVEL=pre_sketch HANDOFF_MODE=func HANDOFF_CORNER=ss \
	  HANDOFF_SCRATCH=$(HANDOFF_BAD)/liberty $(HANDOFF_READBACK) > $(HANDOFF_BAD)/readback.log 2>&1; echo "readback exit $$?" >> $(HANDOFF_BAD)/readback.log
	grep "^readback:" $(HANDOFF_BAD)/readback.log
	if grep -q "^readback: FAIL pre_sketch func ss sdc: .*couldn't read file \"at_mean_arrival.tcl\"" $(HANDOFF_BAD)/readback.log && \
	   grep -q "readback exit 1" $(HANDOFF_BAD)/readback.log; then \
	  echo "test-handoff-bad: pass, the sourced SDC was refused"; \
	else \
	  echo "test-handoff-bad: FAIL, the sourced SDC was not refused for its own reason"; exit 1; \
	fi

handoff: handoff-base handoff-$(ECO_REVISION)
	status=0; \
	$(MAKE) --no-print-directory handoff-readback-base || status=1; \
	$(MAKE) --no-print-directory handoff-readback-$(ECO_REVISION) || status=1; \
	$(MAKE) --no-print-directory test-handoff-bad || status=1; \
	$(MAKE) --no-print-directory test-handoff-sdc-bad || status=1; \
	exit $$status

# The constraint check must refuse a hand-off SDC without its derates
HANDOFF_SDC_BAD = $(PRE_ROOT)/build/tests/handoff_derates_dropped
test-handoff-sdc-bad:
	test -f $(HANDOFF)/base/pre_sketch/pre_sketch_func.sdc
	test -f $(HANDOFF_CHECKS)/base/pre_sketch_func.slacks
	rm -rf $(HANDOFF_SDC_BAD)
	mkdir -p $(HANDOFF_SDC_BAD)
	grep -v "^set_timing_derate" $(HANDOFF)/base/pre_sketch/pre_sketch_func.sdc > $(HANDOFF_SDC_BAD)/pre_sketch_func.sdc
	HANDOFF_CHECK=1 HANDOFF_MODE=func HANDOFF_ODB=$(PRE_BUILD)/results/asap7/pre_sketch/base/6_final.odb \
	  HANDOFF_SPEF=$(PRE_BUILD)/results/asap7/pre_sketch/base/6_final.spef \
	  HANDOFF_SDC=$(HANDOFF_SDC_BAD)/pre_sketch_func.sdc HANDOFF_SLACKS=$(HANDOFF_CHECKS)/base/pre_sketch_func.slacks HANDOFF_SCRATCH=$(HANDOFF_SDC_BAD)/liberty \
	  $(PRE_ORFS) CORNERS=slow run RUN_SCRIPT=$(PRE_ROOT)/flow/common/handoff_sdc.tcl \
	  RUN_LOG_NAME_STEM=handoff_sdc_bad > $(HANDOFF_SDC_BAD)/check.log 2>&1; echo "check exit $$?" >> $(HANDOFF_SDC_BAD)/check.log
	grep "^handoff_sdc:\|^check exit" $(HANDOFF_SDC_BAD)/check.log
	if grep -q "^handoff_sdc: FAIL func pre_sketch_func.sdc derates differ from the source" $(HANDOFF_SDC_BAD)/check.log && \
	   ! grep -q "check exit 0" $(HANDOFF_SDC_BAD)/check.log; then \
	  echo "test-handoff-sdc-bad: pass, the SDC without derates was refused"; \
	else \
	  echo "test-handoff-sdc-bad: FAIL, the SDC without derates was not refused for its own reason"; exit 1; \
	fi
