# Hand-off views against flat timing

VIEWS_BUILD = $(FLAT_ROOT)/build/views_check
VIEWS_TCL = $(FLAT_ROOT)/flow/common/check_views.tcl
VIEWS_OPTIMISM_PS = 2.0
VIEWS_PESSIMISM_PS = 5.0

# Views under test, the slow one at SS and the fast one at FF
VIEWS_PART_LIB_SS ?= $(PRE_VIEWS)/pre_sketch_slow.lib
VIEWS_PART_LIB_FF ?= $(PRE_VIEWS)/pre_sketch_fast.lib
VIEWS_TOP_LIB_SS ?= $(WOLFFISH_PRE_VIEWS)/wolffish_pre_slow.lib
VIEWS_TOP_LIB_FF ?= $(WOLFFISH_PRE_VIEWS)/wolffish_pre_fast.lib

.PHONY: check-views check-views-partition-SS check-views-partition-FF check-views-top-SS check-views-top-FF \
  test-check-views-bad test-check-views-top-bad

# $(1) level, $(2) session, $(3) corner, $(4) view, $(5) report folder
views_check = VIEWS_LEVEL=$(1) VIEWS_SESSION=$(2) VIEWS_CORNER=$(3) VIEWS_LIB=$(4) VIEWS_REPORT_DIR=$(5) \
  VIEWS_LIBS="$(call flat_libs,$(3))" VIEWS_SDC=$(FLAT_SDC) \
  VIEWS_TOP_NETLIST=$(FLAT_TOP_NETLIST) VIEWS_TOP_SPEF=$(FLAT_TOP_SPEF_$(3)) \
  VIEWS_PART_NETLIST=$(FLAT_PART_NETLIST) VIEWS_PART_SPEF=$(FLAT_PART_SPEF_$(3)) \
  VIEWS_OPTIMISM_PS=$(VIEWS_OPTIMISM_PS) VIEWS_PESSIMISM_PS=$(VIEWS_PESSIMISM_PS) \
  VIEWS_REPORT_PINS='$(VIEWS_REPORT_PINS)' \
  sta -no_init -no_splash -threads $(FLAT_THREADS) -exit $(VIEWS_TCL)
VIEWS_REPORT_PINS = u_sketch_l3/scan_in[2]

# The partition's view in the top against the flat top
# The view session hands its figures and its reference registers to the
# flat session, which compares and judges.
check-views-partition-SS check-views-partition-FF: check-views-partition-%: $(call flat_libs,SS) $(call flat_libs,FF)
	mkdir -p $(VIEWS_BUILD)/pre_sketch
	@echo "check-views: pre_sketch $*, view session, log in $(VIEWS_BUILD)/pre_sketch/view_$*.log"
	@set -o pipefail; $(call views_check,pre_sketch,view,$*,$(VIEWS_PART_LIB_$*),$(VIEWS_BUILD)/pre_sketch) \
	  2>&1 | tee $(VIEWS_BUILD)/pre_sketch/view_$*.log | grep --line-buffered '^views: \|Error'
	@echo "check-views: pre_sketch $*, flat session, log in $(VIEWS_BUILD)/pre_sketch/flat_$*.log"
	@set -o pipefail; $(call views_check,pre_sketch,flat,$*,$(VIEWS_PART_LIB_$*),$(VIEWS_BUILD)/pre_sketch) \
	  2>&1 | tee $(VIEWS_BUILD)/pre_sketch/flat_$*.log | grep --line-buffered '^views: \|Error'

# The top's view against the flat engine
# make signoff writes no view of the top, so a missing one is written first.
# The drive session finds the slews that the SDC's driving cells give at the
# inputs, and the engine session times from ideal edges of those slews, as a
# chip's timer times the view behind its own drivers.
VIEWS_TOP_WRITE ?= wolffish_pre-handoff-views
check-views-top-SS check-views-top-FF: check-views-top-%: $(call flat_libs,SS) $(call flat_libs,FF)
	test -s $(VIEWS_TOP_LIB_$*) || $(MAKE) --no-print-directory -f $(firstword $(MAKEFILE_LIST)) $(VIEWS_TOP_WRITE)
	mkdir -p $(VIEWS_BUILD)/wolffish_pre
	rm -f $(VIEWS_BUILD)/wolffish_pre/drive_$*.txt
	@echo "check-views: wolffish_pre $*, drive session, log in $(VIEWS_BUILD)/wolffish_pre/drive_$*.log"
	@set -o pipefail; $(call views_check,wolffish_pre,drive,$*,$(VIEWS_TOP_LIB_$*),$(VIEWS_BUILD)/wolffish_pre) \
	  2>&1 | tee $(VIEWS_BUILD)/wolffish_pre/drive_$*.log | grep --line-buffered '^views: \|Error'
	@echo "check-views: wolffish_pre $*, engine session, log in $(VIEWS_BUILD)/wolffish_pre/engine_$*.log"
	@set -o pipefail; $(call views_check,wolffish_pre,engine,$*,$(VIEWS_TOP_LIB_$*),$(VIEWS_BUILD)/wolffish_pre) \
	  2>&1 | tee $(VIEWS_BUILD)/wolffish_pre/engine_$*.log | grep --line-buffered '^views: \|Error'

