Slice routing: passes 5 to 8
============================

Routing of the slice on the pass-5 placement and its tree (pass 5), a new tree on that
placement (pass 7) and a placement with a sparse band along the port edge (pass 8), all
on the RTL of commit 599ba7c, whose slice units are unchanged since.

Global route on the pass-5 tree
-------------------------------

The platform derates every routing layer by 25%, and pass 5's first global route left 734
of overflow along the port edge while M4 and M5 were a third used.
With the derate set per layer before global routing (M2 and M3 0.15, M4 and M5 0.05,
`flow/scripts/slice_global_route.tcl`) the first route had no overflow::

    Layer   Resource   Demand    Usage (%)   Max H / Max V / Total Overflow
    M2      612551     327258    53.43%      0 / 0 / 0
    M3      809914     408158    50.40%      0 / 0 / 0
    M4      704098     177936    25.27%      0 / 0 / 0
    M5      669715      71913    10.74%      0 / 0 / 0

The repair at global route then added 496 buffers and resized 1,987 cells (setup -44.2 ps
on the global-route estimate, the pack converter's first stage), and its incremental route
stopped the step again after 35 minutes::

    [ERROR GRT-0232] Routing congestion too high. Check the congestion heatmap in the GUI.

Timing is now repaired after the tree only (`SKIP_INCREMENTAL_REPAIR = 1`).
A second route of the pass-5 tree with that setting was stopped in its detailed route,
because two detailed routes of 20 GB each do not fit the machine beside each other, and
pass 7 was the better database.

Pass 7: clock port repeater and clock driver sizing
---------------------------------------------------

Pass 5's tree missed the clock limits in the placement estimate (skew 63.5 ps at the port
registers against 47, clock transition 84.8 ps against 60).
The worst transition was on the port's own net, which ran 45 um from the pin to the root,
and on upper branch nets driven by BUFx8.
The post-tree hook now puts a repeater beside each clock pin and upsizes each clock driver
whose load pins exceed 52 ps, in up to three rounds (`flow/scripts/clock_slew.tcl`).

.. list-table::
   :header-rows: 1

   * - figure (pass-5 placement)
     - pass 5 tree
     - pass 7 tree
   * - setup WNS after the tree and repair (ps)
     - -28.0
     - -7.7
   * - hold at FF (ps), hold buffers
     - +8.0, 4,887 (3.21%)
     - +8.0, 4,817 (3.17%)
   * - clock skew at port registers, SS (ps)
     - 63.5
     - 46.3
   * - worst clock transition, SS (ps)
     - 84.8 (124 pins over 60)
     - 62.6 (3 pins over 60)
   * - SLVT share
     - 10.8%
     - 10.0%

Global routing of pass 7 had no overflow (M2 53.6%, M3 50.4%, M4 25.2%, M5 10.8%).
The detailed route did not converge, and it was stopped in its eighth iteration after
two hours (6 threads, 23 GB)::

    iteration   0       1       2       3      4      5      6      7
    violations  48,251  17,803  17,766  9,556  8,319  7,582  7,179  7,078

The report after iteration 5 placed every violation within 17 um of the port edge, most of
them in the first 9 um between x 80 and 210 um (end-of-line keep-out and shorts on M2 to M4,
cut spacing on V3).
The 1,796 ports stand about ten to the micron there, and the cells in the first 8 um above
them filled 72 to 76% of the band, against 46% for the slice, because the port registers
are placed at their pins.
The pins' via stacks and the registers' own wiring then compete for the same tracks.

Lowering the global-route capacity over that band (a region derate of 0.2 to 0.35) left
overflow that five rounds of the router did not clear, and that run was stopped.

Pass 8: sparse port band
------------------------

Pass 8 adds a partial placement blockage of 8 um along the port edge, over the span of the
pins, at 40% density (`SLICE_PORT_BAND`, `SLICE_PORT_BAND_DENSITY`), and rebuilds the slice
from macro placement with the pass-7 tree hooks.
The band's fill fell to 25% (0 to 4 um) and 28% (4 to 8 um), against 72 to 76% in pass 7.

.. list-table::
   :header-rows: 1

   * - figure
     - pass 7
     - pass 8
   * - placed setup WNS at SS (ps), TNS (ns)
     - -32.4, -1.88 (pass 5 placement)
     - -33.3, -1.16
   * - setup WNS after the tree and repair (ps)
     - -7.7
     - +3.0
   * - hold at FF (ps), hold buffers
     - +8.0, 4,817 (3.17%)
     - +8.0, 5,025 (3.32%)
   * - clock skew at port registers, SS (ps)
     - 46.3
     - 66.9
   * - worst clock transition, SS (ps)
     - 62.6
     - 78.9 (4 pins over 60)
   * - SLVT share
     - 10.0%
     - 9.3%
   * - global-route overflow
     - 0
     - 0 (M2 52.8%, M3 49.5%, M4 21.2%, M5 7.8%)
   * - detailed-route violations, iteration 0
     - 48,251
     - 37,717

Pass 8's tree came out differently: its root net (`clknet_0_clk_regs`, a BUFx24) drives
eight BUFx12f over 66 by 43 um, and the driver sizing had made those loads larger, so the
root's transition rose.
The sizing rounds do not yet weigh a driver's larger input against its parent's slew.

