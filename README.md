# Cheadle-LSU

Cheadle-LSU is the typed surface load-store unit of a shader core.
It takes a 32-lane image load or store, computes each lane's address from its 16-bit x and y and the surface descriptor (linear, Morton or block tiling, pitch, layer stride, clamp), coalesces the lanes into 64-byte L1 lines, converts texels between 8-, 16- and 32-bit UNORM, SNORM, integer and float channels, RGB10A2 and R11G11B10F and the register layout, and writes load results back to the register file.
A 16-entry scoreboard keeps stores and loads to one tile in order.
It is built for ASAP7 at 1.06 GHz (SS, 0.63 V, 100 C) as a top level, `cheadle_lsu`, around eight copies of the hardened slice `lsu_slice` with four `fakeram7_64x256` SRAMs each.

The design is not signed off.
It is in its first full pass. The slice is routed to GDS (pass 8, `runs/slice_route.rst`) with 60 router violations left, and `signoff` has run on it group by group in both modes; a timing ECO on it did not route and pass 8 stands. The top is placed on the routed slice's views and has its clock tree (run 19, `runs/top_place.rst`); its global route did not clear its overflow in 30 extra iterations and was stopped (`runs/top_place.rst`), so the top has no routed database yet.
The slice figures come from the slice RTL of commit 599ba7c (its units are unchanged since). Top run 19 comes from the RTL of commit 754ef4d; commit b0e874d later changed two top units (the L1 request and writeback heads clear under a core reset), and the function figures of the top come from that RTL.
RTL freeze is not declared (see Open items).

![lsu_slice](runs/images/slice_route_8.png)

`lsu_slice` routed (pass 8), die 250.992 by 110.700 um: store-data SRAMs at the west end, texel SRAMs at the east end, pins along the south (spine) edge between the SRAM columns.

## Targets and results

Each figure names the run that gave it; a blank result was not measured.
Layout figures rest on the typical-only SRAM model and are estimates in that respect.

| target | limit | result | run |
|---|---|---|---|
| load interval, 32-lane RGBA8 in two lines | at most 2.0 cycles | 2.000 | bench `test=workload` (b0e874d) |
| issue to L1 request, no contention | at most 11 cycles | 10 | bench `test=latency` (b0e874d) |
| pass-through latency | exactly 2 cycles | 2 | bench `test=latency` (b0e874d) |
| testbench runs | all pass | 15 of 15 items | `signoff --only bench` (b0e874d, `build/signoff-fn3`) |
| mutants caught, top | 85% of 30, 70% of 20 in control | 25 of 30, missed; control passes | `signoff --only mutants` (b0e874d) |
| mutants caught, slice | 85% of 30, 70% of 20 in control | 29 of 30, control passes | `signoff --only mutants` (754ef4d, runs/README.rst) |
| coverage, top and slice | 90% of lines and branches | 99.7% and 99.7%; 99.3% and 99.5% | `signoff --only coverage` |
| control outputs known after reset (four-state) | none unknown | pass, 695 cycles | `make -f tests/xcheck/xcheck.mk xcheck` (b0e874d) |
| converter vectors | all pass | 68,271 checks (3.3 M conversions) | `make converters-test` |
| protocol models | no error | both pass | `make model` (earlier session) |
| slice cells | about 28,000 (size bar 84,000) | 72,895 at synthesis | `slice_route` pass 8 `signoff` logic |
| top's own cells | about 17,000 (size bar 51,000) | 111,139 at synthesis, missed | `runs/sizing.rst` |
| slice utilization | 52% | 52.1% routed (46% at the floorplan) | `make check-utilization`, pass 8 |
| slice placed setup WNS at SS | no worse than -47 ps | -33.3 ps | `slice_route` pass 8 |
| slice routed setup / hold | at least 0 | -29.5 ps SS / -1.9 ps FF, missed | `signoff` timing, pass 8 |
| slice slew | 120 ps data, 60 ps clock | 146 ps data (183 pins over), 66.0 ps clock, missed | `signoff` timing, `make check-clock`, pass 8 |
| slice clock skew at port registers | 47 ps (5% of the period) | 55.5 ps, missed | `make check-clock`, pass 8 |
| SRAM clock lead over the registers | about 50 ps | 59 to 62 ps | `slice_pass_5` |
| slice routing, DRC, LVS | clean | 60 router violations; drc pass; lvs 8 shorts | `signoff`, pass 8 |
| slice IR drop, power | 5% | ir pass, 30.2 mW | `signoff` layout, pass 8 |
| slice gate-level simulation | all pass | 22 of 22 | `signoff` gatesim, pass 8 |
| scan chains | at most 1,000 flops | slice 12 of 808 or 809; top 40 of 805 or 806 and one of 43 | `make check-scan-shift` |
| scan shift, slice final netlist | every flop | 9,703 of 9,703 through 12 chains | `make check-scan-shift`, pass 8 `6_final` |
| SLVT share | at most 25% a level | slice 9.3%; top 0.0% | `make check-vt-mix`, pass 8, top run 19 `4_cts` |
| hold-buffer area | under 8% | slice 3.32% | `make check-hold-buffers`, pass 8 |
| top placed setup WNS at SS | no worse than -47 ps | -621.7 ps (1,315 of 2,079 endpoints leave a slice with its 352 ps insertion unoffset), missed; run 18 -399.3 ps | `top_place` run 19 |
| top clock tree | 60 ps transition, 47 ps skew | register arrival 1,100.6 to 1,348.2 ps (mean 1,221.1) at SS, missed | `top_place` run 19 |
| top global route | no overflow | overflow left after 30 extra iterations, stopped | `top_place` run 19 |
| top routing, GDS, `signoff` on a layout | clean, pass | not reached | `top_place` run 19 |
| top utilization outside the slices | 52% | 28.9% after the tree | `make check-utilization`, run 19 `4_cts` |
## Open items

