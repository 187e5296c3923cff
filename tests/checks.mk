# Four-state and scan shift checks

CHECKS_ROOT := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/..)
CHECKS_BUILD = $(CHECKS_ROOT)/build/checks
FLOW_HOME ?= /opt/orfs/flow
export FLOW_HOME

# CHECKS_SOURCE can name a patched copy of the tree for the four-state run
CHECKS_SOURCE = $(CHECKS_ROOT)
CHECKS_DESIGN_FILES = $(addprefix $(CHECKS_SOURCE)/,$(shell python3 -c 'import json; print(" ".join(json.load(open("$(CHECKS_SOURCE)/designs/$(1).json"))["files"]))'))
CHECKS_REGFILE = $(CHECKS_SOURCE)/sim/fakeregfile_128x64.sv
CHECKS_RAM = $(CHECKS_SOURCE)/sim/fakeram_256x64.sv
CHECKS_ICG = $(FLOW_HOME)/platforms/asap7/verilog/stdcell/asap7sc7p5t_SEQ_RVT_TT_220101.v

.PHONY: check-four-state test-four-state-bad check-scan-shift-pre_sketch check-scan-shift-wolffish_pre \
  test-scan-shift-bad scan-shift-netlist-pre_sketch

# Four-state simulation of the RTL
CHECKS_FOUR_STATE = tclsh $(CHECKS_ROOT)/tests/four_state/run.tcl
CHECKS_FOUR_STATE_DIR = $(CHECKS_BUILD)/four_state
CHECKS_TOP_BENCH = wolffish_pre_four_state_tb $(CHECKS_FOUR_STATE_DIR)
CHECKS_TOP_FILES = $(CHECKS_SOURCE)/tests/four_state/wolffish_pre_four_state_tb.sv $(call CHECKS_DESIGN_FILES,wolffish_pre) \
  $(CHECKS_REGFILE) $(CHECKS_RAM) $(CHECKS_ICG)
CHECKS_PART_FILES = $(CHECKS_SOURCE)/tests/four_state/pre_sketch_four_state_tb.sv $(call CHECKS_DESIGN_FILES,pre_sketch) \
  $(CHECKS_REGFILE) $(CHECKS_ICG)

# Run every case, then fail if any failed
# The second run holds each reset for four cycles of its clock, the least
# that the specification allows.
check-four-state:
	status=0; \
	$(CHECKS_FOUR_STATE) wolffish_pre $(CHECKS_TOP_BENCH) "" $(CHECKS_TOP_FILES) || status=1; \
	$(CHECKS_FOUR_STATE) wolffish_pre_reset4 $(CHECKS_TOP_BENCH) "+core_reset_cycles=4 +rpt_reset_cycles=4" \
	  $(CHECKS_TOP_FILES) || status=1; \
	$(CHECKS_FOUR_STATE) pre_sketch pre_sketch_four_state_tb $(CHECKS_FOUR_STATE_DIR) "" $(CHECKS_PART_FILES) || status=1; \
	if [ $$status -eq 0 ]; then echo "check-four-state: PASS"; else echo "check-four-state: FAIL"; fi; \
	exit $$status

# The four-state check must refuse a run without a core reset
test-four-state-bad:
	mkdir -p $(CHECKS_FOUR_STATE_DIR)
	if $(CHECKS_FOUR_STATE) four_state_bad $(CHECKS_TOP_BENCH) "$$(cat $(CHECKS_ROOT)/tests/cases/four_state_bad/plusargs)" \
	  $(CHECKS_TOP_FILES) > $(CHECKS_FOUR_STATE_DIR)/four_state_bad.out 2>&1; then \
	  tail -n 20 $(CHECKS_FOUR_STATE_DIR)/four_state_bad.out; \
	  echo "test-four-state-bad: FAIL, the run without a core reset passed"; exit 1; \
	fi
	grep -m 5 "^FAIL" $(CHECKS_FOUR_STATE_DIR)/four_state_bad.out
	tail -n 3 $(CHECKS_FOUR_STATE_DIR)/four_state_bad.out
	if grep -q "FAIL .* desc_ready is x" $(CHECKS_FOUR_STATE_DIR)/four_state_bad.out; then \
	  echo "test-four-state-bad: pass, the run without a core reset was refused"; \
	else \
	  echo "test-four-state-bad: FAIL, the run was refused for another reason"; exit 1; \
	fi

