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
