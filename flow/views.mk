FLOW_HOME ?= /opt/orfs/flow
VIEWS_PROJECT_DIR := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))..)
VIEWS_DIR ?= $(VIEWS_PROJECT_DIR)/build/views
VIEWS_SLICE_RESULTS ?= $(VIEWS_PROJECT_DIR)/build/flow/lsu_slice/results/asap7/lsu_slice/eco5

# the latest slice database unless one is named
SLICE_VIEW_STAGE ?= $(firstword $(foreach stage,6_final 4_cts 3_place 2_floorplan,\
	$(if $(wildcard $(VIEWS_SLICE_RESULTS)/$(stage).odb),$(stage))))
SLICE_VIEW_CORNERS = slow typical fast

# The slice configuration supplies the libraries of each corner. The run writes its own logs
# under build/views, never into the slice's build folder.
VIEWS_MAKE = $(MAKE) -C $(VIEWS_PROJECT_DIR) -f $(FLOW_HOME)/Makefile \
	DESIGN_CONFIG=$(VIEWS_PROJECT_DIR)/flow/lsu_slice/config.mk \
	WORK_HOME=$(VIEWS_DIR)/work \
	NUM_CORES=4 \
	RUN_SCRIPT=$(VIEWS_PROJECT_DIR)/flow/scripts/slice_views.tcl \
	SLICE_VIEW_STAGE=$(SLICE_VIEW_STAGE) \
	SLICE_VIEW_RESULTS=$(VIEWS_SLICE_RESULTS) \
	SLICE_VIEW_SDC=$(VIEWS_PROJECT_DIR)/flow/constraints/lsu_slice_func_views.sdc \
	SLICE_VIEWS_DIR=$(VIEWS_DIR)

.PHONY: slice-views

slice-views:
	@test -n "$(SLICE_VIEW_STAGE)" || { echo "slice-views: no slice database in $(VIEWS_SLICE_RESULTS)"; exit 1; }
	@test -f $(VIEWS_SLICE_RESULTS)/$(SLICE_VIEW_STAGE).odb || { echo "slice-views: $(SLICE_VIEW_STAGE).odb not found"; exit 1; }
	$(foreach corner,$(SLICE_VIEW_CORNERS),$(VIEWS_MAKE) run SLICE_VIEW_CORNER=$(corner) RUN_LOG_NAME_STEM=slice_views_$(corner) &&) true
	echo "$(SLICE_VIEW_STAGE)" > $(VIEWS_DIR)/lsu_slice.stage
