# wolffish_pre top level

WOLFFISH_PRE_REPO := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/..)
WOLFFISH_PRE_CONFIG = $(WOLFFISH_PRE_REPO)/flow/wolffish_pre/config.mk
WOLFFISH_PRE_BUILD = $(WOLFFISH_PRE_REPO)/build/wolffish_pre
WOLFFISH_PRE_RESULTS = $(WOLFFISH_PRE_BUILD)/results/asap7/wolffish_pre/base
WOLFFISH_PRE_SCRIPTS = $(WOLFFISH_PRE_REPO)/flow/common

# The platform sets DONT_USE_CELLS itself, so the list goes on the command line.
# DFFHQx4 has no scan twin.
WOLFFISH_PRE_DONT_USE = *x1p*_ASAP7* *xp*_ASAP7* ICG* DFFHQx4*
WOLFFISH_PRE_NUM_CORES = 4
WOLFFISH_PRE_FLOW = TMPDIR=/tmp $(MAKE) --no-print-directory -C $(FLOW_HOME) \
	DESIGN_CONFIG=$(WOLFFISH_PRE_CONFIG) \
	WORK_HOME=$(WOLFFISH_PRE_BUILD) \
	NUM_CORES=$(WOLFFISH_PRE_NUM_CORES) \
	DONT_USE_CELLS='$(WOLFFISH_PRE_DONT_USE)'

WOLFFISH_PRE_OPENROAD = openroad -no_init -no_splash -threads 4 -exit

.PHONY: wolffish_pre-views wolffish_pre-synth wolffish_pre-floorplan wolffish_pre-place wolffish_pre-picture \
  wolffish_pre-check test-check-floorplan-top wolffish_pre-early ci-early-top \
  wolffish_pre-cts wolffish_pre-grt wolffish_pre-route wolffish_pre-eco-route wolffish_pre-final wolffish_pre-clock \
  wolffish_pre-routed-picture wolffish_pre-signoff

# Stop early when the partition's abstract or timing views are missing
wolffish_pre-views:
	@for view in $$($(WOLFFISH_PRE_FLOW) print-PRE_SKETCH_LEF print-PRE_SKETCH_SLOW_LIB print-PRE_SKETCH_FAST_LIB | sed 's/^[^:]*: //'); do \
	  test -f $$view || { echo "wolffish_pre: missing partition view $$view"; exit 1; }; \
	  echo "wolffish_pre: partition view $$view"; \
	done

# Synthesis and scan swap
wolffish_pre-synth: wolffish_pre-views
	$(WOLFFISH_PRE_FLOW) synth
	PRE_ODB=$(WOLFFISH_PRE_RESULTS)/1_synth.odb $(WOLFFISH_PRE_OPENROAD) $(WOLFFISH_PRE_SCRIPTS)/count_vt.tcl

# Outline, partitions, memories, pins, taps and grid
wolffish_pre-floorplan: wolffish_pre-synth
	$(WOLFFISH_PRE_FLOW) floorplan

# Placement through detailed placement, with the scan chains
wolffish_pre-place: wolffish_pre-floorplan
	$(WOLFFISH_PRE_FLOW) place
	PRE_ODB=$(WOLFFISH_PRE_RESULTS)/3_place.odb $(WOLFFISH_PRE_OPENROAD) $(WOLFFISH_PRE_SCRIPTS)/count_vt.tcl
	$(WOLFFISH_PRE_FLOW) run RUN_SCRIPT=$(WOLFFISH_PRE_SCRIPTS)/report_place.tcl RUN_LOG_NAME_STEM=3_report_place
	$(MAKE) --no-print-directory -f $(firstword $(MAKEFILE_LIST)) wolffish_pre-check wolffish_pre-picture

# Layout picture of the placed top
wolffish_pre-picture:
	PRE_ODB=$(WOLFFISH_PRE_RESULTS)/3_place.odb PRE_DEF=$(WOLFFISH_PRE_RESULTS)/3_place.def \
	  $(WOLFFISH_PRE_OPENROAD) $(WOLFFISH_PRE_SCRIPTS)/write_def.tcl
	QT_QPA_PLATFORM=offscreen klayout -zz -r $(WOLFFISH_PRE_REPO)/flow/wolffish_pre/picture.py \
	  -rd def_file=$(WOLFFISH_PRE_RESULTS)/3_place.def -rd platform=$(FLOW_HOME)/platforms/asap7 \
	  -rd partition_lef=$$($(WOLFFISH_PRE_FLOW) print-PRE_SKETCH_LEF | sed 's/^[^:]*: //') \
	  -rd png=$(WOLFFISH_PRE_REPO)/runs/wolffish_pre_placed.png -rd width=800

