Top routing: run 24
===================

.. image:: images/top_route_24.png

Run 24 routes run 23's global-route database (RTL of commit 7bbec8d with the 44 `clk` scan
chains of 9f9e9dc, die 1,089.504 by 423.900 um, no timing repair after the tree) and takes
it through fill, the final report and GDS.
It is the top's first routed database, and it is far from clean.

Router memory
-------------

The flow's route step loads both corners' Liberty and builds the timing graph before the
router starts, and with them run 21's first pass reached 42.3 GB at 60% and was stopped by
the kernel's out-of-memory killer, twice.
The router now runs alone from the database (`flow/scripts/top_route.tcl`,
`make top-route-lean`), since the global route's guides are stored in it.
At 8 threads it used 22.3 GB at 10% of its first pass (run 21: about 25 GB) and peaked at
41.6 GB by its own count, 43.3 GB resident, with the machine otherwise idle::

    [INFO DRT-0199]   Number of violations = 195065.
    [INFO DRT-0267] cpu time = 10:06:39, elapsed time = 01:20:25, memory = 36355.78 (MB), peak = 41550.17 (MB)
    ...
    [INFO DRT-0199]   Number of violations = 107208.
    [INFO DRT-0267] cpu time = 24:36:03, elapsed time = 03:16:12, memory = 37569.80 (MB), peak = 42247.92 (MB)
    [INFO ANT-0002] Found 0 net violations.
    Elapsed 3:29:04 peak 43261872 kB

The route ran the first pass and one repair iteration (`TOP_ROUTE_ITER = 1`), 3 hours 29
minutes in all, and stopped there so that the final steps and sign-off could run in the
same session.
The top therefore needs more memory headroom or fewer violations before it can route to
convergence on this machine: nothing else can run beside its router.

Where the violations are
------------------------

The router counts 107,208 violations after its second iteration; its report lists
49,313 markers (`flow/scripts/drc_summary.py` on `5_route_drc_iter1.rpt`)::

    49313 violations
    type and layer:
          5356  Metal Spacing M3
          4424  Short M2
          3247  Lef58SpacingEndOfLine M2
          3243  Lef58EolKeepOut M2
          3215  Lef58SpacingEndOfLine M3
          3135  Lef58CutSpacingTable V3
          2752  Short M4
    location, 100 um bins (x, y from the origin):
         25453  x 500 to 600, y 100 to 200
          8423  x 500 to 600, y 200 to 300
          3330  x 600 to 700, y 100 to 200
          2499  x 400 to 500, y 100 to 200

Three quarters of the markers (37,816) lie in x 500 to 700 um, y 100 to 300 um, the
centre of the spine, and the nets that they name are mostly the coalescer's (51,133
references, against 5,429 for `u_south_merge_6` and 343 for `u_north_merge_2`).
They are spacing, end-of-line and short markers on M2 to M4, the layers of pin access
and local wiring, so the coalescer's region is packed more densely than the lower metal
can serve, while the global route's overflow (run 23: M2 310, M4 337, M6 632) gave only a
coarse sign of it.
The next placement needs the coalescer spread over a larger part of the spine, at a
lower density than the 45% that its region is packed to now, before the router is run
again.

Final steps
-----------

Fill (839,620 filler and decap cells), the final report with extraction (282,176 nets) and
the GDS merge with the slice's GDS ran in 10 minutes (`make top-final-from-route`, the
final report's drop analysis left out with `PWR_NETS_VOLTAGES` and `GND_NETS_VOLTAGES`
empty, since sign-off reads the drop from the supply bumps).

The project's own checks on `6_final.odb` with `6_final.spef`
(`build/checks/cheadle_lsu_r24`)::

    PASS utilization 19.4% (no target in the flow settings; reported, not limited): 275936 cells 46221.7 um2 over core 460298.8 um2 less macros 222278.5 um2, 4910 rows
    PASS vt_mix SLVT 0.0% (limit 25%) of 275936 cells in cheadle_lsu: SLVT 0, LVT 275625, RVT 311
    PASS hold_buffers 0.00% (limit under 8%): 0 cells named hold<N>, 0.0 of 46221.7 um2 in cheadle_lsu
    PASS clock_slow clk insertion 973.4 ps mean, 819.7 to 1093.7 ps (limit none, reported) at 10072 port registers
    FAIL clock_slow clk skew 274.1 ps (limit 47 ps) at port registers, u_passthrough/stage_two[242]$_DFF_P_ earliest, u_writeback/lane_group[4].u_group/head_fields[4]$_DFF_P_ latest
    FAIL clock_slow transition 337.1 ps (limit 60 ps) worst of 62778 clock-net pins (522 over), at clkbuf_leaf_153_clk_regs/A
    PASS clock_fast clk insertion 644.0 ps mean, 520.4 to 707.2 ps (limit none, reported) at 10072 port registers
    FAIL clock_fast clk skew 186.8 ps (limit 47 ps) at port registers
    FAIL clock_fast transition 340.2 ps (limit 60 ps) worst of 62778 clock-net pins (347 over)
    PASS clock_slow reg_clk skew 13.0 ps (limit 47 ps) at port registers

No hold buffer exists, because no timing repair ran after the tree.
The skew at the port registers is that of the tree as built: the pass-through's second
stage is clocked earliest and the writeback and store-data registers of the south strip
latest.

Sign-off
--------

`signoff run signoff/cheadle_lsu.toml`, one group a run, each with its own `--out`
(`build/signoff-top24-timing`, `-layout`, `-logic`, and `-crossings` and `-structure`
after the configuration gained its crossing and unread-input entries).
The timing group times both modes at SS, TT and FF with its own extraction::

    PASS  parasitics   3 of 3 items passed, 3651 s
    FAIL  electrical   6 of 13 items passed, 3652 s
            fail slew/func/SS: 14332 pins over; worst u_coalescer/pair_row[27].pair_column[31].equal$_DFF_P_/D 0.3566 ns (at most 0.12)
            fail slew/func/FF: 2744 pins over; worst clkbuf_leaf_153_clk_regs/A 0.3402 ns (at most 0.12)
            fail port_buffers: 39 ports meet logic with no buffer or pad between: scan_in[100], scan_in[101], ...
    FAIL  slack        21 of 30 items passed, 3658 s
            fail setup/func/SS: -0.58024 ns (at least 0), u_issue/issue_mask[30]$_DFF_P_/QN to u_request_queue/fields_two[101]$_DFF_P_/D; 4705 of 89410 endpoints miss, by 581.1 ns in all
            fail hold/func/SS: -0.24366 ns (at least 0), u_scoreboard/store_done_id[3]$_DFF_P_/QN to u_scoreboard/entry[0].id[0]$_DFF_P_/SI; 13612 of 89398 endpoints miss
            fail setup/func/FF: -0.003612 ns (at least 0), u_reset/u_core_clk/sync_out$_DFF_P_/QN to u_l1_request/head[409]$_SDFF_PP0_/D; 5 of 89410 endpoints miss
            fail hold/func/FF: -0.16209 ns (at least 0), u_scoreboard/store_done_id[3]$_DFF_P_/QN to u_scoreboard/entry[0].id[0]$_DFF_P_/SI; 20531 of 89398 endpoints miss
    PASS  corners      11 of 11 items passed, 3658 s