# Scan shift simulation of the stitched netlists
# The final database is taken when it exists, else the placed one.
CHECKS_SCAN_DIR = $(CHECKS_BUILD)/scan_shift
CHECKS_PRE_RESULTS = $(CHECKS_ROOT)/build/pre_sketch/results/asap7/pre_sketch/base
CHECKS_TOP_RESULTS = $(CHECKS_ROOT)/build/wolffish_pre/results/asap7/wolffish_pre/base
SCAN_PRE_ODB ?= $(CHECKS_PRE_RESULTS)/6_final.odb $(CHECKS_PRE_RESULTS)/3_place.odb
SCAN_PRE_CHAINS ?= $(CHECKS_ROOT)/build/pre_sketch/scan_chains.txt
SCAN_TOP_ODB ?= $(CHECKS_TOP_RESULTS)/6_final.odb $(CHECKS_TOP_RESULTS)/3_place.odb
SCAN_TOP_CHAINS ?= $(CHECKS_ROOT)/build/wolffish_pre/scan_chains.txt

CHECKS_OPENROAD = openroad -no_init -no_splash -threads 4 -exit
CHECKS_SCAN_NETLIST = $(CHECKS_OPENROAD) $(CHECKS_ROOT)/tests/scan_shift/netlist.tcl
CHECKS_SCAN_BENCH = tclsh $(CHECKS_ROOT)/tests/scan_shift/bench.tcl
CHECKS_SCAN_RUN = tclsh $(CHECKS_ROOT)/tests/scan_shift/run.tcl
CHECKS_PRE_SCAN = $(CHECKS_SCAN_DIR)/pre_sketch

scan-shift-netlist-pre_sketch:
	mkdir -p $(CHECKS_PRE_SCAN)
	SCAN_ODB="$(SCAN_PRE_ODB)" SCAN_CHAINS=$(SCAN_PRE_CHAINS) SCAN_NETLIST=$(CHECKS_PRE_SCAN)/pre_sketch.v \
	  SCAN_PORTS=$(CHECKS_PRE_SCAN)/pre_sketch.ports $(CHECKS_SCAN_NETLIST)

check-scan-shift-pre_sketch: scan-shift-netlist-pre_sketch
	$(CHECKS_SCAN_BENCH) pre_sketch $(CHECKS_PRE_SCAN) $(CHECKS_PRE_SCAN)/pre_sketch.ports 0:$(SCAN_PRE_CHAINS)
	$(CHECKS_SCAN_RUN) pre_sketch $(CHECKS_PRE_SCAN) $(CHECKS_PRE_SCAN)/pre_sketch.v $(CHECKS_REGFILE)

# The top's chains 0 to 63 run through the partitions, 16 to a level
check-scan-shift-wolffish_pre: scan-shift-netlist-pre_sketch
	mkdir -p $(CHECKS_SCAN_DIR)/wolffish_pre
	SCAN_ODB="$(SCAN_TOP_ODB)" SCAN_CHAINS=$(SCAN_TOP_CHAINS) SCAN_NETLIST=$(CHECKS_SCAN_DIR)/wolffish_pre/wolffish_pre.v \
	  SCAN_PORTS=$(CHECKS_SCAN_DIR)/wolffish_pre/wolffish_pre.ports $(CHECKS_SCAN_NETLIST)
	$(CHECKS_SCAN_BENCH) wolffish_pre $(CHECKS_SCAN_DIR)/wolffish_pre $(CHECKS_SCAN_DIR)/wolffish_pre/wolffish_pre.ports \
	  0:$(SCAN_TOP_CHAINS) 0:$(SCAN_PRE_CHAINS) 16:$(SCAN_PRE_CHAINS) 32:$(SCAN_PRE_CHAINS) 48:$(SCAN_PRE_CHAINS)
	$(CHECKS_SCAN_RUN) wolffish_pre $(CHECKS_SCAN_DIR)/wolffish_pre $(CHECKS_SCAN_DIR)/wolffish_pre/wolffish_pre.v \
	  $(CHECKS_PRE_SCAN)/pre_sketch.v $(CHECKS_REGFILE) $(CHECKS_RAM)

