# wolffish-PRE build

SHELL := /bin/bash
FLOW_HOME ?= /opt/orfs/flow
export FLOW_HOME

RTL_PART := $(shell python3 -c 'import json; print(" ".join(json.load(open("designs/pre_sketch.json"))["files"]))')
RTL_TOP := $(shell python3 -c 'import json; print(" ".join(json.load(open("designs/wolffish_pre.json"))["files"]))')
SIM_MODELS := sim/fakeregfile_128x64.sv sim/fakeram_256x64.sv
ICG_MODEL := $(FLOW_HOME)/platforms/asap7/verilog/stdcell/asap7sc7p5t_SEQ_RVT_TT_220101.v

.PHONY: all lint bench model ci ci-signoff ci-early signoff signoff-build signoff-base signoff-checks check-vt-final

all: wolffish_pre-place

include flow/flow.mk
include flow/top.mk
include tests/checks.mk
include flow/checks_flat.mk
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

# Continuous integration
ci: ci-signoff ci-place ci-early ci-early-top test-check-floorplan test-count-vt check-four-state test-four-state-bad \
  check-model-revision test-model-revision-bad

ci-signoff:
	signoff run signoff/pre_sketch.toml --only lock,design,bench,coverage,mutants -j 4 --out build/ci/pre_sketch
	signoff run signoff/wolffish_pre.toml --only lock,design,bench,coverage,mutants -j 4 --out build/ci/wolffish_pre

ci-early:
	signoff run signoff/pre_sketch.toml --early $(PRE_BUILD)/results/asap7/pre_sketch/ci/3_3_place_gp.odb \
	  -j 4 --out build/ci/pre_sketch.early

# Every level and the revision from a clean checkout to GDS, then sign-off and the own checks
# Each step runs even when an earlier one fails, and the target fails at the end.
# A failed revision build still leaves the base to be signed off. Every step
# is a make of its own, because make -n runs a line that holds $(MAKE).
signoff:
	status=0; \
	$(MAKE) --no-print-directory signoff-build || status=1; \
	$(MAKE) --no-print-directory signoff-base || status=1; \
	$(MAKE) --no-print-directory eco-signoff || status=1; \
	$(MAKE) --no-print-directory -k signoff-checks || status=1; \
	$(MAKE) --no-print-directory eco-checks || status=1; \
	if [ $$status -eq 0 ]; then echo "signoff: every step passed"; else echo "signoff: FAIL, a step failed"; fi; \
	exit $$status

# The revision is built on the routed base levels, so it comes last
signoff-build:
	$(MAKE) --no-print-directory pre_sketch-place
	$(MAKE) --no-print-directory pre_sketch-cts pre_sketch-grt pre_sketch-route pre_sketch-final pre_sketch-views
	$(MAKE) --no-print-directory wolffish_pre-place
	$(MAKE) --no-print-directory wolffish_pre-cts wolffish_pre-grt wolffish_pre-route wolffish_pre-final
	$(MAKE) --no-print-directory eco

# Full sign-off run of both base levels
signoff-base:
	status=0; \
	signoff run signoff/pre_sketch.toml -j 8 --out build/signoff/pre_sketch || status=1; \
	signoff run signoff/wolffish_pre.toml -j 8 --out build/signoff/wolffish_pre || status=1; \
	exit $$status

signoff-checks: check-four-state check-scan-shift-pre_sketch check-scan-shift-wolffish_pre \
  check-flat-timing check-ir-sum check-vt-final wolffish_pre-check wolffish_pre-clock

# Count threshold flavours on both final databases
check-vt-final:
	PRE_ODB=$(PRE_RESULTS)/6_final.odb openroad -no_init -no_splash -threads 4 -exit flow/common/count_vt.tcl
	PRE_ODB=$(WOLFFISH_PRE_RESULTS)/6_final.odb openroad -no_init -no_splash -threads 4 -exit flow/common/count_vt.tcl
