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
