# Partition flow targets

PRE_ROOT := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/..)
PRE_BUILD := $(PRE_ROOT)/build/pre_sketch
PRE_VARIANT ?= base
PRE_NUM_CORES := 4
PRE_RESULTS = $(PRE_BUILD)/results/asap7/pre_sketch/$(PRE_VARIANT)
PRE_CHAINS = $(PRE_BUILD)/scan_chains$(if $(filter base,$(PRE_VARIANT)),,_$(PRE_VARIANT)).txt
PRE_SCRIPTS = $(PRE_ROOT)/flow/common

# The platform sets DONT_USE_CELLS itself, so the list goes on the command line.
# DFFHQx4 has no scan twin.
PRE_DONT_USE := *x1p*_ASAP7* *xp*_ASAP7* ICG* DFFHQx4*

# Synthesis maps to LVT and RVT only. ABC took a third of the cells in SLVT
# when it could, and SLVT must stay within 28% of the cells, so it is left to
# timing repair and counted after each stage.
PRE_SYNTH_DONT_USE := $(PRE_DONT_USE) *_ASAP7_75t_SL

PRE_ORFS = TMPDIR=/tmp $(MAKE) --no-print-directory -C $(FLOW_HOME) \
  DESIGN_CONFIG=$(PRE_ROOT)/flow/pre_sketch/config.mk \
  WORK_HOME=$(PRE_BUILD) FLOW_VARIANT=$(PRE_VARIANT) \
  NUM_CORES=$(PRE_NUM_CORES) DONT_USE_CELLS='$(PRE_DONT_USE)' \
  $(if $(ROWS),ROWS=$(ROWS))
PRE_ORFS_SYNTH = $(subst '$(PRE_DONT_USE)','$(PRE_SYNTH_DONT_USE)',$(PRE_ORFS))

# Scripts that need the flow's libraries run inside its environment
PRE_ORFS_RUN = $(PRE_ORFS) run RUN_SCRIPT=$(PRE_SCRIPTS)/$(1).tcl RUN_LOG_NAME_STEM=$(2)

PRE_OPENROAD = openroad -no_init -no_splash -threads $(PRE_NUM_CORES) -exit
PRE_CHECK = PRE_ROOT=$(PRE_ROOT) PRE_ODB=$(PRE_RESULTS)/$(1) PRE_CHAINS=$(PRE_CHAINS) PRE_STAGE=$(2) \
  $(PRE_OPENROAD) $(PRE_SCRIPTS)/check_floorplan.tcl
PRE_COUNT_VT = PRE_ODB=$(PRE_RESULTS)/$(1) $(PRE_OPENROAD) $(PRE_SCRIPTS)/count_vt.tcl

.PHONY: pre_sketch-synth pre_sketch-floorplan pre_sketch-place pre_sketch-picture pre_sketch-dr4 \
  ci-place test-check-floorplan test-count-vt

# Synthesis and scan swap
pre_sketch-synth:
	$(PRE_ORFS_SYNTH) synth
	$(call PRE_COUNT_VT,1_synth.odb)

# Outline, macros, taps and grid
# Later stages run through the do- targets, which don't look back at the RTL.
# A newer RTL file would otherwise be synthesized again there, with SLVT.
pre_sketch-floorplan: pre_sketch-synth
	$(PRE_ORFS) do-floorplan
	$(call PRE_CHECK,2_floorplan.odb,floorplan)

# Placement through detailed placement
pre_sketch-place: pre_sketch-floorplan
	$(PRE_ORFS) do-place
	$(call PRE_COUNT_VT,3_place.odb)
	$(call PRE_CHECK,3_place.odb,place)
	$(call PRE_ORFS_RUN,report_place,3_report_place)
	$(MAKE) --no-print-directory -f $(firstword $(MAKEFILE_LIST)) pre_sketch-picture

# Layout picture of the placed partition
pre_sketch-picture:
	PRE_ODB=$(PRE_RESULTS)/3_place.odb PRE_DEF=$(PRE_RESULTS)/3_place.def \
	  $(PRE_OPENROAD) $(PRE_SCRIPTS)/write_def.tcl
	QT_QPA_PLATFORM=offscreen klayout -zz -r $(PRE_SCRIPTS)/layout_picture.py \
	  -rd def_file=$(PRE_RESULTS)/3_place.def -rd platform=$(FLOW_HOME)/platforms/asap7 \
	  -rd png=$(PRE_ROOT)/runs/pre_sketch_placed.png -rd width=800

# Floorplans at four, six and eight rows
pre_sketch-dr4:
	for rows in 4 6 8; do \
	  $(MAKE) --no-print-directory -f $(firstword $(MAKEFILE_LIST)) pre_sketch-floorplan \
	    PRE_VARIANT=rows$$rows ROWS=$$rows || exit 1; \
	done