# The scan shift check must refuse a partition with chain 5 cut
CHECKS_BAD_SCAN = $(CHECKS_SCAN_DIR)/scan_shift_bad
test-scan-shift-bad:
	mkdir -p $(CHECKS_BAD_SCAN)
	SCAN_ODB="$(SCAN_PRE_ODB)" SCAN_CHAINS=$(SCAN_PRE_CHAINS) SCAN_NETLIST=$(CHECKS_BAD_SCAN)/pre_sketch.v \
	  SCAN_PORTS=$(CHECKS_BAD_SCAN)/pre_sketch.ports SCAN_EDIT=$(CHECKS_ROOT)/tests/cases/scan_shift_bad/cut_chain.tcl \
	  $(CHECKS_SCAN_NETLIST)
	$(CHECKS_SCAN_BENCH) pre_sketch $(CHECKS_BAD_SCAN) $(CHECKS_BAD_SCAN)/pre_sketch.ports 0:$(SCAN_PRE_CHAINS)
	if $(CHECKS_SCAN_RUN) scan_shift_bad $(CHECKS_BAD_SCAN) $(CHECKS_BAD_SCAN)/pre_sketch.v $(CHECKS_REGFILE) \
	  > $(CHECKS_BAD_SCAN)/scan_shift_bad.out 2>&1; then \
	  tail -n 20 $(CHECKS_BAD_SCAN)/scan_shift_bad.out; \
	  echo "test-scan-shift-bad: FAIL, the cut chain passed"; exit 1; \
	fi
	grep -m 5 "^FAIL" $(CHECKS_BAD_SCAN)/scan_shift_bad.out
	tail -n 4 $(CHECKS_BAD_SCAN)/scan_shift_bad.out
	if grep -q "FAIL shift .*: scan_out\[5\]" $(CHECKS_BAD_SCAN)/scan_shift_bad.out && \
	   grep -q "chains, .* compared, 1 failed$$" $(CHECKS_BAD_SCAN)/scan_shift_bad.out; then \
	  echo "test-scan-shift-bad: pass, the cut chain was refused"; \
	else \
	  echo "test-scan-shift-bad: FAIL, the run was refused for another reason"; exit 1; \
	fi

# Reference model check of revision 1
CHECKS_MODEL_DIR = $(CHECKS_BUILD)/model_revision
CHECKS_MODEL_BENCH = $(CHECKS_ROOT)/tests/model_revision/model_revision_tb.sv
CHECKS_MODEL_BUILD = verilator --binary -Wno-fatal -j 4 --top-module model_revision_tb -Mdir $(1)/obj $(2) $(CHECKS_MODEL_BENCH)

.PHONY: check-model-revision test-model-revision-bad

check-model-revision:
	mkdir -p $(CHECKS_MODEL_DIR)/model
	$(call CHECKS_MODEL_BUILD,$(CHECKS_MODEL_DIR)/model,$(CHECKS_ROOT)/model/pre_model_pkg.sv) > $(CHECKS_MODEL_DIR)/model/build.log 2>&1 || \
	  { tail -n 20 $(CHECKS_MODEL_DIR)/model/build.log; echo "check-model-revision: FAIL, the bench did not build"; exit 1; }
	$(CHECKS_MODEL_DIR)/model/obj/Vmodel_revision_tb | tee $(CHECKS_MODEL_DIR)/model/run.out
	grep -q "^model_revision: [0-9]* passed, 0 failed$$" $(CHECKS_MODEL_DIR)/model/run.out
	@echo "check-model-revision: PASS"

# The model check must refuse a model without the update limit
test-model-revision-bad:
	mkdir -p $(CHECKS_MODEL_DIR)/bad
	sed -f $(CHECKS_ROOT)/tests/cases/model_revision_bad/no_limit.sed $(CHECKS_ROOT)/model/pre_model_pkg.sv \
	  > $(CHECKS_MODEL_DIR)/bad/pre_model_pkg.sv
	if cmp -s $(CHECKS_ROOT)/model/pre_model_pkg.sv $(CHECKS_MODEL_DIR)/bad/pre_model_pkg.sv; then \
	  echo "test-model-revision-bad: FAIL, the edit found nothing to change"; exit 1; \
	fi
	$(call CHECKS_MODEL_BUILD,$(CHECKS_MODEL_DIR)/bad,$(CHECKS_MODEL_DIR)/bad/pre_model_pkg.sv) > $(CHECKS_MODEL_DIR)/bad/build.log 2>&1 || \
	  { tail -n 20 $(CHECKS_MODEL_DIR)/bad/build.log; echo "test-model-revision-bad: FAIL, the bench did not build"; exit 1; }
	if $(CHECKS_MODEL_DIR)/bad/obj/Vmodel_revision_tb > $(CHECKS_MODEL_DIR)/bad/run.out 2>&1; then \
	  tail -n 5 $(CHECKS_MODEL_DIR)/bad/run.out; \
	  echo "test-model-revision-bad: FAIL, the model without the limit passed"; exit 1; \
	fi
	grep "FAIL" $(CHECKS_MODEL_DIR)/bad/run.out | head -n 5
	if grep -q "FAIL level 0 with k = 4 = 100, expected 15" $(CHECKS_MODEL_DIR)/bad/run.out; then \
	  echo "test-model-revision-bad: pass, the model without the limit was refused"; \
	else \
	  echo "test-model-revision-bad: FAIL, the model was refused for another reason"; exit 1; \
	fi
