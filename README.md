# Cheadle-LSU

Cheadle-LSU is the typed surface load-store unit of a shader core.
It takes a 32-lane image load or store, computes each lane's address from its 16-bit x and y and the surface descriptor (linear, Morton or block tiling, pitch, layer stride, clamp), coalesces the lanes into 64-byte L1 lines, converts texels between 8-, 16- and 32-bit UNORM, SNORM, integer and float channels, RGB10A2 and R11G11B10F and the register layout, and writes load results back to the register file.
A 16-entry scoreboard keeps stores and loads to one tile in order.
It is built for ASAP7 at 1.06 GHz (SS, 0.63 V, 100 C) as a top level, `cheadle_lsu`, around eight copies of the hardened slice `lsu_slice` with four `fakeram7_64x256` SRAMs each.

The A0 slice is signed off; the top is not.
Function figures come from commit 87ef1a6 (RTL and bench, unchanged since), layout figures from the runs that each row names; the A0 slice's sign-off and run 51 were run on the files of commit 3709aba, whose RTL, bench, flow and constraints are unchanged at this commit.
The build folders named below (`build/signoff*`, `build/checks/*`) were lost with their machines on 2026-12-29 and 2026-12-30 where the row says so; their figures stand as they were read then (`runs/top_route.rst`, The build folder lost).

The A0 slice is pass 11 (`runs/slice_route.rst`), built from synthesis on this RTL and routed with no violation, with six timing ECO rounds on its routed database (`make slice-eco` to `make slice-eco6`): later clocks for the store pack stages and the address products behind their clock gates, an earlier clock for one lane's index registers, two buffers before one port register's clock pin, port buffers, slew, setup and hold repair, and in the last two rounds cells swapped to SLVT in place (three, then seven, six of them clock buffers, chosen by `make slice-swap-probe`).
`signoff` on the sixth round (`build/signoff/slice-eco6`, on the slice as kept in `hardened/lsu_slice`) reads setup +3.80 ps at SS, hold +4.37 ps at SS and +8.66 ps at FF, no slew, capacitance or fanout miss, port skew 46.3 ps against the mean (limit 47.15 ps), 0.31% of static drop and 30.6 mW, and passes drc, lvs, routing, gatesim 24 of 24, equiv, mutants (29 of 30) and every other check: SIGNOFF PASS (27 checks; `runs/signoff.csv` renewed with `--record`; `runs/slice_route.rst`, Sign-off on the sixth round).
The slice is rebuilt from the committed files by `make slice-eco6` (about 4 hours 45 minutes at 8 threads; two rebuilds of pass 11 and its first five rounds gave the same figures at every stage), and `hardened/lsu_slice` holds its abstract, timing views, GDS, netlists, SPEF and database with their SHA-256 sums (`make slice-release`, `make slice-unpack`).
The project's own clock check misses on it: 83.5 ps of clock transition at SS on 12 pins of one gated branch, against 60 ps, and 81.3 ps of port-register skew from earliest to latest at SS, against 47 ps (`signoff/pending`, slice_clock).
The B0 slice is an ECO of five rounds for the tighter rules (`make slice-b0`, then `make slice-b0r2` to `make slice-b0r5`), built on the first build of the A0 slice's fifth round, which was lost with its build folder; the rounds were not run again on the sixth round. Judged by the B0 rules, that A0 slice met hold (+3.3 ps at FF with 10 ps of uncertainty) and setup, and missed the 90 ps transition limit on 1,531 pins. After the fifth B0 round, `signoff` (`build/signoff/slice-b0r5`) passed hold (+2.7 ps), the freeze (every A0 cell in its A0 place), drc, lvs, routing, gatesim, equiv, mutants and drop (26 checks), and missed setup (-11.9 ps at SS on 24 endpoints) and transition (61 pins over 90 ps, worst 388.7 ps): SIGNOFF OPEN. The remaining misses sit on A0 nets that the first round's route detoured through the offset table's rows, which routing them again alone does not mend; 2,186 cells were added since A0 (2.38%), and the scan order is A0's (`runs/slice_route.rst`, B0).
The top is not signed off. Run 51 is the top built from synthesis on this RTL and on the delivered A0 slice's abstract and timing views, as kept in `hardened/lsu_slice` (`make slice-unpack`, then `make -f flow/top.mk top-layout FLOW_VARIANT=r51 TOP_CORES=6`, 4 hours 23 minutes, on the files of commit 3709aba): global route with 9,887 overflow (4,539 on M6), the router's first pass alone with 76,086 violations left, fill, extraction and a GDS merged with the sixth round's GDS (`runs/top_route.rst`, Run 51). It is the last finished top layout, and it carries the four mends of b22bb48 and b267809.
`signoff` on run 51, in parts, each with its own `--out` (`build/signoff/top51-*`): function, logic and project pass (bench 16 of 16, coverage, equiv, rtl, structure, crossings, gatesim 24 of 24, goals, record, levels) but for mutants (24 of 30) and size (160,330 cells against 51,000); timing misses setup by 603.6 ps at SS (u_return's release data into slice 0, 7,638 of 89,218 endpoints) and hold by 267.8 ps at FF (slice 6's store data into its row's merge register, 11,194 endpoints), with 12,761 pins over the 120 ps slew limit at SS; parasitics and corners pass; layout passes (placement, grid, power at 356.0 mW, and macros 7 of 7 on the sixth round's abstract). The project's clock check reads `clk` skew at the port registers of 395.6 ps at SS and clock transition 404.2 ps (1,082 pins over 60 ps). Flat timing across both levels reads setup -623.1 ps at SS and hold -279.5 ps at FF, and 18.1 ps of hold missed into slice 1's core reset at SS (`build/checks/flat_r51`).
The DRC, LVS, the clock audit (clocks, sdc, constrained, exceptions) and the routing check were not run on run 51 within the session (the DRC and the clock audit have each taken more than three hours at the top, and the LVS about 41 GB with the machine to itself), so the top has no verdict on them. The supply drop misses: 1.85% on VSS and 1.72% on VDD against 1.6% (`build/signoff/top51-ir`).

