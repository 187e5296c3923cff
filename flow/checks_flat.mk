# Flat timing and summed IR drop of both levels

FLAT_ROOT := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/..)
FLAT_BUILD = $(FLAT_ROOT)/build/flat
FLAT_THREADS = 4
SHELL := /bin/bash
FLOW_HOME ?= /opt/orfs/flow
export FLOW_HOME

.PHONY: check-flat-timing flat-abstract flat-timing-SS flat-timing-FF test-flat-timing-bad \
  ir-sources ir-sources-trial pre_sketch-ir check-ir-sum test-ir-sum-bad

# Results of both levels
FLAT_PART_RESULTS ?= $(FLAT_ROOT)/build/pre_sketch/results/asap7/pre_sketch/base
FLAT_TOP_RESULTS ?= $(FLAT_ROOT)/build/wolffish_pre/results/asap7/wolffish_pre/base
FLAT_PART_SIGNOFF ?= $(FLAT_ROOT)/build/signoff/pre_sketch
FLAT_TOP_SIGNOFF ?= $(FLAT_ROOT)/build/signoff/wolffish_pre

# Netlist and parasitics of a level
# Sign-off's netlist and extraction are taken when its run is newer than the
# level's final database, else the flow's own 6_final.v and 6_final.spef.
# $(1) results, $(2) sign-off folder, $(3) corner
flat_signoff_current = $(shell test -f $(2)/parasitics/$(3).spef -a -f $(2)/layout/final.v \
  -a $(2)/parasitics/$(3).spef -nt $(1)/6_final.odb && echo yes)
flat_netlist = $(if $(call flat_signoff_current,$(1),$(2),SS),$(2)/layout/final.v,$(1)/6_final.v)
flat_odb = $(if $(call flat_signoff_current,$(1),$(2),SS),$(2)/layout/final.odb,$(1)/6_final.odb)
flat_spef = $(if $(call flat_signoff_current,$(1),$(2),$(3)),$(2)/parasitics/$(3).spef,$(1)/6_final.spef)
FLAT_PART_NETLIST ?= $(call flat_netlist,$(FLAT_PART_RESULTS),$(FLAT_PART_SIGNOFF))
FLAT_TOP_NETLIST ?= $(call flat_netlist,$(FLAT_TOP_RESULTS),$(FLAT_TOP_SIGNOFF))
FLAT_PART_ODB ?= $(call flat_odb,$(FLAT_PART_RESULTS),$(FLAT_PART_SIGNOFF))
FLAT_TOP_ODB ?= $(call flat_odb,$(FLAT_TOP_RESULTS),$(FLAT_TOP_SIGNOFF))
FLAT_PART_SPEF_SS ?= $(call flat_spef,$(FLAT_PART_RESULTS),$(FLAT_PART_SIGNOFF),SS)
FLAT_PART_SPEF_FF ?= $(call flat_spef,$(FLAT_PART_RESULTS),$(FLAT_PART_SIGNOFF),FF)
FLAT_TOP_SPEF_SS ?= $(call flat_spef,$(FLAT_TOP_RESULTS),$(FLAT_TOP_SIGNOFF),SS)
FLAT_TOP_SPEF_FF ?= $(call flat_spef,$(FLAT_TOP_RESULTS),$(FLAT_TOP_SIGNOFF),FF)
FLAT_SDC ?= $(FLAT_ROOT)/constraints/wolffish_pre.func.sdc

# Libraries of each corner
# The clock gates' Liberty makes GCLK follow CLK only while ENA or SE is
# high, so a gate held open by a constant passes no clock in OpenSTA. The
# condition is taken out of run-time copies, as sign-off does.
FLAT_NLDM = $(FLOW_HOME)/platforms/asap7/lib/NLDM
FLAT_LIBERTY = $(FLAT_BUILD)/liberty
FLAT_VTS = R L SL
flat_libs = $(foreach vt,$(FLAT_VTS),$(FLAT_NLDM)/asap7sc7p5t_AO_$(vt)VT_$(1)_nldm_211120.lib.gz \
  $(FLAT_NLDM)/asap7sc7p5t_INVBUF_$(vt)VT_$(1)_nldm_220122.lib.gz \
  $(FLAT_NLDM)/asap7sc7p5t_OA_$(vt)VT_$(1)_nldm_211120.lib.gz \
  $(FLAT_LIBERTY)/asap7sc7p5t_SEQ_$(vt)VT_$(1)_nldm_220123.lib \
  $(FLAT_NLDM)/asap7sc7p5t_SIMPLE_$(vt)VT_$(1)_nldm_211120.lib.gz) \
  $(FLAT_NLDM)/fakeregfile_128x64.lib $(FLAT_NLDM)/fakeram_256x64.lib

