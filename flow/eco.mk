# Functional revisions on the routed databases

ECO_ROOT := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/..)
ECO_REVISION ?= rev1
ECO_DIR = $(ECO_ROOT)/build/$(ECO_REVISION)
ECO_TREE = $(ECO_DIR)/tree
ECO_SCRIPTS = $(ECO_ROOT)/flow/common

# Patches in eco/ apply in the order of eco/series, or by name without one.
# ECO_PATCHES can name other files for a trial.
ECO_PATCHES ?= $(if $(wildcard $(ECO_ROOT)/eco/series),\
  $(addprefix $(ECO_ROOT)/eco/,$(shell grep -v '^\s*\(#\|$$\)' $(ECO_ROOT)/eco/series)),\
  $(sort $(wildcard $(ECO_ROOT)/eco/*.patch)))

.PHONY: eco-tree pre_sketch-eco-synth pre_sketch-eco pre_sketch-eco-final pre_sketch-eco-views \
  pre_sketch-eco-check pre_sketch-eco-signoff

# Copy the committed tree and apply the patches
# Rejects fail the target, and so does a patch that was applied already.
eco-tree:
	rm -rf $(ECO_TREE)
	mkdir -p $(ECO_TREE)
	git -C $(ECO_ROOT) archive HEAD | tar -x -C $(ECO_TREE)
	@test -n "$(strip $(ECO_PATCHES))" || { echo "eco-tree: no patches in eco/"; exit 1; }
	for patch in $(ECO_PATCHES); do \
	  echo "eco-tree: applying $$patch"; \
	  patch -d $(ECO_TREE) -p1 --forward --no-backup-if-mismatch --reject-file=- -i $$patch || \
	    { echo "eco-tree: $$patch does not apply"; exit 1; }; \
	done
	git -C $(ECO_ROOT) rev-parse HEAD > $(ECO_DIR)/base_commit
	mkdir -p $(ECO_DIR)/designs
	cd $(ECO_ROOT) && python3 flow/common/eco_designs.py build/$(ECO_REVISION)/tree build/$(ECO_REVISION)/designs
	echo "eco-tree: $(ECO_TREE) from $$(cat $(ECO_DIR)/base_commit)"

# Partition
ECO_PRE_BUILD = $(ECO_ROOT)/build/pre_sketch
ECO_PRE_BASE = $(ECO_PRE_BUILD)/results/asap7/pre_sketch/base
ECO_PRE_RESULTS = $(ECO_PRE_BUILD)/results/asap7/pre_sketch/$(ECO_REVISION)
ECO_PRE_ORFS = TMPDIR=/tmp $(MAKE) --no-print-directory -C $(FLOW_HOME) \
  DESIGN_CONFIG=$(ECO_TREE)/flow/pre_sketch/config.mk \
  WORK_HOME=$(ECO_PRE_BUILD) FLOW_VARIANT=$(ECO_REVISION) \
  NUM_CORES=4 DONT_USE_CELLS='$(PRE_DONT_USE)'

# Synthesize the revision with the partition's settings and swap in scan flops
pre_sketch-eco-synth:
	test -f $(ECO_TREE)/flow/pre_sketch/config.mk
	rm -f $(ECO_PRE_RESULTS)/1_*
	$(subst '$(PRE_DONT_USE)','$(PRE_SYNTH_DONT_USE)',$(ECO_PRE_ORFS)) synth

# Patch, place, clock, stitch, route and repair on the base database
ECO_OPENROAD = openroad -no_init -no_splash -threads 4 -exit
ECO_DUMP = ECO_DUMP_ODB=$(1) ECO_DUMP_FILE=$(2) $(ECO_OPENROAD) $(ECO_SCRIPTS)/eco_dump.tcl

# Margins of the repair rounds
# The stage repairs to the level's own post-route margins
# (ECO_SETUP_SLACK_MARGIN, ECO_HOLD_SLACK_MARGIN of its config.mk) unless
# ECO_SETUP_MARGIN or ECO_HOLD_MARGIN (ps) is given.
ECO_STAGE_ENV = ECO_LOG=$(1) $(if $(ECO_REROUTE),ECO_REROUTE='$(ECO_REROUTE)') ECO_BASE_ODB=5_0_eco_base.odb ECO_BASE_SDC=5_0_eco_base.sdc ECO_ROUTE_THREADS=6 ECO_RIPUP_ROUNDS=1 \
  $(if $(ECO_SETUP_MARGIN),ECO_SETUP_MARGIN=$(ECO_SETUP_MARGIN)) $(if $(ECO_HOLD_MARGIN),ECO_HOLD_MARGIN=$(ECO_HOLD_MARGIN))
ECO_PRE_STAGE = $(call ECO_STAGE_ENV,$(ECO_PRE_BUILD)/logs/asap7/pre_sketch/$(ECO_REVISION)/5_2_route_eco.log) \
  ECO_PATCH=$(ECO_PRE_RESULTS)/patch/patch.tcl ECO_BASE_DUMP=$(ECO_PRE_RESULTS)/patch/base.dump \
  ECO_BASE_CHAINS=$(ECO_PRE_BUILD)/scan_chains.txt \
  $(ECO_PRE_ORFS) run RUN_SCRIPT=$(ECO_SCRIPTS)/eco_stage.tcl RUN_LOG_NAME_STEM=5_2_route_eco

# Run an ECO stage, and again where the router stopped at a pin without an
# access point (FLW-0977): the new session takes up the nets that the
# stopped one kept in eco_no_access.txt before it routes. The stopped run's
# log is kept beside the new one. The top's revision stopped at a new scan
# input in each of its first two sessions, so the stage may run five times.
# $(1) stage command, $(2) its log
define ECO_RUN_STAGE
	for attempt in 1 2 3 4 5; do \
	  if $(1); then break; fi; \
	  if [ $$attempt -lt 5 ] && grep -q "FLW-0977" $(2); then \
	    cp $(2) $(basename $(2))_stopped_$$attempt.log; \
	    echo "eco: the stage stopped with DRT-1231 and runs again ($$attempt)"; \
	  else \
	    exit 1; \
	  fi; \
	done
endef
ECO_PRE_LOG = $(ECO_PRE_BUILD)/logs/asap7/pre_sketch/$(ECO_REVISION)/5_2_route_eco.log
ECO_TOP_LOG = $(ECO_TOP_BUILD)/logs/asap7/wolffish_pre/$(ECO_REVISION)/5_2_route_eco.log

pre_sketch-eco:
	test -f $(ECO_PRE_BASE)/6_final.odb
	test -f $(ECO_PRE_RESULTS)/1_synth.odb
	rm -f $(ECO_PRE_RESULTS)/5_* $(ECO_PRE_RESULTS)/6_*
	mkdir -p $(ECO_PRE_RESULTS)/patch
	cp $(ECO_PRE_BASE)/6_final.odb $(ECO_PRE_RESULTS)/5_0_eco_base.odb
	cp $(ECO_PRE_BASE)/6_final.sdc $(ECO_PRE_RESULTS)/5_0_eco_base.sdc
	$(call ECO_DUMP,$(ECO_PRE_RESULTS)/5_0_eco_base.odb,$(ECO_PRE_RESULTS)/patch/base.dump)
	$(call ECO_DUMP,$(ECO_PRE_RESULTS)/1_synth.odb,$(ECO_PRE_RESULTS)/patch/revision.dump)
	python3 $(ECO_SCRIPTS)/eco_patch.py --base $(ECO_PRE_RESULTS)/patch/base.dump \
	  --revision $(ECO_PRE_RESULTS)/patch/revision.dump \
	  --liberty $$($(ECO_PRE_ORFS) print-SLOW_LIB_FILES | sed -n 's/^SLOW_LIB_FILES: //p') \
	  --folder $(ECO_PRE_RESULTS)/patch --prefix $(ECO_REVISION) \
	  --tcl $(ECO_PRE_RESULTS)/patch/patch.tcl --report $(ECO_PRE_RESULTS)/patch/patch.rpt
	$(call ECO_RUN_STAGE,$(ECO_PRE_STAGE),$(ECO_PRE_LOG))
	test -f $(ECO_PRE_RESULTS)/5_2_route.odb

# Repair and route once more from the repaired database
# ECO_REROUTE can name nets whose wires go as well.
pre_sketch-eco-repair:
	test -f $(ECO_PRE_RESULTS)/5_2_route.odb
	cp $(ECO_PRE_RESULTS)/5_2_route.odb $(ECO_PRE_RESULTS)/5_2_route_patch.odb
	$(call ECO_RUN_STAGE,ECO_RESUME=1 $(ECO_PRE_STAGE),$(ECO_PRE_LOG))
	test -f $(ECO_PRE_RESULTS)/5_2_route.odb

# Fill, final report and GDS
pre_sketch-eco-final:
	$(ECO_PRE_ORFS) do-5_3_fillcell do-5_route do-5_route.sdc do-finish do-gds

# Abstract and timing views of the revision for the top
ECO_PRE_VIEWS = $(ECO_PRE_BUILD)/views_$(ECO_REVISION)
ECO_PRE_VIEW = $(ECO_PRE_ORFS) CORNERS=$(1) PRE_VIEW_NAME=$(1) PRE_VIEW_LEF=$(2) \
  PRE_VIEW_STAGE=6_final PRE_VIEW_DIR=$(ECO_PRE_VIEWS) \
  run RUN_SCRIPT=$(ECO_TREE)/flow/pre_sketch/write_views.tcl RUN_LOG_NAME_STEM=views_$(1)

pre_sketch-eco-views:
	test -f $(ECO_PRE_RESULTS)/6_final.odb
	status=0; \
	$(call ECO_PRE_VIEW,slow,1) & slow=$$!; \
	$(call ECO_PRE_VIEW,fast,0) & fast=$$!; \
	$(call ECO_PRE_VIEW,typical,0) & typical=$$!; \
	for pid in $$slow $$fast $$typical; do wait $$pid || status=1; done; exit $$status
	test -s $(ECO_PRE_RESULTS)/pre_sketch.lef
	for corner in slow fast typical; do test -s $(ECO_PRE_VIEWS)/pre_sketch_$$corner.lib || exit 1; done

# Grid, clock leaves and chains against the base, then scan shift
ECO_CHECK = ECO_BASE_ODB=$(1) ECO_ODB=$(2) ECO_CLOCK_PORTS='$(3)' ECO_CHAINS=$(4) \
  $(ECO_OPENROAD) $(ECO_SCRIPTS)/check_eco.tcl

pre_sketch-eco-check:
	$(call ECO_CHECK,$(ECO_PRE_BASE)/6_final.odb,$(ECO_PRE_RESULTS)/6_final.odb,clk_core,$(ECO_PRE_BUILD)/scan_chains_$(ECO_REVISION).txt)
	$(MAKE) --no-print-directory check-scan-shift-pre_sketch SCAN_PRE_ODB=$(ECO_PRE_RESULTS)/6_final.odb \
	  SCAN_PRE_CHAINS=$(ECO_PRE_BUILD)/scan_chains_$(ECO_REVISION).txt CHECKS_SCAN_DIR=$(ECO_DIR)/scan_shift

# The ECO check must refuse a revision with a clock buffer of its own, a
# missing strap, a cut chain and a missing chain port
ECO_BAD = $(ECO_DIR)/tests/eco_bad_revision
test-eco-check:
	mkdir -p $(ECO_DIR)/tests
	ECO_ODB=$(ECO_PRE_RESULTS)/6_final.odb ECO_BAD_ODB=$(ECO_BAD).odb ECO_CHAINS=$(ECO_PRE_BUILD)/scan_chains_$(ECO_REVISION).txt \
	  ECO_BAD_FLOP="$$(sed -n 's/^flop\t\([^\t]*\)\t.*/\1/p' $(ECO_PRE_RESULTS)/patch/patch.rpt | head -1)" \
	  $(ECO_OPENROAD) $(ECO_ROOT)/tests/cases/eco_bad_revision/edit.tcl
	$(call ECO_CHECK,$(ECO_PRE_BASE)/6_final.odb,$(ECO_BAD).odb,clk_core,$(ECO_PRE_BUILD)/scan_chains_$(ECO_REVISION).txt) \
	  > $(ECO_BAD).log; echo "check_eco exit $$?" >> $(ECO_BAD).log
	cat $(ECO_BAD).log
	status=0; \
	for item in grid clock_cells clock_leaves chain_count chain_trace; do \
	  grep -q "^FAIL $$item:" $(ECO_BAD).log || { echo "test-eco-check: $$item was not refused"; status=1; }; \
	done; \
	grep -q "check_eco exit 1" $(ECO_BAD).log || { echo "test-eco-check: the check did not fail"; status=1; }; \
	if [ $$status -eq 0 ]; then echo "test-eco-check: pass, the bad revision was refused"; \
	else echo "test-eco-check: FAIL"; fi; exit $$status

# Sign-off of the revised partition
pre_sketch-eco-signoff:
	signoff run signoff/pre_sketch_rev1.toml -D revision=$(ECO_REVISION) -j 4 --out build/signoff/pre_sketch_$(ECO_REVISION)

# Top, on the revised partition's views
ECO_TOP_BUILD = $(ECO_ROOT)/build/wolffish_pre
ECO_TOP_BASE = $(ECO_TOP_BUILD)/results/asap7/wolffish_pre/base
ECO_TOP_RESULTS = $(ECO_TOP_BUILD)/results/asap7/wolffish_pre/$(ECO_REVISION)
ECO_TOP_ORFS = TMPDIR=/tmp $(MAKE) --no-print-directory -C $(FLOW_HOME) \
  DESIGN_CONFIG=$(ECO_TREE)/flow/wolffish_pre/config.mk \
  WORK_HOME=$(ECO_TOP_BUILD) FLOW_VARIANT=$(ECO_REVISION) \
  NUM_CORES=4 DONT_USE_CELLS='$(WOLFFISH_PRE_DONT_USE)' \
  PRE_SKETCH_LEF=$(ECO_PRE_RESULTS)/pre_sketch.lef \
  PRE_SKETCH_SLOW_LIB=$(ECO_PRE_VIEWS)/pre_sketch_slow.lib \
  PRE_SKETCH_FAST_LIB=$(ECO_PRE_VIEWS)/pre_sketch_fast.lib \
  PRE_SKETCH_CLOCK_LOG=$(ECO_PRE_BUILD)/logs/asap7/pre_sketch/$(ECO_REVISION)/6_report.log \
  ADDITIONAL_GDS=$(ECO_PRE_RESULTS)/6_final.gds

.PHONY: wolffish_pre-eco-synth wolffish_pre-eco wolffish_pre-eco-repair pre_sketch-eco-repair wolffish_pre-eco-final wolffish_pre-eco-check \
  wolffish_pre-eco-signoff eco eco-partition eco-top eco-signoff test-eco-check

# Synthesize the revision against the revised partition's views
wolffish_pre-eco-synth:
	test -f $(ECO_TREE)/flow/wolffish_pre/config.mk
	for view in $(ECO_PRE_RESULTS)/pre_sketch.lef $(ECO_PRE_VIEWS)/pre_sketch_slow.lib $(ECO_PRE_VIEWS)/pre_sketch_fast.lib; do \
	  test -f $$view || { echo "wolffish_pre-eco-synth: missing partition view $$view"; exit 1; }; \
	done
	rm -f $(ECO_TOP_RESULTS)/1_*
	$(ECO_TOP_ORFS) synth

ECO_TOP_STAGE = $(call ECO_STAGE_ENV,$(ECO_TOP_BUILD)/logs/asap7/wolffish_pre/$(ECO_REVISION)/5_2_route_eco.log) \
  ECO_PATCH=$(ECO_TOP_RESULTS)/patch/patch.tcl ECO_BASE_DUMP=$(ECO_TOP_RESULTS)/patch/base.dump \
  ECO_BASE_CHAINS=$(ECO_TOP_BUILD)/scan_chains.txt \
  $(ECO_TOP_ORFS) run RUN_SCRIPT=$(ECO_SCRIPTS)/eco_stage.tcl RUN_LOG_NAME_STEM=5_2_route_eco

wolffish_pre-eco:
	test -f $(ECO_TOP_BASE)/6_final.odb
	test -f $(ECO_TOP_RESULTS)/1_synth.odb
	rm -f $(ECO_TOP_RESULTS)/5_* $(ECO_TOP_RESULTS)/6_*
	mkdir -p $(ECO_TOP_RESULTS)/patch
	cp $(ECO_TOP_BASE)/6_final.odb $(ECO_TOP_RESULTS)/5_0_eco_base.odb
	cp $(ECO_TOP_BASE)/6_final.sdc $(ECO_TOP_RESULTS)/5_0_eco_base.sdc
	$(call ECO_DUMP,$(ECO_TOP_RESULTS)/5_0_eco_base.odb,$(ECO_TOP_RESULTS)/patch/base.dump)
	$(call ECO_DUMP,$(ECO_TOP_RESULTS)/1_synth.odb,$(ECO_TOP_RESULTS)/patch/revision.dump)
	python3 $(ECO_SCRIPTS)/eco_patch.py --base $(ECO_TOP_RESULTS)/patch/base.dump \
	  --revision $(ECO_TOP_RESULTS)/patch/revision.dump \
	  --liberty $$($(ECO_TOP_ORFS) print-SLOW_LIB_FILES | sed -n 's/^SLOW_LIB_FILES: //p') \
	  --folder $(ECO_TOP_RESULTS)/patch --prefix $(ECO_REVISION) \
	  --tcl $(ECO_TOP_RESULTS)/patch/patch.tcl --report $(ECO_TOP_RESULTS)/patch/patch.rpt
	$(call ECO_RUN_STAGE,$(ECO_TOP_STAGE),$(ECO_TOP_LOG))
	test -f $(ECO_TOP_RESULTS)/5_2_route.odb

wolffish_pre-eco-repair:
	test -f $(ECO_TOP_RESULTS)/5_2_route.odb
	cp $(ECO_TOP_RESULTS)/5_2_route.odb $(ECO_TOP_RESULTS)/5_2_route_patch.odb
	$(call ECO_RUN_STAGE,ECO_RESUME=1 $(ECO_TOP_STAGE),$(ECO_TOP_LOG))
	test -f $(ECO_TOP_RESULTS)/5_2_route.odb

wolffish_pre-eco-final:
	$(ECO_TOP_ORFS) do-5_3_fillcell do-5_route do-5_route.sdc do-finish do-gds

# The top's chains 0 to 63 run through the revised partitions
wolffish_pre-eco-check:
	$(call ECO_CHECK,$(ECO_TOP_BASE)/6_final.odb,$(ECO_TOP_RESULTS)/6_final.odb,clk_core clk_rpt,$(ECO_TOP_BUILD)/scan_chains_$(ECO_REVISION).txt)
	$(MAKE) --no-print-directory check-scan-shift-wolffish_pre CHECKS_SCAN_DIR=$(ECO_DIR)/scan_shift \
	  SCAN_PRE_ODB=$(ECO_PRE_RESULTS)/6_final.odb SCAN_PRE_CHAINS=$(ECO_PRE_BUILD)/scan_chains_$(ECO_REVISION).txt \
	  SCAN_TOP_ODB=$(ECO_TOP_RESULTS)/6_final.odb SCAN_TOP_CHAINS=$(ECO_TOP_BUILD)/scan_chains_$(ECO_REVISION).txt

wolffish_pre-eco-signoff:
	signoff run signoff/wolffish_pre_rev1.toml -D revision=$(ECO_REVISION) -j 4 --out build/signoff/wolffish_pre_$(ECO_REVISION)

# The whole revision, partition first
# Each level gets a second repair round on the extracted wires of the first,
# because new nets are timed on placement estimates in each round. On the
# partition those read 15 to 34 ps better than the wires that followed.
eco:
	$(MAKE) --no-print-directory eco-tree
	$(MAKE) --no-print-directory eco-partition
	$(MAKE) --no-print-directory eco-top

eco-partition:
	$(MAKE) --no-print-directory pre_sketch-eco-synth
	$(MAKE) --no-print-directory pre_sketch-eco
	$(MAKE) --no-print-directory pre_sketch-eco-repair
	$(MAKE) --no-print-directory pre_sketch-eco-final
	$(MAKE) --no-print-directory pre_sketch-eco-views

eco-top:
	$(MAKE) --no-print-directory wolffish_pre-eco-synth
	$(MAKE) --no-print-directory wolffish_pre-eco
	$(MAKE) --no-print-directory wolffish_pre-eco-repair
	$(MAKE) --no-print-directory wolffish_pre-eco-final

# Sign-off of both revised levels
# The own checks are in eco-checks. Both runs go ahead when the first fails,
# and the target fails at the end.
eco-signoff:
	status=0; \
	$(MAKE) --no-print-directory pre_sketch-eco-signoff || status=1; \
	$(MAKE) --no-print-directory wolffish_pre-eco-signoff || status=1; \
	exit $$status
