FLOW_HOME ?= /opt/orfs/flow
PROJECT_DIR := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))..)
BUILD_DIR := $(PROJECT_DIR)/build/flow

# Yosys maps plain flops to DFFHQx4, which has no scan twin. The platform overwrites this list
# unless make gets it on its command line.
SLICE_DONT_USE = *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4_ASAP7*

SLICE_MAKE = $(MAKE) -C $(PROJECT_DIR) -f $(FLOW_HOME)/Makefile \
	DESIGN_CONFIG=$(PROJECT_DIR)/flow/lsu_slice/config.mk \
	WORK_HOME=$(BUILD_DIR)/lsu_slice \
	NUM_CORES=8 \
	DONT_USE_CELLS='$(SLICE_DONT_USE)'

SLICE_RESULTS = $(BUILD_DIR)/lsu_slice/results/asap7/lsu_slice/base
SLICE_REPORTS = $(BUILD_DIR)/lsu_slice/reports/asap7/lsu_slice/base

.PHONY: slice-synth slice-floorplan slice-place slice-cts slice-route slice-final slice-check slice-clean

# A kept build folder is reused where its inputs' content is unchanged: files get their commit times first.
.PHONY: checkout-times
checkout-times:
	$(PROJECT_DIR)/flow/scripts/checkout_times.sh

slice-synth: checkout-times
	$(SLICE_MAKE) synth

slice-floorplan: slice-synth
	$(SLICE_MAKE) floorplan

slice-place: slice-floorplan
	$(SLICE_MAKE) place

slice-cts: slice-place
	$(SLICE_MAKE) cts

slice-route: slice-cts
	$(SLICE_MAKE) route

slice-final: slice-route
	$(SLICE_MAKE) finish

# timing ECO on the routed slice, finished in its own variant folder with the synthesized netlist
# that sign-off's size, equiv and gatesim checks read (route_eco.tcl; settings from the routed
# paths, runs/slice_route.rst)
SLICE_ECO_RESULTS = $(BUILD_DIR)/lsu_slice/results/asap7/lsu_slice/eco
SLICE_ECO_REPORTS = $(BUILD_DIR)/lsu_slice/reports/asap7/lsu_slice/eco
SLICE_ECO_CLOCK_DELAY ?= u_store_path.u_convert_clock_gate.u_icg=BUFx4f_ASAP7_75t_L*2 *u_product_clock_gate.u_icg=BUFx4f_ASAP7_75t_L*1
SLICE_ECO_REGISTER_DELAY ?= u_load_path.release_valid*=BUFx4f_ASAP7_75t_L*2
# the route stopped on DRT-1231 at these flops' pins in the first two attempts (runs/slice_route.rst); the
# sub-make expands the names once more, so each dollar sign is doubled twice
SLICE_ECO_NUDGE ?= lane_address\[2\].u_address.product_high\[13\]$$$$_DFF_P_ u_load_path.extract_data\[223\]$$$$_DFF_P_ \
	u_load_path.lane_path\[3\].field_path\[2\].staging_field\[8\]$$$$_SDFFCE_PN0P_

.PHONY: slice-eco
slice-eco: slice-final
	mkdir -p $(SLICE_ECO_RESULTS) $(SLICE_ECO_REPORTS)
	cp $(SLICE_RESULTS)/5_route.odb $(SLICE_RESULTS)/5_route.sdc $(SLICE_RESULTS)/6_final.spef $(SLICE_ECO_RESULTS)/
	cp $(SLICE_RESULTS)/1_2_yosys.v $(SLICE_RESULTS)/1_2_yosys.sdc $(SLICE_ECO_RESULTS)/
	cp $(SLICE_REPORTS)/5_route_drc.rpt $(SLICE_ECO_REPORTS)/5_route_drc.rpt
	$(SLICE_MAKE) FLOW_VARIANT=eco NUM_CORES=8 DETAILED_ROUTE_END_ITERATION=20 run \
		RUN_SCRIPT=$(PROJECT_DIR)/flow/scripts/route_eco.tcl RUN_LOG_NAME_STEM=5_4_route_eco \
		ECO_SDC=$(PROJECT_DIR)/flow/constraints/lsu_slice_func.sdc ECO_SETUP_MARGIN=20 ECO_HOLD_MARGIN=8 \
		ECO_SLEW_MARGIN=20 ECO_PORT_BUFFER=BUFx4f_ASAP7_75t_L \
		'ECO_CLOCK_DELAY=$(SLICE_ECO_CLOCK_DELAY)' 'ECO_REGISTER_DELAY=$(SLICE_ECO_REGISTER_DELAY)' \
		ECO_DRC_REPORT=$(SLICE_ECO_REPORTS)/5_route_drc.rpt 'ECO_NUDGE=$(SLICE_ECO_NUDGE)'
	$(SLICE_MAKE) FLOW_VARIANT=eco NUM_CORES=4 do-finish do-gds

