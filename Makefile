# wolffish-PRE build

SHELL := /bin/bash
FLOW_HOME ?= /opt/orfs/flow
export FLOW_HOME

RTL_PART := $(shell python3 -c 'import json; print(" ".join(json.load(open("designs/pre_sketch.json"))["files"]))')
RTL_TOP := $(shell python3 -c 'import json; print(" ".join(json.load(open("designs/wolffish_pre.json"))["files"]))')
SIM_MODELS := sim/fakeregfile_128x64.sv sim/fakeram_256x64.sv
ICG_MODEL := $(FLOW_HOME)/platforms/asap7/verilog/stdcell/asap7sc7p5t_SEQ_RVT_TT_220101.v

.PHONY: all lint bench model proof-lane-swap ci ci-signoff ci-early signoff signoff-build signoff-base signoff-checks check-vt-final

all: wolffish_pre-place

include flow/flow.mk
include flow/top.mk
include tests/checks.mk
include flow/checks_flat.mk
include flow/checks_views.mk
include flow/eco.mk
include flow/eco_checks.mk
include flow/handoff.mk

# Lint the whole design
lint:
	verilator --lint-only -Wall -Wno-DECLFILENAME --top-module wolffish_pre $(RTL_TOP) $(SIM_MODELS) \
	  -Wno-fatal $(ICG_MODEL) 2>&1 | tee build/lint.log
	! grep -q '%Error' build/lint.log

# Testbench, design checks and mutants through the sign-off command
bench:
	signoff run signoff/pre_sketch.toml --only lock,design,bench --out build/signoff/bench-pre_sketch
	signoff run signoff/wolffish_pre.toml --only lock,design,bench --out build/signoff/bench-wolffish_pre

# Murphi models of the pipeline and the report FIFO (outside CI)
model:
	$(MAKE) -C models model

# Lane swap proof of the partition's mutant 6, on the mutants that CI's
# sign-off run wrote, with mutant 6 unswapped and mutant 30 as bad inputs
# (outside CI)
PROOF_MUTANTS ?= build/ci/pre_sketch/mutants
proof-lane-swap:
	mkdir -p build/proof
	python3 tb/lane_swap_proof.py $(PROOF_MUTANTS) --mutant 6 --row 1 --out build/proof/lane-6
	for case in "6 none" "30 1"; do \
	  set -- $$case; \
	  log=build/proof/lane-$$1-$$2.log; \
	  python3 tb/lane_swap_proof.py $(PROOF_MUTANTS) --mutant $$1 --row $$2 --out build/proof/lane-$$1-$$2 > $$log 2>&1; \
	  grep "^lane_swap_proof: \|PROOF" $$log; \
	  grep -q "DONE (FAIL" $$log && grep -q "^PROOF FAIL" $$log || \
	    { echo "proof-lane-swap: FAIL, mutant $$1 with row $$2 swapped was not refused by a counterexample"; exit 1; }; \
	done
	@echo "proof-lane-swap: pass, mutant 6 equals the lane swap and both bad inputs gave a counterexample"

# Continuous integration
# Three groups run side by side, each one target at a time into its own log,
# because each group's steps share a build folder and must run in order. The
# logs are printed whole once every group has ended.
CI_LOGS = $(PRE_ROOT)/build/ci/logs
CI_GROUPS = signoff rev1 flow

ci:
	rm -rf $(CI_LOGS)
	mkdir -p $(CI_LOGS)
	@start=$$(date +%s); \
	$(MAKE) --no-print-directory -j 3 $(addprefix ci-group-,$(CI_GROUPS)); \
	status=0; \
	for group in $(CI_GROUPS); do \
	  echo "==== ci: $$group log"; \
	  cat $(CI_LOGS)/$$group.log; \
	done; \
	for group in $(CI_GROUPS); do \
	  result=$$(cat $(CI_LOGS)/$$group.status 2>/dev/null || echo "not run"); \
	  echo "ci: $$group $$result"; \
	  [ "$$result" = pass ] || status=1; \
	done; \
	echo "ci: $$(( ($$(date +%s) - start) / 60 )) min"; \
	if [ $$status -eq 0 ]; then echo "ci: every group passed"; else echo "ci: FAIL, a group failed"; fi; \
	exit $$status

