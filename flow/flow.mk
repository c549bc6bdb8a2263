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

slice-check:
	cd $(PROJECT_DIR) && SLICE_CONFIG=flow/lsu_slice/config.mk \
		SLICE_FLOORPLAN_DB=$(SLICE_RESULTS)/2_floorplan.odb SLICE_PLACED_DB=$(SLICE_RESULTS)/3_place.odb \
		openroad -exit -no_splash -threads 8 flow/scripts/check_floorplan.tcl

slice-clean:
	rm -rf $(BUILD_DIR)/lsu_slice

# scan order of each level's final database, kept in runs/scan for the B0 freeze
SCAN_ORDER_SLICE_DB ?= $(SLICE_RESULTS)/6_final.odb
SCAN_ORDER_TOP_DB ?= $(BUILD_DIR)/cheadle_lsu/results/asap7/cheadle_lsu/base/6_final.odb

.PHONY: scan-order
scan-order:
	mkdir -p $(PROJECT_DIR)/runs/scan
	SCAN_ORDER_DB=$(SCAN_ORDER_SLICE_DB) SCAN_ORDER_FILE=$(PROJECT_DIR)/runs/scan/lsu_slice.txt \
		openroad -exit -no_splash -threads 1 $(PROJECT_DIR)/flow/scripts/write_scan_order.tcl
	SCAN_ORDER_DB=$(SCAN_ORDER_TOP_DB) SCAN_ORDER_FILE=$(PROJECT_DIR)/runs/scan/cheadle_lsu.txt \
		openroad -exit -no_splash -threads 1 $(PROJECT_DIR)/flow/scripts/write_scan_order.tcl