# second round on the first one's routed database: repair on its own parasitics with a 10 ps hold
# margin, since the first round's route took about 30 ps of setup and 24 ps of hold from its
# estimates (runs/slice_route.rst); cells swapped in place to another threshold voltage keep their wires
SLICE_ECO2_RESULTS = $(BUILD_DIR)/lsu_slice/results/asap7/lsu_slice/eco2
SLICE_ECO2_REPORTS = $(BUILD_DIR)/lsu_slice/reports/asap7/lsu_slice/eco2
SLICE_ECO2_NUDGE ?=

.PHONY: slice-eco2 slice-eco2-run
slice-eco2: slice-eco
	$(MAKE) -C $(PROJECT_DIR) slice-eco2-run

# the round alone, on the first round's saved database
slice-eco2-run:
	mkdir -p $(SLICE_ECO2_RESULTS) $(SLICE_ECO2_REPORTS)
	cp $(SLICE_ECO_RESULTS)/5_route.odb $(SLICE_ECO_RESULTS)/5_route.sdc $(SLICE_ECO_RESULTS)/6_final.spef $(SLICE_ECO2_RESULTS)/
	cp $(SLICE_RESULTS)/1_2_yosys.v $(SLICE_RESULTS)/1_2_yosys.sdc $(SLICE_ECO2_RESULTS)/
	: > $(SLICE_ECO2_REPORTS)/5_route_drc.rpt
	$(SLICE_MAKE) FLOW_VARIANT=eco2 NUM_CORES=8 DETAILED_ROUTE_END_ITERATION=20 run \
		RUN_SCRIPT=$(PROJECT_DIR)/flow/scripts/route_eco.tcl RUN_LOG_NAME_STEM=5_4_route_eco \
		ECO_SDC=$(PROJECT_DIR)/flow/constraints/lsu_slice_func.sdc ECO_SETUP_MARGIN=20 ECO_HOLD_MARGIN=10 \
		ECO_SLEW_MARGIN=20 ECO_PORT_BUFFER=BUFx4f_ASAP7_75t_L ECO_KEEP_SWAPPED_WIRES=1 \
		ECO_DRC_REPORT=$(SLICE_ECO2_REPORTS)/5_route_drc.rpt 'ECO_NUDGE=$(SLICE_ECO2_NUDGE)'
	$(SLICE_MAKE) FLOW_VARIANT=eco2 NUM_CORES=4 do-finish do-gds

# third round on the second one's routed database (runs/slice_route.rst): the pack stages, with 169 ps
# of room on the paths out of them, are clocked two BUFx4f later again; lane 0's product registers
# one BUFx4f later (-26.1 ps in, +9.5 ps out); lane 1's index registers earlier, ahead of the tree's
# delay buffer before their gate (-35.1 ps out, +22.8 ps in through a carry chain of RVT cells); the
# weak repeaters of the earlier rounds' slew repair are sized up; the setup repair only resizes
SLICE_ECO3_RESULTS = $(BUILD_DIR)/lsu_slice/results/asap7/lsu_slice/eco3
SLICE_ECO3_REPORTS = $(BUILD_DIR)/lsu_slice/reports/asap7/lsu_slice/eco3
SLICE_ECO3_CLOCK_DELAY ?= u_store_path.u_convert_clock_gate.u_icg=BUFx4f_ASAP7_75t_L*2 \
	lane_address??0??.u_address.u_product_clock_gate.u_icg=BUFx4f_ASAP7_75t_L*1
SLICE_ECO3_CLOCK_ADVANCE ?= lane_address??1??.u_address.u_index_clock_gate.u_icg=none
SLICE_ECO3_RESIZE ?= place30063=BUFx12f_ASAP7_75t_L load_slew44432=BUFx4f_ASAP7_75t_L \
	wire44976=BUFx4f_ASAP7_75t_L load_slew44978=BUFx4f_ASAP7_75t_L wire44986=BUFx4f_ASAP7_75t_L