# Run one group into its log and record pass or fail
# $(1) group, $(2) make targets in order
define CI_GROUP
	@echo "ci: $(1) started at $$(date -u +%H:%M:%S)"
	@start=$$(date +%s); \
	if $(MAKE) -j1 --no-print-directory $(2) > $(CI_LOGS)/$(1).log 2>&1; then result=pass; else result=fail; fi; \
	echo $$result > $(CI_LOGS)/$(1).status; \
	echo "ci: $(1) $$result after $$(( ($$(date +%s) - start) / 60 )) min"
endef

.PHONY: $(addprefix ci-group-,$(CI_GROUPS)) ci-signoff-rev1

ci-group-signoff:
	$(call CI_GROUP,signoff,ci-signoff)

ci-group-rev1:
	$(call CI_GROUP,rev1,eco-tree ci-signoff-rev1 eco-check-four-state)

ci-group-flow:
	$(call CI_GROUP,flow,ci-place ci-early ci-early-top test-check-floorplan test-count-vt check-four-state \
	  test-four-state-bad check-model-revision test-model-revision-bad)

ci-signoff:
	signoff run signoff/pre_sketch.toml --only lock,design,bench,coverage,mutants -j 4 --out build/ci/pre_sketch
	signoff run signoff/wolffish_pre.toml --only lock,design,bench,coverage,mutants -j 4 --out build/ci/wolffish_pre

# Revision 1 from the patched tree, with the base's checks
ci-signoff-rev1:
	signoff run signoff/pre_sketch_rev1.toml -D revision=$(ECO_REVISION) --only lock,design,bench,coverage,mutants \
	  -j 4 --out build/ci/pre_sketch_$(ECO_REVISION)
	signoff run signoff/wolffish_pre_rev1.toml -D revision=$(ECO_REVISION) --only lock,design,bench,coverage,mutants \
	  -j 4 --out build/ci/wolffish_pre_$(ECO_REVISION)

ci-early:
	signoff run signoff/pre_sketch.toml --early $(PRE_BUILD)/results/asap7/pre_sketch/ci/3_3_place_gp.odb \
	  -j 4 --out build/ci/pre_sketch.early

# Every level and the revision from a clean checkout to GDS, then sign-off and the own checks
# The steps run as their inputs become ready, three at a time, each into its
# own log in build/signoff_steps. Every step runs even when one that it
# follows failed, and the target fails at the end unless every step passed.
SIGNOFF_STEPS = $(PRE_ROOT)/build/signoff_steps
SIGNOFF_STEP_NAMES = base-partition base-top signoff-partition signoff-top checks \
  eco-partition eco-top eco-signoff-partition eco-signoff-top eco-checks

signoff:
	rm -rf $(SIGNOFF_STEPS)
	mkdir -p $(SIGNOFF_STEPS)
	$(MAKE) --no-print-directory -j 3 $(addprefix signoff-step-,$(SIGNOFF_STEP_NAMES))
	@status=0; \
	for step in $(SIGNOFF_STEP_NAMES); do \
	  result=$$(cat $(SIGNOFF_STEPS)/$$step.status 2>/dev/null || echo "not run"); \
	  echo "signoff: $$step $$result"; \
	  [ "$$result" = pass ] || status=1; \
	done; \
	if [ $$status -eq 0 ]; then echo "signoff: every step passed"; else echo "signoff: FAIL, a step failed"; fi; \
	exit $$status