$(FLAT_LIBERTY)/%.lib: $(FLAT_NLDM)/%.lib
	mkdir -p $(@D)
	sed '/timing_type : combinational_fall;/{n;s/^\( *\)when : "(ENA) + (!ENA \* SE)";/\1/;}' $< > $@

# Flat timing, one corner a session
# Setup is judged at SS, hold at both corners. At most FLAT_UNREAD_MAX nets
# may be unread or without parasitics.
FLAT_UNREAD_MAX = 10
FLAT_TIMING_TCL ?= $(FLAT_ROOT)/flow/common/flat_timing.tcl
FLAT_INSERTION_PS = 595
FLAT_SKEW_PS = 100
flat_timing = FLAT_CORNER=$(1) FLAT_SETUP=$(if $(filter SS,$(1)),1,0) \
  FLAT_LIBS="$(call flat_libs,$(1))" FLAT_REPORT_DIR=$(2) \
  FLAT_TOP_NETLIST=$(FLAT_TOP_NETLIST) FLAT_PART_NETLIST=$(FLAT_PART_NETLIST) \
  FLAT_TOP_SPEF=$(3) FLAT_PART_SPEF=$(4) FLAT_SDC=$(5) \
  FLAT_UNREAD_MAX=$(FLAT_UNREAD_MAX) FLAT_INSERTION_PS=$(FLAT_INSERTION_PS) FLAT_SKEW_PS=$(FLAT_SKEW_PS) \
  sta -no_init -no_splash -threads $(FLAT_THREADS) -exit $(FLAT_TIMING_TCL)

# The top must have been built on this partition's abstract, or its wires
# would end short of the partition's pins. The feed generator holds the top's
# abstract against the partition's database and stops on any difference.
flat-abstract:
	mkdir -p $(FLAT_BUILD)
	$(call ir_sources,u_sketch_l0,$(FLAT_BUILD)/abstract_check.toml,make flat-abstract,$(FLAT_TOP_ODB),$(FLAT_PART_ODB))

flat-timing-SS flat-timing-FF: flat-timing-%: flat-abstract $(call flat_libs,SS) $(call flat_libs,FF)
	mkdir -p $(FLAT_BUILD)/$*
	@echo "flat-timing-$*: sta, log in $(FLAT_BUILD)/$*/flat_timing.log"
	@set -o pipefail; $(call flat_timing,$*,$(FLAT_BUILD)/$*,$(FLAT_TOP_SPEF_$*),$(FLAT_PART_SPEF_$*),$(FLAT_SDC)) \
	  2>&1 | tee $(FLAT_BUILD)/$*/flat_timing.log | grep --line-buffered '^flat: \|Error'

# Run both corners, then fail if either failed
check-flat-timing:
	status=0; \
	$(MAKE) --no-print-directory -f $(firstword $(MAKEFILE_LIST)) flat-timing-SS || status=1; \
	$(MAKE) --no-print-directory -f $(firstword $(MAKEFILE_LIST)) flat-timing-FF || status=1; \
	if [ $$status -eq 0 ]; then echo "check-flat-timing: pass"; else echo "check-flat-timing: FAIL"; fi; \
	exit $$status