Pass 8 routed (the slice's current database)
--------------------------------------------

Global routing had no overflow, and the detailed route, capped at 12 iterations for this
pass (the configuration keeps 64), converged where pass 7 had not::

    iteration   0       1      2      3    4    5 ... 11
    violations  37,717  7,447  6,183  642  314  221 ... 60

It ended with 60 violations near x 31 to 35 um, y 4 to 11 um, at the west end of the port
band, and no antenna violation (73 minutes, 9 threads, 27.7 GB).
Fill, the final report and the GDS followed (`make do-finish`, `do-gds`).

.. image:: images/slice_route_8.png

`signoff run signoff/lsu_slice.toml`, one group a run, each with its own `--out`
(`build/signoff/slice_GROUP`):

.. list-table::
   :header-rows: 1

   * - group
     - result
   * - timing
     - FAIL: setup func SS -29.5 ps (`sl_valid` to `u_store_path.sc_data[182]`, 452 of
       20,500 endpoints, TNS -5.27 ns); hold FF -1.9 ps in func and shift (2 endpoints,
       scan path `sc_data[90]` to `sc_data[93]`); data slew 146 ps at SS (183 pins over
       120 ps); `scan_out[5]` without a port buffer; sdc, corners, parasitics, clocks,
       constrained and exceptions pass
   * - layout
     - FAIL routing (the router's 60 violations at x 31 to 35 um); placement, macros,
       grid, power (30.2 mW) and ir pass; antenna not applicable
   * - logic
     - FAIL structure: 10 unread inputs (`iss_pitch[3:0]`, `layer_base[5:0]`) not listed;
       size (72,895 cells), equiv, rtl and crossings pass
   * - gatesim
     - PASS, 22 of 22
   * - decks
     - drc PASS; lvs FAIL, 8 shorts, at the routing violations

The project's own checks on `6_final` with its SPEF (`build/checks/lsu_slice`):
utilization 52.1%, SLVT 9.3% and hold buffers 3.32% pass; clock skew at the port registers
55.5 ps at SS (limit 47) and clock transition 66.0 ps at `clkbuf_3_5_0_clk_regs/A`
(2 pins over 60) fail.
Not run on this database: flat timing with the top, scan shift on the final netlist,
the timing views from `6_final`, and the timing ECO (`make slice-eco`, written, not yet run).

Timing ECO on pass 8 (stopped)
------------------------------

`make slice-eco` (`flow/scripts/route_eco.tcl`) reads pass 8's `5_route.odb` with its SPEF at
both corners and, with every unchanged cell locked, splits the clock root net, buffers
`scan_out[5]`, repairs slew, setup and hold, legalizes the changed cells and reroutes their
nets.
Its own view at the start read setup -24.2 ps and hold -1.9 ps.

The first attempt (10 threads, hold margin 8 ps, and also rerouting the 43 nets named in
pass 8's violations) made these changes::

    ECO: clock net clknet_0_clk_regs split, 4 of 8 loads to clkbuf_0_clk_regs_split
    ECO: port scan_out[5] buffered by scan_out_5_port_buffer
    [INFO RSZ-0038] Inserted 192 buffers in 129 nets.      (slew, 132 violations)
    [INFO RSZ-0051] Resized 372 instances: 361 up, 0 up match, 0 down, 11 VT
    [INFO RSZ-0032] Inserted 421 hold buffers.
    ECO: 1965 nets rerouted in all

Setup in its estimate ended at +5.0 ps and hold at +8.0 ps, but the detailed route of the
1,965 nets did not converge::

    iteration   0      1      2      3      4 ... 7    8    9    10
    violations  9,421  2,177  1,894  1,173  1,115 ... 922  903  899  899

From iteration 8 on a single worker ran (CPU time equal to elapsed time), about 10 minutes
an iteration, so the violations sat in one small area.
The run was stopped at iteration 10, and it wrote no database, since the script saved
nothing before its route.
The script now writes `5_4_route_eco_repaired.odb` before routing.

The second attempt left out the 43 nets of pass 8's violations and used a hold margin of
2 ps, so that it added 127 hold buffers instead of 421 and rerouted 1,351 nets.
Its route followed the first one's course (9,681, 2,201, 1,791, 1,053 and 1,001 violations
in iterations 0 to 4) and was stopped there, to give the machine to the top's route; its
repaired database (`eco/5_4_route_eco_repaired.odb`) is kept in the build folder.
Since both attempts stalled alike, neither the 43 old nets nor the extra hold buffers
decide it. Where the remaining violations lay was not seen, because neither route ran to
its report; a capped route of the saved database with its violation report is the next step.
Pass 8 stays the slice's database, with its timing misses listed in `signoff/pending`.

On pass 8's `6_final`, after the `[[allow]]` entries for the ignored low bits of the pitch
and layer base, `signoff run --only structure` passes (8 of 8 items), and the scan shift
simulation passes: 9,703 of 9,703 scan flops through 12 chains of 808 or 809, 1,682
cycles, every cell simulated (`make check-scan-shift`).
The scan order is written to `runs/scan/lsu_slice.txt` (`make scan-order`).

ECO route resumed from the saved repair (where the violations lie)
------------------------------------------------------------------

The second attempt's saved database (`eco/5_4_route_eco_repaired.odb`, repair done, 1,351
nets unrouted) was routed again with seven iterations of the router, 6 threads, and a
violation report after each (`detailed_route -droute_end_iter 6 -drc_report_iter_step 1`
in a session of its own; about 40 minutes). It followed the earlier course exactly::

    iteration   0      1      2      3      4      5      6
    violations  9,681  2,201  1,791  1,053  1,001  1,006  961

Of the 961 violations left, 951 lie in one box of about 15 by 15 um, at x 25 to 40 um and
y 5 to 20 um, which is the corner where the west store-data SRAM column's pin edge meets the
port band; pass 8's own 60 violations are in the same corner:

.. list-table::
   :header-rows: 1

   * - 5 um bin (x, y in um)
     - violations
   * - 30, 10
     - 430
   * - 30, 15
     - 328
   * - 35, 10
     - 118
   * - 30, 5
     - 60
   * - 25, 10
     - 15
   * - elsewhere
     - 10

By type: 406 shorts, 335 end-of-line keep-outs, 98 spacing, 78 end-of-line spacing,
30 cut spacing and 14 cut shorts; by layer: M2 436, M3 242, M4 200, M5 39 and vias 44.
Among the nets are the SRAM's own data nets (`u_store_path.ram_data[294]`).
The ECO's new and resized cells land in the corner that the router could not clear in
pass 8, so the reroute stalls there. The next slice pass needs a partial placement
blockage in that corner, and the ECO must keep its new cells out of it; pass 8 stays the
slice's database.

Pass 9: the SRAM corner kept sparse
-----------------------------------

.. image:: images/slice_route_9.png

Pass 9 keeps pass 8's settings and adds a partial placement blockage of its own in the west
store-data SRAM column's lower corner over the west end of the ports (`SLICE_CORNER_X` = 25
42, `SLICE_CORNER_HEIGHT` = 14 um above the core's lower edge, up to the SRAM's halo,
`SLICE_CORNER_DENSITY` = 25%), with the port band starting east of it
(`flow/scripts/slice_macros.tcl`: `slice macros: corner blockage x 25.000 to 42.000 um, y to
14.540 um, at 25%`). It was rebuilt from macro placement (slice RTL of 599ba7c, same
synthesis) in its own work folder (`build/flow/lsu_slice_p9`), the detailed route capped at
20 iterations at 8 threads:

