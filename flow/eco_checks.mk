# Own checks of a revision

ECO_PRE_SIGNOFF = $(ECO_ROOT)/build/signoff/pre_sketch_$(ECO_REVISION)
ECO_TOP_SIGNOFF = $(ECO_ROOT)/build/signoff/wolffish_pre_$(ECO_REVISION)

.PHONY: eco-checks eco-check-four-state eco-check-flat-timing eco-check-views eco-check-vt-final eco-check-ir-sum \
  wolffish_pre-eco-clock test-eco-ir-sources-bad test-eco-clock-bad

# Four-state simulation of the patched tree
eco-check-four-state:
	test -d $(ECO_TREE)
	$(MAKE) --no-print-directory check-four-state CHECKS_SOURCE=$(ECO_TREE) CHECKS_FOUR_STATE_DIR=$(ECO_DIR)/four_state

# Flat timing of the revised top over the revised partitions, SS and FF
eco-check-flat-timing:
	$(MAKE) --no-print-directory check-flat-timing FLAT_BUILD=$(ECO_DIR)/flat \
	  FLAT_PART_RESULTS=$(ECO_PRE_RESULTS) FLAT_TOP_RESULTS=$(ECO_TOP_RESULTS) \
	  FLAT_PART_SIGNOFF=$(ECO_PRE_SIGNOFF) FLAT_TOP_SIGNOFF=$(ECO_TOP_SIGNOFF) \
	  FLAT_SDC=$(ECO_TREE)/constraints/wolffish_pre.func.sdc

# Revised views against flat timing of the revised levels, SS and FF
eco-check-views:
	$(MAKE) --no-print-directory check-views VIEWS_BUILD=$(ECO_DIR)/views_check \
	  FLAT_BUILD=$(ECO_DIR)/flat FLAT_PART_RESULTS=$(ECO_PRE_RESULTS) FLAT_TOP_RESULTS=$(ECO_TOP_RESULTS) \
	  FLAT_PART_SIGNOFF=$(ECO_PRE_SIGNOFF) FLAT_TOP_SIGNOFF=$(ECO_TOP_SIGNOFF) \
	  FLAT_SDC=$(ECO_TREE)/constraints/wolffish_pre.func.sdc \
	  VIEWS_PART_LIB_SS=$(ECO_PRE_VIEWS)/pre_sketch_slow.lib VIEWS_PART_LIB_FF=$(ECO_PRE_VIEWS)/pre_sketch_fast.lib \
	  VIEWS_TOP_LIB_SS=$(ECO_TOP_VIEWS)/wolffish_pre_slow.lib VIEWS_TOP_LIB_FF=$(ECO_TOP_VIEWS)/wolffish_pre_fast.lib \
	  VIEWS_TOP_WRITE=wolffish_pre-eco-handoff-views

# Count threshold flavours on both revised databases
eco-check-vt-final:
	$(MAKE) --no-print-directory check-vt-final PRE_VARIANT=$(ECO_REVISION) WOLFFISH_PRE_RESULTS=$(ECO_TOP_RESULTS)

# Drop of both revised levels added per rail
# The partition's run takes its feeds from signoff/pre_sketch.sources.toml,
# so the feeds are written again from the revised databases first and must
# not have changed. Both steps run, and the target fails at the end.
ECO_IR_SOURCES = $(ECO_DIR)/flat/sources_current.toml
eco-check-ir-sum:
	mkdir -p $(ECO_DIR)/flat
	status=0; \
	if $(call ir_sources,$(IR_INSTANCE),$(ECO_IR_SOURCES),make ir-sources IR_INSTANCE=$(IR_INSTANCE),$(ECO_TOP_RESULTS)/6_final.odb,$(ECO_PRE_RESULTS)/6_final.odb); then \
	  diff $(IR_SOURCES) $(ECO_IR_SOURCES) || \
	    { echo "eco-check-ir-sum: FAIL, $(IR_SOURCES) is not current for the revised databases"; status=1; }; \
	else \
	  echo "eco-check-ir-sum: FAIL, the feeds could not be written"; status=1; \
	fi; \
	$(call ir_sum,$(ECO_PRE_SIGNOFF)/report.json,$(ECO_TOP_SIGNOFF)/report.json) || status=1; \
	exit $$status

