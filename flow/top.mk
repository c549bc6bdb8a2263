FLOW_HOME ?= /opt/orfs/flow
TOP_PROJECT_DIR := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))..)
TOP_BUILD_DIR := $(TOP_PROJECT_DIR)/build/flow/cheadle_lsu

# Yosys maps plain flops to DFFHQx4, which has no scan twin. The platform overwrites this list
# unless make gets it on its command line. The RVT logic cells are left out so that the top is
# built of LVT cells, with RVT only in taps, fill, decaps and ties.
TOP_RVT_LOGIC = A*_ASAP7_75t_R B*_ASAP7_75t_R CKINV*_ASAP7_75t_R DFF*_ASAP7_75t_R DHL*_ASAP7_75t_R \
	DLL*_ASAP7_75t_R FAx*_ASAP7_75t_R HA*_ASAP7_75t_R INV*_ASAP7_75t_R MAJ*_ASAP7_75t_R \
	N*_ASAP7_75t_R O*_ASAP7_75t_R X*_ASAP7_75t_R
TOP_DONT_USE = *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4_ASAP7* $(TOP_RVT_LOGIC)

TOP_CORES ?= 4
TOP_MAKE = $(MAKE) -C $(TOP_PROJECT_DIR) -f $(FLOW_HOME)/Makefile \
	DESIGN_CONFIG=$(TOP_PROJECT_DIR)/flow/cheadle_lsu/config.mk \
	WORK_HOME=$(TOP_BUILD_DIR) \
	NUM_CORES=$(TOP_CORES) \
	DONT_USE_CELLS='$(TOP_DONT_USE)'

TOP_RESULTS = $(TOP_BUILD_DIR)/results/asap7/cheadle_lsu/base

.PHONY: top-layout top-parasitics-study top-regrid top-place-from-synth top-place-from-iop top-place-from-gp top-route-lean top-route-passes top-route-fill top-synth top-floorplan top-place top-cts top-grt top-route top-cts-from-place top-grt-from-cts top-route-from-grt top-final top-final-from-route top-check top-report top-tree-study top-clean

top-synth:
	$(TOP_MAKE) synth

top-floorplan: top-synth
	$(TOP_MAKE) floorplan

top-place: top-floorplan
	$(TOP_MAKE) place

# The top's own tree (trunk along the spine, slices balanced by their view's insertion delay) and its
# routing settings are not written yet, so these run the flow's own steps.
top-cts: top-place
	$(TOP_MAKE) cts

top-grt: top-cts
	$(TOP_MAKE) grt

# The flow's route step, with Liberty and the timing graph loaded, grew to 42.3 GB in the router's
# first pass and was stopped by the kernel's out-of-memory killer (run 21, at 10 and 8 threads), so
# the router runs alone (top-route-lean below). Alone it peaked at 41.6 GB in the first pass (run 24),
# with 47 GB in the machine, so nothing else may run beside it. Capping glibc's arenas
# (MALLOC_ARENA_MAX=2) slowed pin access about fourfold and was dropped.
TOP_ROUTE_CORES ?= 8
top-route: top-grt
	$(MAKE) -f $(lastword $(MAKEFILE_LIST)) top-route-passes

top-route-passes:
	$(MAKE) -f $(lastword $(MAKEFILE_LIST)) top-route-lean
	$(MAKE) -f $(lastword $(MAKEFILE_LIST)) top-route-fill

top-route-fill:
	$(TOP_MAKE) do-5_3_fillcell do-5_route do-5_route.sdc

top-final: top-route
	$(TOP_MAKE) finish

# A stage run again from the saved database of the stage before it, without make's date check:
# a checkout laid anew carries new file dates, and make would rebuild from synthesis.
top-place-from-synth:
	$(TOP_MAKE) do-floorplan do-place

top-place-from-iop:
	$(TOP_MAKE) do-3_3_place_gp do-3_4_place_resized do-3_5_place_dp do-3_place do-3_place.sdc

top-place-from-gp:
	$(TOP_MAKE) do-3_4_place_resized do-3_5_place_dp do-3_place do-3_place.sdc

top-cts-from-place:
	$(TOP_MAKE) do-4_1_cts do-4_cts

top-grt-from-cts:
	$(TOP_MAKE) do-5_1_grt

top-route-from-grt: top-route-passes

