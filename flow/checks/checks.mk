FLOW_HOME ?= /opt/orfs/flow
CHECKS_ROOT := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))../..)

# make check-NAME CHECK_DB=... CHECK_CONFIG=... [CHECK_OUT=...]
CHECK_CONFIG ?= flow/lsu_slice/config.mk
CHECK_OUT ?= build/checks/out
CHECK_THREADS ?= 3
CHECK_SPEF ?=
CHECK_SDC ?= $(call check_setting,SDC_FILE)

# settings of the level as ORFS resolves them from its configuration
check_setting = $(shell env -u MAKEFLAGS -u MFLAGS -u MAKELEVEL $(MAKE) -s --no-print-directory -f $(FLOW_HOME)/Makefile \
	DESIGN_CONFIG=$(abspath $(or $(2),$(CHECK_CONFIG))) print-$(1) 2>/dev/null | sed -n 's/^$(1): //p')

CHECK_LOG = $(abspath $(CHECK_OUT))/$@.log
CHECK_ENV = CHECK_DB=$(abspath $(CHECK_DB)) CHECK_CONFIG=$(abspath $(CHECK_CONFIG))
OPENROAD_CHECK = openroad -exit -no_splash -threads $(CHECK_THREADS)

# prints the result lines and the log's name; a script that stops without a result line fails
check_report = ; status=$$?; grep -E '^(PASS|FAIL|     )|^Error|^Traceback' $(CHECK_LOG); echo "log $(CHECK_LOG)"; \
	if [ $$status -ne 0 ] && ! grep -q '^FAIL' $(CHECK_LOG); then echo "FAIL $@ stopped with code $$status"; fi; \
	exit $$status

.PHONY: check-utilization check-vt-mix check-hold-buffers check-clock check-flat-timing check-scan-shift check-eco-cells

check-utilization check-vt-mix check-hold-buffers: check-%:
	@mkdir -p $(CHECK_OUT)
	@cd $(CHECKS_ROOT) && $(CHECK_ENV) $(OPENROAD_CHECK) flow/checks/$(subst -,_,$*).tcl > $(CHECK_LOG) 2>&1 $(check_report)

# cells that an ECO added, resized, moved or removed against its start database (CHECK_START_DB)
check-eco-cells:
	@mkdir -p $(CHECK_OUT)
	@cd $(CHECKS_ROOT) && $(CHECK_ENV) CHECK_START_DB=$(abspath $(CHECK_START_DB)) $(OPENROAD_CHECK) \
		flow/checks/eco_cells.tcl > $(CHECK_LOG) 2>&1 $(check_report)

# clock, one session a corner
# With no CHECK_SPEF the parasitics are estimated from placement with the flow's wire settings.
check-clock:
	@mkdir -p $(CHECK_OUT)
	@cd $(CHECKS_ROOT) && for corner in slow fast; do \
		if [ $$corner = slow ]; then libs='$(call check_setting,SLOW_LIB_FILES)'; else libs='$(call check_setting,FAST_LIB_FILES)'; fi; \
		$(CHECK_ENV) CHECK_CORNER=$$corner CHECK_LIBS="$$libs" CHECK_SDC=$(abspath $(CHECK_SDC)) CHECK_SPEF=$(CHECK_SPEF) \
		CHECK_RC='$(call check_setting,LAYER_PARASITICS_FILE)' PLATFORM_DIR='$(call check_setting,PLATFORM_DIR)' \
		$(OPENROAD_CHECK) flow/checks/clock.tcl > $(CHECK_LOG:.log=_$$corner.log) 2>&1 || status=1; \
		grep -E '^(PASS|FAIL)' $(CHECK_LOG:.log=_$$corner.log) || echo "FAIL clock_$$corner stopped without a result"; \
		grep -E '^Error' $(CHECK_LOG:.log=_$$corner.log); \
		echo "log $(CHECK_LOG:.log=_$$corner.log)"; \
	done; exit $${status:-0}

# flat timing
# FLAT_STAGE final reads both levels' 6_final netlists and SPEF. Before routing, place reads netlists
# written from the 3_place databases and synth the 1_2_yosys netlists, both without parasitics.
# FLAT_TOP_NETLIST and FLAT_SLICE_NETLIST can name other netlists, for example a synthesized top with a
# placed slice. The synthesized top keeps its hierarchy, where the crossing constraints, written for the flat
# layout, match nothing, so that stage fails on the SDC.
FLAT_STAGE ?= final
FLAT_CORNERS ?= slow fast
FLAT_SLICE_RESULTS ?= build/flow/lsu_slice/results/asap7/lsu_slice/eco6
FLAT_TOP_RESULTS ?= build/flow/cheadle_lsu/results/asap7/cheadle_lsu/base
FLAT_SDC ?= flow/constraints/cheadle_lsu_func.sdc
FLAT_LIB_CONFIG ?= flow/lsu_slice/config.mk
ifeq ($(FLAT_STAGE),final)
FLAT_TOP_NETLIST ?= $(FLAT_TOP_RESULTS)/6_final.v
FLAT_SLICE_NETLIST ?= $(FLAT_SLICE_RESULTS)/6_final.v
FLAT_TOP_SPEF ?= $(FLAT_TOP_RESULTS)/6_final.spef
FLAT_SLICE_SPEF ?= $(FLAT_SLICE_RESULTS)/6_final.spef
else ifeq ($(FLAT_STAGE),place)
FLAT_TOP_NETLIST ?= $(CHECK_OUT)/flat/cheadle_lsu_3_place.v
FLAT_SLICE_NETLIST ?= $(CHECK_OUT)/flat/lsu_slice_3_place.v
else
FLAT_TOP_NETLIST ?= $(FLAT_TOP_RESULTS)/1_2_yosys.v
FLAT_SLICE_NETLIST ?= $(FLAT_SLICE_RESULTS)/1_2_yosys.v
endif
FLAT_TOP_SPEF ?=
FLAT_SLICE_SPEF ?=

