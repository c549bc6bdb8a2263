export PLATFORM = asap7
export DESIGN_NAME = cheadle_lsu
export DESIGN_NICKNAME = cheadle_lsu

FLOW_DIR := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))..)
PROJECT_DIR := $(abspath $(FLOW_DIR)/..)

# slice abstract and one Liberty view a corner, written by make slice-views
export SLICE_VIEWS ?= $(PROJECT_DIR)/build/views
export SLICE_LEF = $(SLICE_VIEWS)/lsu_slice.lef
export SLICE_SLOW_LIB = $(SLICE_VIEWS)/lsu_slice_slow.lib
export SLICE_FAST_LIB = $(SLICE_VIEWS)/lsu_slice_fast.lib
export SLICE_GDS ?= $(PROJECT_DIR)/build/flow/lsu_slice/results/asap7/lsu_slice/eco6/6_final.gds
export ADDITIONAL_GDS = $(SLICE_GDS)

# synthesis
export VERILOG_FILES ?= $(wildcard $(PROJECT_DIR)/rtl/*.v)
export VERILOG_INCLUDE_DIRS = $(PROJECT_DIR)/rtl
export SDC_FILE ?= $(FLOW_DIR)/constraints/cheadle_lsu_func.sdc
# With SLVT allowed, synthesis and repair made it 37% of the top's cells (runs 13 and 14) against
# the specification's 25%. With LVT and RVT (run 15), repair buffered the long nets with RVT
# repeaters at about 34 ps a stage. The RVT libraries stay loaded, because the constraints name
# an RVT port driver, but flow/top.mk keeps every RVT logic cell out of synthesis and repair.
export ASAP7_USE_VT = LVT RVT
export CORNER = WC
export SYNTH_ARGS = -noabc
export ADDER_MAP_FILE =
# module names stay on the cells, so the floorplan finds each unit by its instance
export SYNTH_HIERARCHICAL = 1
export SYNTH_MINIMUM_KEEP_SIZE = 0
export SYNTH_BLACKBOXES = lsu_slice fakeram7_64x256
export ADDITIONAL_LEFS = $(SLICE_LEF)
export ADDITIONAL_LIBS = $(SLICE_SLOW_LIB) $(PLATFORM_DIR)/lib/NLDM/fakeram7_64x256.lib

# timing corners
export CORNERS = slow fast
export SLOW_LIB_FILES = $(WC_NLDM_LIB_FILES) $(SLICE_SLOW_LIB)
export FAST_LIB_FILES = $(BC_NLDM_LIB_FILES) $(SLICE_FAST_LIB)
export LAYER_PARASITICS_FILE = $(FLOW_DIR)/scripts/top_wire_rc.tcl

# floorplan
# The outline is derived in the floorplan script from the slice abstract and the synthesized area.
export TOP_CHANNEL = 10
# The global route of run 19's tree database kept an overflow of 810,861 after five extra
# iterations, nearly all of it on the horizontal layers over the coalescer and the centre merges
# (x 500 to 700 um), which the 81 um spine packed into a strip 353 um long. A taller spine gives
# the centre regions a squarer shape and more horizontal tracks.
# A spine of 196 um gave run 33's global route 42% less overflow than run 32's 160 um.
export TOP_SPINE_MIN ?= 196
export TOP_STRIP_MIN = 6
# The north strip holds each column's bounds logic in a compact box under the issue registers.
export TOP_NORTH_MIN = 20
# Design repair grew the top's cells by 63% in run 17 (the spine's by 100%), and the coalescer's
# part of the spine was 90% full when legalization gave up.
export TOP_BAND_DENSITY = 0.5
export TOP_AREA_GROWTH = 1.65
export PRE_FLOORPLAN_TCL = $(FLOW_DIR)/scripts/top_floorplan.tcl
export FOOTPRINT_TCL = $(FLOW_DIR)/scripts/top_pins.tcl
export POST_FLOORPLAN_TCL = $(FLOW_DIR)/scripts/scan_replace.tcl
# The tapcell step cuts the rows under each slice and a row halo around it, which keeps cells off the
# slice edges. Placement blockages would do the same, but the global placer counts every blockage
# against the free area of each region, and the small regions then get a negative density.
export TOP_SLICE_HALO = 1
export MACRO_ROWS_HALO_X = $(TOP_SLICE_HALO)
export MACRO_ROWS_HALO_Y = $(TOP_SLICE_HALO)
export TOP_PDN_HALO_Y = 0.4
export PDN_TCL = $(FLOW_DIR)/scripts/top_pdn.tcl
# strap pairs added in the channels between slices, and M3 stubs to the core's edge rails where
# pdngen cut a strap short of them at the port pins (runs/top_route.rst, Drop on run 41)
export POST_PDN_TCL = $(FLOW_DIR)/scripts/top_post_pdn.tcl
# an M8 pair along each of the core's long edges (top_pdn.tcl), off until its drop is read
export TOP_M8_EDGE_PAIRS ?= 0
export MIN_ROUTING_LAYER = M2
export MAX_ROUTING_LAYER = M7
export MIN_CLK_ROUTING_LAYER = M4

# placement
# With the regions, timing-driven global placement diverged after its second repair pass (HPWL up
# fifteen times), and routability-driven placement inflated the cells by 58% and stopped at an
# overflow of 0.22 with cells over the slices. Both are off. Setup repair before legalization stayed
# at -729 ps for 280 moves on the tile rectangle paths, so timing is left to the clock tree stage.
# The placer packs each region to this density and leaves the rest of it empty, and repair then
# adds its buffers on top of the packed cells, so it is kept well under the legal limit.
# At 0.36 each region fills more evenly (runs 31 to 34); the east and west regions' 31% and 33%
# bound it from below.
export PLACE_DENSITY ?= 0.36
export TOP_COALESCER_SPREAD ?= 1.0
# run 34: the even spread took 20% off run 33's global route overflow
export TOP_COALESCER_UNIFORM ?= 0.6
export TOP_CENTRE_WIDEN ?= 1.4
# run 32: the second merges as strips along the spine edges took a third off run 30's overflow
export TOP_MERGE_STRIPS ?= 1
export TOP_MERGE_STRIP_MIN ?= 14
# run 35b: the release's centre stage just east of the coalescer took 78% off run 34's global-route overflow
export TOP_RELEASE_EAST ?= 1
export GPL_TIMING_DRIVEN = 0
export GPL_ROUTABILITY_DRIVEN = 0
# The pre-placement hook buffers the ports and spreads the whole design once, and the flow's own
# placement then places the regions from there.
export DONT_BUFFER_PORTS = 1
export GLOBAL_PLACEMENT_ARGS = -skip_initial_place
export PRE_GLOBAL_PLACE_TCL = $(FLOW_DIR)/scripts/top_floorplan.tcl
export POST_GLOBAL_PLACE_TCL = $(FLOW_DIR)/scripts/top_global_place.tcl
export PRE_RESIZE_TCL = $(FLOW_DIR)/scripts/top_resize.tcl
export PRE_DETAIL_PLACE_TCL = $(FLOW_DIR)/scripts/top_detail_place.tcl
export POST_DETAIL_PLACE_TCL = $(FLOW_DIR)/scripts/top_restore_regions.tcl
export TOP_PLACE_REPAIR ?= 1
# The core reset's far groups of pins (the L1 end, the register port's west end, the south strip's
# writeback and store data) hang from a buffer each before design repair (top_reset_fanout.tcl;
# TOP_RESET_FANOUT = 0 leaves one net). Run 42 on run 41's global placement: the reset into the L1
# request head -259.2 to -46.8 ps, into l1_req_valid -187.3 to +17.8 ps, into the west end's
# registers -118.3 to +100.8 ps, placed WNS -259.2 to -50.3 ps and TNS -143.0 to -14.2 ns at SS.
export TOP_RESET_FANOUT ?= 1
export SKIP_REPORT_METRICS = 1

# clock tree
# Port budgets count from the mean clock arrival, so timing is repaired in the post-tree hook once
# the constraints are read again. The placement regions go before the tree is built.
export SKIP_CTS_REPAIR_TIMING = 1
export TOP_TIMING_SDC = $(FLOW_DIR)/constraints/cheadle_lsu_func.sdc
export PRE_CTS_TCL = $(FLOW_DIR)/scripts/top_cts.tcl
export POST_CTS_TCL = $(FLOW_DIR)/scripts/top_post_cts.tcl
export CLOCK_SLEW_TARGET = 52
# clock gates split by location before the tree (top_gate_split.tcl), bin width in um
export TOP_GATE_SPLIT_BIN ?= 140
export CTS_BUF_DISTANCE = 60
export CTS_BUF_LIST = BUFx8_ASAP7_75t_L BUFx12f_ASAP7_75t_L
# One tree over the clock gates and the ungated registers, without the builder's latency padding
# (-no_insertion_delay), buffers 120 um apart; the post-tree hook then sizes the root run and
# balances every register group to a common target (top_root_run.tcl, top_tree_balance.tcl).
# Trials on run 35b's placement (runs/top_place.rst): register mean 1,048 to 897 ps, setup TNS after
# the tree -166.0 to -101.8 ns, hold WNS -289.1 to -173.5 ps (trial c8). After repair, 120 um (run 36)
# read -162.4 ps setup and -125.2 ps hold at SS against 60 um's -167.6 and -151.8 (run 37).
# TOP_TREE_BALANCE = 0 builds the stock tree with the CTS_BUF_* settings above.
export TOP_TREE_BALANCE ?= 1
export TOP_TREE_TARGET_PCT ?= 80
# An early group takes no more delay than the setup slack through its registers' outputs allows
# (TOP_TREE_LAUNCH_ROOM, top_tree_balance.tcl): run 36's worst routed setup path (-638.5 ps at SS,
# u_return's release data into slice 0) was launched 180 ps late by seven of the balance's buffers.
# Read on run 40's tree: 22 of 641 groups have no room, u_return's centre group -60.7 ps.
export TOP_TREE_LAUNCH_ROOM ?= 1
# With TOP_TREE_REACH (um) set, tree nets whose loads still see more than CLOCK_SLEW_TARGET after the
# slew step get a repeater every TOP_TREE_REACH um on the way to each far group of loads, kept off the
# slices (top_tree_reach.tcl). Run 38 (60 um): 288 repeaters took the clock transition at SS from
# run 36's 337.3 ps (474 pins over 60 ps) to 104.4 ps (100 pins), but the groups behind them, most of
# u_return, came 100 ps after the balance's target, which moves no group earlier: skew at the port
# registers 194.1 ps (run 36: 109.9 ps) and setup -179.8 ps (run 36: -162.4 ps) at SS. Off until the
# balance can take late groups.
export TOP_TREE_REACH ?= 0
# After hold repair, endpoints on paths from input ports or at scan inputs take chains of the kit's
# hold buffers HB1xp67 to HB4xp67 (top_port_hold.tcl, TOP_PORT_HOLD_CELLS; TOP_PORT_HOLD = 0 leaves
# them). Read alone on run 36's tree: hold at SS -125.2 to -47.5 ps with 4,212 cells (320.1 um2);
# the step's first cell, BUFx2, took 8,436 (615 um2) to the same slack.
export TOP_PORT_HOLD ?= 1
ifeq ($(TOP_TREE_BALANCE),1)
export CTS_ARGS ?= -sink_clustering_enable -repair_clock_nets -no_insertion_delay \
	-distance_between_buffers 120 -buf_list "BUFx8_ASAP7_75t_L BUFx12f_ASAP7_75t_L"
endif
export HOLD_SLACK_MARGIN = 5
export SETUP_SLACK_MARGIN = 0
# Setup repair at placement moved the worst paths by little in 280 moves, since they miss by RTL
# depth and distance. After the tree it works on the worst fifth of the failing endpoints only,
# and only where TOP_REPAIR_TIMING is 1.
export TNS_END_PERCENT = 20
# Runs 36, 41 and 42 repair setup and then hold after the balanced tree (45 to 48 minutes), and
# the flow builds the same by default.
export TOP_REPAIR_TIMING ?= 1
export TOP_REPAIR_HOLD ?= 1

# routing
export PRE_GLOBAL_ROUTE_TCL = $(FLOW_DIR)/scripts/top_global_route.tcl
# Run 20's route left an overflow of 1,199 after five extra iterations, 310 after ten and 135
# after twenty, at 3 to 5 minutes an iteration, so the route stops at five and keeps its overflow
# for the detailed router.
export GLOBAL_ROUTE_ARGS = -congestion_iterations 5 -congestion_report_iter_step 5 -allow_congestion -verbose
export SKIP_INCREMENTAL_REPAIR = 1
# TOP_GRT_REPAIR = 1 repairs setup once more after the route, on the global route's own parasitics
# (top_grt_repair.tcl, on the worst TOP_GRT_TNS_PERCENT of the failing endpoints). On run 46's
# global route the placement estimate read setup -113.0 ps and hold -48.5 ps at SS and the route's
# own parasitics -375.6 ps and -155.5 ps, nearer run 45's routed -501.3 ps and -194.7 ps
# (runs/top_route.rst, The estimate against the route). The flow's own repair step there
# (SKIP_INCREMENTAL_REPAIR = 0) starts with repair_design, which took about 25 minutes for 10,000
# of the 352,000 nets (run 47, stopped), so the hook repairs setup alone. Off until a run has
# judged it.
export TOP_GRT_REPAIR ?= 0
export TOP_GRT_TNS_PERCENT ?= 5
export POST_GLOBAL_ROUTE_TCL = $(FLOW_DIR)/scripts/top_grt_repair.tcl
# ASAP7 has no antenna rules, and the repair after the route found nothing in run 20.
export SKIP_ANTENNA_REPAIR = 1
# every port pin on a track before the detailed route (run 20 stopped on the clk pin, DRT-0255)
export PRE_DETAIL_ROUTE_TCL = $(FLOW_DIR)/scripts/top_pre_route.tcl
# a first pass of the router only, since the tree and timing are not yet repaired (run 19)
export DETAILED_ROUTE_END_ITERATION = 2
export PRE_FINAL_REPORT_TCL = $(FLOW_DIR)/scripts/top_final_report.tcl