SLICE_ECO3_NUDGE ?=

.PHONY: slice-eco3 slice-eco3-run
slice-eco3: slice-eco2
	$(MAKE) -C $(PROJECT_DIR) slice-eco3-run

slice-eco3-run:
	mkdir -p $(SLICE_ECO3_RESULTS) $(SLICE_ECO3_REPORTS)
	cp $(SLICE_ECO2_RESULTS)/5_route.odb $(SLICE_ECO2_RESULTS)/5_route.sdc $(SLICE_ECO2_RESULTS)/6_final.spef $(SLICE_ECO3_RESULTS)/
	cp $(SLICE_RESULTS)/1_2_yosys.v $(SLICE_RESULTS)/1_2_yosys.sdc $(SLICE_ECO3_RESULTS)/
	: > $(SLICE_ECO3_REPORTS)/5_route_drc.rpt
	$(SLICE_MAKE) FLOW_VARIANT=eco3 NUM_CORES=8 DETAILED_ROUTE_END_ITERATION=20 run \
		RUN_SCRIPT=$(PROJECT_DIR)/flow/scripts/route_eco.tcl RUN_LOG_NAME_STEM=5_4_route_eco \
		ECO_SDC=$(PROJECT_DIR)/flow/constraints/lsu_slice_func.sdc ECO_SETUP_MARGIN=20 ECO_HOLD_MARGIN=10 \
		ECO_SLEW_MARGIN=20 ECO_PORT_BUFFER=BUFx4f_ASAP7_75t_L ECO_KEEP_SWAPPED_WIRES=1 ECO_SETUP_MOVES=sizeup \
		'ECO_CLOCK_DELAY=$(SLICE_ECO3_CLOCK_DELAY)' 'ECO_CLOCK_ADVANCE=$(SLICE_ECO3_CLOCK_ADVANCE)' \
		'ECO_RESIZE=$(SLICE_ECO3_RESIZE)' \
		ECO_DRC_REPORT=$(SLICE_ECO3_REPORTS)/5_route_drc.rpt 'ECO_NUDGE=$(SLICE_ECO3_NUDGE)'
	$(SLICE_MAKE) FLOW_VARIANT=eco3 NUM_CORES=4 do-finish do-gds

# fourth round on the third one's routed database: lane 1's product registers two BUFx4f later and
# its address registers one (products -20.6 ps in and +25.7 ps out, address registers +13.0 ps in
# and +133.6 ps out, clocked 364 to 374 ps against the latest port register's 399 ps); lane 0's
# product registers one BUFx2 later (-10.0 ps in, +10.1 ps out); its address registers are the
# latest port registers and stay
SLICE_ECO4_RESULTS = $(BUILD_DIR)/lsu_slice/results/asap7/lsu_slice/eco4
SLICE_ECO4_REPORTS = $(BUILD_DIR)/lsu_slice/reports/asap7/lsu_slice/eco4
SLICE_ECO4_CLOCK_DELAY ?= lane_address??1??.u_address.u_product_clock_gate.u_icg=BUFx4f_ASAP7_75t_L*2 \
	lane_address??1??.u_address.u_address_clock_gate.u_icg=BUFx4f_ASAP7_75t_L*1 \
	lane_address??0??.u_address.u_product_clock_gate.u_icg=BUFx2_ASAP7_75t_L*1
SLICE_ECO4_NUDGE ?=

.PHONY: slice-eco4 slice-eco4-run
slice-eco4: slice-eco3
	$(MAKE) -C $(PROJECT_DIR) slice-eco4-run