$(CHECK_OUT)/flat/cheadle_lsu_3_place.v: $(FLAT_TOP_RESULTS)/3_place.odb
$(CHECK_OUT)/flat/lsu_slice_3_place.v: $(FLAT_SLICE_RESULTS)/3_place.odb
$(CHECK_OUT)/flat/%_3_place.v:
	@mkdir -p $(dir $@)
	cd $(CHECKS_ROOT) && CHECK_DB=$(abspath $<) CHECK_NETLIST=$(abspath $@) \
		openroad -exit -no_splash -threads 1 flow/checks/write_netlist.tcl > $(abspath $@).log 2>&1

check-flat-timing: $(filter $(CHECK_OUT)/flat/%,$(FLAT_TOP_NETLIST) $(FLAT_SLICE_NETLIST))
	@mkdir -p $(CHECK_OUT)
	@cd $(CHECKS_ROOT) && for corner in $(FLAT_CORNERS); do \
		if [ $$corner = slow ]; then libs='$(call check_setting,SLOW_LIB_FILES,$(FLAT_LIB_CONFIG))'; \
		else libs='$(call check_setting,FAST_LIB_FILES,$(FLAT_LIB_CONFIG))'; fi; \
		CHECK_CORNER=$$corner CHECK_LIBS="$$libs" CHECK_SDC=$(abspath $(FLAT_SDC)) \
		CHECK_TOP_NETLIST=$(abspath $(FLAT_TOP_NETLIST)) CHECK_SLICE_NETLIST=$(abspath $(FLAT_SLICE_NETLIST)) \
		CHECK_TOP_SPEF=$(if $(FLAT_TOP_SPEF),$(abspath $(FLAT_TOP_SPEF))) CHECK_SLICE_SPEF=$(if $(FLAT_SLICE_SPEF),$(abspath $(FLAT_SLICE_SPEF))) \
		CHECK_THREADS=$(CHECK_THREADS) CHECK_REPORT=$(CHECK_LOG:.log=_$$corner.rpt) \
		sta -exit -no_splash -threads $(CHECK_THREADS) flow/checks/flat_timing.tcl > $(CHECK_LOG:.log=_$$corner.log) 2>&1 || status=1; \
		grep -E '^(PASS|FAIL|     )' $(CHECK_LOG:.log=_$$corner.log) || echo "FAIL flat_timing_$$corner stopped without a result"; \
		grep -E '^Error' $(CHECK_LOG:.log=_$$corner.log); \
		echo "log $(CHECK_LOG:.log=_$$corner.log)"; \
	done; exit $${status:-0}

# scan shift
# The top's chains run through the slices, so the top also needs the stitched slice database.
SCAN_CHAINS ?= $(if $(filter cheadle_lsu,$(call check_setting,DESIGN_NAME)),141,12)
SCAN_SLICE_DB ?= $(if $(filter cheadle_lsu,$(call check_setting,DESIGN_NAME)),$(FLAT_SLICE_RESULTS)/6_final.odb)
# --cone simulates only the cells that clock, enable or carry the chains, which the top needs for its size
SCAN_ARGS ?= $(if $(filter cheadle_lsu,$(call check_setting,DESIGN_NAME)),--cone)

check-scan-shift:
	@mkdir -p $(CHECK_OUT)
	@cd $(CHECKS_ROOT) && python3 flow/checks/scan_shift.py --db $(abspath $(CHECK_DB)) \
		$(if $(SCAN_SLICE_DB),--slice-db $(abspath $(SCAN_SLICE_DB))) --chains $(SCAN_CHAINS) $(SCAN_ARGS) \
		--out $(abspath $(CHECK_OUT))/scan_shift > $(CHECK_LOG) 2>&1 $(check_report)

# seen to fail on bad copies of the slice databases (build/checks/demo)
# utilization: 2_floorplan with every row removed, "FAIL utilization no rows in lsu_slice"
# vt_mix: 2_floorplan with every RVT cell swapped to its SLVT twin, SLVT 82.5% against 25%
# hold_buffers: 2_floorplan with 14,000 unplaced BUFx2 named hold<N> added, 9.79% against 8%
# clock: 3_place, before the tree, "no clock tree" at both corners; 4_cts fails on its own skew and transition
# flat_timing: synthesized top with the placed slice, setup WNS -373.4 ps at SS and 11 crossing constraints unmatched
# scan_shift: 3_3_place_gp with one flop's SI disconnected, chain 11 broken and 8,894 of 9,703 flops shifted,
# with and without --cone; 2_floorplan, before stitching, every chain broken; the top's 2_floorplan, before
# its own chains were stitched, with the slice's 4_cts: the 96 slice chains pass and the 41 top chains fail
