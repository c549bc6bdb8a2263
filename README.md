# Cheadle-LSU

Cheadle-LSU is the typed surface load-store unit of a shader core.
It takes a 32-lane image load or store, computes each lane's address from its 16-bit x and y and the surface descriptor (linear, Morton or block tiling, pitch, layer stride, clamp), coalesces the lanes into 64-byte L1 lines, converts texels between 8-, 16- and 32-bit UNORM, SNORM, integer and float channels, RGB10A2 and R11G11B10F and the register layout, and writes load results back to the register file.
A 16-entry scoreboard keeps stores and loads to one tile in order.
It is built for ASAP7 at 1.06 GHz (SS, 0.63 V, 100 C) as a top level, `cheadle_lsu`, around eight copies of the hardened slice `lsu_slice` with four `fakeram7_64x256` SRAMs each.

The top level is not signed off; the slice is.
The design has had its first full pass at both levels, and the top's results are far from clean.
The slice `lsu_slice` is signed off: pass 10 with three timing ECO rounds (`make slice-eco3`, `runs/slice_route.rst`) routes with no router violation, and a whole `signoff` run on it gives SIGNOFF PASS (27 checks, both modes, every corner; `build/signoff/slice-p10eco3b`, and again on the current RTL, whose top-level bench files it reads, `build/signoff/slice-p10eco3c`), with setup +8.0 ps at SS and hold +6.8 ps at FF; the project's clock check, scan-shift simulation (9,703 of 9,703 flops), utilization, SLVT and hold-buffer checks pass on it. Its third round clocks the registers behind the store convert gate and the four address product gates later by buffers after the gates (useful skew, where the paths out of those registers had 183 ps and 50 ps of room) and sizes up the repeater whose net broke the slew limit.
The top is rebuilt from synthesis in run 41 (`runs/top_place.rst`, `runs/top_route.rst`) on the top RTL of commit 1120fe5, where the core reset has one synchronizer output, and on the signed-off slice's views and GDS: its global route leaves 9,395 overflow, the router's first pass alone (1 hour 34 minutes, 41.4 GB) 74,158 violations at the same places as run 36's, and flat timing at SS misses setup by 428.9 ps and hold by 100.9 ps (run 36: 649.1 and 185.1 ps). `signoff` on run 41, one part a run: crossings, structure, equivalence, rtl, bench (15 of 15), coverage and gate-level simulation (22 of 22) pass, and so do placement, power (355.25 mW), grid and macros on the current abstract; timing (slack and electrical open, parasitics and corners pass) reads setup -428.9 ps at SS (the south row's merge into the L1 request head, 9,601 endpoints), -167.5 ps at TT and -13.5 ps at FF, hold -97.2 ps at SS and -163.9 ps at FF (slice 6 into its row merge, 8,695 endpoints), in both modes (run 36: -638.5 and -189.8 ps), and data slew over 120 ps on 12,585 pins at SS. On run 41 the drop analysis reads 6.49% on VSS and 2.88% on VDD (limit 1.6%), and the grid's three changes since (rail-end stubs, M8 pairs across the slice rows' middles, channel straps) take its database to 1.83% and 1.78% in the same analysis; its DRC and routing check were stopped by the out-of-memory killer beside other runs, its LVS was stopped by the same killer at 40.9 GB beside the clock audit alone, and its clock audit was stopped in its shift mode for the session's end, 5 hours 36 minutes after its start (`runs/top_route.rst`, The remaining checks on run 41). Run 42 splits the core reset's fanout by region before design repair and takes the reset's placed miss into the L1 request head from -259.2 to -46.8 ps (placed WNS -50.3 ps at SS); after its tree no head endpoint fails, the tree study at SS reads setup -148.8 ps and hold -91.8 ps, and its global route 9,181 overflow; it is not routed, and its tree with the current grid waits as `r42g`.
The top on the frozen floorplan and the RTL of f51c66a is routed in run 36 (`runs/top_route.rst`): the router's first pass alone (1 hour 32 minutes, 41.0 GB) leaves 72,349 violations, spread over the spine centre, the spine's edges and the port strips, and flat timing with the slice's ECO misses setup by 649.1 ps (the release line into slice 0) and hold by 185.1 ps at SS. `signoff` has run on run 36 in both modes, one part of the checks a run (`runs/top_route.rst`, section Sign-off on run 36): setup -638.5 ps at SS, hold -189.8 ps at FF (the slices' outputs into the merges, whose registers are clocked about 200 ps after the slices'), slew over 120 ps on 12,460 pins; DRC 9,551 judged markers where the router stopped; crossings failed on the L1 end's copy of the core reset synchronizer (removed since, run 41); placement, power, grid, parasitics, corners, structure, equivalence, the bench, gate-level simulation (22 of 22) and coverage pass; IR reads 6.1% on VSS against 1.6%; LVS, the clock audit (clocks, sdc, constrained, exceptions) and the routing check have no verdict on run 36 (out of memory beside other runs, or stopped unfinished at the session's end).
The top was routed first in run 24 (`runs/top_route.rst`): run 23's database (top RTL of 7bbec8d with the 44 scan chains of 9f9e9dc) went through the router alone, without the flow's Liberty and timing graph that had taken run 21 past the machine's memory, for its first pass and one repair iteration (3.5 hours, 43.3 GB), and then through fill, extraction and GDS.
The router left 107,208 violations, three quarters of its report's markers in the coalescer's region at the spine centre, and no timing repair has run on the top, so it misses setup, hold and the clock limits by wide margins; `signoff` has run on it in both modes (figures below).
RTL freeze is declared on the RTL that run 24 and slice pass 8 route (top RTL of commit 9f9e9dc, slice RTL of 599ba7c), with the outlines in `doc/specification.rst` (section Outlines).
The changes after the freeze have their reasons in the placed paths of runs 23 to 28 (`runs/top_place.rst`): four rounds of top RTL changes and a placement step that repairs setup against the functional constraints take the top's placed WNS at SS from -408.0 ps (run 23) to +2.6 ps with no failing endpoint (run 29, top RTL of commit f51c66a), and to -7.2 ps with no endpoint below -47 ps on the current floorplan (run 30, commit 316000a), which keeps the coalescer off slice 6's store contribution.
Runs 31 to 35b reshape the top's floorplan for routing, each judged at its global route (`runs/top_place.rst`): with the second merge of each row as a strip along its spine edge (run 32), a spine of 196 um instead of 160 um (run 33, die 1,085.616 by 461.160 um), the coalescer's cells spread evenly over its region (run 34) and the release's centre stage east of the coalescer (run 35b), the overflow falls from run 30's 128,529 to 8,757, with the placed WNS at -16.7 ps (TNS -0.3 ns); the flow's defaults now build run 35b's floorplan.
On run 35b's placement the top's clock tree is rebuilt without the tree builder's latency padding, with its root run sized and every register group balanced to a common target (trials c1 to c9, runs 36 and 37, top RTL of f51c66a): the register mean falls from 1,048 ps to about 900 ps, and after setup and hold repair run 36 misses setup by 162.4 ps and hold by 125.2 ps at SS, its hold misses almost all on input ports (open items).
A port-hold step (chains of hold cells on paths from input ports and at scan inputs, where the resizer stops after one buffer) takes the hold miss at SS from -125.2 to -47.4 ps with the flow's defaults (run 40, on the signed-off slice's views), at 7.32% of the top's cell area in hold buffers with the kit's HB1xp67 to HB4xp67 (limit 8%; 8.26% with BUFx2 chains, run 39); repeaters on the tree's long nets (run 38) took the clock transition from 337.3 to 104.4 ps but widened the register spread (setup -179.8 ps, skew 194.1 ps), so they are off (`runs/top_place.rst`).
Run 29 went on through its clock tree and global route, not further: the tree's spread turns the placed slack into -205.7 ps before repair, and the global route, offered less of M2 to M4 than before, reports 354,941 overflow around the coalescer and the centre columns' store contributions (open items).
The slice figures come from the slice RTL of commit 599ba7c (its units are unchanged since); slice passes 8 to 10 use the flow of their commits (pass 9 and its ECO: 024046c and 844513f; pass 10: a776a94 with its two floorplan settings on make's command line, the defaults since 2181737; its first ECO round: the ECO stage of 2181737 with both flops in `ECO_NUDGE`, its port net renamed by 440ad71's script; its second round: 63aea0f's stage with the settings that `make slice-eco2` now names; its third round: `make slice-eco3` of 73d4261); runs 23 and 24 use the top RTL of 7bbec8d and runs 29 to 40 that of f51c66a (unchanged since; runs 36 and 37 the flow of 29ccbcd and 2181737, run 38 the reach and port-hold steps as committed in a3443da with the reach on, run 39 a3443da's defaults, run 40 the defaults of 73d4261 with the slice views of the third ECO; run 36's sign-off runs the configuration of this commit with `-D variant=r36` and the slice views of the second ECO), whose function figures come from `signoff run --only lock,design,bench,mutants,coverage` on that commit with the bench of d84ace5 (`build/signoff-fn-r29`: bench 15 of 15, coverage 99.6% and 99.5%, mutants 24 of 30 with the survivors listed in `signoff/pending`), and `.ci/run` (`make ci`) passes in a fresh clone of commit 9905652 with an empty environment (20 minutes 26 seconds; of 2c8a662, 18 minutes 3 seconds). Runs 41 and 42 use the top RTL of 1120fe5 (run 41 the flow of 1120fe5, run 42 that of 2c8a662 to placement and of 9905652's defaults for its tree and global route, whose hook added the rail-end stubs; the drop probes r41s, r41m, r41c and r41e run 41's database with the grid of 9905652 in steps, r41e with the edge pairs on); their function figures come from `signoff run --only lock,design,bench,mutants,coverage -D variant=r41` (`build/signoff-r41-fn`: bench 15 of 15, coverage passes, mutants 24 of 30, the same draw and survivors as on f51c66a) and run 41's logic, function and project run. The figures of this README come from the runs named, recorded in commit 48892d0 (run 41's remaining checks, the drop probes, the edge-pair option, off) and the commit after it (the global route of run 42's tree on the current grid, the runs stopped for the session's end), which changes records, pending rows and this README only.

![cheadle_lsu](runs/images/top_route_41.png)

`cheadle_lsu` routed (run 41, the router's first pass, violation markers in white; run 36's picture is in `runs/top_route.rst`), die 1,085.616 by 461.160 um: slices 0 to 3 in the north row and 4 to 7 in the south row, mirrored, the spine between them with the coalescer at its centre, port strips along the north and south edges and the L1 logic in the east strip.

## Targets and results

Each figure names the run that gave it; a blank result was not measured.
Layout figures rest on the typical-only SRAM model and are estimates in that respect.

| target | limit | result | run |
|---|---|---|---|
| load interval, 32-lane RGBA8 in two lines | at most 2.0 cycles | 2.000 | bench `test=workload` (`make bench`, f51c66a) |
| issue to L1 request, no contention | at most 11 cycles | 11 (loads and one-beat stores; two- and four-beat stores at their limits of 12 and 14) | bench `test=latency` (`make bench`, f51c66a) |
| pass-through latency | exactly 2 cycles | 2 | bench `test=latency` (`make bench`, f51c66a) |
| testbench runs | all pass | 15 of 15 items | `signoff --only bench` (f51c66a with the bench of d84ace5) |
| mutants caught, top | 85% of 30, 70% of 20 in control | 24 of 30, missed; control 17 of 20 passes | `signoff --only mutants` (f51c66a, d84ace5) |
| mutants caught, slice | 85% of 30, 70% of 20 in control | 29 of 30, control passes | `signoff --only mutants` (754ef4d, runs/README.rst) |
| coverage, top and slice | 90% of lines and branches | 99.6% and 99.5% (f51c66a); 99.3% and 99.5% (754ef4d) | `signoff --only coverage` |
| control outputs known after reset (four-state) | none unknown | pass, 695 cycles | `make -f tests/xcheck/xcheck.mk xcheck` (f51c66a) |
| converter vectors | all pass | 68,271 checks (3.3 M conversions) | `make converters-test` |
| protocol models | no error | both pass | `make model` (earlier session) |
| slice cells | about 28,000 (size bar 84,000) | 72,895 at synthesis | `slice_route` pass 8 `signoff` logic |
| top's own cells | about 17,000 (size bar 51,000) | 160,160 at synthesis, buffers and ties aside (run 41; the first synthesis: 111,139), missed | `signoff` size, run 41 (`build/signoff-top41-record`); `runs/sizing.rst` |
| slice utilization | 52% | 52.6% routed (46% at the floorplan) | `make check-utilization`, pass 10 with its third ECO |
| slice placed setup WNS at SS | no worse than -47 ps | -25.8 ps (pass 9; pass 8: -33.3 ps) | `slice_route` pass 9 |
| slice routed setup / hold | at least 0 | setup +8.0 ps SS, hold +15.7 ps SS and +6.8 ps FF, pass (second ECO: -24.0 / +0.6 ps; first: -26.0 / -5.1 ps; no ECO: -30.0 / -1.7 ps) | `signoff`, pass 10 with its third ECO |
| slice slew | 120 ps data, 60 ps clock | data 116.5 ps at SS, clock 57.7 ps at SS, pass (second ECO: 164.2 ps on 14 pins; no ECO: 134 pins, clock 72.3 ps) | `signoff` timing, `make check-clock`, pass 10 with its third ECO |
| slice clock skew at port registers | 47 ps (5% of the period) | 44.1 ps at SS, 27.7 ps at FF, passes (`signoff` clocks: 28.3 ps at SS; no ECO: 49.3 ps at SS) | `make check-clock`, pass 10 with its third ECO |
| SRAM clock lead over the registers | about 50 ps | 59 to 62 ps | `slice_pass_5` |
| slice routing, DRC, LVS | clean | 0 router violations, routing 6 of 6, drc pass, lvs pass (pass 9: 2 violations at the SRAMs' shared edge; pass 8: 60 violations, 8 shorts) | `signoff`, pass 10 with its third ECO |
| slice IR drop, power | 0.4% at the slice | 0.31% on VSS, 0.23% on VDD, 30.49 mW, pass | `signoff` layout, pass 10 with its third ECO |
| slice gate-level simulation | all pass | 22 of 22; equiv, rtl and size pass | `signoff` gatesim, pass 10 with its third ECO (and its first two, and passes 8 to 10) |
| scan chains | at most 1,000 flops | slice 12 of 808 or 809; top 44 of 928 or 929 and one of 43 | `make check-scan-shift`, slice pass 8, top run 24 |
| scan shift | every flop | slice: 9,703 of 9,703 through 12 chains (pass 10 with its third ECO, and its first two, the first once its port net was renamed; before, chain 6 broken); top with the slices: 118,506 of 118,506 through 141 chains, cone of the chains simulated (run 24 with slice pass 8) | `make check-scan-shift` |
| SLVT share | at most 25% a level | slice 11.4%; top 0.0% | `make check-vt-mix`, slice pass 10 with its third ECO, top run 36 `6_final` |
| hold-buffer area | under 8% | slice 3.42% (pass 10 with its third ECO); top 6.45% on run 42's tree (46,184 cells), 6.89% routed (run 41, 49,866 cells), 7.32% with the port-hold step's hold cells (run 40's tree, 53,310 cells: 39,915 BUFx2 of the flow's repair, 13,370 HB1xp67 to HB4xp67 of the step), passes before routing; with BUFx2 chains 8.26% (run 39), missed; run 36 routed without the step 5.46% | `make check-hold-buffers`, slice pass 10 with its third ECO, top runs 41 `6_final`, 40, 39 `4_cts` and 36 `6_final` |
| top placed setup WNS at SS | no worse than -47 ps | -7.2 ps, TNS -0.3 ns, no endpoint below -47 ps (run 35b on the floorplan that the flow now builds: -16.7 ps, TNS -0.3 ns; run 29 with the rectangle centred: +2.6 ps, but 3.7 times the congested bins at the coalescer; run 23 on the frozen RTL: -408.0 ps, 628 endpoints below -47 ps); 251 pins over the slew limit after placement | `top_place` run 30 (RTL of f51c66a, setup repair in placement) |
| top clock tree | 60 ps transition, 47 ps skew | run 42's tree (estimate): `clk` skew 244.8 ps at SS, 156.8 ps at FF, transition 316.8 ps; run 41 routed: `clk` skew at the port registers 264.0 ps at SS and 190.5 ps at FF, insertion mean 942.1 ps at SS, clock transition 416.5 ps (1,036 pins over), missed (its balance holds 46 to 58 groups early by their launch room); run 36 routed: `clk` skew at the port registers 175.5 ps at SS and 133.8 ps at FF, insertion mean 991.7 ps at SS, clock transition 348.9 ps (1,146 pins over), missed; run 38's tree with the reach repeaters (estimate): transition 104.4 ps (100 pins), skew 194.1 ps; run 24 routed: skew 274.1 ps, transition 337.1 ps | `make check-clock`, run 42 `4_cts`, runs 41 and 36 `6_final` with their SPEF; run 38 `4_cts`; run 24 |
| top global route | no overflow | run 42 on the current grid (`r42g`): 10,003 (4,377 on M6); run 42: 9,181 (3,670 on M6); run 41: 9,395 (3,787 on M6); run 36: 9,084 after 5 extra iterations with M2 to M4 derated (3,746 on M6), missed (run 35b before the tree: 8,757; run 34: 39,280; run 30: 128,529; run 23 with a lighter derating: 1,280) | `top_place` run 42, `top_route` runs 41 and 36 |
| top routing, GDS | clean | run 41: 74,158 router violations after the first pass (1 h 34 min, 41.4 GB), GDS written with the signed-off slice's; run 36: 72,349 router violations after the first pass (1 h 32 min, 41.0 GB); GDS written (run 24 on the old floorplan: 195,065 after its first pass, 107,208 after one repair iteration) | `top_route` runs 41 and 36 |
| top DRC, LVS, `signoff` decks | clean | run 41: DRC stopped by the out-of-memory killer after 654 of 1,025 windows (3 h 22 min), no verdict; LVS stopped by the out-of-memory killer at 40.9 GB beside the clock audit, no verdict; run 36: DRC 9,551 judged markers in 23 rules on 1,025 of 5,123 windows, all in the top's own cells (2,486 at the coalescer); LVS without a verdict (its runs on run 36 met a stale slice cell in the GDS and then, three times, the out-of-memory killer at up to 41.0 GB beside other runs); run 24: DRC 19,193 markers, LVS 3,401 shorts with 0 of 282,178 nets open; missed | `signoff` decks (1 h 36 min), run 36 |
| top setup / hold, `signoff` timing | at least 0 | run 42's tree (tree study at SS, not routed): setup -148.8 ps, TNS -37.0 ns, hold -91.8 ps; run 41: setup -428.9 ps at SS (9,601 endpoints), -13.5 ps at FF; hold -97.2 ps at SS, -163.9 ps at FF (8,695 endpoints), in both modes; output hold -2.2 ps at FF; slew 829.5 ps (12,585 pins over 120 ps at SS), missed; run 36: setup -638.5 ps at SS (12,033 endpoints), -171.1 ps at FF; hold -137.2 ps at SS, -189.8 ps at FF (14,640 endpoints), in both modes; output hold -7.1 ps at FF; slew 413.5 ps (12,460 pins over 120 ps at SS), missed (run 24: -580.2 / -243.7 ps) | tree study (run 42), `signoff` timing (run 41: 1 h 5 min; run 36: 48 min) |
| top IR drop | 1.6% at the top | run 41: VSS 6.49% (45.4 mV on the core's lowest rail at x 791 um), VDD 2.88% (20.2 mV at the north slices' supply-pin middles); run 41's database with the flow's current grid (probe r41c): VSS 1.83%, VDD 1.78%, missed; run 36: VSS 6.1% (42.7 mV on the core's bottom row at x 790 um), VDD 2.88%, missed (run 24: VSS 15.9%, VDD 11.3%); power 355.25 mW, grid, placement and macros pass on run 41 (run 36: 356.75 mW; macros failed on its slice abstract, pass 8's) | `signoff` layout and `--only ir`, runs 41 (and its probes) and 36 |
| top constraints and clocks, `signoff` clocks, sdc, constrained, exceptions | pass | run 41: no verdict, its audit stopped in the shift mode after 5 h 36 min for the session's end (sdc 23 of 23, constrained 12 of 12 and exceptions 3 of 3 pass on CI's own synthesis of the same RTL, `--early`, commit 2c8a662); run 36: no verdict (the audit finished the functional mode at SS in 2 h 13 min and was stopped in the shift mode after 1 h 44 min, 4 h 45 min in all); run 24: sdc 23 of 23, constrained 19 of 19, exceptions 3 of 3 pass, clocks 11 of 16 (port skew 161.6 ps at SS, clock transition 238.7 ps at TT), missed | `signoff`, runs 36 and 24 |
| top gate-level simulation | all pass | 22 of 22 (11 bench runs on the synthesized and the final netlist, four starts each) | `signoff` gatesim, run 41 (and runs 36, 24) |
| top logic | pass | run 41: equiv, rtl, structure, crossings pass (run 36: crossings failed on the L1 end's copy of the core reset synchronizer's last stage, since removed); size open (2.7 times the plan); levels failed on run 41, since the slice's PASS (`build/signoff/slice-p10eco3b`) predates the reset change in the top-level bench files that the slice's run reads (`rtl/cheadle_lsu.v`, `rtl/lsu_reset.v`), and the slice's whole sign-off ran again (`build/signoff/slice-p10eco3c`, 49 minutes: SIGNOFF PASS, 27 checks), after which levels passes (`build/signoff-top41-levels`); record failed for want of `--record` on that run, and a run with `--record` (`build/signoff-top41-record`) wrote the top's bench and synthesis figures to `runs/signoff.csv` | `signoff` logic, function and project, run 41 (and 36) |
| flat timing across both levels | at least 0 | run 41 with slice pass 10's third ECO: SS setup -428.9 ps (south row merge into the L1 request head), hold -100.9 ps (slice 6 into its row merge), into slices -420.9 ps (release format into slice 4), out of slices -265.2 ps, 12,002 top drivers without parasitics, missed; FF setup -15.5 ps (issue id into slice 4), hold -176.5 ps (slice 6 into its row merge) (its first attempt was stopped by the out-of-memory killer beside three sign-off runs and was run again); run 36 with slice pass 10's ECO: SS setup -649.1 ps (release line into slice 0), hold -185.1 ps (scan inputs), out of slices -145.0 ps; 12,021 top drivers without parasitics, missed; FF setup -169.2 ps, hold -201.8 ps (slice 5 into the coalescer's queue) (run 24 with pass 8: SS -580.2 / -243.7 ps) | `make check-flat-timing`, runs 41 and 36 |
| top utilization outside the slices | 52% | run 41: 18.6% routed (51,445.6 um2 of cells); run 36: 18.4% routed (50,805.0 um2 of cells over 276,794.2 um2 of core outside the slices) | `make check-utilization`, runs 41 and 36 `6_final` |
## Open items

- Top timing. Run 41 routed misses setup by 428.9 ps at SS (the south row's last merge into the L1 request head) and hold by 163.9 ps at FF (the slices' store contributions into their row merges, clocked later than the slices), with data slew over 120 ps on 12,585 pins (`signoff` timing, `runs/top_route.rst`). Run 42 (the core reset's fanout split by region before design repair) takes the reset's path into the L1 request head off the failing list after its tree; its tree study at SS reads setup -148.8 ps (TNS -37.0 ns) and hold -91.8 ps, and its two worst paths, `iss_valid` into `u_issue/idle` and `l1_req_ready` into the L1 request entries' clock gates, end at a register and gates that the tree clocks 283 and 242 ps before the port registers' mean, which the input delays count from: `clk` skew at the port registers 244.8 ps at SS against the 47 ps limit, because the balance holds groups whose launched paths have no setup room early (`runs/top_place.rst`). Balancing the port registers to the target whatever their launch room is the next change to judge.
- Top routing. The router needs about 41 GB of the machine's 47 and runs alone; run 41 is its first pass only (74,158 violations after a global route with 9,395 overflow, markers at the spine centre as in run 36). Run 42's global route leaves 9,181, and with the current grid (variant `r42g`) 10,003, 707 more on M6, where the grid's M5 to M8 stacks pass; `r42g` is the next to route.
- Top supply drop. Run 41 reads 6.49% on VSS and 2.88% on VDD (limit 1.6%). The grid's three changes (rail-end stubs, M8 pairs across the slice rows' middles, channel straps) take run 41's database to 1.83% and 1.78% in sign-off's analysis (probes, `runs/top_route.rst`, Drop on run 41); the remaining points lie on the port strips' outermost rows, and an M8 pair along each long core edge (`TOP_M8_EDGE_PAIRS`, off) has no drop figure yet (its probe was stopped, once by the out-of-memory killer and once for the session's end). No routed run has the new grid yet.
- Top sign-off coverage. On run 41, timing, logic, function, project, layout and IR have verdicts; the DRC (654 of 1,025 windows after 3 h 22 min) and the routing check were stopped by the out-of-memory killer beside other runs, LVS was stopped by the same killer at 40.9 GB beside the clock audit, and the clock audit (clocks, sdc, constrained, exceptions) was stopped in its shift mode for the session's end, 5 hours 36 minutes after its start (`runs/top_route.rst`, The remaining checks on run 41). The top's DRC and LVS need about 40 GB and the machine nearly to themselves; the clock audit takes about 5 hours.
- Top floorplan regions: 1,446 unit cells end outside their placement regions (run 41), because the detailed placer runs with the regions down.
- The design is larger than planned at `CONVERTERS` = 2, the lowest value that the throughput allows: `signoff`'s size check counts 160,160 cells of the top's own at synthesis (run 41; bar 51,000), and the planned size is corrected in the specification (`runs/sizing.rst`).
- Top mutants are 24 of 30 (limit 85%) on the RTL of f51c66a and of 1120fe5 (the same draw); none of the six survivors changes a port under allowed inputs by bench runs on mutated copies, two of them and two control survivors are proved so on their modules by k-induction in a scratch area that is not in the repository, one is proved equivalent by Yosys on its module, and one marks dead store-path logic. The bench cannot see which slice's staging report the coalescer reads, since the slices report alike; `make lint` catches a staging bus driven from two slices.
- The slice is signed off (pass 10 with its third ECO, SIGNOFF PASS). Each ECO round's route stopped once on a flop's scan pin without an access point (DRT-1231) and went through with that flop moved (`ECO_NUDGE`), so a fourth round would likely need the same. The slice's sign-off reads the top-level bench, so a change to the top's bench files makes its PASS stale for the top's levels check until the slice's whole sign-off runs again.
- The core reset has one synchronizer output (the fifth round of top RTL changes after the freeze, for `signoff`'s crossings check on run 36); the L1 request head still clears with `l1_req_valid` in the third cycle of a core reset, and the reset reaches its 616 bits through the buffer that the reset-fanout step gives the east end (`flow/scripts/top_reset_fanout.tcl`). A first form that left the head's data without a reset failed the bench (`core_reset`, `reg_reset`, `resets`) and was dropped.
- Scan uses 12 chains a slice and 44 on `clk` at the top, not the planned 8, so that no chain exceeds 1,000 flops. The register-port chain's input (`scan_in[140]`) met logic with no buffer on runs 36 and 41 (`signoff` port_buffers); stitching now gives an unread scan input a buffer, which no routed run has yet.
- A load and a one-beat store reach the L1 in 11 cycles, and two- and four-beat stores in 12 and 14, each at its limit, so those paths have no cycle to spare for another register stage.
- Every open item with its figure is in `signoff/pending`.

## RTL freeze

The RTL is frozen at the state that the first full pass routed: the top RTL of commit 9f9e9dc (run 24) and the slice RTL of commit 599ba7c (pass 8).
The outlines are those of `doc/specification.rst`, section Outlines: the slice's die is 250.992 by 110.700 um (core 0.432, 0.540 to 250.560, 110.160), the top's die 1,085.616 by 461.160 um (core 0.432, 0.540 to 1,085.184, 460.620), the outline of its first routed pass on the current floorplan (run 36; run 24 routed 1,089.504 by 423.900 um).
At the 52% utilization target the slice keeps its die of 27,784.8 um2, since it is routed at 52.1% (pass 8), 52.5% (pass 9 with its ECO), 52.2% (pass 10) and 52.6% (pass 10 with its second ECO), and the top's cells would need a core of about 319,980 um2 against its 499,072.7 (run 36: 50,805.0 um2 of cells outside the slices).
A later RTL change needs a reason from a report, a review or a failing test.
The first such change is the third round of top RTL changes (commit e76d61e), for the paths that run 23's tree left, followed by the rounds of commits 78d6137, 5b1c3b4 and f51c66a for the placed paths of runs 25, 26 and 28 (`runs/top_place.rst`), and by the core reset's single synchronizer output, for the crossings check that failed on run 36's netlist (the duplicate of its last stage that the third round added took the same first stage; top RTL of run 41).
Runs 26 to 29 placed the top on a die of 1,089.072 by 425.250 um, since its bands follow the units' synthesized area; runs 33 and later take the 196 um spine and the outline above, which run 36 routed.

## Layout of the repository

| folder | contents |
|---|---|
| `rtl/` | the RTL, one module per file |
| `tb/` | the top-level testbench, its reference model, and behavioural models of the SRAM and clock gate cells |
| `model/` | Murphi models of the scoreboard and L1 ordering protocol |
| `tests/` | unit tests, the four-state check and their vectors |
| `flow/` | constraints by mode, ORFS configurations and Tcl hooks for both levels, and the project's own physical checks (`flow/checks/`) |
| `signoff/` | sign-off configurations, locked limits and the open list |
| `doc/` | specification, interface, integration notes and design review (reStructuredText) |
| `runs/` | run table and records |

## Building and testing

The tools needed are OpenROAD-flow-scripts (`$FLOW_HOME`), Yosys, Verilator, Icarus Verilog, OpenROAD, KLayout and the sign-off command `signoff`, which is the project's sign-off; only its SIGNOFF PASS signs the design off.
`rumur` (Debian package) is needed for `make model` only.

The test command, which `.ci/run` calls, is

    make ci

It runs `signoff lock`, `make lint`, the unit tests and the four-state check, then side by side: `signoff run --only lock,design,bench,mutants,coverage` at both levels, the slice flow through global placement with the floorplan check (`flow/scripts/check_floorplan.tcl`) and `signoff run --early` on it, and the top's synthesis with `signoff run --early` on its netlist.
`make ci` passed in CI with an empty HOME at commit 6f127ac, in 17 minutes, and in fresh clones on this machine with an empty environment: commit d0898f8 (the third RTL round) in 23 minutes and commit 6065543 in 22 minutes.
Other targets: `make bench`, `make model`, `make slice-place`, `make slice-route`, `make slice-final`, `make slice-eco`, `make slice-views`, `make top-place`, `make top-cts`, `make top-grt`, `make top-route` (the router alone, `make top-route-lean`, then `make top-route-fill`), `make top-final`, the same stages from the saved database of the stage before without make's date check (`make top-cts-from-place`, `top-grt-from-cts`, `top-route-from-grt`, `top-final-from-route`), `make top-bumps` (the supply bumps that sign-off feeds the top's grid from), `make top-tree-study FLOW_VARIANT=...` (worst paths and every register's clock arrival of a saved top stage at SS), `make scan-order`, the physical checks `make check-NAME` (`flow/checks/checks.mk`), and `make signoff`, which builds both levels to GDS and runs `signoff` and the checks.
`build/` holds every result and is rebuilt from the committed files.
