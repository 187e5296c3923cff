# pre_sketch flow settings

PRE_SKETCH_DIR := $(abspath $(dir $(lastword $(MAKEFILE_LIST))))
export PRE_COMMON_DIR := $(abspath $(PRE_SKETCH_DIR)/../common)
export PRE_REPO_DIR := $(abspath $(PRE_SKETCH_DIR)/../..)

export PLATFORM = asap7
export DESIGN_NAME = pre_sketch
export DESIGN_NICKNAME = pre_sketch

# Synthesis
PRE_RTL_FILES := $(shell python3 -c 'import json; print(" ".join(json.load(open("$(PRE_REPO_DIR)/designs/pre_sketch.json"))["files"]))')
export VERILOG_FILES = $(addprefix $(PRE_REPO_DIR)/,$(PRE_RTL_FILES))
export SYNTH_HDL_FRONTEND = slang
export SYNTH_CANONICALIZE_TCL = $(PRE_SKETCH_DIR)/synth_arrays.tcl
ifneq ($(strip $(ROWS)),)
export VERILOG_TOP_PARAMS = ROWS $(ROWS)
endif
export SDC_FILE = $(PRE_REPO_DIR)/constraints/pre_sketch.func.sdc
export ABC_CLOCK_PERIOD_IN_PS = 1000
export CORNER = WC
export ASAP7_USE_VT = LVT RVT SLVT
export SYNTH_HIERARCHICAL = 1
export SYNTH_MINIMUM_KEEP_SIZE = 0
export ADDER_MAP_FILE =
export SYNTH_ARGS = -noabc

# Row macros
PRE_MACRO_DIR = $(FLOW_HOME)/platforms/asap7
export ADDITIONAL_LEFS = $(PRE_MACRO_DIR)/lef/fakeregfile_128x64.lef
export ADDITIONAL_LIBS = $(PRE_MACRO_DIR)/lib/NLDM/fakeregfile_128x64.lib
export GDS_ALLOW_EMPTY = fake.*

# Corners
# The macro has one typical view, read at both.
export CORNERS = slow fast
export SLOW_LIB_FILES = $(WC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)
export FAST_LIB_FILES = $(BC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)
# The typical corner serves only the top's view
export TYPICAL_LIB_FILES = $(TC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)

# Scan
export POST_SYNTH_TCL = $(PRE_COMMON_DIR)/scan_swap.tcl
export POST_GLOBAL_PLACE_SKIP_IO_TCL = $(PRE_COMMON_DIR)/scan_stitch.tcl
export SCAN_CHAIN_MAX = 512
export SCAN_CHAINS_FILE = $(WORK_HOME)/scan_chains$(if $(filter base,$(FLOW_VARIANT)),,_$(FLOW_VARIANT)).txt

# Every stage reads the SDC again along with the platform's RC
export PRE_SKETCH_DIR
export PRE_SDC_FILE = $(SDC_FILE)
export LAYER_PARASITICS_FILE = $(PRE_SKETCH_DIR)/stage_constraints.tcl

# Leave scan_en and scan_mode free in the flow so that shift paths get hold repair
export SCAN_PORTS_FREE = 1

# Floorplan
export CORE_TARGET_UTILIZATION = 47
export CORE_TARGET_ASPECT = 2.0
export PRE_FLOORPLAN_TCL = $(PRE_SKETCH_DIR)/floorplan.tcl
export MACRO_PLACEMENT_TCL = $(PRE_SKETCH_DIR)/macros.tcl
export IO_CONSTRAINTS = $(PRE_SKETCH_DIR)/pins.tcl
export MACRO_PLACE_HALO = 1 1
export MACRO_ROWS_HALO_X = 1
export MACRO_ROWS_HALO_Y = 1
export PDN_TCL = $(PRE_SKETCH_DIR)/pdn.tcl
export MIN_ROUTING_LAYER = M2
export MAX_ROUTING_LAYER = M6

# Placement
export PLACE_DENSITY_LB_ADDON = 0.20
export GPL_TIMING_DRIVEN = 1
export GPL_ROUTABILITY_DRIVEN = 1

# Clock tree
# Port budgets follow the tree, so timing is repaired in POST_CTS_TCL after
# the SDC is read again.
export PRE_CTS_TCL = $(PRE_SKETCH_DIR)/cts_pre.tcl
export POST_CTS_TCL = $(PRE_SKETCH_DIR)/cts_post.tcl
export SKIP_CTS_REPAIR_TIMING = 1
export CTS_ARGS = -sink_clustering_enable -sink_clustering_size 20 -sink_clustering_max_diameter 40 \
  -repair_clock_nets -root_buf BUFx12f_ASAP7_75t_L \
  -buf_list {BUFx4_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12f_ASAP7_75t_L}
export PRE_MEMORY_CLOCK_LEAD_PS = 60
export HOLD_SLACK_MARGIN = 10
export SETUP_SLACK_MARGIN = 0

# Repair on the routed wires
# Sign-off must see at least +5 ps of hold at FF and +10 ps of setup. The
# repair timed the extracted wires within 0.1 ps of sign-off, and 2 ps of the
# hold target cover the wires that it routes anew.
export ECO_SETUP_SLACK_MARGIN = 10
export ECO_HOLD_SLACK_MARGIN = 7

# Final report
export POST_FINAL_REPORT_TCL = $(PRE_SKETCH_DIR)/final_report.tcl