.. list-table::
   :header-rows: 1

   * - figure
     - pass 8
     - pass 9
   * - placed setup WNS at SS (ps), TNS (ns)
     - -33.3, -1.16
     - -25.8, -1.26
   * - after the tree and its repair: setup (ps), hold buffers
     - +3.0, 5,025
     - +5.0, 5,368
   * - global-route overflow
     - 0
     - 0 (M2 52.5%, M3 49.6%, M4 21.3%, M5 8.0%)
   * - detailed-route violations by iteration
     - 37,717, 7,447, 6,183, 642, 314, 221 ... 60 (12 iterations)
     - 36,375, 6,722, 5,573, 380, 50, 38, 19, 19, 4 ... 2 (20 iterations)
   * - route time, memory
     - 73 minutes, 9 threads, 27.7 GB
     - 63 minutes, 8 threads, 26.9 GB

The corner is clear: the two violations left are M4 spacing at the top edge of each
column's lower SRAM (`u_store_ram.u_ram_hi` with `ram_data[0]` at 33.664, 63.384 um, and
`u_texel_ram.u_ram_hi` with `ram_data[0]` at 217.328, 63.384 um), where the upper SRAM's
lowest pin (`rd_out[0]`, 0.048 um above its edge) sits against the lower SRAM's
obstruction, since the two SRAMs of a column abut. Pass 8 had the same two among its 60.

