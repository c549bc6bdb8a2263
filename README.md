# Cheadle-LSU

Cheadle-LSU is the typed surface load-store unit of a shader core.
It takes a 32-lane image load or store, computes each lane's address from its 16-bit x and y and the surface descriptor (linear, Morton or block tiling, pitch, layer stride, clamp), coalesces the lanes into 64-byte L1 lines, converts texels between 8-, 16- and 32-bit UNORM, SNORM, integer and float channels, RGB10A2 and R11G11B10F and the register layout, and writes load results back to the register file.
A 16-entry scoreboard keeps stores and loads to one tile in order.
It is built for ASAP7 at 1.06 GHz (SS, 0.63 V, 100 C) as a top level, `cheadle_lsu`, around eight copies of the hardened slice `lsu_slice` with four `fakeram7_64x256` SRAMs each.

The design is not signed off.
It is in its first full pass. The slice is routed to GDS (pass 8, `runs/slice_route.rst`) with 60 router violations left and `signoff` run on it group by group; the top is placed (run 18, `runs/top_place.rst`) and not routed.
The slice figures come from the slice RTL of commit 599ba7c (its units are unchanged since); the figures that name top run 18 come from the RTL of commit cd40c84.

![lsu_slice](runs/images/slice_place_5.png)

`lsu_slice` after detailed placement (run `slice_pass_5`), 251.0 by 110.7 um: store-data SRAMs at the west end, texel SRAMs at the east end, pins along the south (spine) edge between the SRAM columns.

## Targets and results

Figures come from the RTL of commit 599ba7c, which later commits did not change and from the runs named in the last column; a blank result was not measured.
Layout figures of the slice rest on the typical-only SRAM model and are estimates in that respect.

| target | limit | result | run |
|---|---|---|---|
| load interval, 32-lane RGBA8 in two lines | at most 2.0 cycles | 2.000 | bench `test=workload` |
| issue to L1 request, no contention | at most 11 cycles | 10 | bench `test=latency` |
| pass-through latency | exactly 2 cycles | 2 | bench `test=latency` |
| testbench runs | all pass | 11 of 11 | `signoff --only bench`, `make bench` |
| mutants caught, top | 85% of 30, 70% of 20 in control | 26 of 30, control passes | `signoff --only mutants` (runs/README.rst) |
| mutants caught, slice | 85% of 30, 70% of 20 in control | 29 of 30, control passes | `signoff --only mutants` |
| coverage, top and slice | 90% of lines and branches | 99.6% and 99.6%; 99.3% and 99.5% | `signoff --only coverage` |
| control outputs known after reset (four-state) | none unknown | pass, 695 cycles | `make -f tests/xcheck/xcheck.mk xcheck` |
| converter vectors | all pass | 68,271 checks (3.3 M conversions) | `make converters-test` |
| protocol models | no error | both pass | `make model` (earlier session) |
| slice cells | about 28,000 (size bar 84,000) | 72,899 at synthesis | `slice_pass_5` |
| top's own cells | about 17,000 (size bar 51,000) | 111,139 at synthesis, missed | `runs/sizing.rst` |
| slice utilization at floorplan | 52% at the start | 46%, since 52% did not route | `slice_grt_1`, `slice_pass_5` |
| slice placed setup WNS at SS | no worse than -47 ps | -32.4 ps (TNS -1.88 ns) | `slice_pass_5` |
| slice setup WNS at SS after the tree | | -28.0 ps (27 endpoints) | `slice_pass_5` |
| top placed setup WNS at SS | no worse than -47 ps | -623 ps (TNS -174 ns), missed | `top_place` run 13 |
| scan chains | at most 1,000 flops | slice 12 of 808 or 809; top 40 of 805 or 806 and one of 43 | `make slice-check`, `make check-scan-shift` |
| SLVT share | at most 25% a level | slice 10.8%; top 37.6%, missed | `make check-vt-mix` |
| hold-buffer area | under 8% | slice 3.21% | `make check-hold-buffers`, pass 5 tree |
| clock skew at port registers, clock transition | 47 ps (5% of the period), 60 ps | slice 63.5 ps and 84.8 ps, missed | `make check-clock`, pass 5 tree |
| SRAM clock lead over the registers | about 50 ps | 59 to 62 ps | `slice_pass_5` |
| slice global route overflow | none | 734 after the first pass; the incremental re-route after repair stopped on congestion | `slice_pass_5` |
| slice routed setup / hold (signoff) | at least 0 | -29.5 ps SS / -1.9 ps FF, missed | `slice_route` pass 8 |
| slice routing, DRC, LVS | clean | 60 router violations; drc pass; lvs 8 shorts | `slice_route` pass 8 |
| slice IR drop, power | 0.4% | ir pass, 30.2 mW | `slice_route` pass 8 |
| top placed setup WNS at SS (current RTL) | no worse than -47 ps | -399 ps, missed; SLVT 0.0% | `top_place` run 18 |
| mutants, top (current RTL) | 85% | 25 of 30, missed | `signoff --only mutants` |

## Open items

- Neither level is routed. The slice failed global routing in passes 2 to 4 (offset table clock trees, pins under the SRAM columns, records in `runs/`); pass 5 ended its first global route with 734 of overflow (42% of the tracks used), and the flow's incremental re-route after slew repair then stopped on congestion (GRT-0232), so detailed routing did not run. No GDS, SPEF or final timing view exists, and `signoff` has run only its function, `--early` and timing-constraint checks.
- The top's placed timing misses the limit by about 580 ps. Its worst paths are RTL depth and fanout (coalescer select loop, writeback head multiplexers, tile rectangle, core reset fanout) and need pipeline changes in the top's RTL (`runs/top_place.rst`). The top's SLVT share (37.6%) is over 25%, and 869 cells end up to 1.5 um outside their placement regions because the detailed placer fails inside them.
- The top's own clock tree (trunk along the spine, slices balanced by their views) and routing settings are not written; `make top-cts` and later run the flow's own steps.
- The slice's tree misses skew and clock transition (63.5 ps, 84.8 ps), and its setup after the tree is -28 ps in the pack converter's first stage.
- The design is 2.7 times the planned cell count at `CONVERTERS` = 2, the lowest value that the throughput allows (`runs/sizing.rst`); the top misses the `size` bar of its locked limits.
- Scan uses 12 chains a slice and 40 on `clk` at the top, not the planned 8, so that no chain exceeds 1,000 flops.
- RTL freeze is not declared: the fixes above for the top's timing will change the RTL.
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
`make ci` passed in a clean clone with an empty HOME at commit b4c5fc7, in 22 minutes on 15 cores.
Other targets: `make bench`, `make model`, `make slice-place`, `make slice-route`, `make slice-final`, `make slice-views`, `make top-place`, the physical checks `make check-NAME` (`flow/checks/checks.mk`), and `make signoff`, which builds both levels to GDS and runs `signoff` and the checks.
`build/` holds every result and is rebuilt from the committed files.
