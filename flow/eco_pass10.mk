# The slice's three timing ECO rounds on pass 10, which its sign-off used up to commit 7a6b8bf.
# They name cells and nets of that netlist, so they run only at that commit, where flow/flow.mk
# included them; this file is kept for the record and no target of the build reads it.

# timing ECO on the routed slice, finished in its own variant folder, with the synthesized netlist
# that sign-off's size, equiv and gatesim checks read
SLICE_ECO_RESULTS = $(BUILD_DIR)/lsu_slice/results/asap7/lsu_slice/eco

.PHONY: slice-eco
slice-eco: slice-final
	mkdir -p $(SLICE_ECO_RESULTS)
	cp $(SLICE_RESULTS)/5_route.odb $(SLICE_RESULTS)/5_route.sdc $(SLICE_RESULTS)/6_final.spef $(SLICE_ECO_RESULTS)/
	cp $(SLICE_RESULTS)/1_2_yosys.v $(SLICE_RESULTS)/1_2_yosys.sdc $(SLICE_ECO_RESULTS)/
	$(SLICE_MAKE) FLOW_VARIANT=eco NUM_CORES=8 DETAILED_ROUTE_END_ITERATION=20 run \
		RUN_SCRIPT=$(PROJECT_DIR)/flow/scripts/route_eco.tcl RUN_LOG_NAME_STEM=5_4_route_eco \
		ECO_SDC=$(PROJECT_DIR)/flow/constraints/lsu_slice_func.sdc ECO_SETUP_MARGIN=5 ECO_HOLD_MARGIN=2 \
		ECO_SLEW_MARGIN=10 ECO_PORT_BUFFER=BUFx4f_ASAP7_75t_L ECO_CLOCK_SPLIT=clkbuf_0_clk_regs \
		ECO_DRC_REPORT=$(SLICE_REPORTS)/5_route_drc.rpt 'ECO_NUDGE=u_store_path.sc_data\[489\]$$_DFF_P_ lane_address\[3\].u_address.product_low\[3\]$$_DFF_P_'
	$(SLICE_MAKE) FLOW_VARIANT=eco NUM_CORES=4 do-finish do-gds

# a second ECO round on the first one's routed database, with margins that cover what the first
# round's route took from its estimates (pass 10: about 31 ps of setup and 7 ps of hold); the clock
# net is not split again
SLICE_ECO2_RESULTS = $(BUILD_DIR)/lsu_slice/results/asap7/lsu_slice/eco2
SLICE_ECO2_REPORTS = $(BUILD_DIR)/lsu_slice/reports/asap7/lsu_slice/eco2

.PHONY: slice-eco2
slice-eco2: slice-eco
	mkdir -p $(SLICE_ECO2_RESULTS) $(SLICE_ECO2_REPORTS)
	cp $(SLICE_ECO_RESULTS)/5_route.odb $(SLICE_ECO_RESULTS)/5_route.sdc $(SLICE_ECO_RESULTS)/6_final.spef $(SLICE_ECO2_RESULTS)/
	cp $(SLICE_RESULTS)/1_2_yosys.v $(SLICE_RESULTS)/1_2_yosys.sdc $(SLICE_ECO2_RESULTS)/
	: > $(SLICE_ECO2_REPORTS)/5_route_drc.rpt
	$(SLICE_MAKE) FLOW_VARIANT=eco2 NUM_CORES=8 DETAILED_ROUTE_END_ITERATION=20 run \
		RUN_SCRIPT=$(PROJECT_DIR)/flow/scripts/route_eco.tcl RUN_LOG_NAME_STEM=5_4_route_eco \
		ECO_SDC=$(PROJECT_DIR)/flow/constraints/lsu_slice_func.sdc ECO_SETUP_MARGIN=30 ECO_HOLD_MARGIN=8 \
		ECO_SLEW_MARGIN=20 ECO_PORT_BUFFER=BUFx4f_ASAP7_75t_L \
		ECO_DRC_REPORT=$(SLICE_ECO2_REPORTS)/5_route_drc.rpt 'ECO_NUDGE=u_load_path.lane_path\[1\].slot_path\[1\].u_unpack.stage_bits\[15\]$$_DFF_P_'
	$(SLICE_MAKE) FLOW_VARIANT=eco2 NUM_CORES=4 do-finish do-gds

# a third ECO round on the second one's routed database: the store path's packing stages (behind
# the store convert clock gate) and the address products (behind each lane's product clock gate)
# missed setup by up to 24 ps with 183 ps and 50 ps of setup room on the paths out of them, so
# those gates' clocks come later by buffers after the gates (two and one BUFx4f); the second
# round's repeater that broke the data slew limit is sized up (runs/slice_route.rst)
SLICE_ECO3_RESULTS = $(BUILD_DIR)/lsu_slice/results/asap7/lsu_slice/eco3
SLICE_ECO3_REPORTS = $(BUILD_DIR)/lsu_slice/reports/asap7/lsu_slice/eco3

.PHONY: slice-eco3
slice-eco3: slice-eco2
	mkdir -p $(SLICE_ECO3_RESULTS) $(SLICE_ECO3_REPORTS)
	cp $(SLICE_ECO2_RESULTS)/5_route.odb $(SLICE_ECO2_RESULTS)/5_route.sdc $(SLICE_ECO2_RESULTS)/6_final.spef $(SLICE_ECO3_RESULTS)/
	cp $(SLICE_RESULTS)/1_2_yosys.v $(SLICE_RESULTS)/1_2_yosys.sdc $(SLICE_ECO3_RESULTS)/
	: > $(SLICE_ECO3_REPORTS)/5_route_drc.rpt
	$(SLICE_MAKE) FLOW_VARIANT=eco3 NUM_CORES=8 DETAILED_ROUTE_END_ITERATION=20 run \
		RUN_SCRIPT=$(PROJECT_DIR)/flow/scripts/route_eco.tcl RUN_LOG_NAME_STEM=5_4_route_eco \
		ECO_SDC=$(PROJECT_DIR)/flow/constraints/lsu_slice_func.sdc ECO_SETUP_MARGIN=20 ECO_HOLD_MARGIN=8 \
		ECO_SLEW_MARGIN=20 ECO_PORT_BUFFER=BUFx4f_ASAP7_75t_L \
		'ECO_RESIZE=wire41369=BUFx12f_ASAP7_75t_L load_slew41206=BUFx4f_ASAP7_75t_L' \
		'ECO_CLOCK_DELAY=u_store_path.u_convert_clock_gate.u_icg=BUFx4f_ASAP7_75t_L*2 *u_product_clock_gate.u_icg=BUFx4f_ASAP7_75t_L*1' \
		ECO_DRC_REPORT=$(SLICE_ECO3_REPORTS)/5_route_drc.rpt 'ECO_NUDGE=lane_address\[3\].u_address.row\[8\]$$_DFF_P_'
	$(SLICE_MAKE) FLOW_VARIANT=eco3 NUM_CORES=4 do-finish do-gds