The shift mode's setup passes, and its hold misses are those of `func`.
The worst setup path is the issue-mask path of runs 22 and 23, which the third RTL round
registers, and the worst hold paths run between scan neighbours of the scoreboard whose
clocks come from a gated and an ungated branch.

The layout group::

    PASS  placement    4 of 4 items passed, 530 s
    PASS  power        4 of 4 items passed, 2035 s
    PASS  grid         7 of 7 items passed, 2486 s
    FAIL  ir           0 of 2 items passed, 4286 s
            fail drop/VSS: 15.854 % (at most 1.6), 111 mV at wire26973 (130.68, 133.38)
            fail drop/VDD: 11.288 % (at most 1.6), 79 mV at wire51904 (391.878, 291.33)

Both worst drops lie at the spine's edges beside the slices. The spine's cells draw from M1 and M2 rails joined to the M8
and M9 mesh only through M5 straps 5.4 um apart, so the top's grid is not yet sized for
its own cells.

The logic group, with the configuration's crossing and unread-input entries added after
its first run had failed on them (44 crossings unlisted, 53 unread inputs that the
interface ignores)::

    OPEN  size         1 of 2 items passed, 54 s
    PASS  equiv        6 of 6 items passed, 331 s
    PASS  rtl          6 of 6 items passed, 726 s
    PASS  crossings    7 of 7 items passed, 272 s
    PASS  structure    7 of 7 items passed, 185 s

The timing group's clocks, sdc, constrained and exceptions checks and the layout group's
routing check had not finished after 1 hour 55 minutes (the clock audit at SS alone ran
for over an hour on one thread, the routing check in tiles) and were stopped, so they
have no result on run 24; the routing check cannot pass on a route with 107,208
violations.
Not run at the top: the function group's gate-level simulation of the final netlist and the
decks group (DRC and LVS of the GDS), since the router's 107,208 violations decide those
checks already and the top's decks take most of a sign-off run; the project group.

Flat timing
-----------

`make check-flat-timing FLAT_STAGE=final` reads both levels' final netlists, the top's SPEF
and each slice copy's SPEF by `-path`, one corner a session (`build/checks/flat_r24` at FF,
`build/checks/flat_r24d` at SS)::

    FAIL flat_timing_slow parasitics 12174 drivers without SPEF (limit 0)
    FAIL flat_timing_slow setup WNS -580.2 ps (limit 0 ps), TNS -1087970.2 ps, u_issue.issue_mask[30]$_DFF_P_/QN to u_request_queue.fields_two[101]$_DFF_P_/D
    FAIL flat_timing_slow hold WNS -243.7 ps (limit 0 ps), u_scoreboard.store_done_id[3]$_DFF_P_/QN to u_scoreboard.entry[0].id[0]$_DFF_P_/SI
    FAIL flat_timing_slow setup into slices -456.1 ps (limit 0 ps), u_coalescer.sl_valid$_SDFF_PP0_/QN to u_slice_0/u_store_path.sc_data[182]$_DFF_P_/D
    FAIL flat_timing_slow hold into slices -102.3 ps (limit 0 ps), u_return.rel_valid$_SDFF_PP0_/QN to u_slice_5/u_load_path.release_valid$_SDFF_PN0_/D
    FAIL flat_timing_slow setup out of slices -306.1 ps (limit 0 ps), u_slice_4/u_store_path.sc_data[7]$_DFF_P_/QN to u_south_merge_6.merged_data[7]$_DFF_P_/D
    FAIL flat_timing_slow hold out of slices -90.5 ps (limit 0 ps), u_slice_4/u_writeback.wb_id[4]$_SDFFE_PN0P_/QN to u_writeback.lane_group[4].u_group.arrived_id[4]$_DFF_P_/D
    FAIL flat_timing_fast parasitics 12174 drivers without SPEF (limit 0)
    FAIL flat_timing_fast setup WNS -3.2 ps (limit 0 ps), TNS -7.1 ps, u_reset.u_core_clk.sync_out$_DFF_P_/QN to u_l1_request.head[409]$_SDFF_PP0_/D
    FAIL flat_timing_fast hold WNS -162.1 ps (limit 0 ps), u_scoreboard.store_done_id[3]$_DFF_P_/QN to u_scoreboard.entry[0].id[0]$_DFF_P_/SI
    FAIL flat_timing_fast hold into slices -79.5 ps (limit 0 ps), u_return.rel_valid$_SDFF_PP0_/QN to u_slice_5/u_load_path.release_valid$_SDFF_PN0_/D
    FAIL flat_timing_fast hold out of slices -70.3 ps (limit 0 ps), u_slice_6/lane_address[1].u_address.address[24]$_DFF_P_/QN to u_coalescer.u_queue.entry[1].lines[868]$_DFF_P_/D

The top-level worst paths equal sign-off's (-580.2 ps setup, -243.7 and -162.1 ps hold).
Across the boundary, the store line from the coalescer to slice 0 misses setup by 456.1 ps
and slice 4's store data reaching the south merge by 306.1 ps, both paths that the slice
views hide, since the views time the slice's side alone.
The first run of the check read the top's SPEF with its bare `/` dividers unchanged and left
211,942 drivers without parasitics while still printing slacks; the check now changes
those dividers as it does the netlist's and fails on any driver left without parasitics,
and 12,174 remain, not yet traced.
The kernel's out-of-memory killer stopped two earlier SS sessions (13 GB) while sign-off's
timing and layout groups ran beside them.

Scan shift
----------

`make check-scan-shift` on the routed top with slice pass 8 (`build/checks/cheadle_lsu_r24_scan`)::

    PASS scan_shift 118506 of 118506 scan flops shifted through 141 chains of cheadle_lsu, 1746 cycles, 67427 of 361646 cells of the modules, the cone of the chains, simulated

The top's 44 `clk` chains hold 928 or 929 flops, the slices' 96 chains 808 or 809, and the
`reg_clk` chain 43.
The scan order of both levels is in `runs/scan/` (`make scan-order`).

The unfinished timing checks again
----------------------------------

The timing group's four unfinished checks were run again alone on run 24
(`signoff run --only clocks,sdc,constrained,exceptions -j 4`, build folder
`signoff-top24-timing2`), with nothing else on the machine but the placement runs of the
other record.
Its clock audit, one thread a mode and corner, finished the functional mode at SS, TT and
FF and was in the shift mode at SS when the run was stopped after 4 hours 48 minutes, so
that the session could end between runs; signoff gives its verdicts only at the end, so
the four checks still have no result on the top.

