# wolffish_pre flow settings

export WOLFFISH_PRE_DIR := $(abspath $(dir $(lastword $(MAKEFILE_LIST))))
export PRE_COMMON_DIR := $(abspath $(WOLFFISH_PRE_DIR)/../common)
export PRE_REPO_DIR := $(abspath $(WOLFFISH_PRE_DIR)/../..)

export PLATFORM = asap7
export DESIGN_NAME = wolffish_pre
export DESIGN_NICKNAME = wolffish_pre

# Partition views from the pre_sketch flow
export PRE_SKETCH_LEF ?= $(PRE_REPO_DIR)/build/pre_sketch/results/asap7/pre_sketch/base/pre_sketch.lef
PRE_SKETCH_VIEWS ?= $(PRE_REPO_DIR)/build/pre_sketch/views
export PRE_SKETCH_SLOW_LIB ?= $(PRE_SKETCH_VIEWS)/pre_sketch_slow.lib
export PRE_SKETCH_FAST_LIB ?= $(PRE_SKETCH_VIEWS)/pre_sketch_fast.lib
export PRE_SKETCH_TYPICAL_LIB ?= $(PRE_SKETCH_VIEWS)/pre_sketch_typical.lib

# Synthesis
# The partition is read from its Liberty view as a black box. Its own RTL stays
# out of the file list here, because slang hands a black box every parameter
# of the RTL module, and the Liberty cell has none.
TOP_RTL_FILES := $(shell python3 -c 'import json; print(" ".join(json.load(open("$(PRE_REPO_DIR)/designs/wolffish_pre.json"))["files"]))')
export VERILOG_FILES = $(addprefix $(PRE_REPO_DIR)/,$(filter-out rtl/pre_sketch%,$(TOP_RTL_FILES)))
export SYNTH_HDL_FRONTEND = slang
export SDC_FILE = $(PRE_REPO_DIR)/constraints/wolffish_pre.func.sdc
export ABC_CLOCK_PERIOD_IN_PS = 1000
export CORNER = WC
export ASAP7_USE_VT = LVT RVT SLVT
export ADDER_MAP_FILE =
export SYNTH_ARGS = -noabc

# Memories and partitions
PRE_MACRO_DIR = $(FLOW_HOME)/platforms/asap7
PRE_MEMORY_LIBS = $(PRE_MACRO_DIR)/lib/NLDM/fakeregfile_128x64.lib \
                  $(PRE_MACRO_DIR)/lib/NLDM/fakeram_256x64.lib
export ADDITIONAL_LEFS = $(PRE_MACRO_DIR)/lef/fakeregfile_128x64.lef \
                         $(PRE_MACRO_DIR)/lef/fakeram_256x64.lef \
                         $(PRE_SKETCH_LEF)
export ADDITIONAL_LIBS = $(PRE_MEMORY_LIBS) $(PRE_SKETCH_SLOW_LIB)

# Without views, as in CI, the partition is a black box with the ports of its
# RTL, which PRE_SKETCH_PORTS holds. Only the netlist from yosys can be made
# so, since no LEF exists to link it.
ifneq ($(PRE_SKETCH_PORTS),)
export VERILOG_FILES = $(addprefix $(PRE_REPO_DIR)/,$(filter-out rtl/pre_sketch%,$(TOP_RTL_FILES))) $(PRE_SKETCH_PORTS)
export SYNTH_BLACKBOXES = pre_sketch
export ADDITIONAL_LIBS = $(PRE_MEMORY_LIBS)
endif
export GDS_ALLOW_EMPTY = fake.*

# Corners: the memories have one typical view, read at both
export CORNERS = slow fast
export SLOW_LIB_FILES = $(WC_NLDM_LIB_FILES) $(PRE_MEMORY_LIBS) $(PRE_SKETCH_SLOW_LIB)
export FAST_LIB_FILES = $(BC_NLDM_LIB_FILES) $(PRE_MEMORY_LIBS) $(PRE_SKETCH_FAST_LIB)
# The typical corner serves only the hand-off view
export TYPICAL_LIB_FILES = $(TC_NLDM_LIB_FILES) $(PRE_MEMORY_LIBS) $(PRE_SKETCH_TYPICAL_LIB)

# Scan
export POST_SYNTH_TCL = $(PRE_COMMON_DIR)/scan_swap.tcl
export POST_GLOBAL_PLACE_SKIP_IO_TCL = $(WOLFFISH_PRE_DIR)/scan_chains.tcl
export SCAN_CHAIN_MAX = 512
# The top's own chains, one clock each, at these scan ports
export SCAN_CHAINS = clk_core:64-70 clk_rpt:71
export SCAN_CHAINS_FILE = $(WORK_HOME)/scan_chains$(if $(filter base,$(FLOW_VARIANT)),,_$(FLOW_VARIANT)).txt

