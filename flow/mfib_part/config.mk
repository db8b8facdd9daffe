export DESIGN_NAME = mfib_part
export DESIGN_NICKNAME = mfib_part
export PLATFORM = asap7

FLOW_DIR := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/..)
REPOSITORY := $(abspath $(FLOW_DIR)/..)
LEVEL_BUILD := $(REPOSITORY)/build/mfib_part

export SDC_FILE ?= $(REPOSITORY)/constraints/mfib_part_flow.sdc
export FLOW_SDC = $(SDC_FILE)

# libraries
export ASAP7_USE_VT = LVT SLVT
export CORNER = WC
export CORNERS = slow fast
export MEMORY_LEF = $(PLATFORM_DIR)/lef/fakeram7_64x256.lef
export MEMORY_LIB = $(PLATFORM_DIR)/lib/NLDM/fakeram7_64x256.lib
export ADDITIONAL_LEFS = $(MEMORY_LEF)
export ADDITIONAL_LIBS = $(MEMORY_LIB)
export SLOW_LIB_FILES = $(WC_NLDM_LIB_FILES) $(MEMORY_LIB)
export FAST_LIB_FILES = $(BC_NLDM_LIB_FILES) $(MEMORY_LIB)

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
export PDN_TCL = $(FLOW_DIR)/mfib_part/pdn.tcl

# placement
export PLACE_DENSITY = 0.66
export GPL_TIMING_DRIVEN = 1
export GPL_ROUTABILITY_DRIVEN = 1
export POST_GLOBAL_PLACE_TCL = $(FLOW_DIR)/scan_stitch.tcl
export POST_DETAIL_PLACE_TCL = $(FLOW_DIR)/place_repair.tcl

# clock tree
export PRE_CTS_TCL = $(FLOW_DIR)/cts_prepare.tcl
export POST_CTS_TCL = $(FLOW_DIR)/cts_finish.tcl
export SKIP_CTS_REPAIR_TIMING = 1
export CTS_BUF_LIST = BUFx12_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx4_ASAP7_75t_L
# Flat timing reads hold inside a partition up to 6 ps worse than the partition alone. The routed
# wires' own misses are repaired on the routed database.
export HOLD_SLACK_MARGIN = 6

# routing
export MIN_ROUTING_LAYER = M2
export MAX_ROUTING_LAYER = M6
export ROUTED_SLEW_REPAIR = 1

export SKIP_REPORT_METRICS = 1