Gate-level simulation of run 24
-------------------------------

`signoff run --only gatesim -j 4` on run 24 (build folder `signoff-top24-gatesim`, 5 minutes
24 seconds) ran the bench's 11 runs on the top's synthesized netlist and on its final
netlist, the slices from their RTL, each from three random starts and from all ones::

    PASS  gatesim      22 of 22 items passed, 324 s

The netlists are those of run 24 (top RTL of 7bbec8d with the chains of 9f9e9dc); the bench
is that of commit d84ace5.

Decks at the top
----------------

`signoff run --only drc,lvs` on run 24 had no verdict in its first two attempts.
Its DRC cuts the GDS into windows of 10 um with 0.6 um of context, each written whole to
disk (10 to 18 MB a window), and checks a draw of 938 of the die's 4,687 windows.
The first attempt (`-j 4`, build folder `signoff-top24-decks`), beside the gate-level
simulation, the timing checks and two placements, had written 667 windows (8.6 GB) when the
machine's disk ran out, which stopped every run on the machine; its process had reached
43.7 GB::

    RuntimeError: Write error on file: .../signoff-top24-decks/drc//window666.gds (errno=28)
    Elapsed 25:56.01 peak 43764236 kB

The second attempt (`-j 10`), with 56 GB of disk free and the timing checks and one placement
beside it, was stopped by the kernel's out-of-memory killer while cutting windows::

    Out of memory: Killed process 13265 (python3) total-vm:39298732kB, anon-rss:36635560kB

So the top's decks need the machine to themselves (about 44 GB of the 47, and about 12 GB of
disk for the windows), as the router does.
They were not run again then, since the timing checks, which had already run 1 hour 45
minutes of their audit, had the machine's remaining memory.

The third attempt (`-j 10`, build folder `signoff-top24-decks`, RTL and database as above)
ran with nothing else on the machine until its window cutting was over (about 25 minutes,
peak 43.7 GB, 41.9 GB in use on the machine at its highest), and finished in 1 hour 30
minutes with verdicts on both decks::

    FAIL  lvs          6 of 7 items passed, 1875 s
            fail shorts: 3401 shorts: VDD to VSS to clk_regs to clknet_0_clk_regs, u_issue/_07872_ to u_issue/_07900_ to u_issue/_08046_ to u_issue/net61963, net93997 to u_passthrough/_0049_, ... and 3396 more
            note: asap7 has no LVS deck: the GDS's metal and vias were traced to the cells' pins, and no device was extracted
            note: traced to their pins, and not checked inside: lsu_slice
    FAIL  drc          3 of 24 items passed, 5425 s
            fail rule/M4.S.2: 4787 of 'Min. horizontal spacing between M4 : 40nm' at (558.03, 186.11) ...
            fail rule/M4.AUX.3: 4149 of 'M4 may not bend' at (557.07, 178.46) ...
            fail rule/M4.S.1: 3858 of 'Min. vertical spacing between M4 : 24nm' at (556.98, 182.53) ...
            fail rule/M6.W.2: 1931 of 'Max. vertical width of M6 : 640nm' at (551.53, 185.54) ...
            fail rule/M5.S.2: 1366 of 'Min. vertical spacing between M5 : 40nm' at (553.64, 185.84) ...
            fail rule/V4.S.1-2-3: 1117 of 'Min. spacing between V4 : 33nm' at (553.55, 179.03) ...
            ... 15 more rules, 2 to 538 markers each
            note: the deck ran on 938 of the die's 4687 windows; --seed draws others
            note: 470414 markers lie in 20 rules that stock blocks break too, and are not judged
    figures: drc_violations=19193 drc_stock_markers=470414

