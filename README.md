# Cheadle-LSU

Cheadle-LSU is the typed surface load-store unit of a shader core.
It takes a 32-lane image load or store, computes each lane's address from its 16-bit x and y and the surface descriptor (linear, Morton or block tiling, pitch, layer stride, clamp), coalesces the lanes into 64-byte L1 lines, converts texels between 8-, 16- and 32-bit UNORM, SNORM, integer and float channels, RGB10A2 and R11G11B10F and the register layout, and writes load results back to the register file.
A 16-entry scoreboard keeps stores and loads to one tile in order.
It is built for ASAP7 at 1.06 GHz (SS, 0.63 V, 100 C) as a top level, `cheadle_lsu`, around eight copies of the hardened slice `lsu_slice` with four `fakeram7_64x256` SRAMs each.

The design is not signed off.
It is in its first full pass. The slice is routed to GDS (pass 8, `runs/slice_route.rst`) with 60 router violations left, and `signoff` has run on it group by group in both modes; a timing ECO on it did not route and pass 8 stands.
The top (run 20, `runs/top_place.rst`) is placed on a 160 um spine, has its clock tree with the slices on their own trunk, and is globally routed with an overflow of 1,087 that it keeps on purpose. Its detailed route stopped at 60% of the router's first pass (DRT-0255, no path for the net from the `clk` port to its repeater), so the top still has no routed database, GDS or `signoff` run on a layout.
The slice figures come from the slice RTL of commit 599ba7c (its units are unchanged since). Top run 20 and the function figures of the top come from the RTL of commit 6db0c65, which adds the coalescer's candidate register.
RTL freeze is not declared (see Open items).

![lsu_slice](runs/images/slice_route_8.png)

`lsu_slice` routed (pass 8), die 250.992 by 110.700 um: store-data SRAMs at the west end, texel SRAMs at the east end, pins along the south (spine) edge between the SRAM columns.

## Targets and results

Each figure names the run that gave it; a blank result was not measured.
Layout figures rest on the typical-only SRAM model and are estimates in that respect.

| target | limit | result | run |
|---|---|---|---|
| load interval, 32-lane RGBA8 in two lines | at most 2.0 cycles | 2.000 | bench `test=workload` (6db0c65) |
| issue to L1 request, no contention | at most 11 cycles | 11 | bench `test=latency` (6db0c65) |
| pass-through latency | exactly 2 cycles | 2 | bench `test=latency` (6db0c65) |
| testbench runs | all pass | 15 of 15 items | `signoff --only bench` (6db0c65, `build/signoff-fn4`) |
| mutants caught, top | 85% of 30, 70% of 20 in control | 25 of 30, missed; control passes | `signoff --only mutants` (6db0c65) |
| mutants caught, slice | 85% of 30, 70% of 20 in control | 29 of 30, control passes | `signoff --only mutants` (754ef4d, runs/README.rst) |
| coverage, top and slice | 90% of lines and branches | 99.7% and 99.7% (6db0c65); 99.3% and 99.5% (754ef4d) | `signoff --only coverage` |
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
| SLVT share | at most 25% a level | slice 9.3%; top 0.0% | `make check-vt-mix`, pass 8, top run 20 `4_cts` |
| hold-buffer area | under 8% | slice 3.32% | `make check-hold-buffers`, pass 8 |
| top placed setup WNS at SS | no worse than -47 ps | -746.0 ps, missed; the worst paths leave a slice with its 352 ps insertion unoffset, and the coalescer's compare no longer fails (run 19: -451.7 ps) | `top_place` run 20 |
| top clock tree | 60 ps transition, 47 ps skew | register arrival 995.6 to 1,196.5 ps (mean 1,045.4) at SS, missed; slice pins on their trunk at 248.3 to 381.3 ps before balancing | `top_place` run 20 |
| top global route | no overflow | 1,087 after 5 extra iterations, kept for the detailed router (135 after 20 in a run that stopped later) | `top_place` run 20 |
| top routing, GDS, `signoff` on a layout | clean, pass | not reached; detailed route stopped at 60% of its first pass (107,310 violations open) | `top_place` run 20 |
| top utilization outside the slices | 52% | 19.0% after the tree (44,292 um2 of cells over 232,683 um2) | `make check-utilization`, run 20 `4_cts` |
## Open items

- The top misses timing by far. Placed (run 20), the worst paths leave a slice and read 352 ps worse until the tree offsets the slices' insertion, and inside the top the issue ports, the core reset fanout and the layer offset multiply miss by 197 to 347 ps. The tree builder puts the 183 clock gates on a macro tree and pads the register tree against their branches, so the registers are clocked about 1.05 ns after the pin; after the tree setup reads -1.16 ns and hold -258 ps, and no timing repair runs in this pass.
- The top has no routed database, GDS or `signoff` run on a layout, and so no flat timing or scan shift of its final netlist. Run 20's detailed route stopped at 60% of its first pass with 107,310 violations open, on DRT-0255 for the net from the `clk` port (an M7 pin at the die's top edge) to its repeater in the top row; the global-route database is kept, and the next attempt moves that repeater into the core and checks the net's pin access first. The router peaked at 42.3 GB of the machine's 47 GB at 12 threads.
- The slice misses setup by 29.5 ps and hold by 1.9 ps (2 scan paths), data slew (146 ps) and clock skew and transition (55.5 ps, 66.0 ps), and has 60 router violations with 8 LVS shorts at them. The timing ECO on the routed database (`make slice-eco`) ran twice and its reroute did not converge (899 and 1,001 violations when stopped).
- The design is 2.7 times the planned cell count at `CONVERTERS` = 2, the lowest value that the throughput allows (`runs/sizing.rst`); the top misses the `size` bar of its locked limits.
- Top mutants are 25 of 30 (limit 85%); none of the five survivors changes a port under allowed inputs, one is proved equivalent by Yosys on its module, and one marks dead store-path logic.
- Scan uses 12 chains a slice and 40 on `clk` at the top, not the planned 8, so that no chain exceeds 1,000 flops.
- A load now reaches the L1 in 11 cycles, the specification's limit, so the load path has no cycle to spare for another register stage.
- RTL freeze is not declared: the top's timing still needs RTL and tree work, and neither level is routed clean.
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
`make ci` passed in CI with an empty HOME at commit 6f127ac, in 17 minutes, and in a fresh clone of commit d8f1478 on this machine with an empty environment, in about 22 minutes.
Other targets: `make bench`, `make model`, `make slice-place`, `make slice-route`, `make slice-final`, `make slice-eco`, `make slice-views`, `make top-place`, `make top-cts`, `make top-grt`, `make top-route`, `make top-final`, `make top-bumps` (the supply bumps that sign-off feeds the top's grid from), `make scan-order`, the physical checks `make check-NAME` (`flow/checks/checks.mk`), and `make signoff`, which builds both levels to GDS and runs `signoff` and the checks.
`build/` holds every result and is rebuilt from the committed files.