# The flat timing must refuse a clock of 900 ps and a missing SPEF
FLAT_BAD = $(FLAT_BUILD)/tests
FLAT_BAD_PERIOD_PS = 900
test-flat-timing-bad: $(call flat_libs,SS)
	mkdir -p $(FLAT_BAD)/short_period $(FLAT_BAD)/missing_spef
	tclsh $(FLAT_ROOT)/tests/cases/flat_timing_short_period/short_period.tcl $(FLAT_SDC) \
	  $(FLAT_BAD)/short_period/wolffish_pre.func.sdc $(FLAT_BAD_PERIOD_PS)
	@echo "test-flat-timing-bad: sta at SS with clk_core at $(FLAT_BAD_PERIOD_PS) ps"
	@$(call flat_timing,SS,$(FLAT_BAD)/short_period,$(FLAT_TOP_SPEF_SS),$(FLAT_PART_SPEF_SS),$(FLAT_BAD)/short_period/wolffish_pre.func.sdc) \
	  > $(FLAT_BAD)/short_period/flat_timing.log 2>&1; echo "flat_timing exit $$?" >> $(FLAT_BAD)/short_period/flat_timing.log
	grep '^flat: .*FAIL\|^flat: SS setup WNS\|flat_timing exit' $(FLAT_BAD)/short_period/flat_timing.log
	@echo "test-flat-timing-bad: sta at SS without the partition's SPEF"
	@$(call flat_timing,SS,$(FLAT_BAD)/missing_spef,$(FLAT_TOP_SPEF_SS),$(FLAT_BAD)/missing_spef/pre_sketch.spef,$(FLAT_SDC)) \
	  > $(FLAT_BAD)/missing_spef/flat_timing.log 2>&1; echo "flat_timing exit $$?" >> $(FLAT_BAD)/missing_spef/flat_timing.log
	grep '^flat: .*FAIL\|flat_timing exit' $(FLAT_BAD)/missing_spef/flat_timing.log
	if grep -q "^flat: FAIL, SS setup slack -" $(FLAT_BAD)/short_period/flat_timing.log && \
	   grep -q "flat_timing exit 1" $(FLAT_BAD)/short_period/flat_timing.log && \
	   grep -q "^flat: FAIL, partition_spef .* is missing" $(FLAT_BAD)/missing_spef/flat_timing.log && \
	   grep -q "flat_timing exit 1" $(FLAT_BAD)/missing_spef/flat_timing.log; then \
	  echo "test-flat-timing-bad: pass, the 900 ps clock and the missing SPEF were refused"; \
	else \
	  echo "test-flat-timing-bad: FAIL, a bad input was not refused for its own reason"; exit 1; \
	fi

# Partition feeds where the top's M7 straps cross its M6 pins
# The eastern instances are mirrored and see other crossings. Both frames
# were run through the partition's IR check, and the mirrored one dropped
# more, so its feeds are the ones written.
IR_TOP_ODB ?= $(FLAT_TOP_RESULTS)/6_final.odb
IR_PART_ODB ?= $(FLAT_PART_RESULTS)/6_final.odb
IR_INSTANCE ?= u_sketch_l1
IR_SOURCES ?= $(FLAT_ROOT)/signoff/pre_sketch.sources.toml
IR_OPENROAD = openroad -no_init -no_splash -threads $(FLAT_THREADS) -exit
ir_sources = IR_TOP_ODB=$(4) IR_PART_ODB=$(5) IR_INSTANCE=$(1) IR_SOURCES=$(2) \
  IR_COMMAND="$(3)" $(IR_OPENROAD) $(FLAT_ROOT)/flow/common/ir_sources.tcl

ir-sources:
	$(call ir_sources,$(IR_INSTANCE),$(IR_SOURCES),make ir-sources IR_INSTANCE=$(IR_INSTANCE),$(IR_TOP_ODB),$(IR_PART_ODB))
	cd $(FLAT_ROOT) && signoff validate signoff/pre_sketch.toml