# The sum must refuse feeds that the revised databases no longer give
ECO_BAD_SOURCES = $(ECO_DIR)/tests/ir_sources_stale.log
test-eco-ir-sources-bad:
	mkdir -p $(ECO_DIR)/tests
	$(MAKE) --no-print-directory eco-check-ir-sum IR_SOURCES=$(ECO_ROOT)/tests/cases/ir_sources_stale/pre_sketch.sources.toml \
	  > $(ECO_BAD_SOURCES) 2>&1; echo "eco-check-ir-sum exit $$?" >> $(ECO_BAD_SOURCES)
	grep "^[<>] \|FAIL\|exit" $(ECO_BAD_SOURCES)
	if grep -q '^< *\["M6", 12.788, 1.977\]' $(ECO_BAD_SOURCES) && \
	   grep -q "^eco-check-ir-sum: FAIL, .* is not current for the revised databases" $(ECO_BAD_SOURCES) && \
	   ! grep -q "eco-check-ir-sum exit 0" $(ECO_BAD_SOURCES); then \
	  echo "test-eco-ir-sources-bad: pass, the moved feed was refused"; \
	else \
	  echo "test-eco-ir-sources-bad: FAIL, the moved feed was not refused for its own reason"; exit 1; \
	fi

# Clock insertion and skew across the hierarchy on the revised top
ECO_CLOCK = PRE_CLOCK_STRICT=1 $(ECO_TOP_ORFS) $(if $(1),PRE_SKETCH_CLOCK_LOG=$(1)) \
  run RUN_SCRIPT=$(ECO_TREE)/flow/wolffish_pre/report_clock_final.tcl RUN_LOG_NAME_STEM=$(2)

wolffish_pre-eco-clock:
	test -f $(ECO_TOP_RESULTS)/6_final.odb
	$(call ECO_CLOCK,,6_report_clock)

# The clock report must refuse partitions whose registers arrive 150 ps late
ECO_BAD_CLOCK = $(ECO_TOP_BUILD)/logs/asap7/wolffish_pre/$(ECO_REVISION)/6_report_clock_late.log
test-eco-clock-bad:
	rm -f $(ECO_BAD_CLOCK)
	$(call ECO_CLOCK,$(ECO_ROOT)/tests/cases/clock_partition_late/6_report.log,6_report_clock_late) \
	  > /dev/null 2>&1; echo "report_clock exit $$?" >> $(ECO_BAD_CLOCK)
	grep "^partition clock: .* insertion\|hierarchy insertion\|clock report:\|report_clock exit" $(ECO_BAD_CLOCK)
	if grep -q "^clock: slow hierarchy insertion .* FAIL$$" $(ECO_BAD_CLOCK) && \
	   grep -q "clock report: the hierarchy misses its insertion or skew limit" $(ECO_BAD_CLOCK) && \
	   ! grep -q "report_clock exit 0" $(ECO_BAD_CLOCK); then \
	  echo "test-eco-clock-bad: pass, the late partitions were refused"; \
	else \
	  echo "test-eco-clock-bad: FAIL, the late partitions were not refused for their own reason"; exit 1; \
	fi

# Every own check of the revision
# Each step runs even when an earlier one fails, and the target fails at the end.
eco-checks:
	status=0; \
	$(MAKE) --no-print-directory eco-check-four-state || status=1; \
	$(MAKE) --no-print-directory -k pre_sketch-eco-check wolffish_pre-eco-check test-eco-check || status=1; \
	$(MAKE) --no-print-directory eco-check-flat-timing || status=1; \
	$(MAKE) --no-print-directory eco-check-views || status=1; \
	$(MAKE) --no-print-directory eco-check-ir-sum || status=1; \
	$(MAKE) --no-print-directory eco-check-vt-final || status=1; \
	$(MAKE) --no-print-directory wolffish_pre-eco-clock || status=1; \
	$(MAKE) --no-print-directory -k test-eco-ir-sources-bad test-eco-clock-bad || status=1; \
	if [ $$status -eq 0 ]; then echo "eco-checks: pass"; else echo "eco-checks: FAIL"; fi; \
	exit $$status