# Run synthesis through global placement from scratch for CI
ci-place: PRE_VARIANT = ci
ci-place:
	rm -rf $(PRE_BUILD)/*/asap7/pre_sketch/ci $(PRE_CHAINS)
	$(PRE_ORFS_SYNTH) synth
	$(call PRE_COUNT_VT,1_synth.odb)
	$(PRE_ORFS) do-floorplan do-3_1_place_gp_skip_io do-3_2_place_iop do-3_3_place_gp
	PRE_ROOT=$(PRE_ROOT) PRE_ODB=$(PRE_RESULTS)/3_3_place_gp.odb PRE_MODE=func \
	  $(call PRE_ORFS_RUN,check_place,3_check_func)
	PRE_ROOT=$(PRE_ROOT) PRE_ODB=$(PRE_RESULTS)/3_3_place_gp.odb PRE_MODE=shift \
	  $(call PRE_ORFS_RUN,check_place,3_check_shift)
	$(call PRE_CHECK,3_3_place_gp.odb,global_place)
	$(call PRE_COUNT_VT,3_3_place_gp.odb)

# The holding scripts must refuse these inputs
test-check-floorplan: PRE_VARIANT = ci
test-check-floorplan:
	PRE_ODB=$(PRE_RESULTS)/3_3_place_gp.odb PRE_BAD_ODB=$(PRE_BUILD)/tests/macro_a_facing_west.odb \
	  $(PRE_OPENROAD) $(PRE_ROOT)/tests/cases/macro_a_facing_west/edit.tcl
	PRE_ROOT=$(PRE_ROOT) PRE_ODB=$(PRE_BUILD)/tests/macro_a_facing_west.odb PRE_CHAINS=$(PRE_CHAINS) \
	  PRE_STAGE=global_place $(PRE_OPENROAD) $(PRE_SCRIPTS)/check_floorplan.tcl \
	  > $(PRE_BUILD)/tests/macro_a_facing_west.log; echo "check_floorplan exit $$?" >> $(PRE_BUILD)/tests/macro_a_facing_west.log
	cat $(PRE_BUILD)/tests/macro_a_facing_west.log
	if grep -q "FAIL pair:0: A pins west" $(PRE_BUILD)/tests/macro_a_facing_west.log && \
	   grep -q "check_floorplan exit 1" $(PRE_BUILD)/tests/macro_a_facing_west.log; then \
	  echo "test-check-floorplan: pass, the turned macro was refused"; \
	else \
	  echo "test-check-floorplan: FAIL, the turned macro was not refused"; exit 1; \
	fi

test-count-vt:
	if PRE_NETLIST=$(PRE_ROOT)/tests/cases/slvt_heavy/netlist.v \
	  $(PRE_OPENROAD) $(PRE_SCRIPTS)/count_vt.tcl; then \
	  echo "test-count-vt: FAIL, a netlist of 75% SLVT passed"; exit 1; \
	else \
	  echo "test-count-vt: pass, the bad input was refused"; \
	fi

# Clock tree, routing and sign-off layout
# These stages run on eight threads.
pre_sketch-cts: PRE_NUM_CORES := 8
pre_sketch-cts:
	$(PRE_ORFS) do-cts

pre_sketch-grt: PRE_NUM_CORES := 8
pre_sketch-grt:
	$(PRE_ORFS) do-grt

# Detailed routing starts from the saved global route
# The router's own database is kept as 5_2_route_drt.odb, and the repair on
# its wires always starts from it.
pre_sketch-route: PRE_NUM_CORES := 8
pre_sketch-route:
	$(PRE_ORFS) do-5_2_route
	cp $(PRE_RESULTS)/5_2_route.odb $(PRE_RESULTS)/5_2_route_drt.odb
	$(MAKE) --no-print-directory -f $(firstword $(MAKEFILE_LIST)) pre_sketch-eco-route

# Repair on the extracted wires, route the changed nets, fill
pre_sketch-eco-route: PRE_NUM_CORES := 8
pre_sketch-eco-route:
	test -f $(PRE_RESULTS)/5_2_route_drt.odb
	$(call PRE_ORFS_RUN,eco_repair,5_2_route_eco)
	$(PRE_ORFS) do-5_3_fillcell do-5_route do-5_route.sdc

pre_sketch-final: PRE_NUM_CORES := 8
pre_sketch-final:
	$(PRE_ORFS) do-finish do-gds

.PHONY: pre_sketch-cts pre_sketch-grt pre_sketch-route pre_sketch-eco-route pre_sketch-final

# Abstract and timing views for the top
# Each corner is written in a session of its own, the three side by side,
# since each takes about 7 minutes. The newest database is used
# unless PRE_VIEW_STAGE names one.
PRE_VIEW_STAGE ?= $(firstword $(foreach stage,6_final 4_cts 3_place,$(if $(wildcard $(PRE_RESULTS)/$(stage).odb),$(stage))))
PRE_VIEWS = $(PRE_BUILD)/views
PRE_VIEW = $(PRE_ORFS) CORNERS=$(1) PRE_VIEW_NAME=$(2) PRE_VIEW_LEF=$(3) \
  PRE_VIEW_STAGE=$(PRE_VIEW_STAGE) PRE_VIEW_DIR=$(PRE_VIEWS) \
  run RUN_SCRIPT=$(PRE_ROOT)/flow/pre_sketch/write_views.tcl RUN_LOG_NAME_STEM=views_$(2)

.PHONY: pre_sketch-views
pre_sketch-views:
	@echo "pre_sketch-views: from $(PRE_VIEW_STAGE).odb"
	test -f $(PRE_RESULTS)/$(PRE_VIEW_STAGE).odb
	status=0; \
	$(call PRE_VIEW,slow,slow,1) & slow=$$!; \
	$(call PRE_VIEW,fast,fast,0) & fast=$$!; \
	$(call PRE_VIEW,typical,typical,0) & typical=$$!; \
	for pid in $$slow $$fast $$typical; do wait $$pid || status=1; done; exit $$status
	test -s $(PRE_RESULTS)/pre_sketch.lef
	for corner in slow fast typical; do test -s $(PRE_VIEWS)/pre_sketch_$$corner.lib || exit 1; done