# Run every level and corner, then fail if any failed
check-views:
	status=0; \
	for target in check-views-partition-SS check-views-partition-FF check-views-top-SS check-views-top-FF; do \
	  $(MAKE) --no-print-directory -f $(firstword $(MAKEFILE_LIST)) $$target || status=1; \
	done; \
	if [ $$status -eq 0 ]; then echo "check-views: pass"; else echo "check-views: FAIL"; fi; \
	exit $$status

# The check must refuse a view whose checks were written as write_timing_model gives them
# The case writes the partition's slow view from its final database without
# the derated, slew-indexed checks, which is how the release views were
# written.
VIEWS_BAD = $(VIEWS_BUILD)/tests/ideal_edge
test-check-views-bad:
	mkdir -p $(VIEWS_BAD)
	$(PRE_ORFS) CORNERS=slow PRE_VIEW_DIR=$(VIEWS_BAD) \
	  run RUN_SCRIPT=$(PRE_ROOT)/tests/cases/views_ideal_edge/write_view.tcl RUN_LOG_NAME_STEM=views_ideal_edge
	$(MAKE) --no-print-directory -f $(firstword $(MAKEFILE_LIST)) check-views-partition-SS \
	  VIEWS_BUILD=$(VIEWS_BAD) VIEWS_PART_LIB_SS=$(VIEWS_BAD)/pre_sketch_slow.lib > $(VIEWS_BAD)/check.log 2>&1; \
	  echo "check-views exit $$?" >> $(VIEWS_BAD)/check.log
	grep "^views: .*FAIL\|^views: u_sketch\|check-views exit" $(VIEWS_BAD)/check.log
	awk '$$1 == "u_sketch_l3/scan_in[2]" { print "test-check-views-bad: u_sketch_l3/scan_in[2] differs by " $$4 " ps" }' $(VIEWS_BAD)/pre_sketch/pins_SS.txt
	if grep -q "^views: FAIL, [0-9]* figures where the view is optimistic by more than $(VIEWS_OPTIMISM_PS) ps" $(VIEWS_BAD)/check.log && \
	   awk '$$1 == "u_sketch_l3/scan_in[2]" && $$4 > $(VIEWS_OPTIMISM_PS) { found = 1 } END { exit !found }' $(VIEWS_BAD)/pre_sketch/pins_SS.txt && \
	   ! grep -q "^views: FAIL, .*\(missing\|not read\|no figure\|only in\)" $(VIEWS_BAD)/check.log && \
	   ! grep -q "check-views exit 0" $(VIEWS_BAD)/check.log; then \
	  echo "test-check-views-bad: pass, the view with an ideal edge and no derate on its checks was refused for its optimism"; \
	else \
	  echo "test-check-views-bad: FAIL, the bad view was not refused for its own reason"; exit 1; \
	fi

# The check must refuse a top view whose setup checks promise 3 ps too much
# The case lowers every setup table of the top's slow view by 3 ps
# (tests/cases/views_top_early_setup), which the engine must find at the
# inputs, beyond the bound of 2.0 ps.
VIEWS_TOP_BAD = $(VIEWS_BUILD)/tests/top_early_setup
test-check-views-top-bad:
	test -s $(VIEWS_TOP_LIB_SS) || $(MAKE) --no-print-directory -f $(firstword $(MAKEFILE_LIST)) $(VIEWS_TOP_WRITE)
	mkdir -p $(VIEWS_TOP_BAD)
	python3 $(FLAT_ROOT)/tests/cases/views_top_early_setup/shift_setup.py $(VIEWS_TOP_LIB_SS) $(VIEWS_TOP_BAD)/wolffish_pre_slow.lib
	$(MAKE) --no-print-directory -f $(firstword $(MAKEFILE_LIST)) check-views-top-SS \
	  VIEWS_BUILD=$(VIEWS_TOP_BAD) VIEWS_TOP_LIB_SS=$(VIEWS_TOP_BAD)/wolffish_pre_slow.lib > $(VIEWS_TOP_BAD)/check.log 2>&1; \
	  echo "check-views exit $$?" >> $(VIEWS_TOP_BAD)/check.log
	grep "^views: .*FAIL\|^views: .*pass\|check-views exit" $(VIEWS_TOP_BAD)/check.log
	if grep -q "^views: FAIL, [0-9]* figures where the view is optimistic by more than $(VIEWS_OPTIMISM_PS) ps, worst [a-z_]*\[*[0-9]*\]* \(rise\|fall\)" $(VIEWS_TOP_BAD)/check.log && \
	   ! grep -q "^views: FAIL, .*\(missing\|not read\|no figure\|only in\|no setup path\|given for\)" $(VIEWS_TOP_BAD)/check.log && \
	   ! grep -q "check-views exit 0" $(VIEWS_TOP_BAD)/check.log; then \
	  echo "test-check-views-top-bad: pass, the view with setup checks 3 ps short was refused for its optimism"; \
	else \
	  echo "test-check-views-top-bad: FAIL, the bad view was not refused for its own reason"; exit 1; \
	fi