# Hold the placed top to its floorplan and scan targets, its SDC and its supplies
WOLFFISH_PRE_CHAINS = $(WOLFFISH_PRE_BUILD)/scan_chains.txt
WOLFFISH_PRE_CHECK = PRE_ROOT=$(WOLFFISH_PRE_REPO) PRE_CONFIG=$(WOLFFISH_PRE_CONFIG) PRE_CHAINS=$(WOLFFISH_PRE_CHAINS) \
  PRE_STAGE=place $(WOLFFISH_PRE_OPENROAD) $(WOLFFISH_PRE_SCRIPTS)/check_floorplan.tcl

wolffish_pre-check:
	PRE_ODB=$(WOLFFISH_PRE_RESULTS)/3_place.odb $(WOLFFISH_PRE_CHECK)
	for mode in func shift; do \
	  PRE_ROOT=$(WOLFFISH_PRE_REPO) PRE_ODB=$(WOLFFISH_PRE_RESULTS)/3_place.odb PRE_MODE=$$mode \
	    PRE_SDC=$(WOLFFISH_PRE_REPO)/constraints/wolffish_pre.$$mode.sdc \
	    $(WOLFFISH_PRE_FLOW) run RUN_SCRIPT=$(WOLFFISH_PRE_SCRIPTS)/check_place.tcl RUN_LOG_NAME_STEM=3_check_$$mode || exit 1; \
	done

# The floorplan check must refuse an unmirrored eastern partition
WOLFFISH_PRE_BAD = $(WOLFFISH_PRE_BUILD)/tests/east_partition_unmirrored
test-check-floorplan-top:
	PRE_ODB=$(WOLFFISH_PRE_RESULTS)/3_place.odb PRE_BAD_ODB=$(WOLFFISH_PRE_BAD).odb \
	  $(WOLFFISH_PRE_OPENROAD) $(WOLFFISH_PRE_REPO)/tests/cases/east_partition_unmirrored/edit.tcl
	PRE_ODB=$(WOLFFISH_PRE_BAD).odb $(WOLFFISH_PRE_CHECK) > $(WOLFFISH_PRE_BAD).log; \
	  echo "check_floorplan exit $$?" >> $(WOLFFISH_PRE_BAD).log
	cat $(WOLFFISH_PRE_BAD).log
	if grep -q "FAIL partition:u_sketch_l3: north east, R0 MY wanted" $(WOLFFISH_PRE_BAD).log && \
	   grep -q "check_floorplan exit 1" $(WOLFFISH_PRE_BAD).log; then \
	  echo "test-check-floorplan-top: pass, the unmirrored partition was refused"; \
	else \
	  echo "test-check-floorplan-top: FAIL, the unmirrored partition was not refused"; exit 1; \
	fi

# Run early sign-off on the placed top
wolffish_pre-early:
	signoff run signoff/wolffish_pre.toml --early $(WOLFFISH_PRE_RESULTS)/3_place.odb \
	  -j 4 --out build/signoff/wolffish_pre.early

# Early sign-off on the synthesized top for CI
# CI places no partition and has no views of it, so the top is synthesized
# against a black box with the ports of the partition's RTL. Its cells and
# macros are dropped there, and so are its parameters, which slang would
# otherwise hand to every instance of the black box.
WOLFFISH_PRE_CI_RESULTS = $(WOLFFISH_PRE_BUILD)/results/asap7/wolffish_pre/ci
WOLFFISH_PRE_CI_PORTS = $(WOLFFISH_PRE_CI_RESULTS)/pre_sketch_ports.v
WOLFFISH_PRE_PART_FILES = $(addprefix $(WOLFFISH_PRE_REPO)/,$(shell python3 -c 'import json; print(" ".join(json.load(open("$(WOLFFISH_PRE_REPO)/designs/pre_sketch.json"))["files"]))'))
# The partition's RTL instantiates a clock gate cell and the register file
WOLFFISH_PRE_CELL_LIBS = $(FLOW_HOME)/platforms/asap7/lib/NLDM/asap7sc7p5t_SEQ_RVT_FF_nldm_220123.lib \
  $(FLOW_HOME)/platforms/asap7/lib/NLDM/fakeregfile_128x64.lib