`signoff run signoff/lsu_slice.toml -D results=build/flow/lsu_slice_p9/results/asap7/lsu_slice/base
--only timing,layout,logic,gatesim,decks -j 5` (build folder `signoff/slice-p9`, 29
minutes)::

    PASS  placement, size, structure, grid, crossings, equiv, macros, parasitics, corners,
          exceptions, clocks, constrained, sdc, rtl, power, ir, gatesim (22 of 22), drc (3 of 3)
    FAIL  lvs          7 of 8 items passed
            fail pending/*: nothing fails under the pending row lsu_slice:lvs: remove the row
    OPEN  routing      5 of 6 items passed
            fail rules/Metal_Spacing/M4 2 ... at 33.664 63.384 um, ... at 217.328 63.384 um
    OPEN  slack        35 of 36 items passed
            fail setup/func/SS -0.053691 ns (at least 0), u_store_path.lane_pack[3].slot_pack[1].beat_select[0]$_DFF_P_/QN to u_store_path.lane_pack[3].slot_pack[1].u_pack.stage_bits[15]$_DFF_P_/D; 129 of 20500 endpoints miss, by 1.264 ns in all
    OPEN  electrical   6 of 13 items passed
            fail slew/func/SS 159 pins over; worst place32848/A 0.1558 ns (at most 0.12)
            fail port_buffers 1 ports meet logic with no buffer or pad between: scan_out[5]
    figures: router_violations=2 drc_violations=0 power_mw=30.37 ir_drop_pct=0.308
             hold_slack_ns=0.001532 setup_slack_ns=-0.053691 port_skew_ns=0.0321 clock_slew_ps=56.987

LVS is now clean (its only failing item is the open-list row for pass 8's shorts, which no
longer fails), hold passes at every corner (+1.5 ps at FF), and the routing check sees only
the two SRAM-edge markers. Setup misses by 53.7 ps at SS on 129 endpoints (pass 8: 29.5 ps
on 452) in the store path's packing stages, and 159 pins exceed the 120 ps data slew at SS,
with no repair after the route.

The project's own checks on pass 9's `6_final` with its SPEF (`build/checks/lsu_slice_p9`):
utilization 52.4%, SLVT 9.3% and hold buffers 3.52% pass; the clock check measures 67.3 ps
of skew at SS over its 1,760 port registers (limit 47 ps; 40.8 ps at FF) and 63.2 ps of
clock transition at `clkbuf_3_5_0_clk_regs/A` (5 pins over 60 ps), while sign-off's own
port-skew figure is 32.1 ps and its clocks check passes.
The two checks count port registers differently; the project's check is the stricter and
its miss stands.

Timing ECO on pass 9
--------------------

The routed-database ECO (`flow/scripts/route_eco.tcl`, the `make slice-eco` settings: setup
margin 5 ps, hold margin 2 ps, slew margin 10 ps, the root clock net split, port buffers,
and the nets of the last route's violations rerouted) ran on pass 9 in the variant folder
`eco` of its work folder. Its repair, on pass 9's SPEF::

    worst slack max -53.7 / worst slack min 1.5 / tns max -1237.8     (before)
    ECO: clock net clknet_0_clk_regs split, 4 of 8 loads to clkbuf_0_clk_regs_split
    ECO: port scan_out[5] buffered by scan_out_5_port_buffer
    slew: 157 buffers in 95 nets, 4 resized; setup: 330 resized, 233 pin swaps, WNS +5.052 ps
    hold: 74 buffers, +2.054 ps
    ECO: 525 cells new, resized or moved, 98474 removed, 1130 nets to reroute

The first attempt was stopped by the kernel's out-of-memory killer (16.9 GB, beside run 35b's
global route and pass 9's sign-off run); the second (10 threads, 30.7 GB) stopped in the
router's third iteration::

    [ERROR DRT-1231] Pin u_load_path.extract_data\[4\]$_DFF_P_/SE does not have access point

The route was resumed from the saved repair (`5_4_route_eco_repaired.odb`) in a session of
its own, with that flop moved 0.216 um west and the design legalized (0.4 um of movement in
all), its nets routed again: 4,727, 627, 501, 5 and then 2 violations, the same two SRAM-edge
markers as pass 9 (25 minutes, 28.2 GB), then fill, the final report and the GDS. The flow's
ECO stage now does the same in one session (`ECO_NUDGE` in `make slice-eco`); that
one-session form was checked to move the flop to the same place (140.346 um) and to
legalize the same way, but has not been run through the route.

`signoff run signoff/lsu_slice.toml -D results=build/flow/lsu_slice_p9/results/asap7/lsu_slice/eco
--only timing,layout,logic,gatesim,decks -j 5` (build folder `signoff/slice-p9eco`)::

    OPEN  slack        33 of 36 items passed
            fail setup/func/SS: -0.034433 ns (at least 0), u_store_path.lane_pack[1].slot_pack[1].beat_select[3]$_DFF_P_/QN to u_store_path.lane_pack[1].slot_pack[1].u_pack.stage_bits[12]$_DFF_P_/D; 86 of 20500 endpoints miss, by 0.8495 ns in all
            fail hold/func/FF: -0.000928 ns (at least 0), u_load_path.extract_data[139]$_DFF_P_/QN to u_load_path.release_data[93]$_DFF_P_/SI; 1 of 20500 endpoints miss
            fail hold/shift/FF: the same path
    OPEN  electrical   9 of 13 items passed
            fail slew/func/SS: 8 pins over; worst place29490/A 0.1221 ns (at most 0.12), stg_id[5] 0.1219 ns
            fail slew/func/FF: 8 pins over; worst _072768_/A1 0.1233 ns (at most 0.12)
            (and the same in shift)
    FAIL  lvs          7 of 8 items passed
            fail pending/*: nothing fails under the pending row lsu_slice:lvs: remove the row
    OPEN  routing      5 of 6 items passed (the two SRAM-edge markers)
    PASS  placement, size, structure, grid, crossings, equiv, macros, parasitics, corners,
          exceptions, clocks, constrained, sdc, power, rtl, ir, gatesim (22 of 22), drc (3 of 3)
    figures: router_violations=2 drc_violations=0 power_mw=30.39 ir_drop_pct=0.307
             setup_slack_ns=-0.034433 hold_slack_ns=-0.000928 port_skew_ns=0.0364 clock_slew_ps=57.3
    Elapsed 25:52 peak 10.7 GB

The ECO takes setup from -53.7 ps on 129 endpoints to -34.4 ps on 86 (TNS -1.26 to -0.85 ns),
the data slew from 159 pins over (155.8 ps) to 8 (123.3 ps), and buffers `scan_out[5]`; it
costs 0.9 ps of hold on one scan path at FF, since its hold repair worked on pass 9's
parasitics and the reroute moved them. The repair's own figures (+5.1 ps setup, +2.1 ps
hold) were read before the reroute, so what it gains is worth about 19 ps of the 54 at SS;
the failing setup paths are the store path's packing stages (`beat_select` to
`u_pack.stage_bits`), as in pass 9.
LVS stays clean (its failing item is the open list's stale pass-8 row, now removed), as do
the DRC deck and gate-level simulation. With that row removed, `--only lvs,slack,electrical`
on the same database (build folder `signoff/slice-p9eco-rows`) gives lvs PASS 7 of 7 and
slack and electrical OPEN under their rows.

The project's own checks on it (`build/checks/lsu_slice_p9eco`): utilization 52.5%, SLVT
9.3% and hold buffers 3.56% pass; the clock check measures 74.2 ps of skew at the port
registers at SS (31.2 ps at FF) and 61.0 ps of clock transition on 3 pins at SS (56.5 ps at
FF, which passes), against sign-off's 36.4 ps port skew and 57.3 ps transition, which pass.

Pass 9 with its ECO (`build/flow/lsu_slice_p9/results/asap7/lsu_slice/eco`) is the slice's
current database. Not run on it: the slice's timing views, flat timing with the top, and the
scan-shift simulation on its netlist (pass 8's figures stand for those).

Pass 10: a gap between each column's SRAMs
------------------------------------------

.. image:: images/slice_route_10.png

Pass 10 keeps pass 9's settings and leaves 0.54 um between the two SRAMs of each column
(`SLICE_SRAM_GAP` = 0.54), so that the upper SRAM's lowest pin no longer meets the lower
SRAM's obstruction, with the corner blockage kept under the lower SRAM's halo
(`SLICE_CORNER_HEIGHT` = 13.4 um), both on make's command line in the work folder
`build/flow/lsu_slice_p10` (the configuration's defaults stay pass 9's). Placement, tree and
global route: no overflow; after the tree and its repair setup -1.0 ps, hold +8.0 ps, 4,954
hold buffers.

The detailed route (8 threads, 20 iterations allowed) converged in its tenth iteration, in
1 hour 5 minutes at 26.9 GB::

    violations after each iteration: 36858 6676 5829 444 133 72 22 22 3 0

`signoff run signoff/lsu_slice.toml -D results=build/flow/lsu_slice_p10/results/asap7/lsu_slice/base
--only timing,layout,logic,gatesim,decks -j 5` (build folder `signoff/slice-p10`, 26 minutes,
10.5 GB)::

    PASS  placement, size, structure, crossings, equiv, grid, lvs (7 of 7), parasitics, corners,
          macros, exceptions, clocks, constrained, sdc, power, ir, rtl, gatesim (22 of 22), drc (3 of 3)
    FAIL  routing      6 of 7 items passed
            fail pending/*: nothing fails under the pending row lsu_slice:routing: remove the row
    OPEN  slack        33 of 36 items passed
            fail setup/func/SS: -0.029956 ns (at least 0), u_store_path.lane_pack[3].slot_pack[1].beat_select[1]$_DFF_P_/QN
                 to u_store_path.lane_pack[3].slot_pack[1].u_pack.stage_bits[16]$_DFF_P_/D; 182 of 20500 endpoints miss, by 1.312 ns in all
            fail hold/func/FF: -0.001654 ns (at least 0), rel_id[4] to u_load_path.release_id[4]$_DFF_P_/D; 2 of 20500 endpoints miss
            fail hold/shift/FF: the same
    OPEN  electrical   6 of 13 items passed
            fail slew/func/SS: 134 pins over; worst _114472_/B1 0.1422 ns (at most 0.12)
            fail slew/func/TT: 15 pins over; slew/func/FF: 18 pins over (and the same in shift)
            fail port_buffers: scan_out[5]
    figures: power_mw=30.426 setup_slack_ns=-0.029956 hold_slack_ns=-0.001654

The router's work is done: no violation, LVS and the DRC deck clean, and the routing check's
only failing item is the open list's row for pass 9's two SRAM-edge markers, which no longer
fail. Before any ECO, pass 10 misses setup by 30.0 ps at SS (182 endpoints, the same packing
stages), hold by 1.7 ps on two port paths at FF, and the data slew on 134 pins at SS.


Timing ECO on pass 10, three attempts
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The ECO stage (`flow/scripts/route_eco.tcl` with the `make slice-eco` settings, 8 threads) ran
three times on pass 10's routed database, in the variant folder `eco` of its work folder. Its
repair was the same each time (from pass 10's SPEF: setup -30.0 ps, hold -2.3 ps, TNS -1.52 ns;
155 slew buffers, the root clock net split, `scan_out[5]` and `scan_out[6]` buffered, 489 cells
new, resized or moved, 1,054 nets to reroute); its route was not:

- First attempt: the router stopped in its first iteration (20 minutes, 28.9 GB)::

      [ERROR DRT-1231] Pin u_store_path.sc_data\[489\]$_DFF_P_/SE does not have access point

- Second, with that flop in `ECO_NUDGE` (moved 0.216 um west): 4,775 and then 629 violations,
  then the router stopped in its third iteration (30 minutes, 29.6 GB)::

      [ERROR DRT-1231] Pin lane_address\[3\].u_address.product_low\[3\]$_DFF_P_/SI does not have access point

- Third, with a retry in the same session that moved the named cell, legalized and routed
  again: the second route started over on every net (37,090 violations after its first
  iteration, as many as a route from scratch), came down to 629 and stayed there for its last
  16 iterations (1 hour 32 minutes in all). That result was not used, and its sign-off run was
  stopped.

The ECO stage now stops on DRT-1231 and names the cell for `ECO_NUDGE` (FLW-0021), and
`make slice-eco` names both flops above; that form has not been run. Pass 10 without an ECO
(`build/flow/lsu_slice_p10/results/asap7/lsu_slice/base`) is the slice's database: it routes
with no violation and passes LVS and the DRC deck, and misses setup by 30.0 ps (pass 9 with
its ECO: 34.4 ps) and hold by 1.7 ps, with 134 pins over the data slew limit at SS (pass 9 with
its ECO: 8).

The project's own checks on pass 10's `6_final` with its SPEF (`build/checks/lsu_slice_p10`):
utilization 52.2%, SLVT 9.7% and hold buffers 3.26% pass; the clock check reads 49.3 ps of skew
at the 1,760 port registers at SS (limit 47 ps; 33.6 ps at FF, which passes) and 72.3 ps of
clock transition on 4 pins at `clkbuf_3_5_0_clk_regs/A` (the net that the ECO's clock split
divides), where pass 9 with its ECO read 74.2 ps and 61.0 ps. Not run on pass 10: the slice's
timing views, flat timing with the top and the scan-shift simulation (pass 8's figures stand).

`make ci` in a fresh clone of commit 2181737 failed at the slice's floorplan check, which still
wanted each column's SRAMs abutting (`sram_west`, `sram_east`). The check now reads
`SLICE_SRAM_GAP` and accepts the gap within the 0.048 um macro grid (0.54 is placed as
0.528 um); on pass 10's placed database it passes, and on pass 9's (abutting SRAMs, 0 um
between them) it fails both items, as it should.


Timing ECO on pass 10, fourth attempt
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

With both flops of the earlier attempts in `ECO_NUDGE` (each moved 0.216 um west before the
route) and otherwise the `make slice-eco` settings (8 threads), the ECO stage routed
(`build/slice-p10-eco.log`, 34 minutes, 29.6 GB, beside the top's global route)::

    ECO: clock net clknet_0_clk_regs split, 4 of 8 loads to clkbuf_0_clk_regs_split
    ECO: port scan_out[5] buffered by scan_out_5_port_buffer
    ECO: port scan_out[6] buffered by scan_out_6_port_buffer
    repair_timing -setup: 322 endpoints, 277 cells resized, 153 pins swapped; WNS +5.001 on its estimates
    repair_timing -hold:  70 endpoints, 75 hold buffers; WNS +2.045
    ECO: 491 cells new, resized or moved, 99202 removed, 1060 nets to reroute
    [INFO DRT-0199]   Number of violations = 0.

The scan-shift simulation on its first `6_final` then read chain 6 as broken (8,894 of 9,703
flops shifted, `scan_out[6]` unknown): the port buffer had moved `scan_out[6]` to a new net, and
the old net, which kept the name `scan_out[6]`, was written into the netlist as the port itself,
so the buffer's input and output became one net. The old net is now renamed `scan_out_6_core`
(`flow/scripts/port_net_names.tcl`, run alone on the routed database and sourced by the ECO stage
after its port buffers from now on), and the finish ran again: the netlist reads
`scan_out_6_port_buffer (.A(scan_out_6_core), .Y(scan_out_6_port_buffer_net))`, and the
simulation shifts 9,703 of 9,703 flops through 12 chains.

The project's own checks on it with its SPEF (`build/checks/lsu_slice_p10eco`): utilization
52.4%, SLVT 9.7%, hold buffers 3.30%, and the clock check passes at both corners: skew at the
1,760 port registers 44.6 ps at SS and 27.7 ps at FF (limit 47 ps), clock transition 57.7 ps at
SS and 51.1 ps at FF (limit 60 ps), insertion 340.6 ps mean at SS.

`signoff run signoff/lsu_slice.toml -D results=build/flow/lsu_slice_p10/results/asap7/lsu_slice/eco
--only timing,layout,logic,gatesim,decks -j 5` (`build/signoff/slice-p10eco`, 25 minutes 50
seconds, 10.5 GB)::

    PASS  placement, structure, grid, crossings, lvs (7 of 7), parasitics, corners, macros, power,
          ir, routing (6 of 6), exceptions, constrained, clocks, sdc, rtl, drc (3 of 3)
    OPEN  slack        29 of 36 items passed
            fail setup/func/SS: -0.025967 ns, u_store_path.lane_pack[3].slot_pack[0].beat_select[3]$_DFF_P_/QN
                 to u_store_path.lane_pack[3].slot_pack[0].u_pack.stage_bits[11]$_DFF_P_/D; 71 of 20500 endpoints miss, by 0.5019 ns in all
            fail hold/func/SS: -0.005106 ns, u_load_path.extract_offsets[21]$_DFF_P_/QN to
                 u_load_path.lane_path[1].raw[104]$_DFF_P_/SI; 1 of 20500 endpoints miss (and at TT and FF, and in shift)
    OPEN  electrical   9 of 13 items passed
            fail slew/func/SS: 13 pins over; worst _116160_/B1 0.1565 ns (at most 0.12); slew/func/TT: 4 pins over (and in shift)
    ERROR size, equiv, gatesim: there is no file .../eco/1_2_yosys.v
    figures: power_mw=30.45 setup_slack_ns=-0.025967 hold_slack_ns=-0.005106

The ECO folder lacked the synthesized netlist that the size, equivalence and gate-level
simulation checks read; `make slice-eco` now copies it there, and those three ran again in a
folder of their own (`build/signoff/slice-p10eco-logic`, figures below). Against pass 10
without an ECO the setup miss falls from 30.0 ps (182 endpoints, TNS -1.31 ns) to 26.0 ps (71,
-0.50 ns), the data slew from 134 pins over to 13, `scan_out[5]` gets its port buffer, and the
hold miss moves from two port paths at FF (-1.7 ps) to one scan input at every corner (-5.1 ps).
The repair met its own margins on its estimates (+5.0 ps setup, +2.0 ps hold) and the route then
took about 31 ps of setup and 7 ps of hold from them.


Second timing ECO on pass 10
~~~~~~~~~~~~~~~~~~~~~~~~~~~~

A second round ran on the first round's routed database (variant `eco2`, now `make slice-eco2`),
with margins that cover what the first round's route took from its estimates: setup 30 ps,
hold 8 ps, slew 20 ps, and no second split of the clock net (the first split passes the clock
check). Its repair: 292 slew buffers, 1,853 cells resized (1,471 of them to a faster threshold
voltage) and 512 pins swapped, setup +6.97 ps on its estimates with 180 endpoints short of the
30 ps margin, and 118 hold buffers (+8.0 ps).

- First attempt (38 minutes 46 seconds, 29.8 GB): 10,087, 893 violations, then the stage stopped
  in the third iteration::

      [ERROR DRT-1231] Pin u_load_path.lane_path\[1\].slot_path\[1\].u_unpack.stage_bits\[15\]$_DFF_P_/SI does not have access point
      [ERROR FLW-0021] ECO: the route stopped on DRT-1231 at u_load_path.lane_path\[1\].slot_path\[1\].u_unpack.stage_bits\[15\]$_DFF_P_; add it to ECO_NUDGE and run the stage again

- Second attempt, that flop in `ECO_NUDGE` (39 minutes 22 seconds, 29.5 GB)::

      violations after each iteration: 9881 918 621 30 6 6 0

The project's checks on its `6_final` with its SPEF (`build/checks/lsu_slice_p10eco2`):
utilization 52.6%, SLVT 11.4%, hold buffers 3.37%, clock skew at the port registers 43.4 ps at
SS and 27.9 ps at FF, clock transition 57.8 ps, and the scan-shift simulation 9,703 of 9,703 flops:
all pass.

`signoff run ... -D results=build/flow/lsu_slice_p10/results/asap7/lsu_slice/eco2 --only
timing,layout,logic,gatesim,decks -j 5` (`build/signoff/slice-p10eco2`, 28 minutes, 10.5 GB)::

    PASS  placement, size, structure, crossings, equiv, grid, lvs (7 of 7), parasitics, corners,
          macros, exceptions, clocks, constrained, sdc, power, routing (6 of 6), ir, rtl,
          gatesim (22 of 22), drc (3 of 3)
    OPEN  slack        35 of 36 items passed
            fail setup/func/SS: -0.023982 ns, u_store_path.lane_pack[1].slot_pack[0].beat_select[1]$_DFF_P_/QN
                 to u_store_path.lane_pack[1].slot_pack[0].u_pack.stage_bits[16]$_DFF_P_/D; 30 of 20500 endpoints miss, by 0.2388 ns in all
    OPEN  electrical   9 of 13 items passed
            fail slew/func/SS: 14 pins over; worst _116150_/B1 0.1642 ns (at most 0.12); slew/func/TT: 6 pins over (and in shift)
    figures: power_mw=30.481 setup_slack_ns=-0.023982 hold_slack_ns=0.000581
    SIGNOFF PARTIAL lsu_slice (not signed off): 20 passed; open: slack, electrical

Hold now passes at every corner in both modes (+0.6 ps), setup misses by 24.0 ps on 30 endpoints
(first round: 26.0 ps on 71), always the store path's packing stages from a beat select to the
staged bits, which the repair's sizing and swaps no longer shorten. Twelve of the 14 pins over
the slew limit are the B1 inputs of twelve OA22x2 cells on one net, `net41357`, driven by the
BUFx3 long-wire repeater `wire41369` (its output reads 131.3 ps), which neither round's slew
repair resized. Pass 10 with its second ECO
(`build/flow/lsu_slice_p10/results/asap7/lsu_slice/eco2`) is the slice's database; its timing
views are written (`build/views_p10eco2`, each corner a run of its own), and the top has not
been rebuilt on them.


Third timing ECO on pass 10
~~~~~~~~~~~~~~~~~~~~~~~~~~~

.. image:: images/slice_route_10_eco3.png

Pass 10 with its third ECO, routed (the flow's final picture, reduced): the two SRAM columns at the
slice's short ends with their pin edges facing the lane logic, the port band along the south edge.

The second round's misses were read on its sign-off database with sign-off's extraction and the
functional constraints, in a probe session of one corner (OpenROAD, not part of the flow):

- The 22 store-path endpoints that miss setup (-24.0 ps at worst) are registers of the store
  convert clock gate (`u_store_path.u_convert_clock_gate`, 284 registers). Their paths are 28
  cells deep from a beat select, and their capture clock comes through the gate 31 ps before the
  launching register's clock (1.2444 ns against 0.3325 ns plus the period). The paths out of the
  same registers have 183.4 ps of setup slack at SS, and hold into them is 19.4 ps at SS and
  10.8 ps at FF at worst, all at scan inputs.
- The other 8 endpoints (-10.9 ps at worst) are the address products behind each lane's product
  clock gate (`lane_address[N].u_address.u_product_clock_gate`), from the index pitch registers;
  the paths out of the products have 50.5 ps at SS, hold into them 25.4 ps at SS.
- The 12 OA22x2 B1 pins over the slew limit share `net41357`, which the BUFx3 repeater
  `wire41369` drives over 44 by 23 um; the second round's slew repair had added that repeater,
  and the round's timing had no parasitics for the new net, so it saw no slew there. The 14th pin,
  `place30958/A`, is driven by the BUFx2 `load_slew41206` over 22 um.

Each round's repair also timed every net that it had created without parasitics, which is one
reason why its route then took about 30 ps of setup from its estimates.
So the third round (`make slice-eco3`, `flow/flow.mk`) clocks the registers behind those gates
later instead of shortening their paths: two BUFx4f after the store convert gate's output and
one after each product gate's output (`ECO_CLOCK_DELAY`, `flow/scripts/route_eco.tcl`), and it
sizes up the two repeaters (`ECO_RESIZE`: `wire41369` to BUFx12f, `load_slew41206` to BUFx4f);
its repairs run with margins of 20 ps setup, 8 ps hold and 20 ps slew.

- First attempt (`build/slice-p10-eco3-attempt1.log`): the repairs as below, then the route
  stopped in its third iteration with DRT-1231 on `lane_address[3].u_address.row[8]`'s scan input.
- Second attempt, that flop in `ECO_NUDGE` (25 minutes 44 seconds, 29.9 GB, beside the top's
  sign-off runs)::

      ECO: wire41369 resized from BUFx3_ASAP7_75t_L to BUFx12f_ASAP7_75t_L
      ECO: load_slew41206 resized from BUFx2_ASAP7_75t_SL to BUFx4f_ASAP7_75t_L
      ECO: 2 BUFx4f_ASAP7_75t_L after u_store_path.u_convert_clock_gate.u_icg
      ECO: 1 BUFx4f_ASAP7_75t_L after lane_address\[0\].u_address.u_product_clock_gate.u_icg   (and lanes 1 to 3)
      worst slack max 1.9, min -14.6 after the clock delays (from -24.0 and +0.6, new nets without parasitics)
      repair_design: 21 buffers in 22 nets; repair_timing -setup: 37 cells resized, 84 pins swapped, +18.9 ps;
      repair_timing -hold: 83 hold buffers, +8.0 ps
      ECO: 148 cells new, resized or moved, 317 nets rerouted
      violations after each iteration: 1139 147 131 0

The project's checks on its `6_final` with its SPEF (`build/checks/lsu_slice_p10eco3`,
`build/checks/lsu_slice_p10eco3_scan`): utilization 52.6%, SLVT 11.4%, hold buffers 3.42%, clock
skew at the 1,760 port registers 44.1 ps at SS and 27.7 ps at FF, clock transition 57.7 ps at SS
(0 of 14,393 clock pins over 60 ps), insertion 340.9 ps mean at SS, and the scan-shift simulation
9,703 of 9,703 flops through 12 chains: all pass.

A whole `signoff run signoff/lsu_slice.toml -D results=build/flow/lsu_slice_p10/results/asap7/lsu_slice/eco3
--record -j 5` (`build/signoff/slice-p10eco3`, 31 minutes)::

    PASS  lock, placement, size, structure, design, grid, lvs (7 of 7), equiv, macros, parasitics,
          corners, bench (14 of 14), crossings, power, routing (6 of 6), coverage, ir, exceptions,
          constrained, clocks (10 of 10), sdc, gatesim (22 of 22), rtl, drc (3 of 3), mutants
    FAIL  electrical   13 of 14 items passed
            fail pending/*: nothing fails under the pending row lsu_slice:electrical: remove the row
    FAIL  slack        36 of 37 items passed
            fail pending/*: nothing fails under the pending row lsu_slice:slack: remove the row
    figures: power_mw=30.488 setup_slack_ns=0.007983 hold_slack_ns=0.006752
    SIGNOFF FAIL lsu_slice (not signed off): 25 passed; failed: slack, electrical

Every timing and electrical item now passes: setup +8.0 ps at SS (the index pitch into the
address products), hold +15.7 ps at SS and +6.8 ps at FF (scan inputs in the address unit),
data slew 116.5 ps at worst (no pin over 120 ps; `net41357`'s loads 100.4 ps at TT), port skew
28.3 ps at SS, IR drop 0.31% on VSS; the two checks fail only on their pending rows, which were
then removed. The slice's timing views are written from it one corner a run
(`build/views_p10eco3`); its boundary arcs moved by up to 31.9 ps against the second round's
views (the setup and hold arcs of `rel_id[0]`); which of the round's changes moved them has not been
traced.

With the two rows removed, the whole run again (`build/signoff/slice-p10eco3b`, 28 minutes 39
seconds, 11.8 GB, with `--record`, which wrote the slice's figures to `runs/signoff.csv`)::

    PASS  lock, placement, size, structure, grid, design, crossings, macros, lvs, equiv, parasitics,
          electrical, slack, corners, power, ir, coverage, routing, bench, rtl, gatesim,
          exceptions, constrained, clocks, sdc, drc, mutants
    N/A   frozen, antenna, rebuilt, levels, goals, faults, record
    figures: power_mw=30.488 period_ns=0.943 setup_slack_ns=0.007983 hold_slack_ns=0.006752
    SIGNOFF PASS lsu_slice: 27 passed; not applicable: frozen, antenna, rebuilt, levels, goals, faults, record

Pass 10 with its third ECO (`build/flow/lsu_slice_p10/results/asap7/lsu_slice/eco3`,
`make slice-eco3`) is signed off, and is the slice's database for `make signoff`, the top's
sign-off GDS (`signoff/cheadle_lsu.toml`) and the top's views from now on.

Pass 11: the RTL of the writeback, pacing and store-report changes
------------------------------------------------------------------

Pass 11 builds the slice from synthesis on the RTL of commit b267809 (the reserved-code beat
count, the texel SRAM pair read ahead, the conversion span and the store staging report sent
with the packed register), with the flow's defaults, at 8 threads (`make slice-final`, 1 hour
45 minutes, 26.6 GB in the router). Synthesis gives 72,663 cells (pass 10: 72,895).

.. list-table::
   :header-rows: 1

   * - stage
     - setup WNS at SS
     - note
   * - placement (flow report, synthesis constraints)
     - -80.7 ps
     - index pitch into lane 1's address product
   * - tree and repair (`4_1_cts.log`, 18 minutes)
     - -38.4 ps (margin 5 ps)
     - 20 endpoints, address products; 5,205 hold buffers
   * - global route
     - -64.4 ps
     - 0 overflow; lane 1's row into its product
   * - detailed route (60 minutes)
     - -50.3 ps
     - 37 violations after the first iterations, 0 at the end

A trial run on the RTL of b22bb48 (before the store report change, variant `pre`) reached
-14.2 ps after its tree repair, with the pack stage bits worst; pass 11's spread is the
placement's, since neither change touches the address products or the pack stages.

`signoff run signoff/lsu_slice.toml -D results=build/flow/lsu_slice/results/asap7/lsu_slice/base -j 6`
(`build/signoff/slice-p11`, 25 minutes)::

    PASS  lock, placement, size, structure, design, grid, lvs, equiv, crossings, macros,
          parasitics, corners, bench (15 of 15), coverage, power, routing, ir, rtl,
          gatesim (24 of 24), exceptions, constrained, sdc, drc, mutants
    FAIL  electrical   6 of 13 items passed
            fail slew/func/SS: 170 pins over; worst place35038/A 0.1544 ns (at most 0.12)
            fail port_buffers: 2 ports meet logic with no buffer or pad between: scan_out[5], scan_out[6]
    FAIL  slack        35 of 36 items passed
            fail setup/func/SS: -0.050347 ns (at least 0), u_store_path.lane_pack[3].slot_pack[1].beat_select[0]
                 to ...u_pack.stage_bits[16]; 490 of 20540 endpoints
    FAIL  clocks       9 of 10 items passed
            fail port_skew/func/SS/clk: 0.063035 ns (at most 0.04715), u_load_path.release_valid at 0.2728, mean 0.3359
    FAIL  record       setup_slack_ns: -0.050347, recorded as 0.007983

The failing setup endpoints are the groups that pass 10's third ECO round mended: the store
pack stages behind `u_store_path.u_convert_clock_gate` (to -50.3 ps) and the address products
of all four lanes (to -49.8 ps), with a tail of unpack stage bits above -7 ps (a probe of the
routed database with its SPEF at SS, `build/flow/lsu_slice/results/asap7/lsu_slice/base`).
Pass 11's ECO (`make slice-eco`) therefore clocks those registers later in the same way, puts
two BUFx4f before the clock pin of `u_load_path.release_valid` (63.0 ps ahead of the port
registers' mean, 15.9 ps beyond the skew limit; `ECO_REGISTER_DELAY`, new in
`flow/scripts/route_eco.tcl`), buffers the two scan outputs, and repairs slew, setup and hold
with margins of 20, 20 and 8 ps.

Pass 11's ECO round (`make slice-eco`, variant `eco`):

- First attempt (`build/logs/slice-eco-attempt1.log`): the clock delays moved the worst setup
  slack from -50.3 to -35.4 ps before the repairs (new nets without parasitics); repair_design
  put 497 buffers in 293 nets for 303 slew violations, the setup repair resized 1,108 cells and
  swapped 419 pins (to -2.1 ps against its 20 ps margin), and the hold repair added 186 buffers;
  3,650 nets were rerouted (10,793 violations after the first iteration, 1,224 after the second),
  and the route stopped in its third iteration with DRT-1231 at the scan enable of
  `lane_address[2].u_address.product_high[13]` (and the data pin of
  `u_load_path.extract_data[223]`).
- A second start with those two flops in `ECO_NUDGE` ran with the names cut at their dollar sign,
  because the flow's own make expands the variable once more (`no instance ... to move`), and was
  stopped; `flow/flow.mk` now doubles the dollar signs for that expansion.
- Second attempt, both flops moved (`build/logs/slice-eco-attempt2.log`, 59 minutes beside CI):
  10,372 and 1,174 violations after the first two iterations, then DRT-1231 at the scan enable of
  `u_load_path.lane_path[3].field_path[2].staging_field[8]`.
- Third attempt, that flop moved as well (`build/logs/slice-eco.log`): 10,380, 1,169 and 912
  violations after the first three iterations, then 3 and 2, and 0 after about 45 minutes of
  routing; finish and GDS followed (`build/flow/lsu_slice/results/asap7/lsu_slice/eco`). A probe of
  its `6_final` at SS with its SPEF (OpenSTA, the functional constraints with the tree's port
  budgets; not `signoff`, which has not run on it) reads setup -28.2 ps on 25 endpoints, TNS
  -0.22 ns, and hold -8.9 ps, so a second round is needed. The round's repairs are the same in every attempt (the same database, 8 threads).

The ECO round does not address the clock transition of 74.3 ps that the project's clock check
reads at one tree buffer (`clkbuf_3_5_0_clk_regs`); pass 10 met that limit by splitting a clock
net in its first round (`ECO_CLOCK_SPLIT`).