slice-eco4-run:
	mkdir -p $(SLICE_ECO4_RESULTS) $(SLICE_ECO4_REPORTS)
	cp $(SLICE_ECO3_RESULTS)/5_route.odb $(SLICE_ECO3_RESULTS)/5_route.sdc $(SLICE_ECO3_RESULTS)/6_final.spef $(SLICE_ECO4_RESULTS)/
	cp $(SLICE_RESULTS)/1_2_yosys.v $(SLICE_RESULTS)/1_2_yosys.sdc $(SLICE_ECO4_RESULTS)/
	: > $(SLICE_ECO4_REPORTS)/5_route_drc.rpt
	$(SLICE_MAKE) FLOW_VARIANT=eco4 NUM_CORES=8 DETAILED_ROUTE_END_ITERATION=20 run \
		RUN_SCRIPT=$(PROJECT_DIR)/flow/scripts/route_eco.tcl RUN_LOG_NAME_STEM=5_4_route_eco \
		ECO_SDC=$(PROJECT_DIR)/flow/constraints/lsu_slice_func.sdc ECO_SETUP_MARGIN=20 ECO_HOLD_MARGIN=10 \
		ECO_SLEW_MARGIN=20 ECO_PORT_BUFFER=BUFx4f_ASAP7_75t_L ECO_KEEP_SWAPPED_WIRES=1 ECO_SETUP_MOVES=sizeup \
		'ECO_CLOCK_DELAY=$(SLICE_ECO4_CLOCK_DELAY)' \
		ECO_DRC_REPORT=$(SLICE_ECO4_REPORTS)/5_route_drc.rpt 'ECO_NUDGE=$(SLICE_ECO4_NUDGE)'
	$(SLICE_MAKE) FLOW_VARIANT=eco4 NUM_CORES=4 do-finish do-gds

# fifth round, without new wires: lane 0's product registers missed by 5.8 ps into its address
# registers (column[11] to address[36]) with 11.1 ps of room on the paths into them, so two of the
# clock delay buffers after their gate become SLVT in place (a probe at SS with the fourth round's
# SPEF: into +4.7 ps, out +2.0 ps); the port buffer of wb_id[2] (121.7 ps at the port) becomes SLVT
# too (109.1 ps)
SLICE_ECO5_RESULTS = $(BUILD_DIR)/lsu_slice/results/asap7/lsu_slice/eco5
SLICE_ECO5_SWAP ?= clock_delay_14=BUFx2_ASAP7_75t_SL clock_delay_10=BUFx4f_ASAP7_75t_SL \
	output1766=BUFx2_ASAP7_75t_SL

.PHONY: slice-eco5 slice-eco5-run
slice-eco5: slice-eco4
	$(MAKE) -C $(PROJECT_DIR) slice-eco5-run

slice-eco5-run:
	mkdir -p $(SLICE_ECO5_RESULTS)
	cp $(SLICE_ECO4_RESULTS)/6_1_fill.odb $(SLICE_ECO4_RESULTS)/6_1_fill.sdc $(SLICE_ECO5_RESULTS)/
	cp $(SLICE_RESULTS)/1_2_yosys.v $(SLICE_RESULTS)/1_2_yosys.sdc $(SLICE_ECO5_RESULTS)/
	$(SLICE_MAKE) FLOW_VARIANT=eco5 NUM_CORES=4 run \
		RUN_SCRIPT=$(PROJECT_DIR)/flow/scripts/swap_eco.tcl RUN_LOG_NAME_STEM=6_0_swap_eco \
		'ECO_SWAP=$(SLICE_ECO5_SWAP)'
	$(SLICE_MAKE) FLOW_VARIANT=eco5 NUM_CORES=4 do-6_report do-gds

# sixth round, without new wires: on the rebuilt fifth round, lane 0's row register into its
# product registers missed by 8.9 ps at SS on 3 endpoints, through a data path of SLVT cells but for
# one hold buffer. make slice-swap-probe with SWAP_PROBE_CLOCK=1 on the fifth round kept these seven
# swaps to SLVT, in this order: the index registers' clock branch, one trunk buffer of the tree, the
# hold buffer, two of the tree's delay buffers and two buffers of lane 0's product branch (setup
# +3.80 ps at SS, hold +8.66 ps at FF in the probe, with the fifth round's SPEF). Brackets are
# escaped twice: once for the database's names and once for Tcl's list reading.
SLICE_ECO6_RESULTS = $(BUILD_DIR)/lsu_slice/results/asap7/lsu_slice/eco6
SLICE_ECO6_SWAP ?= clkbuf_2_1__f_lane_address\\[0\\].u_address.index_clk=BUFx8_ASAP7_75t_SL \
	clkbuf_1_0__f_clk=BUFx8_ASAP7_75t_SL hold45654=BUFx2_ASAP7_75t_SL delaybuf_22_clk=BUFx8_ASAP7_75t_SL \
	clkbuf_3_4__f_lane_address\\[0\\].u_address.product_clk=BUFx8_ASAP7_75t_SL \
	clkbuf_3_1__f_lane_address\\[0\\].u_address.product_clk=BUFx8_ASAP7_75t_SL delaybuf_23_clk=BUFx8_ASAP7_75t_SL