- The top misses timing by far. Placed, its worst internal path is the coalescer's lane-pair compare (-451.7 ps, a register stage is needed in the RTL), and slice-to-top paths read 350 ps worse until a tree offsets the slices' insertion. After the stock tree the top's registers are clocked 1.1 to 1.35 ns after the pin, 28 delay buffers deep at the root, and setup reads -1.24 ns and hold -225 ps at FF; hold repair ran out of buffers (RSZ-0060 after 14,291), so this pass routes without repair. The top needs its own trunk along the spine, as the specification plans.
- The top has no routed database, GDS or `signoff` run on a layout: its global route (run 19) kept overflow through 30 extra iterations and was stopped after 2 h 45 min. With the tree's 1.2 ns latency and no timing repair, the next top pass starts from the new trunk and the coalescer compare stage. The slice's views that the top reads come from pass 8's `6_final`.
- The slice misses setup by 29.5 ps and hold by 1.9 ps (2 scan paths), data slew (146 ps) and clock skew and transition (55.5 ps, 66.0 ps), and has 60 router violations with 8 LVS shorts at them. The timing ECO on the routed database (`make slice-eco`) ran twice and its reroute did not converge (899 and 1,001 violations when stopped).
- The design is 2.7 times the planned cell count at `CONVERTERS` = 2, the lowest value that the throughput allows (`runs/sizing.rst`); the top misses the `size` bar of its locked limits.
- Top mutants are 25 of 30 (limit 85%); none of the five survivors changes a port under allowed inputs, one is proved equivalent by Yosys on its module, and one marks dead store-path logic.
- Scan uses 12 chains a slice and 40 on `clk` at the top, not the planned 8, so that no chain exceeds 1,000 flops.
- RTL freeze is not declared: the top's timing needs RTL changes (the coalescer compare stage), and the top's layout is not on the current RTL.
- Every open item with its figure is in `signoff/pending`.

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

It runs `signoff lock`, the unit tests and the four-state check, then side by side: `signoff run --only lock,design,bench,mutants,coverage` at both levels, the slice flow through global placement with the floorplan check (`flow/scripts/check_floorplan.tcl`) and `signoff run --early` on it, and the top's synthesis with `signoff run --early` on its netlist.
`make ci` passed in CI with an empty HOME at commit cfef9ad, in 23 minutes.
Other targets: `make bench`, `make model`, `make slice-place`, `make slice-route`, `make slice-final`, `make slice-eco`, `make slice-views`, `make top-place`, `make scan-order`, the physical checks `make check-NAME` (`flow/checks/checks.mk`), and `make signoff`, which builds both levels to GDS and runs `signoff` and the checks.
`build/` holds every result and is rebuilt from the committed files.
