# make: placed databases of both levels
# make ci: the checks that run on every landing
.PHONY: all ci lint unit signoff checks

all: slice-place top-place

include tests/unit/converters.mk
include tests/unit/slice.mk
include tests/bench.mk
-include model/model.mk
-include flow/flow.mk
-include flow/top.mk
-include flow/views.mk
include flow/checks/checks.mk

lint:
	verilator --lint-only -Wall -Irtl -Itb/models tb/models/lint.vlt --top-module cheadle_lsu rtl/cheadle_lsu.v

unit: converters-test slice-test

# ci: lint, function checks of both levels, the slice placed globally, constraints of both levels
# The four parts run side by side, so that the whole takes about as long as the slice flow.
CI_OUT := build/signoff-ci
CI_TOP_SYNTH := build/flow/ci-top/results/asap7/cheadle_lsu/base/1_2_yosys.v
CI_SLICE_PLACED := $(SLICE_RESULTS)/3_3_place_gp.odb

.PHONY: ci-top ci-slice ci-slice-flow ci-top-flow

ci:
	signoff lock
	$(MAKE) lint
	$(MAKE) unit
	$(MAKE) -f tests/xcheck/xcheck.mk xcheck
	$(MAKE) -j 4 ci-top ci-slice ci-slice-flow ci-top-flow

ci-top:
	signoff run signoff/cheadle_lsu.toml --only lock,design,bench,mutants,coverage -j 4 --out $(CI_OUT)/cheadle_lsu

ci-slice:
	signoff run signoff/lsu_slice.toml --only lock,design,bench,mutants,coverage -j 4 --out $(CI_OUT)/lsu_slice

# The flow's makefile names some files that its steps write on the side, so it runs one step at a time.
ci-slice-flow:
	$(SLICE_MAKE) -j 1 $(CI_SLICE_PLACED)
	SLICE_CONFIG=flow/lsu_slice/config.mk SLICE_FLOORPLAN_DB=$(SLICE_RESULTS)/2_floorplan.odb \
		SLICE_PLACED_DB=$(CI_SLICE_PLACED) openroad -exit -no_splash -threads 4 flow/scripts/check_floorplan.tcl
	signoff run signoff/lsu_slice.toml --early $(CI_SLICE_PLACED) -j 4 --out $(CI_OUT)/lsu_slice.early

ci-top-flow:
	$(MAKE) -j 1 -C $(CURDIR) -f $(FLOW_HOME)/Makefile DESIGN_CONFIG=$(CURDIR)/flow/cheadle_lsu/config.mk \
		WORK_HOME=$(CURDIR)/build/flow/ci-top NUM_CORES=4 DONT_USE_CELLS='$(SLICE_DONT_USE)' \
		SLICE_SLOW_LIB= SLICE_FAST_LIB= SLICE_LEF= $(CURDIR)/$(CI_TOP_SYNTH)
	signoff run signoff/cheadle_lsu.toml --early $(CI_TOP_SYNTH) -j 4 --out $(CI_OUT)/cheadle_lsu.early

# signoff: both levels from a clean checkout to GDS, then the sign-off command in every mode and the
# project's own checks; every step runs, and the target fails if any of them failed
SIGNOFF_OUT := build/signoff

# The A0 slice is pass 11 with its six timing ECO rounds; the top merges its final GDS, the one that
# sign-off's library names (signoff/cheadle_lsu.toml). B0 is an ECO of five rounds on that slice
# (make slice-b0, make slice-b0r2 to make slice-b0r5).
SLICE_SIGNOFF_RESULTS = build/flow/lsu_slice/results/asap7/lsu_slice/eco6
SLICE_B0_SIGNOFF_RESULTS = build/flow/lsu_slice/results/asap7/lsu_slice/b0r5

signoff:
	$(MAKE) slice-b0r5
	$(MAKE) slice-views VIEWS_SLICE_RESULTS=$(CURDIR)/$(SLICE_SIGNOFF_RESULTS) SLICE_VIEW_STAGE=6_final
	$(MAKE) top-final SLICE_GDS=$(CURDIR)/$(SLICE_SIGNOFF_RESULTS)/6_final.gds
	status=0; \
	signoff run signoff/lsu_slice.toml -D results=$(SLICE_SIGNOFF_RESULTS) -j 8 --out $(SIGNOFF_OUT)/lsu_slice || status=1; \
	signoff run signoff/lsu_slice_b0.toml -D results=$(SLICE_B0_SIGNOFF_RESULTS) \
		-D start=$(SLICE_SIGNOFF_RESULTS)/6_final.odb -j 8 --out $(SIGNOFF_OUT)/lsu_slice_b0 || status=1; \
	signoff run signoff/cheadle_lsu.toml -j 8 --out $(SIGNOFF_OUT)/cheadle_lsu || status=1; \
	$(MAKE) -k checks || status=1; \
	exit $$status

# the project's own checks on both levels' final databases
SLICE_FINAL_CHECKS = check-utilization check-vt-mix check-hold-buffers check-clock check-scan-shift

checks:
	status=0; \
	$(MAKE) -k $(SLICE_FINAL_CHECKS) CHECK_CONFIG=flow/lsu_slice/config.mk CHECK_OUT=build/checks/lsu_slice \
		CHECK_DB=$(SLICE_SIGNOFF_RESULTS)/6_final.odb CHECK_SPEF=$(SLICE_SIGNOFF_RESULTS)/6_final.spef || status=1; \
	$(MAKE) check-eco-cells CHECK_OUT=build/checks/lsu_slice_b0 CHECK_DB=$(SLICE_B0_SIGNOFF_RESULTS)/6_final.odb \
		CHECK_START_DB=$(SLICE_SIGNOFF_RESULTS)/6_final.odb || status=1; \
	$(MAKE) -k $(SLICE_FINAL_CHECKS) CHECK_CONFIG=flow/cheadle_lsu/config.mk CHECK_OUT=build/checks/cheadle_lsu \
		CHECK_DB=$(TOP_RESULTS)/6_final.odb CHECK_SPEF=$(TOP_RESULTS)/6_final.spef \
		FLAT_SLICE_RESULTS=$(SLICE_SIGNOFF_RESULTS) || status=1; \
	$(MAKE) check-flat-timing FLAT_STAGE=final FLAT_SLICE_RESULTS=$(SLICE_SIGNOFF_RESULTS) CHECK_OUT=build/checks/flat || status=1; \
	$(MAKE) -f tests/xcheck/xcheck.mk xcheck || status=1; \
	exit $$status