ci-early-top:
	rm -rf $(WOLFFISH_PRE_BUILD)/*/asap7/wolffish_pre/ci
	mkdir -p $(WOLFFISH_PRE_CI_RESULTS)
	TMPDIR=/tmp yosys -q -p "read_liberty -lib $(WOLFFISH_PRE_CELL_LIBS); \
	  read_slang $(WOLFFISH_PRE_PART_FILES) --top pre_sketch; hierarchy -top pre_sketch; \
	  delete pre_sketch/c:* pre_sketch/p:*; delete pre_sketch/w:* pre_sketch/x:* %d; hierarchy -top pre_sketch; \
	  write_verilog -noattr $(WOLFFISH_PRE_CI_PORTS)"
	$(WOLFFISH_PRE_FLOW) FLOW_VARIANT=ci PRE_SKETCH_PORTS=$(WOLFFISH_PRE_CI_PORTS) do-yosys-canonicalize do-yosys
	signoff run signoff/wolffish_pre.toml --early $(WOLFFISH_PRE_CI_RESULTS)/1_2_yosys.v \
	  -j 4 --out build/wolffish_pre/signoff_ci_early

# Clock tree with the trunk to the partitions, and timing repair on it
wolffish_pre-cts: wolffish_pre-views
	$(WOLFFISH_PRE_FLOW) do-cts

# Global routing, judged before detailed routing
wolffish_pre-grt:
	$(WOLFFISH_PRE_FLOW) do-grt

# Detailed routing from the saved global route, then the repair on its wires
# The router's own database is kept as 5_2_route_drt.odb, and the repair
# always starts from it.
wolffish_pre-route: WOLFFISH_PRE_NUM_CORES = 8
wolffish_pre-route:
	$(WOLFFISH_PRE_FLOW) do-5_2_route
	cp $(WOLFFISH_PRE_RESULTS)/5_2_route.odb $(WOLFFISH_PRE_RESULTS)/5_2_route_drt.odb
	$(MAKE) --no-print-directory -f $(firstword $(MAKEFILE_LIST)) wolffish_pre-eco-route

# Repair slew, setup and hold on the extracted wires, route the changed nets, fill
# Repair sizes cells only, since its buffers on the long scan feed-throughs
# were timed on estimated wires (ECO_SIZE_ONLY in eco_repair.tcl).
wolffish_pre-eco-route: WOLFFISH_PRE_NUM_CORES = 8
wolffish_pre-eco-route: export ECO_SIZE_ONLY = 1
wolffish_pre-eco-route:
	test -f $(WOLFFISH_PRE_RESULTS)/5_2_route_drt.odb
	$(WOLFFISH_PRE_FLOW) run RUN_SCRIPT=$(WOLFFISH_PRE_SCRIPTS)/eco_repair.tcl RUN_LOG_NAME_STEM=5_2_route_eco
	$(WOLFFISH_PRE_FLOW) do-5_3_fillcell do-5_route do-5_route.sdc

# Final report and GDS with the partitions' GDS merged
wolffish_pre-final: wolffish_pre-views
	$(WOLFFISH_PRE_FLOW) do-finish do-gds

# Clock insertion and skew across the hierarchy on the routed top
# The partition's insertion at TT is measured first, since its final report
# has SS and FF only.
WOLFFISH_PRE_TYPICAL_CLOCK_LOG = $(PRE_BUILD)/logs/asap7/pre_sketch/base/6_report_clock_typical.log
wolffish_pre-clock:
	$(PRE_ORFS) CORNERS=typical run RUN_SCRIPT=$(WOLFFISH_PRE_SCRIPTS)/clock_insertion.tcl \
	  RUN_LOG_NAME_STEM=6_report_clock_typical
	PRE_CLOCK_STRICT=1 PRE_SKETCH_TYPICAL_CLOCK_LOG=$(WOLFFISH_PRE_TYPICAL_CLOCK_LOG) \
	  $(WOLFFISH_PRE_FLOW) CORNERS='slow fast typical' \
	  run RUN_SCRIPT=$(WOLFFISH_PRE_REPO)/flow/wolffish_pre/report_clock_final.tcl RUN_LOG_NAME_STEM=6_report_clock
	grep "^clock: .*hierarchy insertion" $(WOLFFISH_PRE_BUILD)/logs/asap7/wolffish_pre/base/6_report_clock.log

# Layout picture of the routed top
wolffish_pre-routed-picture:
	QT_QPA_PLATFORM=offscreen klayout -zz -r $(WOLFFISH_PRE_REPO)/flow/wolffish_pre/picture.py \
	  -rd def_file=$(WOLFFISH_PRE_RESULTS)/6_final.def -rd platform=$(FLOW_HOME)/platforms/asap7 \
	  -rd partition_lef=$$($(WOLFFISH_PRE_FLOW) print-PRE_SKETCH_LEF | sed 's/^[^:]*: //') \
	  -rd wires=M5,M6,M7 -rd png=$(WOLFFISH_PRE_REPO)/runs/wolffish_pre_routed.png -rd width=800

# Sign-off of the routed top
wolffish_pre-signoff:
	signoff run signoff/wolffish_pre.toml --out build/signoff/wolffish_pre -j 4