.PHONY: slice-eco6 slice-eco6-run
slice-eco6: slice-eco5
	$(MAKE) -C $(PROJECT_DIR) slice-eco6-run

slice-eco6-run:
	mkdir -p $(SLICE_ECO6_RESULTS)
	cp $(SLICE_ECO5_RESULTS)/6_1_fill.odb $(SLICE_ECO5_RESULTS)/6_1_fill.sdc $(SLICE_ECO6_RESULTS)/
	cp $(SLICE_RESULTS)/1_2_yosys.v $(SLICE_RESULTS)/1_2_yosys.sdc $(SLICE_ECO6_RESULTS)/
	$(SLICE_MAKE) FLOW_VARIANT=eco6 NUM_CORES=4 run \
		RUN_SCRIPT=$(PROJECT_DIR)/flow/scripts/swap_eco.tcl RUN_LOG_NAME_STEM=6_0_swap_eco \
		'ECO_SWAP=$(SLICE_ECO6_SWAP)'
	$(SLICE_MAKE) FLOW_VARIANT=eco6 NUM_CORES=4 do-6_report do-gds

# SLVT swaps tried on a finished round's 6_final (flow/scripts/swap_probe.tcl); writes nothing but
# its log (logs/.../PROBE_VARIANT/6_9_swap_probe.log)
PROBE_VARIANT ?= eco6
SWAP_PROBE_GOAL ?= 3
SWAP_PROBE_HOLD_FLOOR ?= 8
SWAP_PROBE_PATHS ?= 20
SWAP_PROBE_CLOCK ?= 0
.PHONY: slice-swap-probe
slice-swap-probe:
	$(SLICE_MAKE) FLOW_VARIANT=$(PROBE_VARIANT) NUM_CORES=4 run \
		RUN_SCRIPT=$(PROJECT_DIR)/flow/scripts/swap_probe.tcl RUN_LOG_NAME_STEM=6_9_swap_probe \
		SWAP_PROBE_SDC=$(PROJECT_DIR)/flow/constraints/lsu_slice_func.sdc SWAP_PROBE_GOAL=$(SWAP_PROBE_GOAL) \
		SWAP_PROBE_HOLD_FLOOR=$(SWAP_PROBE_HOLD_FLOOR) SWAP_PROBE_PATHS=$(SWAP_PROBE_PATHS) \
		SWAP_PROBE_CLOCK=$(SWAP_PROBE_CLOCK)

# B0 stepping: one ECO on the routed A0 slice for the raised hold margin (10 ps) and the tighter data
# transition (90 ps) of the B0 constraints. The clock tree, SRAMs, pins and scan order stay; cells
# keep their places unless resized, and new cells go into the free sites beside them.
SLICE_A0_RESULTS ?= $(SLICE_ECO6_RESULTS)
SLICE_B0_RESULTS = $(BUILD_DIR)/lsu_slice/results/asap7/lsu_slice/b0
SLICE_B0_REPORTS = $(BUILD_DIR)/lsu_slice/reports/asap7/lsu_slice/b0

.PHONY: slice-b0 slice-b0-run
slice-b0: slice-eco6
	$(MAKE) -C $(PROJECT_DIR) slice-b0-run

slice-b0-run:
	mkdir -p $(SLICE_B0_RESULTS) $(SLICE_B0_REPORTS)
	cp $(SLICE_A0_RESULTS)/6_final.odb $(SLICE_B0_RESULTS)/5_route.odb
	cp $(SLICE_A0_RESULTS)/6_1_fill.sdc $(SLICE_B0_RESULTS)/5_route.sdc
	cp $(SLICE_A0_RESULTS)/6_final.spef $(SLICE_B0_RESULTS)/
	cp $(SLICE_RESULTS)/1_2_yosys.v $(SLICE_RESULTS)/1_2_yosys.sdc $(SLICE_B0_RESULTS)/
	: > $(SLICE_B0_REPORTS)/5_route_drc.rpt
	$(SLICE_MAKE) FLOW_VARIANT=b0 NUM_CORES=8 DETAILED_ROUTE_END_ITERATION=20 run \
		RUN_SCRIPT=$(PROJECT_DIR)/flow/scripts/route_eco.tcl RUN_LOG_NAME_STEM=5_4_route_eco \
		ECO_SDC=$(PROJECT_DIR)/flow/constraints/lsu_slice_func_b0.sdc ECO_SETUP_MARGIN=10 ECO_HOLD_MARGIN=5 \
		ECO_SLEW_MARGIN=10 ECO_PORT_BUFFER=BUFx4f_ASAP7_75t_L ECO_KEEP_SWAPPED_WIRES=1 \
		ECO_DRC_REPORT=$(SLICE_B0_REPORTS)/5_route_drc.rpt
	$(SLICE_MAKE) FLOW_VARIANT=b0 NUM_CORES=4 do-finish do-gds

