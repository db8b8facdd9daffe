export DESIGN_NAME = mfib
export DESIGN_NICKNAME = mfib
export PLATFORM = asap7

FLOW_DIR := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/..)
REPOSITORY := $(abspath $(FLOW_DIR)/..)
LEVEL_BUILD := $(REPOSITORY)/build/mfib
PARTITION_VIEWS := $(REPOSITORY)/build/mfib_part/views

export SDC_FILE ?= $(REPOSITORY)/constraints/mfib_flow.sdc
export FLOW_SDC = $(SDC_FILE)

# libraries, with the partition's views
export ASAP7_USE_VT = LVT SLVT
export CORNER = WC
export CORNERS = slow fast
export MEMORY_LEF = $(PLATFORM_DIR)/lef/fakeram7_2048x39.lef
export MEMORY_LIB = $(PLATFORM_DIR)/lib/NLDM/fakeram7_2048x39.lib
export ADDITIONAL_LEFS = $(MEMORY_LEF) $(PARTITION_VIEWS)/mfib_part.lef
export ADDITIONAL_GDS = $(REPOSITORY)/build/mfib_part/final.gds
export ADDITIONAL_LIBS = $(MEMORY_LIB) $(PARTITION_VIEWS)/mfib_part_SS.lib
export SLOW_LIB_FILES = $(WC_NLDM_LIB_FILES) $(MEMORY_LIB) $(PARTITION_VIEWS)/mfib_part_SS.lib
export FAST_LIB_FILES = $(BC_NLDM_LIB_FILES) $(MEMORY_LIB) $(PARTITION_VIEWS)/mfib_part_FF.lib

# floorplan
-include $(LEVEL_BUILD)/floorplan.mk
export FLOORPLAN_PLAN = $(LEVEL_BUILD)/floorplan.tcl
export FOOTPRINT_TCL = $(FLOW_DIR)/pins.tcl
export POST_FLOORPLAN_TCL = $(FLOW_DIR)/scan_swap.tcl
export MACRO_PLACEMENT_TCL = $(FLOW_DIR)/macro_place.tcl
export POST_MACRO_PLACE_TCL = $(FLOW_DIR)/blockages.tcl
export MACRO_PLACE_HALO = 2 2
export MACRO_ROWS_HALO_X = 2
export MACRO_ROWS_HALO_Y = 2
export TAPCELL_TCL = $(FLOW_DIR)/tapcell.tcl
export PDN_TCL = $(FLOW_DIR)/mfib/pdn.tcl

# placement
export PLACE_DENSITY = 0.60
export GPL_TIMING_DRIVEN = 1
export GPL_ROUTABILITY_DRIVEN = 1
export POST_GLOBAL_PLACE_TCL = $(FLOW_DIR)/scan_stitch.tcl
export POST_DETAIL_PLACE_TCL = $(FLOW_DIR)/place_repair.tcl

# clock tree
export PRE_CTS_TCL = $(FLOW_DIR)/cts_prepare.tcl
export POST_CTS_TCL = $(FLOW_DIR)/cts_finish.tcl
export SKIP_CTS_REPAIR_TIMING = 1
# SLVT clock buffers: the flat insertion delay at SS was 651 ps with LVT ones, over the 640 ps limit
export CTS_BUF_LIST = BUFx12_ASAP7_75t_SL BUFx8_ASAP7_75t_SL BUFx4_ASAP7_75t_SL
# Just under zero the repair stops padding the ends that already meet hold; at 10 ps it padded
# some 17,000 of them.
export HOLD_SLACK_MARGIN = -1
# bus ports whose registers sign-off holds near the mean clock arrival
export PORT_SKEW_INPUTS = req_valid req_data[*]
export PORT_SKEW_OUTPUTS = rsp_valid rsp_data[*]

# routing
export MIN_ROUTING_LAYER = M2
export MAX_ROUTING_LAYER = M7

export SKIP_REPORT_METRICS = 1