# The router alone, without the flow's Liberty and timing graph (flow/scripts/top_route.tcl).
# TOP_ROUTE_ITER is the router's last iteration, counted from 0 (the first pass): run 24's first pass
# took 80 minutes at 8 threads and left 195,065 violations. TOP_ROUTE_IN may name a routed database
# to route further from its wires.
TOP_VARIANT = $(if $(FLOW_VARIANT),$(FLOW_VARIANT),base)
TOP_VARIANT_RESULTS = $(TOP_BUILD_DIR)/results/asap7/cheadle_lsu/$(TOP_VARIANT)
TOP_VARIANT_REPORTS = $(TOP_BUILD_DIR)/reports/asap7/cheadle_lsu/$(TOP_VARIANT)
TOP_VARIANT_LOGS = $(TOP_BUILD_DIR)/logs/asap7/cheadle_lsu/$(TOP_VARIANT)
TOP_ROUTE_IN ?= $(TOP_VARIANT_RESULTS)/5_1_grt.odb
TOP_ROUTE_ITER ?= 1
TOP_ROUTE_OUT ?= $(TOP_VARIANT_RESULTS)/5_2_route.odb
top-route-lean:
	mkdir -p $(TOP_VARIANT_REPORTS) $(TOP_VARIANT_LOGS)
	TOP_ROUTE_IN=$(TOP_ROUTE_IN) TOP_ROUTE_OUT=$(TOP_ROUTE_OUT) TOP_ROUTE_ITER=$(TOP_ROUTE_ITER) \
	TOP_ROUTE_DRC=$(TOP_VARIANT_REPORTS)/5_route_drc_iter$(TOP_ROUTE_ITER).rpt \
		openroad -exit -no_splash -threads $(TOP_ROUTE_CORES) \
		-log $(TOP_VARIANT_LOGS)/5_2_route_lean_iter$(TOP_ROUTE_ITER).log \
		$(TOP_PROJECT_DIR)/flow/scripts/top_route.tcl

top-final-from-route:
	$(TOP_MAKE) do-finish do-gds

# The whole top layout of one variant, synthesis to the GDS merged with the slice's, each stage from
# the saved database of the one before: placement and tree at TOP_CORES threads, global route, the
# router alone for TOP_LAYOUT_ROUTE_ITER + 1 passes (it needs the machine to itself), fill, final
# report and GDS. The slice's views and GDS must be in place (make slice-views, or make slice-unpack).
TOP_LAYOUT_ROUTE_ITER ?= 0
.PHONY: top-layout
top-layout:
	@test -n "$(FLOW_VARIANT)" || { echo "top-layout: name a FLOW_VARIANT"; exit 1; }
	@for f in $(TOP_PROJECT_DIR)/build/views/lsu_slice.lef $(TOP_PROJECT_DIR)/build/views/lsu_slice_slow.lib \
		$(TOP_PROJECT_DIR)/build/views/lsu_slice_fast.lib; do test -f $$f || { echo "top-layout: $$f not found"; exit 1; }; done
	$(TOP_MAKE) synth
	$(TOP_MAKE) do-floorplan do-place
	$(TOP_MAKE) do-4_1_cts do-4_cts
	$(TOP_MAKE) do-5_1_grt
	$(MAKE) -f $(lastword $(MAKEFILE_LIST)) top-route-lean TOP_ROUTE_ITER=$(TOP_LAYOUT_ROUTE_ITER)
	$(MAKE) -f $(lastword $(MAKEFILE_LIST)) top-route-fill
	$(TOP_MAKE) do-finish do-gds

top-check:
	openroad -exit -no_splash -threads $(TOP_CORES) -python $(TOP_PROJECT_DIR)/flow/scripts/check_top_floorplan.py \
		$(TOP_RESULTS)/3_place.odb $(TOP_PROJECT_DIR)/flow/cheadle_lsu/config.mk

top-clean:
	rm -rf $(TOP_BUILD_DIR)

# timing at SS, constraint check, estimated congestion and pictures of one top database
TOP_REPORT_STAGE ?= 3_3_place_gp
TOP_REPORT_DIR ?= $(TOP_PROJECT_DIR)/build/top/reports
top-report:
	$(TOP_MAKE) run NUM_CORES=2 RUN_SCRIPT=$(TOP_PROJECT_DIR)/flow/scripts/top_place_report.tcl OR_ARGS=-gui \
		RUN_LOG_NAME_STEM=top_report_$(TOP_REPORT_STAGE) TOP_REPORT_STAGE=$(TOP_REPORT_STAGE) \
		TOP_REPORT_DIR=$(TOP_REPORT_DIR) \
		TOP_REPORT_SDC=$(TOP_PROJECT_DIR)/flow/constraints/cheadle_lsu_func.sdc