# Partition drop with the feeds of an unmirrored and a mirrored instance
IR_TRIAL = $(FLAT_BUILD)/ir_trial
IR_TRIAL_INSTANCES = u_sketch_l0 u_sketch_l1
ir-sources-trial:
	for instance in $(IR_TRIAL_INSTANCES); do \
	  folder=$(patsubst $(FLAT_ROOT)/%,%,$(IR_TRIAL))/$$instance; \
	  mkdir -p $(FLAT_ROOT)/$$folder; \
	  $(call ir_sources,$$instance,$(FLAT_ROOT)/$$folder/pre_sketch.sources.toml,make ir-sources-trial,$(IR_TOP_ODB),$(IR_PART_ODB)) || exit 1; \
	  sed "s#^include = .*#include = [\"signoff/pre_sketch.limits.toml\", \"$$folder/pre_sketch.sources.toml\"]#" \
	    $(FLAT_ROOT)/signoff/pre_sketch.toml > $(FLAT_ROOT)/$$folder/pre_sketch.toml; \
	  (cd $(FLAT_ROOT) && signoff run $$folder/pre_sketch.toml --only power,ir -j $(FLAT_THREADS) --out $$folder/signoff); \
	done
	for instance in $(IR_TRIAL_INSTANCES); do \
	  echo "ir-sources-trial: $$instance"; \
	  $(call ir_sum,$(IR_TRIAL)/$$instance/signoff/report.json,$(IR_TOP_REPORT)); \
	done

# Partition drop with the written feeds
# The feeds are written again first and must not have changed, since a
# rebuilt level moves the crossings. Sign-off fails an IR check above the
# partition's share, and its report is still read then.
IR_PART_OUT = $(FLAT_BUILD)/pre_sketch_ir
$(IR_PART_OUT)/report.json: $(IR_SOURCES) $(IR_PART_ODB)
	mkdir -p $(FLAT_BUILD)
	$(call ir_sources,$(IR_INSTANCE),$(FLAT_BUILD)/sources_current.toml,make ir-sources IR_INSTANCE=$(IR_INSTANCE),$(IR_TOP_ODB),$(IR_PART_ODB))
	diff $(IR_SOURCES) $(FLAT_BUILD)/sources_current.toml || \
	  { echo "pre_sketch-ir: FAIL, $(IR_SOURCES) is not current for these databases, run make ir-sources"; exit 1; }
	cd $(FLAT_ROOT) && signoff run signoff/pre_sketch.toml --only power,ir -j $(FLAT_THREADS) \
	  --out $(patsubst $(FLAT_ROOT)/%,%,$(IR_PART_OUT)) || true
	test -f $@

pre_sketch-ir: $(IR_PART_OUT)/report.json

# Drop of both levels added per rail
# Each level has 1.5% of the 3% per rail. The partition's figure is its own
# run above unless IR_PART_REPORT names another report.
IR_SUM_MAX_PCT = 3.0
IR_PART_REPORT ?= $(IR_PART_OUT)/report.json
IR_TOP_REPORT ?= $(FLAT_TOP_SIGNOFF)/report.json
ir_sum = IR_ROOT=$(FLAT_ROOT) IR_PART_REPORT=$(1) IR_TOP_REPORT=$(2) IR_SUM_MAX_PCT=$(IR_SUM_MAX_PCT) tclsh $(FLAT_ROOT)/flow/common/ir_sum.tcl

check-ir-sum: $(IR_PART_REPORT)
	$(call ir_sum,$(IR_PART_REPORT),$(IR_TOP_REPORT))

# The sum must refuse a partition whose VDD drop takes both levels past 3%
IR_BAD = $(FLAT_ROOT)/tests/cases/ir_sum_over
test-ir-sum-bad:
	mkdir -p $(FLAT_BUILD)/tests
	$(call ir_sum,$(IR_BAD)/pre_sketch.json,$(IR_BAD)/wolffish_pre.json) > $(FLAT_BUILD)/tests/ir_sum_over.log; \
	  echo "ir_sum exit $$?" >> $(FLAT_BUILD)/tests/ir_sum_over.log
	cat $(FLAT_BUILD)/tests/ir_sum_over.log
	if grep -q "^ir_sum: FAIL, VDD drop of both levels 3.060 % is over 3.0 %" $(FLAT_BUILD)/tests/ir_sum_over.log && \
	   ! grep -q "^ir_sum: FAIL, VSS" $(FLAT_BUILD)/tests/ir_sum_over.log && \
	   grep -q "ir_sum exit 1" $(FLAT_BUILD)/tests/ir_sum_over.log; then \
	  echo "test-ir-sum-bad: pass, the 3.06% VDD sum was refused"; \
	else \
	  echo "test-ir-sum-bad: FAIL, the sum over 3% was not refused for its own reason"; exit 1; \
	fi
