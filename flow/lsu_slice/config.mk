export PLATFORM = asap7
export DESIGN_NAME = lsu_slice
export DESIGN_NICKNAME = lsu_slice

FLOW_DIR := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))..)
PROJECT_DIR := $(abspath $(FLOW_DIR)/..)

# synthesis
export VERILOG_FILES ?= $(filter-out %/cheadle_lsu.v,$(wildcard $(PROJECT_DIR)/rtl/*.v))
export VERILOG_INCLUDE_DIRS = $(PROJECT_DIR)/rtl
export SDC_FILE = $(FLOW_DIR)/constraints/lsu_slice_func.sdc
export ASAP7_USE_VT = LVT RVT SLVT
export CORNER = WC
export SYNTH_ARGS = -noabc
export ADDER_MAP_FILE =
export ADDITIONAL_LEFS = $(PLATFORM_DIR)/lef/fakeram7_64x256.lef
export ADDITIONAL_LIBS = $(PLATFORM_DIR)/lib/NLDM/fakeram7_64x256.lib

# the SRAM has a typical view only, so it stands in both corners
export CORNERS = slow fast
export SLOW_LIB_FILES = $(WC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)
export FAST_LIB_FILES = $(BC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)
export LAYER_PARASITICS_FILE = $(FLOW_DIR)/scripts/wire_rc.tcl

# floorplan
# The plan starts the slice at 52%. At 52% the first full pass failed global routing on M2 to M5 in
# two places, the offset table and the release data end of the pin band, so the slice is sized at 46%.
export SLICE_UTILIZATION = 46
export SLICE_PIN_BAND = 15
export PRE_FLOORPLAN_TCL = $(FLOW_DIR)/scripts/slice_outline.tcl
export FOOTPRINT_TCL = $(FLOW_DIR)/scripts/slice_pins.tcl
export POST_FLOORPLAN_TCL = $(FLOW_DIR)/scripts/scan_replace.tcl
export MACRO_PLACEMENT_TCL = $(FLOW_DIR)/scripts/slice_macros.tcl
export MACRO_ROWS_HALO_X = 2
export MACRO_ROWS_HALO_Y = 2
export SLICE_PIN_EDGE_BAND = 16
export SLICE_PIN_EDGE_DENSITY = 50
export SLICE_PORT_BAND = 8
export SLICE_PORT_BAND_DENSITY = 40
# the west SRAM column's lower corner over the west end of the ports (pass 9): x from and to, height
# above the core's lower edge (um, up to the SRAM's halo, so that it meets the pin-edge band without
# overlapping it), and the density kept there
export SLICE_CORNER_X ?= 25 42
export SLICE_CORNER_HEIGHT ?= 13.4
export SLICE_CORNER_DENSITY ?= 25
# gap between the two SRAMs of a column (um); pass 9 abutted them (0, with a corner height of 14)
# and its only two router violations lay at that edge. Pass 10, with 0.54 um and the corner lowered
# to 13.4 um to stay under the lower SRAM's halo, routed with none.
export SLICE_SRAM_GAP ?= 0.54
export SLICE_STRAP_WIDTH = 0.12
export SLICE_STRAP_SPACING = 0.072
export SLICE_STRAP_PITCH = 5.4
export SLICE_STRAP_OFFSET = 1.0
export PDN_TCL = $(FLOW_DIR)/scripts/slice_pdn.tcl
# M1 carries the cell pins and rails, so signals route on M2 to M5
export MIN_ROUTING_LAYER = M2
export MAX_ROUTING_LAYER = M5
export MIN_CLK_ROUTING_LAYER = M4

# placement
export PLACE_DENSITY = 0.56
export POST_GLOBAL_PLACE_TCL = $(FLOW_DIR)/scripts/scan_stitch.tcl
export PRE_DETAIL_PLACE_TCL = $(FLOW_DIR)/scripts/slice_detail_place.tcl
export POST_DETAIL_PLACE_TCL = $(FLOW_DIR)/scripts/slice_place_report.tcl

# clock tree
# Port budgets count from the mean clock arrival, which exists only once the tree is built, so timing
# is repaired in the post-tree hook after the constraints are read again.
export SKIP_CTS_REPAIR_TIMING = 1
export SLICE_TIMING_SDC = $(FLOW_DIR)/constraints/lsu_slice_func.sdc
export POST_CTS_TCL = $(FLOW_DIR)/scripts/slice_post_cts.tcl
export SLICE_SRAM_CLOCK_LEAD = 50
# clock drivers are upsized until their load pins are under this slew (ps), 8 ps under the limit
export CLOCK_SLEW_TARGET = 52
export CTS_BUF_DISTANCE = 60
# BUFx24 alone served the first tree, three of them on each 24-flop offset table entry, and their
# pins and wide root wires crowded the table's routing
export CTS_BUF_LIST = BUFx8_ASAP7_75t_L BUFx12f_ASAP7_75t_L
# Hold inside a slice reads 4 to 6 ps worse in flat timing than alone, so the block keeps that margin.
export HOLD_SLACK_MARGIN = 8
export SETUP_SLACK_MARGIN = 5

# routing
# Pass 5 left 734 of overflow along the pin edge at the platform's derate, and the incremental route
# after slew repair, which allows none, stopped the step. The derate is set per layer before routing.
# With it the first route had no overflow, but the 496 buffers and 1,987 resized cells of the repair at
# global route overflowed the incremental route again, so timing is repaired after the tree only.
export PRE_GLOBAL_ROUTE_TCL = $(FLOW_DIR)/scripts/slice_global_route.tcl
export GLOBAL_ROUTE_ARGS = -congestion_iterations 10 -congestion_report_iter_step 10 -verbose
export SKIP_INCREMENTAL_REPAIR = 1
export DETAILED_ROUTE_END_ITERATION = 64