# B0 second round, on the first round's routed database: the cells that the first round moved go back
# to their A0 places (a grown cell that no longer fits there takes its A0 size), and the round repairs
# what the first one left (slews on rerouted nets, setup at the sl_valid fan-out, hold at FF) with the
# routed parasitics and small margins, since the stepping may add at most 3% of the A0 cells (margins
# of 20% slew and 10 ps hold asked for 5,562 more cells); the setup repair only resizes, and no A0
# cell moves
SLICE_B0R2_RESULTS = $(BUILD_DIR)/lsu_slice/results/asap7/lsu_slice/b0r2
SLICE_B0R2_REPORTS = $(BUILD_DIR)/lsu_slice/reports/asap7/lsu_slice/b0r2
SLICE_B0R2_NUDGE ?=

.PHONY: slice-b0r2 slice-b0r2-run
slice-b0r2: slice-b0
	$(MAKE) -C $(PROJECT_DIR) slice-b0r2-run

slice-b0r2-run:
	mkdir -p $(SLICE_B0R2_RESULTS) $(SLICE_B0R2_REPORTS)
	cp $(SLICE_B0_RESULTS)/5_route.odb $(SLICE_B0_RESULTS)/5_route.sdc $(SLICE_B0_RESULTS)/6_final.spef $(SLICE_B0R2_RESULTS)/
	cp $(SLICE_RESULTS)/1_2_yosys.v $(SLICE_RESULTS)/1_2_yosys.sdc $(SLICE_B0R2_RESULTS)/
	: > $(SLICE_B0R2_REPORTS)/5_route_drc.rpt
	$(SLICE_MAKE) FLOW_VARIANT=b0r2 NUM_CORES=8 DETAILED_ROUTE_END_ITERATION=20 run \
		RUN_SCRIPT=$(PROJECT_DIR)/flow/scripts/route_eco.tcl RUN_LOG_NAME_STEM=5_4_route_eco \
		ECO_SDC=$(PROJECT_DIR)/flow/constraints/lsu_slice_func_b0.sdc ECO_SETUP_MARGIN=5 ECO_HOLD_MARGIN=3 \
		ECO_SLEW_MARGIN=5 ECO_PORT_BUFFER=BUFx4f_ASAP7_75t_L ECO_KEEP_SWAPPED_WIRES=1 ECO_SETUP_MOVES=sizeup \
		ECO_START_DB=$(SLICE_A0_RESULTS)/6_final.odb ECO_ADDED_LIMIT_PCT=3 \
		ECO_DRC_REPORT=$(SLICE_B0R2_REPORTS)/5_route_drc.rpt 'ECO_NUDGE=$(SLICE_B0R2_NUDGE)'
	$(SLICE_MAKE) FLOW_VARIANT=b0r2 NUM_CORES=4 do-finish do-gds

# B0 third round, on the second round's routed database and parasitics: the second round's route
# detoured some of its new slew repeaters' nets (load_slew47700 drove 39.2 fF of wire to five offset
# table multiplexers 15 to 25 um away), so the round repairs those slews and the setup path through them
# with the routed parasitics, with the same margins, A0 freeze and 3% limit as the second round
SLICE_B0R3_RESULTS = $(BUILD_DIR)/lsu_slice/results/asap7/lsu_slice/b0r3
SLICE_B0R3_REPORTS = $(BUILD_DIR)/lsu_slice/reports/asap7/lsu_slice/b0r3
SLICE_B0R3_NUDGE ?=

.PHONY: slice-b0r3 slice-b0r3-run
slice-b0r3: slice-b0r2
	$(MAKE) -C $(PROJECT_DIR) slice-b0r3-run

