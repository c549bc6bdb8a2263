Runs
====

Slack is setup at SS unless named; hold at FF.

.. list-table::
   :header-rows: 1

   * - run
     - level
     - stage reached
     - WNS (ps)
     - TNS (ns)
     - hold (ps)
     - overflow
     - DRC
     - area (um2, cells)
   * - `sizing`
     - slice
     - synthesis
     - 
     - 
     - 
     - 
     - 
     - 8,516
   * - slice placement 0 (scratch, before the converter pipeline)
     - slice
     - resized placement
     - -240
     - -215
     - not read
     - 
     - not run
     - 
   * - `slice_place_1`
     - slice
     - detailed placement
     - -37.1
     - -3.8
     - -11.0 (FF, no tree)
     - 0.194 (placement)
     - not run
     - 9,408 (synthesis, scan flops counted)
   * - `slice_cts_1` (pass 2, 52%)
     - slice
     - clock tree
     - -9.9
     - -0.02
     - +8.0 (FF, 8 ps margin)
     - 
     - not run
     - 83,363 cells
   * - `slice_grt_1` (pass 2)
     - slice
     - global route, failed
     - 
     - 
     - 
     - about 36,000 (stopped)
     - not run
     - 
   * - `slice_pass_3` (46%)
     - slice
     - global route, failed
     - -29.7 after the tree
     - -0.40
     - +8.0
     - about 6,200 in round 1 (stopped)
     - not run
     - 5,814 hold buffers
   * - `slice_pass_4` (pins between the SRAMs)
     - slice
     - global route, failed
     - -8.9 after the tree
     - -0.01
     - +8.0
     - about 37,000 at iteration 5 (stopped)
     - not run
     - 5,753 hold buffers
   * - `slice_pass_5` (one offset table gate)
     - slice
     - global route, failed in the incremental re-route (GRT-0232)
     - -28.0 after the tree
     - -0.21
     - +8.0
     - 734 after the first pass (max 9 H, 5 V a cell)
     - not run
     - 11,093 um2, 86,171 cells after the tree
   * - `slice_route` pass 7 (new tree on pass 5's placement)
     - slice
     - detailed route, stopped at about 7,000 violations
     - -7.7 after the tree
     - 
     - +8.0
     - 0
     - about 7,000 (stopped)
     - 4,817 hold buffers (3.17%)
   * - `slice_route` pass 8 (sparse port band)
     - slice
     - GDS, `signoff` by group
     - -29.5 (signoff)
     - -5.27
     - -1.9 (signoff, 2 scan paths)
     - 0
     - 60 router violations, lvs 8 shorts
     - 52.1% utilization, 5,025 hold buffers (3.32%)
   * - `slice_route` ECO 1 and 2 on pass 8
     - slice
     - detailed route, stopped (899 and 1,001 violations)
     - +5.0 in the ECO's estimate
     - 
     - +8.0 and +2.0 in the estimate
     - 
     - not converged, no database kept
     - 615 and 321 cells added
   * - `top_place` run 16 (LVT, pipeline changes)
     - top
     - detailed placement
     - -356.6
     - -27.7
     - not read
     - not run
     - not run
     - 
   * - `top_place` run 17
     - top
     - detailed placement, failed (DPL-0036)
     - 
     - 
     - 
     - 
     - not run
     - 154,827 cells at synthesis
   * - `top_place` run 18 (bands sized for repair growth)
     - top
     - detailed placement
     - -399.3
     - -111.8
     - not read
     - not run
     - not run
     - 253,616 cells, die 1,100.7 by 342.4 um
   * - `top_place` run 25 (RTL of e76d61e, the third round, after the freeze)
     - top
     - detailed placement
     - -154.5
     - -19.6
     - not read
     - not run
     - not run
     - die 1,089.5 by 424.2 um
   * - `top_place` run 26 (RTL of 78d6137, the fourth round; grid and coalescer spread)
     - top
     - detailed placement
     - -86.5
     - -5.4
     - not read
     - not run
     - not run
     - die 1,089.1 by 425.3 um
   * - `top_place` run 27 (RTL of 5b1c3b4, rectangle east of the coalescer)
     - top
     - detailed placement
     - -67.9
     - -8.9
     - not read
     - not run
     - not run
     - 
   * - `top_place` run 28 (rectangle centred)
     - top
     - detailed placement
     - -97.4
     - -7.6
     - not read
     - not run
     - not run
     - 
   * - `top_place` run 29 (RTL of f51c66a, setup repair in placement)
     - top
     - detailed placement; tree and global route
     - +2.6 placed; -205.7 after the tree, no repair
     - 0 placed; -144.1 after the tree
     - -238.2 after the tree (tree step's report)
     - 354,941 (new layer adjustments); 38,563 with run 23's (run 23: 1,280)
     - not run
     - 290 pins over the slew limit; 1,672 cells outside their regions
   * - `top_place` run 30 (RTL of f51c66a, centre span back on the channel)
     - top
     - detailed placement; tree and global route
     - -7.2 placed; -317.9 after the tree, no repair
     - -0.3 placed; -72.9 after the tree
     - -205.3 after the tree (tree step's report)
     - 128,529
     - not run
     - 251 pins over the slew limit; 1,822 cells outside their regions
   * - `top_place` run 31 (wider centre span, density 0.36)
     - top
     - detailed placement; tree and global route
     - -23.0 placed; -301.1 after the tree, no repair
     - -1.6 placed; -76.1 after the tree
     - -214.7 after the tree (tree step's report)
     - 166,113
     - not run
     - 1,379 cells outside their regions
   * - `top_place` run 32 (run 31 with the centre merges as strips)
     - top
     - detailed placement; tree and global route
     - -24.3 placed; -249.8 after the tree, no repair
     - -1.4 placed; -84.4 after the tree
     - -221.7 after the tree (tree step's report)
     - 85,459
     - not run
     - 1,199 cells outside their regions
   * - `top_place` run 33 (run 32 on a 196 um spine)
     - top
     - detailed placement; tree and global route
     - -17.7 placed; -275.7 after the tree, no repair
     - -0.1 placed; -106.1 after the tree
     - -298.3 after the tree (tree step's report)
     - 49,403
     - not run
     - 1,167 cells outside their regions; die 1,085.616 by 461.160
   * - `top_place` run 34 (run 33 with the coalescer spread evenly; the flow's defaults)
     - top
     - detailed placement; tree and global route
     - -17.3 placed; -315.2 after the tree, no repair
     - -0.2 placed; -153.2 after the tree
     - -293.3 after the tree (tree step's report)
     - 39,280
     - not run
     - 1,204 cells outside their regions; die 1,085.616 by 461.160
   * - `slice_route` pass 9 (a sparse corner under the west SRAM column)
     - slice
     - detailed route (20 iterations), GDS, `signoff` timing, layout, logic, gatesim, decks
     - -25.8 placed; -53.7 routed (signoff, SS)
     - -1.26 placed; -1.26 routed
     - +1.5 at FF (signoff)
     - 0
     - 2 router violations; drc pass, lvs pass
     - 86,483 cells, 52.4%
   * - `slice_route` pass 9 with its timing ECO (the slice's current database)
     - slice
     - routed ECO (resumed after DRT-1231 with one flop moved), GDS, `signoff` as above
     - -34.4 (signoff, SS)
     - -0.85
     - -0.9 at FF on 1 scan path (signoff)
     - 
     - 2 router violations; drc pass, lvs pass
     - 86,716 cells, 52.5%
   * - `slice_route` pass 10 (0.54 um between each column's SRAMs)
     - slice
     - detailed route (converged in 10 iterations), GDS, `signoff` timing, layout, logic, gatesim, decks
     - -1.0 after the tree and its repair; -30.0 routed (signoff, SS, 182 endpoints)
     - -1.31 routed
     - -1.7 at FF on 2 port paths (signoff)
     - 0
     - 0 router violations; drc pass, lvs pass
     - 85,970 cells, 52.2%
   * - `top_place` run 35 (run 34 with the release stage east of the coalescer)
     - top
     - detailed placement; tree step stopped (a region member removed by repair, now fixed)
     - -16.7 placed
     - -0.3 placed
     - 
     - 
     - not run
     - region check stopped with an error after 10 failing checks
   * - `top_place` run 35b (run 35 again with the fixed region scripts; the flow's default)
     - top
     - global route, no timing repair
     - -16.7 placed; -272.0 after the tree, no repair
     - -0.3 placed; -151.6 after the tree
     - -295.3 after the tree (tree step's report)
     - 8,757 (3,625 on M6)
     - not run
     - 1,429 cells outside their regions (18 of 92 checks); die 1,085.616 by 461.160
   * - `top_place` tree study and trials t1, t2 on run 34's placement
     - top
     - clock tree, read at SS alone
     - -315.1 (run 34's tree), -261.1 (t1: gate clustering 8 within 60 um); t2 as t1
     - -186.6, -187.4
     - -278.3 both; 14,002 and 13,157 failing endpoints
     - 
     - not run
     - register mean 1,044.8 ps (t1: 964.4), 5% to 95% 62.5 ps (t1: 80.4)
   * - `top_place` tree trials c1 to c9 on run 35b's placement
     - top
     - clock tree, read at SS alone
     - -280.7 (run 35b's tree, read anew); c8: -297.4; c9: -287.9
     - -166.0; c8: -101.8; c9: -97.4
     - -289.1; c8: -173.5; c9: -185.7 (at SS)
     - 
     - not run
     - c8: register mean 897.1 ps, 5% to 95% 72.5 ps, 4,353 delay buffers
   * - `top_place` run 36 (the rebuilt tree, buffers 120 um apart, setup and hold repair; the flow's default)
     - top
     - clock tree with repair; global route stopped before it began
     - -297.1 after the tree; -158.6 after repair (tree step); -162.4 (tree study, SS)
     - -96.9 after the tree; -80.1 after repair (study)
     - -123.7 after repair (tree step); -125.2 at SS (study), 2,786 endpoints
     - 
     - not run
     - 38,035 hold buffers (5.46%); clock check skew 109.9 ps SS, transition 337.3 ps
   * - `top_place` run 37 (as run 36, buffers 60 um apart)
     - top
     - clock tree with repair, global route (48 min, 14.1 GB)
     - -313.1 after the tree; -154.1 after repair (tree step); -167.6 (study, SS)
     - -89.3 after the tree; -107.3 after repair (study)
     - -162.4 after repair (tree step); -151.8 at SS (study), 3,033 endpoints
     - 8,834 (3,674 on M6)
     - not run
     - 36,467 hold buffers (5.25%); clock check skew 98.0 ps SS, transition 337.3 ps
   * - `top_route` run 36 (run 36's tree; router alone, first pass)
     - top
     - global route (45 min, 14.1 GB), detailed route first pass (1 h 32 min, 41.0 GB), fill,
       final report, GDS
     - -649.1 (flat timing, SS, with slice pass 10's ECO)
     - -2,316.9 (flat timing, SS)
     - -185.1 at SS, -201.8 at FF (flat timing)
     - 9,084 (3,746 on M6)
     - 72,349 router violations after the first pass
     - clock check skew 175.5 ps SS, transition 348.9 ps; hold buffers 5.46%; utilization 18.4%
   * - `top_place` run 38 (as run 36, with tree reach and port hold)
     - top
     - clock tree with repair and the port-hold step (1 h 28 min)
     - -305.8 after the tree; -167.3 after repair (tree step); -179.8 (study, SS)
     - -145.1 (study)
     - -265.9 after the tree; -88.7 after repair and port hold (tree step); -79.7 at SS (study)
     - not run
     - not run
     - 35,111 + 19,256 hold buffers (7.62%); clock check skew 194.1 ps SS, transition 104.4 ps
   * - `slice_route` pass 10, second timing ECO (30 ps setup margin; second attempt)
     - slice
     - routed ECO (39 min, 29.5 GB; first attempt stopped on DRT-1231), finish, `signoff`
     - -24.0 (signoff, SS, 30 endpoints)
     - -0.24
     - +0.6 (every corner)
     - 
     - 0 router violations; drc, lvs, routing pass
     - 86,613 cells; slew 14 pins over; clock check, scan shift pass; SLVT 11.4%
   * - `top_place` run 39 (the flow's defaults: run 36's tree with the port-hold step)
     - top
     - clock tree with repair and the port-hold step (1 h 28 min)
     - -162.4 (study, SS)
     - -80.1 (study)
     - -47.8 at SS (study), 289 endpoints
     - not run
     - not run
     - 59,299 hold buffers, 8.26% (over 8%); clock check as run 36
   * - `top_route` run 36, `signoff` one part a run (slice views of pass 10's second ECO)
     - top
     - timing (48 min), decks (1 h 36 min), logic, function and project (17 min), layout (30 min), ir (55 min); LVS stopped by the out-of-memory killer three times, clock audit and routing check stopped unfinished
     - -638.5 (signoff, SS)
     - -1,675
     - -189.8 (FF); -137.2 at SS
     - 
     - 9,551 judged DRC markers in 23 rules; LVS no verdict
     - slew over 120 ps on 12,460 pins; IR 6.1% VSS, 2.88% VDD; crossings fail
   * - `top_place` run 40 (the flow's defaults with the port-hold step's hold cells; slice views of pass 10's third ECO)
     - top
     - clock tree with repair and the port-hold step (58 min)
     - -162.4 (study, SS)
     - -76.5 (study)
     - -47.4 at SS (study), 302 endpoints
     - not run
     - not run
     - 39,940 + 13,370 hold cells (7.32%); clock check skew 109.9 ps SS, transition 337.3 ps
   * - `slice_route` pass 10, third timing ECO (clock delays after the store convert and product gates; second attempt)
     - slice
     - routed ECO (26 min, 29.9 GB; first attempt stopped on DRT-1231), finish, whole `signoff` twice
     - +8.0 (signoff, SS)
     - 0
     - +6.8 (FF; +15.7 at SS)
     - 
     - 0 router violations; drc, lvs, routing pass
     - 11,153.3 um2; SIGNOFF PASS (27 checks); slew, clock check, scan shift pass; SLVT 11.4%, hold buffers 3.42%
   * - `top_place` run 41 (RTL of 1120fe5: one core reset synchronizer output; tree balance with launch room; from synthesis on the slice views of pass 10's third ECO)
     - top
     - synthesis to the tree step (48 min + 48 min, 8 threads), global route
     - -259.2 placed; -113.4 (tree study, SS)
     - -143.0 placed; -53.7 (study)
     - -72.4 at SS (study), 611 endpoints
     - see `top_route` run 41
     - see `top_route` run 41
     - hold buffers 6.89%; clock check skew 237.6 ps SS, transition 307.4 ps; crossings and structure pass on the placed netlist
   * - `top_place` run 42 (run 41's global placement with the core reset's fanout by region)
     - top
     - resize, detailed placement and setup repair (49 min, 4 threads)
     - -50.3 placed (reset into the L1 request head -46.8)
     - -14.2 placed
     - not read
     - not run
     - not run
     - 
   * - `top_route` run 41 (router alone, first pass; slice views and GDS of pass 10's third ECO)
     - top
     - global route (41 min, 14.3 GB), detailed route first pass (1 h 34 min, 41.4 GB), fill, final report, GDS; `signoff` timing, logic, function and project, layout
     - -428.9 (signoff, SS; flat timing the same)
     - -879
     - -163.9 (FF); -97.2 at SS
     - 9,395 (3,787 on M6)
     - 74,158 router violations after the first pass; decks not run
     - slew over 120 ps on 12,585 pins; crossings, macros, placement, power, grid pass; clock check skew 264.0 ps SS, transition 416.5 ps; hold buffers 6.89%
   * - `slice_route` pass 10 timing ECO, fourth attempt (both flops moved)
     - slice
     - routed ECO (34 min, 29.6 GB), finished twice (port net renamed), `signoff`
     - -26.0 (signoff, SS, 71 endpoints)
     - -0.50
     - -5.1 at SS, -4.6 at FF (one scan input)
     - 
     - 0 router violations; drc, lvs, routing pass
     - 86,203 cells; slew 13 pins over; clock check and scan shift pass
   * - `slice_route` pass 10 timing ECO, three attempts
     - slice
     - routed ECO: stopped twice on DRT-1231, third (retry in session) stuck at 629 violations
     - -30.0 before it
     - 
     - 
     - 
     - 629 (not used)
     - 
   * - `top_route` run 24 (run 23's global route, router alone)
     - top
     - detailed route (first pass and one repair iteration), fill, final report, GDS,
       `signoff` timing, layout, logic, gatesim and decks groups
     - -580.2 (signoff, SS)
     - -581.1 (signoff, SS)
     - -243.7 at SS, -162.1 at FF (signoff)
     - 1,280 (run 23's global route)
     - 107,208 router violations (49,313 markers in its report); `signoff` drc 19,193 markers
       on 938 drawn windows, lvs 3,401 shorts
     - 275,936 cells, 46,221.7 um2 outside the slices
   * - `top_place` run 21 (run 20's global route, `clk` pin on its track)
     - top
     - detailed route, killed twice for memory after 60% of the first pass (41.5 GB at 10
       threads, 41.3 GB at 8)
     - 
     - 
     - 
     - 1,087 (run 20's global route)
     - 107,310 at 60% of the first pass
     - 
   * - `top_place` run 23 (RTL of 7bbec8d, 44 scan chains on `clk`)
     - top
     - global route, no timing repair (first attempt stopped in the scan stitch, 1,020 flops
       on a chain)
     - -408.0 placed, -591.7 after the tree
     - -105.0 placed, -141.7 after the tree
     - -242.1 after the tree, not repaired
     - 1,280 after 5 extra iterations
     - not run
     - die 1,089.5 by 423.9 um, 27,630 um2 of top cells at synthesis
   * - `top_place` run 22 (RTL of 7617a91, clock gates split by location)
     - top
     - global route (no timing repair), with a setup-repair probe after the tree
     - -375.9 placed, -781.2 after the tree, -372.4 after the repair probe
     - -310.7 placed, -499.0 after the tree, -420.1 after the repair probe
     - -310.4 after the tree, not repaired
     - 1,136 after 5 extra iterations
     - not run
     - die 1,086.9 by 420.1 um, 26,125 um2 of top cells at synthesis
   * - `top_place` tree probe on run 20's placement (clock gates split)
     - top
     - clock tree
     - -923.7 after the tree
     - -700.6 after the tree
     - -196.8 after the tree
     - 
     - 
     - 442 clock gates (182 before the split)
   * - `top_place` run 20 (spine 160 um, coalescer candidate stage, slice trunk)
     - top
     - global route; detailed route stopped at 60% of its first pass (DRT-0255 on the clock port's net)
     - -746.0 placed (slice insertion not offset), -1,163.5 after the tree
     - -364.0 placed, -904.3 after the tree
     - -258.3 after the tree, not repaired
     - 1,087 after 5 extra iterations (kept); 135 after 20 in the first attempt
     - 107,310 at 60% of the first pass
     - 265,482 cells and 25,592 taps after the tree (44,292 um2), die 1,090.8 by 418.5 um
   * - `top_place` run 19 (queue with the coalescer, layer offset north)
     - top
     - clock tree; global route stopped with overflow after three rounds of iterations
     - -621.7 placed (slice insertion not offset), -1,238.6 after the tree
     - -390.5 placed, -708.6 after the tree
     - -225.2 after the tree, not repaired
     - not cleared in 30 extra iterations (no figure printed)
     - not run
     - 266,398 cells after the tree, 953 outside their regions
   * - `top_place` run 13
     - top
     - detailed placement
     - -623
     - -174
     - not read
     - not run (26.8% of spine bins over 100% in the estimate)
     - not run
     - 205,154 instances with taps
   * - `slice_route` pass 11 (slice RTL of b267809, from synthesis)
     - slice
     - routed (1 h 45 min, 8 threads, 26.6 GB), finish, whole `signoff`; ECO round stopped twice on DRT-1231, third attempt routed to 0 violations, probe at SS: setup -28.2 ps on 25 endpoints, hold -8.9 ps
     - -50.3 (signoff, SS, 490 endpoints); -80.7 placed, -38.4 after the tree, -64.4 at global route
     - -0.92
     - passes
     - 0
     - 0 router violations; drc, lvs, routing pass
     - 72,663 cells at synthesis; slew 170 pins over; port skew 63.0 ps; utilization 53.4%, SLVT 9.3%, hold buffers 3.37%, scan shift 9,723 of 9,723
   * - `top_place` run 43 (top RTL of b267809, from synthesis on pass 11's tree views)
     - top
     - synthesis to global route (25 min, 55 min, 37 min; 6 threads)
     - -28.1 placed; -101.3 after the tree; -126.5 (tree study, SS, global route)
     - -0.39 placed; -138.5 (study)
     - -65.1 after the tree; -53.2 (study, SS)
     - 9,260 (4,555 on M6)
     - not routed
     - hold buffers 7.23%, SLVT 0.0%, utilization 18.6%; clock check skew 356.7 ps SS, transition 328.1 ps
   * - `slice_route` pass 11, first ECO round (`make slice-eco`, third attempt)
     - slice
     - routed (about 45 min of routing), finish, whole `signoff` (`build/signoff/slice-eco1`)
     - -28.2 (33 endpoints)
     - -0.24
     - -15.8 (60 endpoints)
     - 0
     - 0; drc, lvs, routing pass
     - slew 39 pins over (286.4 ps, a detoured net); port skew 41.2 ps
   * - `slice_route` pass 11, second ECO round (`make slice-eco2-run`)
     - slice
     - routed (about 50 min), finish, whole `signoff` (`build/signoff/slice-eco2`)
     - -35.1 (17 endpoints)
     - -0.21
     - +8.6
     - 0
     - 0; drc, lvs, routing pass
     - slew 17 pins over (144.3 ps); 979 nets rerouted
   * - `slice_route` pass 11, third ECO round (`make slice-eco3-run`, third start)
     - slice
     - routed (about 40 min), finish, whole `signoff` (`build/signoff/slice-eco3`)
     - -20.6 (7 endpoints)
     - -0.06
     - passes
     - 0
     - 0; drc, lvs, routing pass
     - slew 9 pins over (136.0 ps); 576 nets rerouted
   * - `slice_route` pass 11, fourth ECO round (`make slice-eco4-run`, second start; the first stopped by the out-of-memory killer)
     - slice
     - routed (about 40 min), finish, `signoff` stopped after 22 min with all but drc and mutants (`build/signoff/slice-eco4`)
     - -5.8 (1 endpoint)
     - -0.01
     - passes
     - 0
     - 0; lvs, routing pass
     - slew 1 pin over (`wb_id[2]`, 121.7 ps); 264 nets rerouted
   * - `slice_route` pass 11, fifth ECO round, the A0 slice (`make slice-eco5-run`, three swaps in place)
     - slice
     - final report and GDS (6 min), whole `signoff`: SIGNOFF PASS (`build/signoff/slice-eco5`)
     - +1.1
     - 0
     - +8.3
     - 0
     - 0; drc, lvs, routing pass
     - 89,730 cells, 11,388.7 um2; port skew 42.6 ps; drop 0.31%; utilization 54.0%, SLVT 10.5%, hold buffers 3.89%, scan shift 9,723 of 9,723; clock check 83.5 ps transition and 72.9 ps skew at SS, missed
   * - `slice_route` B0 ECO on the A0 slice, first round (`make slice-b0-run`)
     - slice
     - routed (about 55 min, 8 iterations, 29 GB), finish, `signoff --only slack,electrical,frozen,placement` (`build/signoff/slice-b0`)
     - -11.0 (22 endpoints; A0 at B0 rules +1.1)
     - -0.12
     - -30.9 (59 endpoints; A0 at B0 rules +3.3)
     - 0
     - 0 router violations; drc not run
     - 1,954 cells added (2.2%), 124 resized, 55 moved; slew 190 pins over 90 ps (A0: 1,531)
   * - `slice_route` B0 ECO, second round (`make slice-b0r2-run`)
     - slice
     - routed (27 min, 7 iterations, 30.2 GB), finish, whole `signoff` (`build/signoff/slice-b0r2`)
     - -77.7 (37 endpoints)
     - -0.79
     - +2.8
     - 0
     - 0 router violations; drc, lvs, routing pass
     - 2,140 cells added since A0 (2.33%), none moved; slew 229 pins over 90 ps (495.6 ps worst)
   * - `slice_route` B0 ECO, third round (`make slice-b0r3-run`)
     - slice
     - routed (28 min, 0 violations), finish; `signoff` stopped by hand for the fourth round
     - -24.7 (flow's final report)
     - -0.04
     - 
     - 0
     - 0 router violations
     - 2,168 cells added since A0 (2.36%); 91 pins over 90 ps (flow's final report)
   * - `slice_route` B0 ECO, fourth round (`make slice-b0r4-run`, second repair with A0 cells held at their size)
     - slice
     - routed (29 min, 0 violations), finish
     - -8.2 (flow's final report)
     - -0.01
     - 
     - 0
     - 0 router violations
     - 2,184 cells added (2.37%); 70 pins over 90 ps (flow's final report); detoured A0 nets (net30113 41.3 fF, 11.8 fF at A0)
   * - `slice_route` B0 ECO, fifth round (`make slice-b0r5-run`, nets of slew violators routed again)
     - slice
     - routed (6 threads, 0 violations), finish, whole `signoff` (`build/signoff/slice-b0r5`, 25 min, SIGNOFF OPEN)
     - -11.9 (24 endpoints; flow's final report -8.15)
     - -0.15
     - +2.7
     - 0
     - 0 router violations; drc, lvs, routing pass
     - 2,186 cells added (2.38%), none moved; 61 pins over 90 ps at SS (388.7 ps worst); frozen 7 of 7
   * - `top_place` run 44 (run 43's placement, tree on the routed slice's views)
     - top
     - tree (69 min, 6 threads, 5.6 GB); global route started and stopped by hand after 23 min, beside the slice's fourth ECO round, for memory
     - -79.8 after the tree (the flow's estimate)
     - -15.1
     - -74.0
     - 
     - not routed
     - 3,365 delay buffers, 3,404 hold buffers, 11,750 port-hold cells

   * - `top_route` run 45 (run 43's placement, tree on the A0 slice's views)
     - top
     - tree (63 min), global route (47 min, 14.3 GB), router's first pass (1 h 42 min, 40.4 GB), fill, final report and GDS; `signoff` timing, logic and layout parts (`build/signoff-top45-*`), own checks
     - -501.3 at SS routed (-79.6 after the tree, the flow's estimate)
     - -1,689
     - -242.5 at FF routed (-87.4 after the tree)
     - 9,573
     - 76,762 router violations; decks not run
     - macros fails: built on a trial slice's abstract 0.864 um wider than the A0 slice's, so not an A0 top; 13,093 pins over 120 ps at SS; scan shift 118,566 flops pass; clock skew 351.3 ps
   * - `top_place` run 46 (from synthesis on the A0 slice's abstract)
     - top
     - synthesis to placement (28 min), tree (45 min, 5.6 GB), global route (51 min, 14.7 GB); not routed
     - -39.0 placed; -64.0 after the tree (the flow's estimate)
     - -6.85
     - -97.7 after the tree
     - 10,462
     - not routed
     - die 1,082.592 by 461.160 um; 3,547 delay buffers, 13,150 port-hold cells; hold buffers 7.57%
   * - `top_route` run 46 routed (`make -f flow/top.mk top-route-lean FLOW_VARIANT=r46 TOP_ROUTE_ITER=0`, then fill and final)
     - top
     - router's first pass (1 h 37 min 51 s, 8 threads, 40.3 GB), fill, final report (34 min 50 s, 18.1 GB), GDS with the A0 slice's GDS; `signoff` layout and part of logic read, timing not read (`build/signoff-top46-*`, lost)
     - -375.6 (global route's own parasitics, SS; not judged routed)
     - -848.9 (the same)
     - -155.5 (the same, SS)
     - 10,462
     - 77,502 router violations (47,225 markers); decks not run
     - macros 7 of 7 pass (the A0 slice's abstract), grid, placement and power (356.44 mW) pass; drop estimate 2.25%
   * - `top_route` run 47 (run 46's tree, setup repair after the global route, `TOP_GRT_REPAIR=1`)
     - top
     - global route with the repair hook; outcome not read before the session ended, no result (the flow's own repair step stopped by hand before it)
     - 
     - 
     - 
     - 
     - not routed
     - 
   * - `slice_route` pass 11 rebuilt (`make slice-eco5` from an empty build folder, 2026-12-29)
     - slice
     - routed (8 threads, 55 min of routing), finish, then the five ECO rounds (3 h 51 min in all), whole `signoff` on the fifth round (`build/signoff/slice-eco5`, 17 min, SIGNOFF FAIL)
     - pass 11 -50.35, rounds -28.15, -35.05, -24.00, -16.34 (flow's final report; first build -50.3, -28.2, -35.1, -20.6, -5.8); fifth round -8.9 at SS (signoff, 3 endpoints; first build +1.1)
     - -0.02 (fifth round)
     - +8.4 (fifth round)
     - 0
     - 0 router violations in every round; drc, lvs, routing pass
     - 27 checks pass, slack fails; utilization 54.0%, SLVT 10.5%, hold buffers 3.89%, scan shift pass; clock check 73.8 ps skew and 83.5 ps transition at SS, missed; pass 11's views for run 48 (`build/views-pass11`)
   * - `top_place` run 48 (from synthesis on the rebuilt pass 11's views, `FLOW_VARIANT=r48`, 6 threads)
     - top
     - synthesis to placement (23 min), tree (37 min, 5.5 GB), beside the slice's ECO rounds; no global route (`runs/top_route.rst`, Run 48 to its tree)
     - -39.88 placed; -108.03 after the tree (the flow's estimate)
     - -3.74 placed; -31.82 after the tree
     - -61.81 after the tree
     - 
     - not routed
     - 9,019 hold buffers; hold buffers 6.54%, utilization 18.5%, SLVT 0.0% on its tree
   * - `top_place` run 49 (from synthesis on the rebuilt A0 slice's fifth-round views, `FLOW_VARIANT=r49`, 6 threads)
     - top
     - synthesis to placement (22 min), tree (46 min); no global route (`runs/top_route.rst`, Run 49 to its tree)
     - -36.41 placed; -92.91 after the tree (the flow's estimate)
     - -3.18 placed; -24.72 after the tree
     - -97.78 after the tree
     - 
     - not routed
     - 15,612 hold buffers; hold buffers 6.82%, utilization 18.6% on its tree
   * - `top_route` run 50 (from synthesis on the rebuilt pass 11's views with the fifth round's obstruction edge, `FLOW_VARIANT=r50`, 6 threads)
     - top
     - placement (29 min 33 s), tree (45 min 15 s), global route (40 min 20 s, 14.5 GB); not routed; its timing views are pass 11's, so it is not an A0 top (`runs/top_route.rst`, Run 50 to its global route)
     - -39.88 placed; -108.03 after the tree; -472.8 at global route on its own parasitics
     - -3.74 placed; -31.82 after the tree; -1,027.7 at global route
     - -61.81 after the tree; -120.2 at global route (SS)
     - 10,014
     - not routed
     - 9,019 hold buffers
   * - `slice_route` pass 11 rebuilt again (`make slice-eco5`, 2026-12-30), then the sixth ECO round (`make slice-eco6`, seven SLVT swaps in place from `make slice-swap-probe PROBE_VARIANT=eco5 SWAP_PROBE_CLOCK=1`)
     - slice
     - rebuild 4 h 43 min (8 threads, 30.0 GB peak), every stage equal to the first rebuild; sixth round 6 min; views, `make slice-release`; whole `signoff` on the sixth round (`build/signoff/slice-eco6`, about 18 min): SIGNOFF PASS, the delivered A0 slice (`runs/slice_route.rst`, The A0 slice rebuilt again, and its sixth round)
     - fifth round -8.94 (signoff); sixth round +3.80 (signoff)
     - 0 (sixth round)
     - +4.37 at SS, +8.66 at FF (sixth round)
     - 0
     - 0 router violations; drc, lvs, routing pass
     - 11,388.4 um2, 89,731 cells; 27 checks pass; utilization 54.0%, SLVT 10.5%, hold buffers 3.89%, scan shift 9,723 of 9,723 pass; clock check 81.3 ps skew and 83.5 ps transition at SS, missed (`build/checks/lsu_slice_eco6`)
   * - `top_route` run 51 (from synthesis on the delivered A0 slice's abstract and views, `make -f flow/top.mk top-layout FLOW_VARIANT=r51 TOP_CORES=6`, files of commit 3709aba)
     - top
     - synthesis to placement (26 min), tree (56 min 46 s), global route, the router's first pass alone (1 h 22 min, 40.4 GB), fill, final report (41 min) and GDS: 4 h 23 min; `signoff` in parts (`build/signoff/top51-*`; `runs/top_route.rst`, Run 51)
     - -36.41 placed; -92.91 after the tree; -603.6 routed (signoff), -332.3 at TT, -168.9 at FF
     - -3.18 placed; -21.32 after the tree; -1,562 routed
     - -99.29 after the tree (SS); -267.8 routed at FF, -216.1 at SS (signoff)
     - 9,887
     - 76,086 router violations (47,133 markers); decks not run
     - 15,660 hold buffers; utilization 18.6%, SLVT 0.0%, hold buffers 6.82% pass; clk skew 395.6 ps, clock transition 404.2 ps at SS, missed; slew over 120 ps on 12,761 pins at SS

Records: `sizing.rst`, `slice_place_1.rst`, `slice_cts_1.rst`, `slice_grt_1.rst`,
`slice_pass_3.rst`, `slice_pass_4.rst`, `slice_pass_5.rst`, `top_place.rst`.

Function checks
---------------

On the RTL of commit 599ba7c (the RTL of the slice's pass 5, unchanged since), 3 threads,
unless a row names another.

.. list-table::
   :header-rows: 1

   * - check
     - level
     - result
   * - `signoff --only lock,design,bench,mutants,coverage`
     - top and slice
     - RTL and bench of 87ef1a6 (reserved beats, texel SRAM read-ahead, conversion span,
       store report with the packed register; bench runs rates and the reserved part of
       formats): top OPEN, bench 16 of 16 items (load_interval_cycles 2, issue_to_l1_cycles
       11 over every store, passthrough_cycles 2), coverage 99.8% and 99.8%, mutants 24 of
       30, control 18 of 20 (`build/signoff-fn-top`); slice bench 15 of 15, coverage 99.7%
       and 99.7%, mutants 29 of 30, control 17 of 20 (`build/signoff-fn-slice`); `make
       bench` 12 of 12, `make lint`, the unit tests and the four-state check pass; each
       fault's bench part fails on the RTL before its mend (issue_to_l1_cycles 12; the
       load rate 3.597 after a stall and 3.495 for RGBA8 and RG16F alternating; the
       reserved store's neighbour writes the wrong data)
   * - `make ci` in a fresh clone, empty environment
     - top and slice
     - commit c413086: passes in 24 minutes 35 seconds, beside the slice's ECO route
   * - `make ci` in a fresh clone, empty environment
     - top and slice
     - commit 9f9e9dc (top RTL of 7bbec8d, 44 scan chains on `clk`, bench of 6f3a069): passes
       in 16 minutes. Top: bench 15 of 15 items (load_interval_cycles 2, issue_to_l1_cycles
       11, passthrough_cycles 2), coverage 99.6% of lines and 99.5% of branches, mutants 25
       of 30 (open, survivors 0, 1, 5, 7, 19), control draw 17 of 20; slice function groups
       and both levels' early checks pass; `make lint` and the four-state check pass
   * - `signoff --only lock,design,bench,mutants,coverage`
     - top
     - RTL of 7617a91 with the bench of 6f3a069 (full-width layer offsets): OPEN, bench 15
       of 15, coverage 99.7% and 99.7%, mutants 25 of 30; the layer offset's carry mutant,
       which the bench of 7617a91 let pass (24 of 30), is caught (`build/bench_layer/top`)
   * - `signoff --only lock,design,bench,mutants,coverage`
     - top
     - RTL and bench of 6db0c65 (coalescer candidate register; the bench expects a load to
       reach the L1 in 11 cycles): OPEN, 4 groups pass, bench 15 of 15 items
       (load_interval_cycles 2, issue_to_l1_cycles 11, passthrough_cycles 2), coverage 99.7%
       of lines and 99.7% of branches, mutants 25 of 30 with the same five survivors, control
       draw 17 of 20 (`build/signoff-fn4`)
   * - `signoff --only lock,design,bench,mutants,coverage`
     - top
     - RTL and bench of b0e874d (heads clear under a core reset; the bench judges the
       idle-zero rule from the fourth cycle of a core reset): OPEN, 4 groups pass, bench
       15 of 15 items, mutants 25 of 30 (`build/signoff-fn3`). `make bench` 11 of 11 and the
       four-state check pass on the same RTL.
   * - `signoff --only lock,design,bench,mutants,coverage`
     - top
     - RTL of 754ef4d, bench of 35e39d3: OPEN, 4 groups pass. Bench 15 of 15 items
       (load_interval_cycles 2, issue_to_l1_cycles 10, passthrough_cycles 2), coverage
       99.7% of lines and 99.7% of branches, control draw 17 of 20. Mutants 25 of 30 (26
       needed), an open item. No survivor changes a port under the inputs that the interface
       document allows. The `lsu_pack` code limit bit was proved equivalent on the module
       (Yosys `equiv_induct`). The other four rest on reading, and the bench passes on RTL
       copies that carry each change: no present channel reads the `lsu_extract` fill byte,
       the `lsu_store_path` advance select is never used because a store's first step waits
       a cycle after the previous store's last step, the `lsu_return` `rel_valid` reset is
       covered by the slices' own reset in the same cycle, and the inverted test enable only
       keeps the store data register's gate open
   * - `signoff --only lock,design,bench,mutants,coverage`
     - slice
     - RTL of 754ef4d, bench of 35e39d3: PASS, 5 groups; mutants 29 of 30 (survivor
       `lsu_pack` `field_zero`), control draw 17 of 20; coverage 99.3% of lines and 99.5% of
       branches
   * - `signoff --early` on pass 5's `3_place.odb`
     - slice
     - PARTIAL: lock, placement, sdc, constrained, exceptions pass (pass 3 database)
   * - `make -f tests/xcheck/xcheck.mk xcheck` (four-state, Icarus)
     - top
     - XCHECK PASS, 695 cycles; failed on the RTL of 36ae6fb (`wb_tag`, `l1_req_write`
       unknown while idle), fixed in 3323467
   * - `make converters-test`, `make slice-test`, `make bench`
     - units, slice, top
     - 68,271, 23 and 11 of 11 pass

Physical checks
---------------

The project's own scripts (`flow/checks/`), on the databases named.

.. list-table::
   :header-rows: 1

   * - check
     - database
     - result
   * - utilization
     - slice pass 5 `4_cts`
     - 52.3% (46% at the floorplan)
   * - SLVT share
     - slice pass 5 `4_cts`
     - 10.8%, PASS (limit 25%)
   * - SLVT share
     - top run 18 `3_place`
     - 0.0%, PASS (run 16: 0.0%, run 13: 37.6%)
   * - hold-buffer area
     - slice pass 5 `4_cts`
     - 3.21%, PASS (limit 8%)
   * - clock skew and transition at port registers
     - slice pass 3 `4_cts`
     - FAIL: skew 104 ps at SS, 62 ps at FF; 104 clock pins over 60 ps at SS
   * - scan shift (Icarus)
     - top run 3_3 with slice pass 3 `4_cts`
     - PASS, 137 chains: 96 of 808 or 809, 40 of 805 or 806, one of 43
   * - flat timing, routed netlists and SPEF
     - top run 24 `6_final` with slice pass 8 `6_final`
     - SS setup -580.2 ps, hold -243.7 ps; FF hold -162.1 ps; into slices -456.1 ps
       setup at SS; 12,174 top drivers without parasitics (FAIL)
   * - scan shift (Icarus, cone of the chains)
     - top run 24 `6_final` with slice pass 8 `6_final`
     - PASS, 118,506 of 118,506 flops through 141 chains
   * - utilization, SLVT share, hold-buffer area
     - top run 24 `6_final`
     - 19.4%; 0.0% PASS; 0.00% PASS (no hold repair ran)
   * - clock skew and transition at port registers
     - top run 24 `6_final` with its SPEF
     - FAIL: `clk` skew 274.1 ps at SS, 186.8 ps at FF; transition 337.1 ps (522 pins over)
   * - flat timing, no parasitics
     - top `3_4` with slice pass 3 `3_place`
     - SS setup -349 ps, hold -9 ps; FF hold -14 ps