# Run one step into its log and record pass or fail
# $(1) step, $(2) make targets
# A step's own make runs one job at a time, because the flow's stages are
# named as several goals of one make and must run in order.
define SIGNOFF_STEP
	@echo "signoff: $(1) started at $$(date -u +%H:%M:%S)"
	@start=$$(date +%s); \
	if $(MAKE) -j1 --no-print-directory $(2) > $(SIGNOFF_STEPS)/$(1).log 2>&1; then result=pass; else result=fail; tail -n 20 $(SIGNOFF_STEPS)/$(1).log; fi; \
	echo $$result > $(SIGNOFF_STEPS)/$(1).status; \
	echo "signoff: $(1) $$result after $$(( ($$(date +%s) - start) / 60 )) min"
endef

.PHONY: $(addprefix signoff-step-,$(SIGNOFF_STEP_NAMES)) signoff-build-partition signoff-build-top

signoff-step-base-partition:
	$(call SIGNOFF_STEP,base-partition,signoff-build-partition)

signoff-step-base-top: signoff-step-base-partition
	$(call SIGNOFF_STEP,base-top,signoff-build-top)

signoff-step-signoff-partition: signoff-step-base-partition
	$(call SIGNOFF_STEP,signoff-partition,signoff-base-partition)

signoff-step-signoff-top: signoff-step-base-top
	$(call SIGNOFF_STEP,signoff-top,signoff-base-top)

# The IR sum and flat timing read both levels' sign-off folders
signoff-step-checks: signoff-step-signoff-partition signoff-step-signoff-top
	$(call SIGNOFF_STEP,checks,-k signoff-checks)

# The revision is built on the routed base levels
signoff-step-eco-partition: signoff-step-base-partition
	$(call SIGNOFF_STEP,eco-partition,eco-tree eco-partition)

signoff-step-eco-top: signoff-step-eco-partition signoff-step-base-top
	$(call SIGNOFF_STEP,eco-top,eco-top)

signoff-step-eco-signoff-partition: signoff-step-eco-partition
	$(call SIGNOFF_STEP,eco-signoff-partition,pre_sketch-eco-signoff)

signoff-step-eco-signoff-top: signoff-step-eco-top
	$(call SIGNOFF_STEP,eco-signoff-top,wolffish_pre-eco-signoff)

signoff-step-eco-checks: signoff-step-eco-signoff-partition signoff-step-eco-signoff-top
	$(call SIGNOFF_STEP,eco-checks,eco-checks)

# Both levels and the revision to GDS, one after the other
signoff-build: signoff-build-partition signoff-build-top
	$(MAKE) --no-print-directory eco

signoff-build-partition:
	$(MAKE) --no-print-directory pre_sketch-place
	$(MAKE) --no-print-directory pre_sketch-cts pre_sketch-grt pre_sketch-route pre_sketch-final pre_sketch-views

signoff-build-top:
	$(MAKE) --no-print-directory wolffish_pre-place
	$(MAKE) --no-print-directory wolffish_pre-cts wolffish_pre-grt wolffish_pre-route wolffish_pre-final

# Full sign-off run of both base levels
signoff-base:
	status=0; \
	$(MAKE) --no-print-directory signoff-base-partition || status=1; \
	$(MAKE) --no-print-directory signoff-base-top || status=1; \
	exit $$status

signoff-base-partition:
	signoff run signoff/pre_sketch.toml -j 4 --out build/signoff/pre_sketch

signoff-base-top:
	signoff run signoff/wolffish_pre.toml -j 4 --out build/signoff/wolffish_pre

signoff-checks: check-four-state check-scan-shift-pre_sketch check-scan-shift-wolffish_pre \
  check-flat-timing check-views check-ir-sum check-vt-final wolffish_pre-check wolffish_pre-clock

# Count threshold flavours on both final databases
check-vt-final:
	PRE_ODB=$(PRE_RESULTS)/6_final.odb openroad -no_init -no_splash -threads 4 -exit flow/common/count_vt.tcl
	PRE_ODB=$(WOLFFISH_PRE_RESULTS)/6_final.odb openroad -no_init -no_splash -threads 4 -exit flow/common/count_vt.tcl