slice-b0r3-run:
	mkdir -p $(SLICE_B0R3_RESULTS) $(SLICE_B0R3_REPORTS)
	cp $(SLICE_B0R2_RESULTS)/5_route.odb $(SLICE_B0R2_RESULTS)/5_route.sdc $(SLICE_B0R2_RESULTS)/6_final.spef $(SLICE_B0R3_RESULTS)/
	cp $(SLICE_RESULTS)/1_2_yosys.v $(SLICE_RESULTS)/1_2_yosys.sdc $(SLICE_B0R3_RESULTS)/
	: > $(SLICE_B0R3_REPORTS)/5_route_drc.rpt
	$(SLICE_MAKE) FLOW_VARIANT=b0r3 NUM_CORES=8 DETAILED_ROUTE_END_ITERATION=20 run \
		RUN_SCRIPT=$(PROJECT_DIR)/flow/scripts/route_eco.tcl RUN_LOG_NAME_STEM=5_4_route_eco \
		ECO_SDC=$(PROJECT_DIR)/flow/constraints/lsu_slice_func_b0.sdc ECO_SETUP_MARGIN=5 ECO_HOLD_MARGIN=3 \
		ECO_SLEW_MARGIN=5 ECO_PORT_BUFFER=BUFx4f_ASAP7_75t_L ECO_KEEP_SWAPPED_WIRES=1 ECO_SETUP_MOVES=sizeup \
		ECO_START_DB=$(SLICE_A0_RESULTS)/6_final.odb ECO_ADDED_LIMIT_PCT=3 \
		ECO_DRC_REPORT=$(SLICE_B0R3_REPORTS)/5_route_drc.rpt 'ECO_NUDGE=$(SLICE_B0R3_NUDGE)'
	$(SLICE_MAKE) FLOW_VARIANT=b0r3 NUM_CORES=4 do-finish do-gds

# B0 fourth round, on the third round's routed database and parasitics: the third round left setup
# -24.7 ps and 91 pins over 90 ps (the flow's final report), mostly on nets of start buffers that
# the repair had sized up and that took their start size again for want of room (place30114 at
# 43.9 fF and 192 ps); with ECO_SETTLE_REPAIR the repair runs a second time with such cells kept
# at their start size, so that their nets are buffered instead
SLICE_B0R4_RESULTS = $(BUILD_DIR)/lsu_slice/results/asap7/lsu_slice/b0r4
SLICE_B0R4_REPORTS = $(BUILD_DIR)/lsu_slice/reports/asap7/lsu_slice/b0r4
SLICE_B0R4_NUDGE ?=

.PHONY: slice-b0r4 slice-b0r4-run
slice-b0r4: slice-b0r3
	$(MAKE) -C $(PROJECT_DIR) slice-b0r4-run

slice-b0r4-run:
	mkdir -p $(SLICE_B0R4_RESULTS) $(SLICE_B0R4_REPORTS)
	cp $(SLICE_B0R3_RESULTS)/5_route.odb $(SLICE_B0R3_RESULTS)/5_route.sdc $(SLICE_B0R3_RESULTS)/6_final.spef $(SLICE_B0R4_RESULTS)/
	cp $(SLICE_RESULTS)/1_2_yosys.v $(SLICE_RESULTS)/1_2_yosys.sdc $(SLICE_B0R4_RESULTS)/
	: > $(SLICE_B0R4_REPORTS)/5_route_drc.rpt
	$(SLICE_MAKE) FLOW_VARIANT=b0r4 NUM_CORES=8 DETAILED_ROUTE_END_ITERATION=20 run \
		RUN_SCRIPT=$(PROJECT_DIR)/flow/scripts/route_eco.tcl RUN_LOG_NAME_STEM=5_4_route_eco \
		ECO_SDC=$(PROJECT_DIR)/flow/constraints/lsu_slice_func_b0.sdc ECO_SETUP_MARGIN=5 ECO_HOLD_MARGIN=3 \
		ECO_SLEW_MARGIN=5 ECO_PORT_BUFFER=BUFx4f_ASAP7_75t_L ECO_KEEP_SWAPPED_WIRES=1 ECO_SETUP_MOVES=sizeup \
		ECO_START_DB=$(SLICE_A0_RESULTS)/6_final.odb ECO_ADDED_LIMIT_PCT=3 ECO_SETTLE_REPAIR=1 \
		ECO_DRC_REPORT=$(SLICE_B0R4_REPORTS)/5_route_drc.rpt 'ECO_NUDGE=$(SLICE_B0R4_NUDGE)'
	$(SLICE_MAKE) FLOW_VARIANT=b0r4 NUM_CORES=4 do-finish do-gds