# Every stage reads the SDC again along with the platform's RC
export PRE_SDC_FILE = $(SDC_FILE)
export LAYER_PARASITICS_FILE = $(WOLFFISH_PRE_DIR)/stage_constraints.tcl

# Leave scan_en and scan_mode free in the flow so that shift paths get hold repair
export SCAN_PORTS_FREE = 1

# Floorplan: outline, partitions, memories, pins
export CORE_TARGET_ASPECT = 1.5
export CHANNEL_MAX_UM = 12
export PARTITION_ORIENT = u_sketch_l0:R0 u_sketch_l1:MY u_sketch_l2:R0 u_sketch_l3:MY
export PRE_FLOORPLAN_TCL = $(WOLFFISH_PRE_DIR)/outline.tcl
export MACRO_PLACEMENT_TCL = $(WOLFFISH_PRE_DIR)/floorplan.tcl
export IO_CONSTRAINTS = $(WOLFFISH_PRE_DIR)/pins.tcl
# Rows stop 2 um short of every macro, which keeps cells off the macro pins
export MACRO_ROWS_HALO_X = 2
export MACRO_ROWS_HALO_Y = 2
export PDN_TCL = $(WOLFFISH_PRE_DIR)/pdn.tcl
export PDN_M7_PITCH_UM = 10.752
export MIN_ROUTING_LAYER = M2
export MAX_ROUTING_LAYER = M7

# Placement
export PLACE_DENSITY = 0.50
export GPL_TIMING_DRIVEN = 1
export GPL_ROUTABILITY_DRIVEN = 1
export POST_GLOBAL_PLACE_TCL = $(WOLFFISH_PRE_DIR)/global_placed.tcl
export POST_RESIZE_TCL = $(WOLFFISH_PRE_DIR)/partition_pins.tcl
export PARTITION_PIN_REACH_UM = 50
# Timing repair must not take out the buffers at the partition pins. The
# views time a pin without regard to its slew, so repair removed the buffer of
# the most critical chain input and left 694 ps at the pin.
export SKIP_BUFFER_REMOVAL = 1

# Clock tree
# The tree builder clocks only the top's registers. The trunk to the
# partitions, its balance and the memories' taps follow in POST_CTS_TCL, and
# timing is repaired there with the SDC read again.
export PRE_CTS_TCL = $(WOLFFISH_PRE_DIR)/cts_pre.tcl
export POST_CTS_TCL = $(WOLFFISH_PRE_DIR)/clock_trunk.tcl
export SKIP_CTS_REPAIR_TIMING = 1
export CTS_ARGS = -sink_clustering_enable -sink_clustering_size 20 -sink_clustering_max_diameter 40 \
  -repair_clock_nets -root_buf BUFx12f_ASAP7_75t_L \
  -buf_list {BUFx4_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12f_ASAP7_75t_L}
# The partition's own register arrivals, from its final report
export PRE_SKETCH_CLOCK_LOG ?= $(PRE_REPO_DIR)/build/pre_sketch/logs/asap7/pre_sketch/base/6_report.log
export PRE_MEMORY_CLOCK_LEAD_PS = 50
export PRE_CLOCK_INSERTION_PS = 595
export PRE_CLOCK_SKEW_PS = 100
# Flat hold inside a partition can be 4 to 6 ps worse than against its view,
# so the boundary hops get that much beyond the partition's own 10 ps.
export HOLD_SLACK_MARGIN = 16
# Repair leaves every path at least 10 ps inside the period, the plan's
# margin at the start of the functional changes. At 0 the scan ends through
# the top came out at +2 ps after routing and +8 ps at sign-off.
export SETUP_SLACK_MARGIN = 10

# Targets of the repair on the extracted wires after routing
# Setup aims 5 ps over sign-off's +10 ps, for the port budgets' reference
# register, which a session of both corners picks up to 2.5 ps away from
# sign-off's, and for the changed nets routed afterwards.
export ECO_SETUP_SLACK_MARGIN = 15
export ECO_HOLD_SLACK_MARGIN = 5

# Global routing
# Repair aims 30% under the slew limit and 20% under the capacitance limit,
# since the routed op buses to the northern partitions came out up to 34%
# over the slew limit that global routing had met. After global routing it
# aims 45% under the slew limit (global_route_pre.tcl).
export SLEW_MARGIN = 30
export CAP_MARGIN = 20
export GRT_SLEW_MARGIN = 45
export PRE_GLOBAL_ROUTE_TCL = $(WOLFFISH_PRE_DIR)/global_route_pre.tcl

# Final report and GDS
export POST_FINAL_REPORT_TCL = $(WOLFFISH_PRE_DIR)/final_report.tcl
export ADDITIONAL_GDS = $(PRE_REPO_DIR)/build/pre_sketch/results/asap7/pre_sketch/base/6_final.gds