![cheadle_lsu](runs/images/top_route_51.png)

`cheadle_lsu` run 51 routed (the router's first pass), drawn from its GDS, die 1,082.592 by 461.160 um: slices 0 to 3 in the north row and 4 to 7 in the south row, mirrored, the spine between them with the coalescer at its centre, port strips along the north and south edges and the L1 logic in the east strip. The router's markers on the flow's own picture of the same database are in `runs/images/top_route_51_markers.png`.

## Targets and results

Each figure names the run that gave it; a blank result was not measured.
Layout figures rest on the typical-only SRAM model and are estimates in that respect.
Function figures are of this commit's RTL.
Top layout figures are of run 51, this RTL on the delivered A0 slice's abstract, views and GDS, routed by the router's first pass only. Figures marked "earlier RTL" come from runs 41 and 36, which had no verdict on run 51 where the row says so.

| target | limit | result | run |
|---|---|---|---|
| load interval, 32-lane loads of four-byte formats in two lines, any mix | at most 2.0 cycles | 2.000 (RGBA8); 2.000 from the 100th load after a one-cycle writeback stall (RGBA8, RG16F); 2.000 for RGBA8 and RG16F alternating; 2.010 over 200 loads of a random mix, whose first and last loads differ by one conversion step and one beat (the run allows 2 cycles for that) | bench `test=workload` and `test=rates` (`make bench`) |
| issue to L1 request, no contention | at most 11 cycles | 11, every load and store, a store counted from the later of its issue and its last data beat (with `CONVERTERS` = 1, 13 for a store of three or four channels) | bench `test=latency` (`make bench`) |
| pass-through latency | exactly 2 cycles | 2 | bench `test=latency` |
| testbench runs | all pass | top 16 of 16 items (12 runs), slice 15 of 15 | `signoff` bench (`build/signoff/top51-fn`, `build/signoff/slice-eco6`) |
| mutants caught, top | 85% of 30, 70% of 20 in control | 24 of 30, missed; control 18 of 20 passes | `build/signoff/top51-fn` |
| mutants caught, slice | 85% of 30, 70% of 20 in control | 29 of 30; control 17 of 20, pass | `build/signoff/slice-eco6` (A0 sign-off) |
| coverage, top and slice | 90% of lines and branches | top 99.8% and 99.8%; slice 99.7% and 99.7% | `build/signoff/top51-fn`, `build/signoff/slice-eco6` |
| control outputs known after reset (four-state) | none unknown | pass, 695 cycles | `make -f tests/xcheck/xcheck.mk xcheck` |
| converter vectors | all pass | 68,271 checks (3.3 M conversions) | `make converters-test` |
| protocol models | no error | both pass | `make model` (an earlier session, not run on this commit) |
| slice cells | about 28,000 (size bar 84,000) | 72,659 at synthesis, size passes | `signoff` size (`build/signoff/slice-eco6`) |
| top's own cells | about 17,000 (size bar 51,000) | 160,330 at synthesis, buffers and ties aside, missed | `signoff` size (`build/signoff/top51-fn`, `runs/sizing.rst`) |
| slice utilization | 52% | 54.0% routed (A0, pass 11 with its six ECO rounds) | `make check-utilization` (`build/checks/lsu_slice_eco6`) |
| slice placed setup WNS at SS | no worse than -47 ps | -80.7 ps (flow report of pass 11's placement), missed | pass 11 |
| slice routed setup / hold | at least 0 | A0 (sixth round): setup +3.80 ps at SS, +143.2 ps at TT, +208.4 ps at FF; hold +4.37 ps at SS, +8.66 ps at FF, pass (pass 11 before its ECO rounds: setup -50.3 ps on 490 endpoints) | `signoff` (`build/signoff/slice-eco6`) |
| slice slew | 120 ps data, 60 ps clock | A0: data 116.8 ps worst at SS, passes `signoff` electrical; clock pins 47.7 ps at TT (`signoff` clocks); the project's check reads 83.5 ps at SS on 12 clock pins of the offset table's gated branch, missed | `signoff` (`build/signoff/slice-eco6`); `make check-clock` (`build/checks/lsu_slice_eco6`) |
| slice clock skew at port registers | 47 ps (5% of the period) | A0: `signoff` port skew 46.3 ps at SS against the mean, pass; the project's check, earliest to latest, 81.3 ps at SS, missed, and 39.1 ps at FF | `signoff` (`build/signoff/slice-eco6`); `make check-clock` (`build/checks/lsu_slice_eco6`) |
| slice routing, DRC, LVS | clean | A0: 0 router violations; routing 6 of 6, drc, lvs pass | `signoff` (`build/signoff/slice-eco6`) |
| slice IR drop, power, gate-level simulation, logic | pass | A0: drop 0.31% (2.19 mV) on VSS, 0.24% on VDD, 30.6 mW at the workload, gatesim 24 of 24, equiv, rtl, structure, crossings pass | `signoff` (`build/signoff/slice-eco6`) |
| slice scan shift | every flop | A0: 9,723 of 9,723 scan flops through 12 chains of 810 or 811 flops, pass | `make check-scan-shift` (`build/checks/lsu_slice_eco6`) |
| SLVT share, slice | at most 25% | A0: 10.5% | `make check-vt-mix` (`build/checks/lsu_slice_eco6`) |
| hold-buffer area, slice | under 8% | A0: 3.89% | `make check-hold-buffers` (`build/checks/lsu_slice_eco6`) |
| SRAM clock lead over the registers | about 50 ps | 59 to 62 ps (pass 5, not measured since) | `slice_pass_5` |
| scan chains | at most 1,000 flops | slice 12 chains; top 44 on `clk` of 928 or 929 flops and one of 43 (run 24) | `make check-scan-shift` |
| top placed setup WNS at SS | no worse than -47 ps | -36.41 ps, TNS -3.18 ns | run 51 (flow report) |
| top clock tree | 60 ps transition, 47 ps skew | run 51 routed: `clk` skew at the port registers 395.6 ps at SS and 294.8 ps at FF, transition 404.2 ps at SS (1,082 pins over) and 402.5 ps at FF (529), `reg_clk` skew 90.8 ps at SS and 52.5 ps at FF, missed; `clk` insertion mean 920.0 ps at SS | `make check-clock` (`build/checks/cheadle_lsu_r51`) |
| hold-buffer area, top | under 8% | run 51 routed: 6.82% (49,087 cells) | `make check-hold-buffers` (`build/checks/cheadle_lsu_r51`) |
| SLVT share, top | at most 25% | run 51: 0.0% | `make check-vt-mix` (`build/checks/cheadle_lsu_r51`) |
| top utilization outside the slices | 52% | run 51: 18.6% | `make check-utilization` (`build/checks/cheadle_lsu_r51`) |
| top global route | no overflow | run 51: 9,887 (4,539 on M6), missed | run 51 (flow log) |
| top setup / hold | at least 0 | run 51 routed, both modes: setup -603.6 ps at SS (7,638 endpoints), -332.3 ps at TT, -168.9 ps at FF; hold -216.1 ps at SS, -249.4 ps at TT, -267.8 ps at FF (11,194 endpoints); output hold -6.9 ps at FF on 6 ports; data slew over 120 ps on 12,761 pins at SS, missed; the flow's estimate after the tree: setup -92.91 ps, hold -99.29 ps | `signoff` timing (`build/signoff/top51-timing`) |
| top scan shift | every flop | run 51: 118,566 of 118,566 scan flops through 141 chains, with the A0 slice's database, pass | `make check-scan-shift` (`build/checks/cheadle_lsu_r51`) |
| top routing, GDS | clean | run 51: 76,086 router violations after the first pass (47,133 markers), GDS merged with the A0 slice's, missed | `runs/top_route.rst`, Run 51 |
| top DRC, LVS | clean | run 51 not run within the session; earlier RTL: run 41 no verdict (out of memory beside other runs); run 36 DRC 9,551 markers | `signoff` decks |
| top macros (abstract against the layout) | pass | run 51: pass, 7 of 7 (the sixth round's abstract) | `signoff` macros (`build/signoff/top51-layout`) |
| top IR drop | 1.6% at the top | run 51: VSS 1.85% (13.0 mV), VDD 1.72% (12.1 mV), both at the south port strip's lowest rows, missed | `signoff --only ir` (`build/signoff/top51-ir`) |
| top constraints and clocks audit | pass | run 51 not run within the session; earlier RTL: no verdict on runs 41 and 36 (stopped unfinished); run 24: sdc, constrained, exceptions pass, clocks 11 of 16 | `signoff` clocks, sdc, constrained, exceptions |
| top gate-level simulation, logic | all pass | run 51: gatesim 24 of 24, equiv, rtl, structure, crossings, design, levels, goals, record pass | `signoff` (`build/signoff/top51-logic`, `build/signoff/top51-record`) |
| flat timing across both levels | at least 0 | run 51 with the A0 slice: SS setup -623.1 ps, hold -238.7 ps; FF setup -176.2 ps, hold -279.5 ps; hold into slice 1's core reset -18.1 ps at SS; 11,859 top drivers without SPEF, missed | `make check-flat-timing` (`build/checks/flat_r51`) |
| B0: hold with 10 ps of uncertainty at FF and SS | at least 0 | slice, on the first build of the A0 fifth round: A0 +3.3 ps at FF; fifth B0 round +2.7 ps, pass (first round -30.9 ps at FF); not run again on the sixth round; top not started | `signoff` B0 configuration (`build/signoff/b0-before`, `build/signoff/slice-b0r5`) |
| B0: data transition | 90 ps (clock nets 60 ps) | slice: A0 1,531 pins over 90 ps at SS; fifth B0 round 61 pins (388.7 ps worst), missed (first round 190, second 229); top not started | `build/signoff/b0-before`, `build/signoff/slice-b0r5` |
| B0: added cells | under 3% of instances a level, existing cells moved only to legalize | slice: 2,186 added since A0 (2.38% of 92,028 instances), 82 resized in place, none moved or removed, pass; top not started | `make check-eco-cells` (`build/checks/lsu_slice_b0r5`); `signoff` frozen |
| B0: setup WNS at SS | at least 0 | slice: fifth B0 round -11.9 ps (24 endpoints), missed (first round -11.0 ps, second -77.7 ps); top not started | `build/signoff/slice-b0r5` |
| B0: frozen clock tree, SRAM placement, pins and scan order | unchanged from A0 | slice: ports, clock tree, logic, placement, pins, pin order and outline kept (frozen 7 of 7), scan order A0's (no line of the written orders differs); top not started | `signoff` frozen (`build/signoff/slice-b0r5`); scan order diff |
| B0: sign-off | SIGNOFF PASS at both levels | slice: fifth round SIGNOFF OPEN, 26 checks pass, slack, electrical and record open (`signoff/pending`); top not started | `build/signoff/slice-b0r5` |

## Open items

- The slice's clock transition and earliest-to-latest port-register skew in the project's check at SS (83.5 ps on 12 pins of the offset table's gated branch against 60 ps, 81.3 ps against 47 ps; `build/checks/lsu_slice_eco6`), which `signoff`'s own clock checks (clock-pin slew at TT, port skew against the mean) do not see.
- Top routing. Run 51's global route ends with 9,887 overflow (4,539 on M6), mostly over the spine's centre and along the slice rows' edges toward the spine, and the router's first pass leaves 76,086 violations; no repair iteration was run (the first pass alone takes 1 hour 22 minutes at 40.4 GB with the machine to itself). The overflow is the floorplan's, and so are the detours behind the timing misses below.
- Top sign-off on run 51: the DRC, LVS, clock audit and routing check have no verdict (not run within the session); every other part was run and read.
- Top timing. Run 51 routed misses setup by 603.6 ps at SS (u_return's release data into slice 0 at the west end of the north row) and hold by 267.8 ps at FF (slice 6's store data into its row's merge register), where the flow estimated -92.91 ps and -99.29 ps after the tree, with 12,761 pins over the slew limit at SS; the flow's wire estimate and the tree balance have to be brought to the routed figures. `clk` skew at the port registers reads 395.6 ps against 47 ps, and clock transition 404.2 ps against 60 ps.
- Top supply drop: 1.85% on VSS and 1.72% on VDD on run 51 (limit 1.6%), worst on the south port strip's lowest rows.
- Top floorplan regions: 1,360 unit cells end outside their placement regions (run 51), because the detailed placer runs with the regions down.
- Size: 160,330 cells of the top's own at synthesis (run 51) against a bar of 51,000; the planned size is corrected in the specification (`runs/sizing.rst`).
- Top mutants are 24 of 30 (limit 85%); the survivors are the same changes that survived on the earlier RTL, where bench runs on mutated copies found no port difference under allowed inputs (`signoff/pending`).
- `CONVERTERS` = 1 misses the load rate (at 1, loads of three or four channels take 3 or 4 cycles) and the store latency (13 cycles for three or four channels); the delivered value is 2.
- Scan uses 12 chains a slice and 44 on `clk` at the top, not the planned 8, so that no chain exceeds 1,000 flops.
- B0: the slice's fifth round misses setup (-11.9 ps) and transition (61 pins) on A0 nets that the first round's route detoured through the offset table's rows; their A0 wires cannot be given back, since the rounds moved loads of those nets onto added buffers, and the detours follow global-route guides that span the table's window, which is congested in A0 as well (`runs/slice_route.rst`, Detours in the offset table's window); the next round has to route that window's nets together with more room on M4 and M5 (not tried); the top's B0 waits for a signed-off A0 top (`signoff/pending`, lsu_slice_b0 and b0 rows).
- Every open item with its figure is in `signoff/pending`.

## RTL freeze

The RTL was frozen at the state that the first full pass routed: the top RTL of commit 9f9e9dc (run 24) and the slice RTL of commit 599ba7c (pass 8).
The outlines are those of `doc/specification.rst`, section Outlines: the A0 slice's die is 250.128 by 110.700 um (core 0.432, 0.540 to 249.696, 110.160), and the top built on its abstract (run 51) has a die of 1,082.592 by 461.160 um (core 0.432, 0.540 to 1,082.160, 460.620).
A later RTL change needs a reason from a report, a review or a failing test.
The changes since are the rounds of top RTL changes for the placed paths of runs 23 to 28 (commits e76d61e, 78d6137, 5b1c3b4, f51c66a), the core reset's single synchronizer output for the crossings check on run 36 (1120fe5), and the four faults that bench runs at the ports found in both levels (b22bb48 and b267809), each with a testbench run that fails before its mend.

## Layout of the repository

| folder | contents |
|---|---|
| `rtl/` | the RTL, one module per file |
| `tb/` | the top-level testbench, its reference model, and behavioural models of the SRAM and clock gate cells |
| `model/` | Murphi models of the scoreboard and L1 ordering protocol |
| `tests/` | unit tests, the four-state check and their vectors |
| `flow/` | constraints by mode, ORFS configurations and Tcl hooks for both levels, the project's own physical checks (`flow/checks/`), and pass 10's ECO rounds for the record (`flow/eco_pass10.mk`, not included by the build; its rounds run at commit 7a6b8bf, whose `flow/flow.mk` holds them) |
| `signoff/` | sign-off configurations, locked limits and the open list |
| `hardened/` | the delivered A0 slice (abstract, timing views, GDS, netlists, SPEF, database; gzip, SHA-256 in `MANIFEST`), written by `make slice-release` |
| `doc/` | specification, interface, integration notes and design review (reStructuredText) |
| `runs/` | run table and records |

## Building and testing

The tools needed are OpenROAD-flow-scripts (`$FLOW_HOME`), Yosys, Verilator, Icarus Verilog, OpenROAD, KLayout and the sign-off command `signoff`, which is the project's sign-off; only its SIGNOFF PASS signs the design off.
`rumur` (Debian package) is needed for `make model` only.

The test command, which `.ci/run` calls, is

    make ci

It runs `signoff lock`, `make lint`, the unit tests and the four-state check, then side by side: `signoff run --only lock,design,bench,mutants,coverage` at both levels, the slice flow through global placement with the floorplan check (`flow/scripts/check_floorplan.tcl`) and `signoff run --early` on it, and the top's synthesis with `signoff run --early` on its netlist.
`.ci/run` (`make ci`) passed in a fresh clone of commit 029b043 with an empty environment (905 seconds), beside run 51's drop analysis and scan-shift check; the commits after it change documents only.
Other targets: `make bench`, `make model`, `make slice-place`, `make slice-route`, `make slice-final`, `make slice-eco` to `make slice-eco6` (the slice's six timing ECO rounds on its routed database, each from the round before; `make slice-ecoN-run` runs one round alone on the saved database of the round before), `make slice-swap-probe PROBE_VARIANT=...` (SLVT swaps tried in place on a finished round's worst paths, `SWAP_PROBE_CLOCK=1` for their launching clock branches too), `make slice-release` and `make slice-unpack` (the delivered slice kept in `hardened/lsu_slice` and put back into `build/`, with SHA-256 checks), `make slice-b0` to `make slice-b0r5` (the B0 ECO rounds on the A0 slice), `make slice-views`, `make top-place`, `make top-cts`, `make top-grt`, `make top-route` (the router alone, `make top-route-lean`, then `make top-route-fill`), `make top-final`, `make -f flow/top.mk top-layout FLOW_VARIANT=...` (one top variant from synthesis to the merged GDS), the same stages from the saved database of the stage before without make's date check (`make top-cts-from-place`, `top-grt-from-cts`, `top-route-from-grt`, `top-final-from-route`), `make top-bumps` (the supply bumps that sign-off feeds the top's grid from), `make top-tree-study FLOW_VARIANT=...` (worst paths and every register's clock arrival of a saved top stage at SS), `make scan-order`, the physical checks `make check-NAME` (`flow/checks/checks.mk`), and `make signoff`, which builds both levels to GDS, the slice's ECO rounds and B0 included, and runs `signoff` (the slice, its B0 configuration `signoff/lsu_slice_b0.toml` and the top) and the checks.
`build/` holds every result and is rebuilt from the committed files.