# tree study of a saved stage at SS: paths, failing endpoints, clock arrivals (TOP_STUDY_DIR)
TOP_STUDY_STAGE ?= 4_cts
TOP_STUDY_DIR ?= $(TOP_PROJECT_DIR)/build/top/tree-$(TOP_VARIANT)
top-tree-study:
	$(TOP_MAKE) run NUM_CORES=2 RUN_SCRIPT=$(TOP_PROJECT_DIR)/flow/scripts/top_tree_study.tcl \
		RUN_LOG_NAME_STEM=tree_study_$(TOP_STUDY_STAGE) TOP_REPORT_STAGE=$(TOP_STUDY_STAGE) \
		TOP_REPORT_DIR=$(TOP_STUDY_DIR) SIGNOFF_MODE=func \
		TOP_REPORT_SDC=$(TOP_PROJECT_DIR)/flow/constraints/cheadle_lsu_func.sdc
	python3 $(TOP_PROJECT_DIR)/flow/scripts/tree_arrivals.py $(TOP_STUDY_DIR)/arrivals.tsv > $(TOP_STUDY_DIR)/arrivals_summary.txt

# the supply grid built again on a saved stage, for a variant whose grid predates the current
# top_pdn.tcl (flow/scripts/top_regrid.tcl): TOP_REGRID_FROM names the variant whose TOP_REGRID_STAGE
# database is read, and the result is that stage of FLOW_VARIANT
TOP_REGRID_STAGE ?= 4_cts
TOP_REGRID_FROM ?= $(TOP_VARIANT)
top-regrid:
	mkdir -p $(TOP_VARIANT_RESULTS)
	cp -n $(TOP_BUILD_DIR)/results/asap7/cheadle_lsu/$(TOP_REGRID_FROM)/$(TOP_REGRID_STAGE).sdc $(TOP_VARIANT_RESULTS)/ 2>/dev/null || true
	$(TOP_MAKE) run RUN_SCRIPT=$(TOP_PROJECT_DIR)/flow/scripts/top_regrid.tcl RUN_LOG_NAME_STEM=regrid_$(TOP_REGRID_STAGE) \
		TOP_REGRID_IN=$(TOP_BUILD_DIR)/results/asap7/cheadle_lsu/$(TOP_REGRID_FROM)/$(TOP_REGRID_STAGE).odb \
		TOP_REGRID_OUT=$(TOP_VARIANT_RESULTS)/$(TOP_REGRID_STAGE).odb

# supply bumps for sign-off's drop analysis, from the top's power grid
top-bumps:
	BUMP_DB=$(TOP_RESULTS)/2_floorplan.odb BUMP_TOML=$(TOP_PROJECT_DIR)/signoff/cheadle_lsu.bumps.toml \
		openroad -exit -no_splash $(TOP_PROJECT_DIR)/flow/scripts/write_bump_sources.tcl

# timing at SS with the placement estimate, the global route's parasitics and an extracted SPEF
# side by side (flow/scripts/top_parasitics_study.tcl): STUDY_STAGE names the database of the
# variant, STUDY_SPEF an extracted SPEF, STUDY_THROUGH and STUDY_TO pin patterns of one more path
STUDY_STAGE ?= 5_1_grt
STUDY_SPEF ?=
STUDY_DIR ?= $(TOP_PROJECT_DIR)/build/top/parasitics-$(TOP_VARIANT)-$(STUDY_STAGE)
top-parasitics-study:
	$(TOP_MAKE) run NUM_CORES=4 RUN_SCRIPT=$(TOP_PROJECT_DIR)/flow/scripts/top_parasitics_study.tcl \
		RUN_LOG_NAME_STEM=parasitics_study_$(STUDY_STAGE) \
		STUDY_DB=$(TOP_VARIANT_RESULTS)/$(STUDY_STAGE).odb STUDY_SPEF=$(STUDY_SPEF) STUDY_DIR=$(STUDY_DIR) \
		STUDY_SDC=$(TOP_PROJECT_DIR)/flow/constraints/cheadle_lsu_func.sdc \
		STUDY_THROUGH='$(STUDY_THROUGH)' STUDY_TO='$(STUDY_TO)'