The GDS holds every wire, via, pin and cell of the database (the `gds/wires` and `gds/cells`
items pass in both decks), no net is open (0 of 282,178), every port has its label and every
n-well reaches a tap.
Both failures are the detailed router's unfinished work: run 24's route stopped after its
first pass and one repair iteration with 107,208 violations, three quarters of them in the
coalescer's region, and of the 19,193 judged DRC markers in the drawn windows 8,816 lie in
x 500 to 600 um, y 100 to 200 um and 3,725 in the 100 um above it, the same region (counted
from the deck's `violations.txt` by 100 um bins; the next bins hold 1,741 and 1,073).
The shorts are those of the router's short markers, one of them a supply short that joins
VDD, VSS and the register clock's root net.
Neither deck says more about the design than the router's report did; they close once the
top routes clean.
The windows (11.7 GB) were deleted after the run; `report.json` and the marker list remain
in the build folder.

The timing checks' verdicts on run 24
-------------------------------------

Run a third time (`signoff run --only clocks,sdc,constrained,exceptions -j 4`, build folder
`signoff-top24-timing3`), beside placements but not the decks, the four checks finished after
4 hours 40 minutes, the clock audits of the functional and shift modes at SS taking 2 hours 1
minute and 1 hour 57 minutes, one after the other (the first attempt of this series stopped
when the decks filled the disk, and was started again)::

    PASS  exceptions   3 of 3 items passed, 16794 s
    PASS  constrained  19 of 19 items passed, 16796 s
            note: timed by set_max_delay alone, with no port budget: reg_rst_n, rst_n
    FAIL  clocks       11 of 16 items passed, 16796 s
            fail port_skew/func/SS/clk: 0.16155 ns (at most 0.04715), u_passthrough/stage_two[242]$_DFF_P_/CLK at 0.769, mean 0.9306; 2343 of 10091 port registers over
            fail slew/func/TT: 238.65 ps (at most 60), u_passthrough/stage_two[488]$_DFF_P_/CLK; 8 of 40888 pins over
            fail port_skew/func/TT/clk: 0.13368 ns (at most 0.04715), ... 2068 of 10091 port registers over
            fail port_skew/func/FF/clk: 0.11591 ns (at most 0.04715), ... 1791 of 10091 port registers over
            fail slew/shift/TT: 238.65 ps (at most 60), u_passthrough/stage_two[488]$_DFF_P_/CLK; 8 of 40888 pins over
    PASS  sdc          23 of 23 items passed, 16802 s
    figures: timed_endpoints=1.836e+05 exceptions=8 excepted_endpoints=176 max_delays_ns=10.943

The constraints pass sign-off's audit in both modes: periods, uncertainty, derates, port
budgets, drivers and loads no easier than the specification's, nothing unconstrained, every
exception reasoned and matching real paths.
The clocks fail where the project's own clock check already failed on run 24 (`make
check-clock`: 274.1 ps of skew at the port registers at SS over all port registers): the
earliest port register, a pass-through second stage, is clocked 161.6 ps before the port
registers' mean at SS, and 8 clock pins on the pass-through's second stage see 238.7 ps of
transition at TT.
With these and the decks (above), every group of `signoff` has run on the routed top in both
modes and has a verdict, except the layout group's routing check.


Run 36: the first route of the frozen floorplan
-----------------------------------------------

.. image:: images/top_route_36.png

Run 36's tree database (run 35b's placement, top RTL of f51c66a, the balanced tree with setup and
hold repair, `runs/top_place.rst`) went through global route, the router's first pass alone, fill,
the final report and GDS in this session (`build/s12_chain.sh`, scratch).

- Global route (4 threads, 45 minutes, 14.1 GB): 9,084 overflow, 3,746 on M6 (run 37 on the same
  placement: 8,834).
- Detailed route, first pass only (`TOP_ROUTE_ITER` = 0, 8 threads, 1 hour 32 minutes, 41.0 GB
  resident at its peak)::

      [INFO DRT-0199]   Number of violations = 72349.
      [INFO DRT-0267] cpu time = 09:39:22, elapsed time = 01:17:32, memory = 35599.84 (MB), peak = 40064.32 (MB)
      Elapsed 1:31:41 peak 41025868 kB

  Run 24's first pass on the old floorplan left 195,065 (its second iteration 107,208).
- Fill, final report with extraction and GDS: 9 minutes 23 seconds, 8.1 GB (`6_final.odb`,
  `6_final.spef`, `6_final.gds` in `build/flow/cheadle_lsu/results/asap7/cheadle_lsu/r36`).

The router's report lists 45,826 of the markers (each type capped at 10,000;
`flow/scripts/drc_summary.py`)::

    type and layer:  7688 Lef58EolKeepOut M2, 4297 Short M2, 4033 Metal Spacing M3,
                     3103 Recheck M3, 3062 Recheck M2, 2911 Recheck M4, 2604 Lef58SpacingEndOfLine M2
    100 um bins:     4969 x 500 to 600, y 200 to 300; 4047 x 500 to 600, y 100 to 200;
                     2784 x 400 to 500, y 200 to 300; 2207 x 600 to 700, y 100 to 200

The markers are spread more widely than run 24's (three quarters at the coalescer there): the
spine centre still holds the largest share, and the rest lies along the spine's edges under the
inner columns' pins, in the north and south port strips and in the east strip (the congestion
picture, `images/top_route_36_congestion.png`, and the markers in the picture above). Most are M2
to M4 spacing, end-of-line and short markers, the layers of pin access and local wiring.

.. image:: images/top_route_36_congestion.png

The project's checks on run 36's `6_final` with its SPEF (`build/checks/cheadle_lsu_r36_final`,
6 minutes 32 seconds, 4.7 GB): utilization 18.4% of the core outside the slices, SLVT 0.0% and
hold buffers 5.46% pass; `clk` skew at the 10,078 port registers 175.5 ps at SS and 133.8 ps at
FF, clock transition 348.9 ps at SS on 1,146 pins (worst at `clkbuf_leaf_134_clk/A`), `reg_clk`
skew 88.0 ps at SS, all failing their limits (47 ps, 60 ps). Routed wires did not lower the
estimate's clock transition (337.3 ps on run 36's tree database).

Flat timing at SS (`make check-flat-timing FLAT_CORNERS=slow`, run 36's `6_final` with the slice's
pass 10 timing ECO, `build/checks/flat_r36`)::

    PASS flat_timing_slow SDC every constraint matches (limit 0 unmatched)
    FAIL flat_timing_slow parasitics 12021 drivers without SPEF (limit 0)
    FAIL flat_timing_slow setup WNS -649.1 ps (limit 0 ps), TNS -2316949.6 ps, u_return.rel_data[52]$_DFF_P_/QN to u_slice_0/u_load_path.release_data[52]$_DFF_P_/D
    FAIL flat_timing_slow hold WNS -185.1 ps (limit 0 ps), scan_in[106] to u_issue.request_layer[1]$_DFF_P_/SI
    FAIL flat_timing_slow setup into slices -649.1 ps (limit 0 ps)
    PASS flat_timing_slow hold into slices 96.0 ps (limit 0 ps)
    FAIL flat_timing_slow setup out of slices -145.0 ps (limit 0 ps)

The routed top misses setup by 649.1 ps at SS on the release line into slice 0, the farthest
slice from the return buffer at the spine centre (the tree study on the same tree before routing
read -162.4 ps), and hold by 185.1 ps on the scan inputs and the store data, the paths that the
flow's hold repair left. At FF (`FLAT_CORNERS=fast`, the same folder)::

    FAIL flat_timing_fast parasitics 12021 drivers without SPEF (limit 0)
    FAIL flat_timing_fast setup WNS -169.2 ps (limit 0 ps), TNS -45621.4 ps, u_return.rel_data[52]$_DFF_P_/QN to u_slice_0/u_load_path.release_data[52]$_DFF_P_/D
    FAIL flat_timing_fast hold WNS -201.8 ps (limit 0 ps), u_slice_5/lane_address[1].u_address.address[8]$_DFF_P_/QN to u_coalescer.u_queue.entry[2].lines[716]$_DFF_P_/D
    PASS flat_timing_fast hold into slices 65.6 ps; PASS setup out of slices 292.9 ps
    FAIL flat_timing_fast hold out of slices -201.8 ps (limit 0 ps)

The worst hold at FF leaves a slice (slice 5's address register into the coalescer's queue).
Run 36 balanced each slice's clock pin by the insertion delay of pass 8's views, while the flat
timing reads pass 10's ECO netlist, but the two views' insertion delays differ by only 4.2 ps at
FF and 8.9 ps at SS (205.3 and 201.1 ps, 351.6 and 342.7 ps), so that is not the cause; the path
was read in the sign-off run below.


Sign-off on run 36
------------------

`signoff run signoff/cheadle_lsu.toml -D variant=r36`, one part of the checks a run, each with
its own `--out`, on run 36's `6_final` (top RTL of f51c66a) with the slice's views, LEF and GDS of
pass 10 with its second ECO (`build/views`, the slice's `eco2` folder); the decks first with the
machine to themselves while they cut their windows, the others beside them
(`build/top36_decks.sh`, `build/top36_signoff.sh`, scratch).

Decks (`--only drc,lvs -j 10`, `build/signoff-top36-decks`, 1 hour 36 minutes, 20.3 GB peak in
one process)::

    OPEN  lvs          1 of 3 items passed, 546 s
            fail gds/cells: 1 cells differ between the GDS and the database: lsu_slice is not drawn as in its library
            error run: the connections were not traced, since the cells differ
    OPEN  drc          2 of 26 items passed, 5741 s
            fail gds/cells: (as in lvs)
            fail rule/M6.W.2: 2020 of 'Max. vertical width of M6 : 640nm'; rule/M4.AUX.3: 1987; rule/M4.S.1: 1754;
                 rule/M4.S.2: 738; rule/M6.AUX.3: 602; rule/V6.S.1-2-3: 550; rule/V4.S.1-2-3: 445; ... 23 rules in all
            note: the deck ran on 1025 of the die's 5123 windows; --seed draws others
    figures: drc_violations=9551 drc_stock_markers=474476

Run 36's GDS holds the slice as the flow merged it then, from the slice's `base` folder (pass 8's
build), while sign-off's library names pass 10's second ECO, so the slice cell differs and the LVS
run stops before tracing. The flow's `make signoff` merged the same way; its top now takes the
GDS of the slice database that sign-off names (`SLICE_GDS`, `Makefile`).
The DRC markers are the top's own (every one "in cheadle_lsu"): 9,551 judged markers in 23 rules
on 1,025 drawn windows (run 24: 19,193 in 21 rules on 938 windows), the largest 100 um bins
x 500 to 600 um, y 100 to 300 um (2,486, the coalescer) and then 300 to 700 um along the spine,
as the router's markers lie.

Timing without the clock audit (`--only parasitics,slack,electrical,corners -j 4`,
`build/signoff-top36-timing`, 48 minutes, 8.3 GB; extraction at three corners, then both modes at
SS, TT and FF)::

    PASS  parasitics   3 of 3 items passed
    OPEN  electrical   6 of 13 items passed
            fail slew/func/SS: 12460 pins over; worst u_south_hold_7/_0630_/A 0.4135 ns (at most 0.12)
            fail slew/func/TT: 5193 pins over; slew/func/FF: 3318 pins over, worst u_l1_request/u_final_merge/_1261_/B 0.3473 ns,
                 clkbuf_leaf_134_clk/A 0.3456 ns (and the same in shift)
            fail port_buffers: 1 ports meet logic with no buffer or pad between: scan_in[140]
    OPEN  slack        19 of 30 items passed
            fail setup/func/SS: -0.63853 ns, u_return/rel_data[52]$_DFF_P_/QN to u_slice_0/rel_data[52]; 12033 of 89210 endpoints miss, by 1675 ns in all
            fail setup/func/TT: -0.34696 ns (3657 endpoints); setup/func/FF: -0.17114 ns (409 endpoints), the same path
            fail hold/func/SS: -0.13718 ns, u_slice_2/sc_data[266] to u_north_merge_2/merged_data[266]$_DFF_P_/D; 7555 of 89198 endpoints miss
            fail hold/func/TT: -0.16679 ns (11798 endpoints); hold/func/FF: -0.18975 ns (14640 endpoints), the same path
            fail output_hold/func/FF: -0.007057 ns, u_writeback/lane_group[0].u_group/head_fields[73]$_DFF_P_/QN to wb_data[73]; 33 of 2390 endpoints miss
            (hold and output hold alike in shift; shift setup passes)
    PASS  corners      11 of 11 items passed
    figures: period_ns=0.943 setup_slack_ns=-0.63853 hold_slack_ns=-0.18975

The setup miss is the one that flat timing showed (-649.1 ps there, with the slice's first ECO
netlist; -638.5 ps here with the second ECO's views). The worst hold path runs from slice 2's
`sc_data[266]` into `u_north_merge_2`: at FF the slice's clock pin is reached at 347.9 ps through
the slice trunk (its last stretch twelve BUFx4 delay cells, `slice_delay_18` to `_29`), the view
adds 216.4 ps to the output, and the merge register is clocked at 782.9 ps, through the tree, four
of the tree step's delay buffers (`tree_delay_*`) and the merge's own stage gate; at SS the same
path reads 550.8 + 384.4 = 935.2 ps against 1,137.4 ps (-137.2 ps). So the merge registers are
clocked about 200 ps after the slices' registers at both corners, a group later than the balance's
target that the balance does not move earlier (`runs/top_place.rst`, run 38); the routed database
still misses after the tree step's hold repair. Flat timing's FF hold miss out of slice 5 into the
coalescer's queue (-201.8 ps: 491.4 against 779.0 ps) has the same form.

Logic, function and project groups (`--only logic,function,project -j 4`,
`build/signoff-top36-logic`, 17 minutes, 12.5 GB)::

    PASS  lock, design (14 of 14), structure, equiv, bench (15 of 15), coverage, gatesim (22 of 22), rtl, goals (4 of 4)
    OPEN  size         fail cells: 1.6017e+05 cells (at most 51000), buffers and ties aside
    OPEN  mutants      fail all: 80 % (at least 85), 24 of 30 caught
    FAIL  crossings    6 of 7 items passed
            fail reset/rst_n: rst_n to u_reset.u_core_clk.sync_meta: stage 1 of 2 (u_reset.u_core_clk.sync_meta) must
                 feed one flip-flop of its own clock and nothing else, and feeds u_reset.u_core_clk.sync_out, u_reset_l1.sync_out
    FAIL  levels       fail lsu_slice: build/signoff/slice-p10eco2/report.json says PARTIAL
    ERROR record       error run: runs/signoff.csv has no row for cheadle_lsu: run once with --record, and commit it

The crossing check fails on the L1 end's copy of the core reset synchronizer's last stage, which
the third round of RTL changes added for timing (open items); this is the first run of the check
on RTL after that round. `levels` failed because the slice had then no whole sign-off run (it has
one now, `runs/slice_route.rst`, SIGNOFF PASS), and `record` because the project had no record
file yet (`runs/signoff.csv` is now written by `--record`).

Layout group without the routing check (`--only placement,macros,grid,antenna,power,ir --record
-j 4`, `build/signoff-top36-layout`, 30 minutes, 10.1 GB)::

    PASS  placement    4 of 4 items passed
    PASS  power        4 of 4 items passed (356.75 mW, each slice counted with the 30.48 mW of its own run)
    PASS  grid         7 of 7 items passed
    OPEN  ir           0 of 2 items passed
            error drop/VSS: power.sources: ['M9', 1085.432, 32.0] lies on no wire of VSS
            error drop/VDD: power.sources: ['M9', 15.432, 12.0] lies on no wire of VDD
    FAIL  macros       6 of 7 items passed
            fail lef/lsu_slice: 11 differences from the LEF that the layout was made with: the obstructions on LVTN, ...
    N/A   antenna      the kit has no antenna rules

The bump sources (`signoff/cheadle_lsu.bumps.toml`) had been written from run 24's floorplan,
whose M9 straps lie elsewhere; they are now written again from the current floorplan (`make
top-bumps` on run 35b's `2_floorplan.odb`: 324 VDD and 297 VSS bumps, 2,808 and 2,673 feed points
on 108 M9 straps each). The slice's abstract that run 36 was built on (pass 8) differs from pass
10's in the height of 11 obstruction rectangles (110.291 against 110.339 um), the whole difference
between the two files.

The drop analysis again with the new bump sources (`--only ir -j 4`, `build/signoff-top36-ir`,
55 minutes, 12.6 GB)::

    OPEN  ir           0 of 2 items passed, 3320 s
            fail drop/VSS: 6.1 % (at most 1.6), 42.7 mV at output4650 (790.533, 0.54)
            fail drop/VDD: 2.8831 % (at most 1.6), 20.2 mV at u_slice_1 (393.232, 385.02)

Against run 24 (15.9% and 11.3%, worst on the spine's outermost rails, which the flow's grid now
joins through its 0.4 um halo), the drop fell to 6.1% and 2.9%. The worst VSS point is on the
core's lowest row (y 0.54 um) in the south port strip near x 790 um, where run 24 already read
46.2 mV on the bottom rail; how that rail reaches the M8 and M9 mesh has not been read in the
layout yet, and the top's grid needs a shorter path there. The worst VDD point is slice 1's
supply connection.

LVS on run 36 again, with run 36's GDS merged anew around the slice's third ECO GDS (`do-gds` with
`SLICE_GDS` naming it, 57 seconds; the earlier GDS kept as `6_final_slice_base.gds`): the kernel's
out-of-memory killer stopped all three attempts (`--only lvs -j 4`, `build/signoff-top36-lvs`),
beside the clock audit, the drop analysis, the slice's sign-off and tree step runs, at 18.3 GB
(10 minutes), 30.3 GB (17 minutes) and 41.0 GB (18 minutes, with only the clock audit and one
tree step beside it). So the top's LVS needs the machine to itself, as run 24's decks did, and has
no verdict on run 36; run 24's (3,401 shorts, 0 of 282,178 nets open) is the last. The same
killer also stopped two of run 40's tree steps and the first routing check (14.6 GB, 3 minutes).

The clock audit (`--only clocks,sdc,constrained,exceptions -j 4`, `build/signoff-top36-audit`)
read the three corners of both modes in 48 minutes, finished its audit of the functional mode at
SS in 2 hours 13 minutes (18:44 to 20:57) and was in the shift mode at SS after 1 hour 44 minutes
more when it was stopped, 4 hours 45 minutes after its start, so that the session could land
between runs; the routing check (`--only routing -j 4`, `build/signoff-top36-routing`, its second
run after the out-of-memory killer stopped the first) was stopped with it after 1 hour 14 minutes,
in its tiles. signoff gives its verdicts only at the end of a run, so clocks, sdc, constrained,
exceptions and routing have no verdict on run 36; run 24's stand for the old floorplan (the four
audit checks: 4 hours 40 minutes on their own; its routing check: stopped after nearly two hours).
With these and the LVS above, every check of `signoff` has run on run 36 in both modes except LVS,
the four audit checks and the routing check, which ran without reaching a verdict.

Run 41: the rebuilt top on the signed-off slice
-----------------------------------------------

Run 41 (`runs/top_place.rst`: top RTL of 1120fe5 with one core reset synchronizer output, built
from synthesis on the slice views of pass 10's third ECO, tree balance with launch room) went on
from its tree step in the flow of the same commit, without the reset fanout step that run 42
tried afterwards:

- Global route at 8 threads (40 minutes 43 seconds, 14.3 GB)::

      Layer         Resource        Demand        Usage (%)    Max H / Max V / Total Overflow
      M2             5393510       2504613           46.44%             2 /  0 / 648
      M3             7434816       3184508           42.83%             1 /  4 / 1766
      M4             5915832       2454135           41.48%             3 /  0 / 922
      M5             7149429       2191432           30.65%             1 /  4 / 1161
      M6             7830729       1824291           23.30%             5 /  0 / 3787
      M7            12140092       1776684           14.63%             0 /  4 / 1111
      Total         45864408       13935663           30.38%            12 / 12 / 9395

  against run 36's 9,084 (3,746 on M6).
- The router alone, first pass only (`make -f flow/top.mk top-route-lean TOP_ROUTE_ITER=0`,
  8 threads, with nothing else running)::

      [INFO DRT-0199]   Number of violations = 74158.
      [INFO DRT-0267] cpu time = 09:54:48, elapsed time = 01:19:56, memory = 36728.30 (MB), peak = 40385.12 (MB)
      Elapsed 1:33:53 peak 41354364 kB

  (run 36: 72,349). Its report lists 46,159 markers (`flow/scripts/drc_summary.py`)::

      type and layer:  7629 Lef58EolKeepOut M2, 4313 Short M2, 4103 Metal Spacing M3,
                       3273 Recheck M2, 3111 Recheck M3, 2772 Recheck M4, 2682 Lef58SpacingEndOfLine M2
      100 um bins:     5201 x 500 to 600, y 200 to 300; 4483 x 500 to 600, y 100 to 200;
                       2758 x 400 to 500, y 200 to 300; 2265 x 600 to 700, y 100 to 200

  the same places as run 36's: the spine centre, with the coalescer, holds the largest share.
- Fill, final report with extraction and GDS merged with the signed-off slice's GDS
  (`SLICE_GDS` of pass 10's third ECO): 12 minutes, 8.1 GB (`6_final.odb`, `6_final.spef`,
  `6_final.gds` in `build/flow/cheadle_lsu/results/asap7/cheadle_lsu/r41`).

.. image:: images/top_route_41.png

`cheadle_lsu` run 41 routed (the router's first pass, violation markers in white).

Sign-off on run 41
~~~~~~~~~~~~~~~~~~

`signoff run signoff/cheadle_lsu.toml -D variant=r41`, one part a run, each with its own
`--out`, three side by side after the final report:

- timing (`--only parasitics,slack,electrical,corners -j 4`, `build/signoff-top41-timing`,
  1 hour 5 minutes)::

      OPEN  electrical   6 of 13 items passed, 3876 s
      PASS  parasitics   3 of 3 items passed, 3884 s
      OPEN  slack        19 of 30 items passed, 3890 s
      PASS  corners      11 of 11 items passed, 3890 s
      fail setup/func/SS: -0.42894 ns (at least 0), u_south_merge_6/merged_data[0]$_DFF_P_/QN to u_l1_request/head[64]$_SDFF_PP0_/D; 9601 of 89202 endpoints miss, by 879 ns in all
      fail setup/func/TT: -0.16753 ns (at least 0), u_south_merge_6/merged_data[0]$_DFF_P_/QN to u_l1_request/head[64]$_SDFF_PP0_/D; 656 of 89202 endpoints miss, by 24.32 ns in all
      fail setup/func/FF: -0.013522 ns (at least 0), u_issue/request_id[2]$_DFF_P_/QN to u_slice_4/iss_id[2]; 3 of 89202 endpoints miss, by 0.02749 ns in all
      fail hold/func/SS: -0.097177 ns (at least 0), u_coalescer/candidate_lines[223]$_DFF_P_/QN to u_coalescer/candidate_lines[16]$_DFF_P_/SI; 2435 of 89190 endpoints miss, by 62.45 ns in all
      fail hold/func/FF: -0.16386 ns (at least 0), u_slice_6/sc_data[2] to u_south_merge_6/merged_data[2]$_DFF_P_/D; 8695 of 89190 endpoints miss, by 431.3 ns in all
      fail output_hold/func/FF: -0.002184 ns (at least 0), u_writeback/lane_group[0].u_group/head_fields[90]$_DFF_P_/QN to wb_data[90]; 8 of 2390 endpoints miss, by 0.009305 ns in all
      fail slew/func/SS: 12585 pins over; worst u_slice_0/iss_id[3] 0.8295 ns (at most 0.12), wire49640/A 0.8168 ns (at most 0.12)
      fail port_buffers: 1 ports meet logic with no buffer or pad between: scan_in[140]

  The shift mode reads the same hold misses. Against run 36 (-638.5 ps setup at SS, 12,033
  endpoints; -189.8 ps hold at FF, 14,640 endpoints) the worst setup path is no longer the
  release line into slice 0 but the south row's last merge into the L1 request head, and the
  worst hold path is still a slice's store contribution into its row's merge.
- logic, function and project (`--only logic,function,project -j 4`,
  `build/signoff-top41-logic`, 19 minutes)::

      PASS  lock         2 of 2 items passed, 0 s
      OPEN  size         1 of 2 items passed, 57 s
      PASS  design       14 of 14 items passed, 64 s
      PASS  structure    7 of 7 items passed, 272 s
      PASS  equiv        6 of 6 items passed, 376 s
      PASS  bench        15 of 15 items passed, 392 s
      PASS  crossings    7 of 7 items passed, 481 s
      PASS  coverage     3 of 3 items passed, 492 s
      PASS  gatesim      22 of 22 items passed, 742 s
      PASS  rtl          6 of 6 items passed, 811 s
      OPEN  mutants      1 of 2 items passed, 1102 s
      FAIL  levels       0 of 1 items passed, 0 s
              fail lsu_slice: build/signoff/slice-p10eco3b/report.json says PASS, but changed since: rtl/cheadle_lsu.v, rtl/lsu_reset.v
      PASS  goals        4 of 4 items passed, 0 s
      FAIL  record       0 of 1 items passed, 0 s
              fail listed: 4 figures are not in runs/signoff.csv (--record writes them): bench_issue_to_l1_cycles, bench_load_interval_cycles, bench_passthrough_cycles, synth_cells

  Crossings pass on the routed netlist. The slice's sign-off reads the top-level bench, whose
  files include `rtl/cheadle_lsu.v` and `rtl/lsu_reset.v`, so the reset change made its PASS
  stale; the slice's whole sign-off was run again (`build/signoff/slice-p10eco3c`, below).
- layout (`--only placement,macros,grid,antenna,power -j 4`, `build/signoff-top41-layout`,
  40 minutes): placement 4 of 4, power 4 of 4 (355.25 mW, each slice counted with its own
  30.49 mW), grid 7 of 7 pass, antenna not applicable, and macros passes on the current abstract
  ("nothing fails under the pending row cheadle_lsu:macros: remove the row"; removed).

Not run on run 41: the decks (DRC and LVS; the top's LVS has needed more than the machine could
give beside other runs), IR, the clock audit (clocks, sdc, constrained, exceptions: about five
hours) and the routing check, for the machine's memory and the session's length.

The project's checks on run 41's `6_final` with its SPEF (`build/checks/cheadle_lsu_r41_final`):
utilization 18.6% of the core outside the slices, SLVT 0.0%, hold buffers 6.89% pass; `clk` skew
at the port registers 264.0 ps at SS and 190.5 ps at FF, clock transition 416.5 ps at SS (1,036
pins over), missed (run 36: 175.5 ps, 133.8 ps, 348.9 ps). Flat timing with slice pass 10's third
ECO (`build/checks/flat_r41`)::

    FAIL flat_timing_slow setup WNS -428.9 ps (limit 0 ps), TNS -1433627.3 ps, u_south_merge_6.merged_data[0]$_DFF_P_/QN to u_l1_request.head[64]$_SDFF_PP0_/D
    FAIL flat_timing_slow hold WNS -100.9 ps (limit 0 ps), u_slice_6/u_store_path.sc_data[13]$_DFF_P_/QN to u_south_merge_6.merged_data[13]$_DFF_P_/D
    FAIL flat_timing_slow setup into slices -420.9 ps (limit 0 ps), u_return.rel_format[6]$_DFF_P_/QN to u_slice_4/u_load_path.release_format[6]$_DFF_P_/D
    FAIL flat_timing_slow setup out of slices -265.2 ps (limit 0 ps), u_slice_4/u_store_path.sc_data[255]$_DFF_P_/QN to u_south_merge_6.merged_data[255]$_DFF_P_/D
    FAIL flat_timing_fast setup WNS -15.5 ps (limit 0 ps), TNS -28.1 ps, u_issue.request_id[2]$_DFF_P_/QN to u_slice_4/issue_id[2]$_DFF_P_/D
    FAIL flat_timing_fast hold WNS -176.5 ps (limit 0 ps), u_slice_6/u_store_path.sc_data[13]$_DFF_P_/QN to u_south_merge_6.merged_data[13]$_DFF_P_/D

and 12,002 top drivers without SPEF at both corners. The fast corner's first attempt was stopped
by the kernel's out-of-memory killer (14.1 GB, beside the three sign-off runs) and was run again.


The remaining checks on run 41
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

`signoff run signoff/cheadle_lsu.toml -D variant=r41`, one part a run, each with its own `--out`,
beside run 42's tree and global route and the drop probes below:

- decks' DRC (`--only drc -j 4`, `build/signoff-top41-drc`): cut its 1,025 windows and had
  checked 654 of them after 3 hours 22 minutes when the kernel's out-of-memory killer stopped it
  (11.6 GB), beside two drop analyses, the clock audit and a sign-off routing check; no verdict.
  Its out-of-memory score (800) lay below the probes' (900), so that they would go first, but the
  kernel adds the score to each process's size, and the probes were small between their large
  phases at the time.
- routing check (`--only routing -j 4`, `build/signoff-top41-routing`): stopped by the same
  killer after 20 minutes at 15.6 GB (its score was set to go first); no verdict.
- LVS (`--only lvs -j 4`, `build/signoff-top41-lvs`): started with the clock audit as the only other run (its two processes 8 GB), stopped
  by the out-of-memory killer after 27 minutes at 40.9 GB while it traced the layout; no
  verdict. The top's LVS needs the machine to itself.
- clock audit (`--only clocks,sdc,constrained,exceptions -j 3`, `build/signoff-top41-audit`):
  its functional mode's audit at SS took 3 hours, beside the DRC, the drop probes and run 42's
  tree step, and the shift mode's had reached about half of its rows when the run was stopped by
  hand for the session's end, 5 hours 36 minutes after its start; signoff gives its verdicts at
  the end of a run, so there is none.
- record: `--only lock,design,bench,size --record` (`build/signoff-top41-record`, 7 minutes)
  wrote the top's bench and synthesis figures to `runs/signoff.csv`, which run 41's logic run
  lacked (bench 15 of 15; issue to L1 11 cycles, load interval 2, pass-through 2, 173,011 cells
  at synthesis with the slices' boxes; size stays open).

Drop on run 41, and the grid's three changes
--------------------------------------------

`signoff run signoff/cheadle_lsu.toml -D variant=r41 --only ir -j 2` (`build/signoff-top41-ir`,
1 hour 17 minutes, 12.8 GB), on run 41's grid, which is run 36's::

    OPEN  ir           0 of 2 items passed, 4605 s
    fail drop/VSS: 6.4857 % (at most 1.6), 45.4 mV at output4659 (791.397, 0.54)
    fail drop/VDD: 2.8831 % (at most 1.6), 20.2 mV at u_slice_1 (393.232, 385.02)

(run 36: 6.1% and 2.88%). Three causes read from the run's maps and the database
(`ir/NET.voltage.csv`, `ir/NET.current.csv`, the grid's shapes by odb):

- The core's lowest rail. pdngen cuts an M5 strap back where it would come too close to a port
  pin on M5 at the south or north edge, to the last rail of its net that it can still reach:
  86 of the VSS straps start at the second VSS rail (y 1.08 um), not the first (y 0.54 um),
  and 71 end one VSS rail short of the top rail (y 460.62 um). The first rail then reaches the
  mesh only through the straps that kept their end, and the output port buffers on it read
  31 to 45 mV.
- The slices' supply pins. The analysis draws each slice's current at the middle of each of its
  48 M5 supply pins a net (y 385.02 um in the north row, 78.30 um in the south row), and from
  there it runs along the 0.12 um pin (3.9 ohm a micron in sign-off's resistances) to the nearest
  M8 strap of its net: in the north row the VSS strap crosses the middle (6.9 mV at the slices'
  nodes) and the VDD straps cross 9.7 um away (20.2 mV); in the south row, mirrored, 12.3 mV on
  VDD and 19.2 mV on VSS. The via stacks under the M8 straps carry 0.19 mA at most (282 over
  slice 1 on VDD, 43.8 mA in all).
- The channels between the slices of a row, about 10 um wide, hold one strap pair, and their
  cells reach it along the 18 nm rails: 27.6 mV on VSS at a repeater 4 um from the strap between
  slices 6 and 7, once the edge rails were joined.

The flow's grid gains a step for each (`flow/scripts/top_pdn.tcl`, `top_post_pdn.tcl`):

- rail ends (`top_pdn_rail_ends.tcl`): an M3 stub under each strap end that stops short of a
  rail of its net within 0.6 um, from the strap's last M2-M3 via to that rail, with a via of the
  same kind there (157 stubs on run 41's grid);
- M8 in pairs (`top_pdn.tcl`): one strap of each net 0.8 um apart, the pairs at a pitch of
  20.448 um (the rows' distance, 306.72 um, over 15), placed so that a pair crosses each slice
  row at its middle;
- channel straps (`top_pdn_channel_straps.tcl`): each channel's strap pair copied half a pitch
  to each side, with its rail vias and M8 stacks, over the slice row's height (18 copies in the
  six channels).

Each was judged by the drop analysis on run 41's routed database with its grid replaced, a probe
through a variant folder whose `6_final.odb` is the changed copy and whose other files are run
41's (the analysis reads only the grid, the cells' places and the power; the copies' new shapes
were not checked against run 41's signal wires):

.. list-table::
   :header-rows: 1

   * - probe (`--only ir`, run 41's database)
     - VSS
     - VDD
   * - run 41's grid (`build/signoff-top41-ir`)
     - 6.49%, 45.4 mV at an output buffer on the core's lowest rail (791.4, 0.54 um)
     - 2.88%, 20.2 mV at the north slices' pin middles
   * - with the rail-end stubs (`r41s`, `build/signoff-top41s-ir`, 1 h 31 min)
     - 3.94%, 27.6 mV at a repeater in the channel between slices 6 and 7 (787.8, 76.1 um);
       20,514 cells over 1.6%, most along the south port strip
     - 2.88%, as before
   * - stubs and M8 pairs (`r41m`, `build/signoff-top41m-ir`, 1 h 18 min)
     - 1.83%, 12.8 mV at an input buffer on the top rail (262.5, 460.1 um); 1,530 cells over
       1.6%, the slices' nodes at 8.9 mV
     - 2.26%, 15.8 mV in the channel between slices 6 and 7 (787.8, 74.8 um); 424 cells over
       1.6%, the slices' nodes at 7.9 mV
   * - stubs, M8 pairs and channel straps (`r41c`, `build/signoff-top41c-ir`, 1 h 18 min)
     - 1.83%, 12.8 mV at a hold buffer on the top rail above the gap between slices 0 and 1
       (262.5, 460.1 um); 1,406 cells over 1.6%, 1,086 of them on the south port strip's
       lowest rows at x 340 to 380 um (the store data unit, up to 12.5 mV)
     - 1.78%, 12.5 mV at an input buffer on the top row (263.0, 460.4 um); 131 cells over
       1.6%; the channels no longer among the worst, the slices' nodes at 7.9 mV

The first attempt of the `r41m` probe lost its VSS analysis to the kernel's out-of-memory killer
beside the other runs and was run again. The three changes are the flow's grid from this commit
on (the floorplan step, `POST_PDN_TCL`); run 42's tree has the new grid as variant `r42g`
(`make -f flow/top.mk top-regrid FLOW_VARIANT=r42g TOP_REGRID_FROM=r42`, whose shape counts
equal a floorplan-step grid's but for 42 of 815,105 shapes), not yet routed. Picture of the new grid on
run 42's tree (`r42g`, x 700 to 880 um, y 0 to 140 um: slices 6 and 7 with the channel between
them, M5 straps in red, M8 in purple; `openroad -gui` with the supply shapes alone):

.. image:: images/top_grid_r42g_channel.png

Both remaining
spots lie on the port strips' outermost rows, 10 to 15 um from the nearest M8 strap of their
net: the drop still misses its 1.6% limit by about 1.6 mV. An M8 pair along each of the core's
long edges, 4 um inside it (`TOP_M8_EDGE_PAIRS`, off by default), is the next change to judge;
its probe (`r41e`, run 41's database regridded with the pairs on) was stopped by the
out-of-memory killer beside the LVS run and, started again, stopped by hand after 10 minutes for
the session's end, so it has no figure.