# B0 fifth round, on the fourth round's routed database and parasitics: the fourth round left setup
# -8.2 ps and 70 pins over 90 ps (the flow's final report), on nets of A0 cells that the first
# round rerouted with detours (net30113: 11.8 fF of wire at A0, 41.3 fF since) and that the repair,
# judging its buffers on estimated wires, leaves alone; with ECO_REROUTE_VIOLATORS the nets of
# every pin over the limit are routed again from scratch
SLICE_B0R5_RESULTS = $(BUILD_DIR)/lsu_slice/results/asap7/lsu_slice/b0r5
SLICE_B0R5_REPORTS = $(BUILD_DIR)/lsu_slice/reports/asap7/lsu_slice/b0r5
SLICE_B0R5_NUDGE ?=

.PHONY: slice-b0r5 slice-b0r5-run
slice-b0r5: slice-b0r4
	$(MAKE) -C $(PROJECT_DIR) slice-b0r5-run

slice-b0r5-run:
	mkdir -p $(SLICE_B0R5_RESULTS) $(SLICE_B0R5_REPORTS)
	cp $(SLICE_B0R4_RESULTS)/5_route.odb $(SLICE_B0R4_RESULTS)/5_route.sdc $(SLICE_B0R4_RESULTS)/6_final.spef $(SLICE_B0R5_RESULTS)/
	cp $(SLICE_RESULTS)/1_2_yosys.v $(SLICE_RESULTS)/1_2_yosys.sdc $(SLICE_B0R5_RESULTS)/
	: > $(SLICE_B0R5_REPORTS)/5_route_drc.rpt
	$(SLICE_MAKE) FLOW_VARIANT=b0r5 NUM_CORES=6 DETAILED_ROUTE_END_ITERATION=20 run \
		RUN_SCRIPT=$(PROJECT_DIR)/flow/scripts/route_eco.tcl RUN_LOG_NAME_STEM=5_4_route_eco \
		ECO_SDC=$(PROJECT_DIR)/flow/constraints/lsu_slice_func_b0.sdc ECO_SETUP_MARGIN=5 ECO_HOLD_MARGIN=3 \
		ECO_SLEW_MARGIN=5 ECO_PORT_BUFFER=BUFx4f_ASAP7_75t_L ECO_KEEP_SWAPPED_WIRES=1 ECO_SETUP_MOVES=sizeup \
		ECO_START_DB=$(SLICE_A0_RESULTS)/6_final.odb ECO_ADDED_LIMIT_PCT=3 ECO_SETTLE_REPAIR=1 ECO_REROUTE_VIOLATORS=1 \
		ECO_DRC_REPORT=$(SLICE_B0R5_REPORTS)/5_route_drc.rpt 'ECO_NUDGE=$(SLICE_B0R5_NUDGE)'
	$(SLICE_MAKE) FLOW_VARIANT=b0r5 NUM_CORES=4 do-finish do-gds

slice-check:
	cd $(PROJECT_DIR) && SLICE_CONFIG=flow/lsu_slice/config.mk \
		SLICE_FLOORPLAN_DB=$(SLICE_RESULTS)/2_floorplan.odb SLICE_PLACED_DB=$(SLICE_RESULTS)/3_place.odb \
		openroad -exit -no_splash -threads 8 flow/scripts/check_floorplan.tcl

slice-clean:
	rm -rf $(BUILD_DIR)/lsu_slice

# scan order of each level's final database, kept in runs/scan for the B0 freeze
SCAN_ORDER_SLICE_DB ?= $(SLICE_A0_RESULTS)/6_final.odb
SCAN_ORDER_TOP_DB ?= $(BUILD_DIR)/cheadle_lsu/results/asap7/cheadle_lsu/base/6_final.odb

.PHONY: scan-order
scan-order:
	mkdir -p $(PROJECT_DIR)/runs/scan
	SCAN_ORDER_DB=$(SCAN_ORDER_SLICE_DB) SCAN_ORDER_FILE=$(PROJECT_DIR)/runs/scan/lsu_slice.txt \
		openroad -exit -no_splash -threads 1 $(PROJECT_DIR)/flow/scripts/write_scan_order.tcl
	SCAN_ORDER_DB=$(SCAN_ORDER_TOP_DB) SCAN_ORDER_FILE=$(PROJECT_DIR)/runs/scan/cheadle_lsu.txt \
		openroad -exit -no_splash -threads 1 $(PROJECT_DIR)/flow/scripts/write_scan_order.tcl
