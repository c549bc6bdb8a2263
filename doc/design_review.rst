Design review
=============

The plan was reviewed against the requirements before design work, and read again later
for hazards.
Each finding below was worked through a concrete case.
The status column gives the result of the covering test or run at the commit named in
the README, or says that it has not run yet.

.. list-table::
   :header-rows: 1
   :widths: 5 30 8 30 17 10

   * - id
     - failing case
     - severity
     - fix
     - test or run
     - status
   * - R1
     - A store whose data comes with its issue reached the L1 in cycle 13 or 14, because
       data and mask were built only after leader select.
     - high
     - Clamp merged with the tiling index, base and layer add folded into the multiplier's
       final adder, texels packed before the coalescer picks the first line, only align
       and merge after it. Load and store lines both reached the L1 in cycle 10, and in
       cycle 11 since the coalescer's candidate register (commit 6db0c65).
     - bench `test=latency` (`issue_to_l1_cycles`); placed timing of the store merge
     - bench passes (11 cycles, commits 6db0c65 to e76d61e); top placed (run 13), store merge not among its worst
       paths, top not within the timing limit; routed (run 24), flat timing at SS has the
       store line from the coalescer into slice 0 at -456.1 ps and slice 4's store data
       into the south merge at -306.1 ps (`runs/top_route.rst`)
   * - R2
     - Back-to-back one-line RGBA8 loads overran the converters, because lines arrived
       every cycle and a lane needs 2 cycles a texel.
     - high
     - East-end return buffer with `l1_rsp_ready` from its space, and release pacing
       (see R11).
     - bench `test=oneline`
     - bench passes
   * - R3
     - Two lanes storing to one texel were ORed into a value that no lane stored.
     - high
     - Byte-wise priority merge, highest lane wins, inside each slice and across slices.
     - bench `test=hazards` (clamped and duplicate coordinates)
     - bench passes
   * - R4
     - Spine paths of 460 to 650 um were given one cycle by a rule of 400 um a cycle.
     - medium
     - Wire cost taken as about 0.45 ps/um of buffered M6 or M7, partial min and max in
       the north strip, a register stage from the spare latency where placed timing
       needs one.
     - top placement run record
     - top placed (runs 1 to 19): WNS -399.3 ps in run 18; run 19's worst path inside the
       coalescer carries about 300 ps of repeaters inside one region; repeaters measure about
       0.7 ps/um, not 0.45. Run 20 adds the coalescer's candidate register (the spare cycle
       of the load path, which now reaches the L1 in 11 cycles) and no coalescer path fails;
       its worst placed paths (-746.0 ps) leave the slices before the tree offsets their
       insertion, and the issue ports and layer offset miss by up to 347 ps. Run 22 (RTL of
       7617a91: no writeback or store field crosses the die in one cycle) places at
       -375.9 ps, the rest being wire from the north strip and the north slices to the
       south strip and from the reset register to the east end. Runs 25 to 28 (four RTL
       rounds: the `wb_ready` select, the request queue's oldest register, the issue mask
       after the pair compare, register copies and the reset after the select) and run 29's
       setup repair in placement place the top at +2.6 ps with no failing endpoint; the
       routed top has not yet been rebuilt on them, so the row stays open
   * - R5
     - A request with no active lane never completed and held a scoreboard entry.
     - medium
     - No scoreboard entry and no L1 access for empty requests. A store takes its beats,
       a load writes back its beats with mask zero.
     - bench `test=hazards`, `test=formats` (zero width and height)
     - bench passes
   * - R6
     - With a full scoreboard a stalled store let a younger load to the same tile pass.
     - high
     - Check and allocate strictly in order at the request queue head.
     - Murphi pipeline model; bench `test=hazards` (full scoreboard)
     - model and bench pass
   * - R7
     - After a core reset an old L1 return or store beat corrupted new traffic.
     - high
     - `rst_n` is shared with the L1 and store data partners, ports are not ready during
       reset, transfers in flight are dropped on both sides.
     - bench `test=core_reset`
     - bench passes
   * - R8
     - A one-domain reset let the register port accept or acknowledge a transfer, or
       cleared read data under an acknowledge in flight.
     - medium
     - Each reset synchronized into both clocks, no write or acknowledge during the
       register-port reset, read data cleared only by that reset.
     - bench `test=reg_reset`, `test=resets`
     - bench passes
   * - R9
     - 15 um SRAM channels could not carry about 1,040 nets a pair.
     - high
     - SRAM columns at the slice's short ends with pin edges facing the lane logic, pins
       in a band along the spine edge.
     - slice global route, congestion map in the run record
     - slice passes 2 to 4 overflowed (offset table clock trees, pins under the SRAM
       columns), not at the SRAM pin edges; pass 8 routed with no global-route overflow and
       60 detailed-route violations at the west end of the port band, none at the SRAM pin
       edges; pass 9 (a sparse corner there) and its timing ECO route with 2 violations,
       where each column's upper SRAM's lowest pin meets the lower SRAM, none at the pin
       edges; pass 10 (0.54 um between each column's SRAMs) and its three timing ECO rounds
       route with no violation, and a whole `signoff` run on the third passes, routing,
       drc and lvs among its checks; pass 11 (the current RTL) and its five timing ECO
       rounds route with no violation, and `signoff` passes on the fifth, the A0 slice
       (`runs/slice_route.rst`)
   * - R10
     - A texel SRAM accessed every cycle drew about 3.9 mW, over the 3.5 mW budget.
     - medium
     - SRAM clocks gated by the access enable, load results bypass the SRAMs when
       writeback is free.
     - power report of the workload at both levels
     - slice 30.2 mW under the workload with each SRAM charged its 3.5 mW budget (pass 8
       `signoff` layout group; 30.49 mW on pass 10 with its third ECO; 30.58 mW on the A0
       slice, pass 11 with its sixth ECO round, `build/signoff/slice-eco6`); top 356.0 mW
       (run 51, `signoff` power, `build/signoff/top51-layout`; 244.7 mW of it in the slices'
       views); the SRAMs' own activity is not reported apart
   * - R11
     - Converter collision: with `CONVERTERS` = 2, load A (lanes 0 to 15 in its first
       line, 16 to 31 in its second) and load B (even lanes first, odd second) released
       two cycles apart put B's texel on lane 16 while A's was still converting.
     - high
     - A one-texel buffer per lane before the converters, conversion of all lanes from the
       load's last line, and the last lines of successive loads released at least
       max(2, s) cycles apart, `s` the previous load's conversion span.
     - bench `test=oneline` (split patterns)
     - bench passes
   * - R12
     - A store at x = 70 on a 64-wide surface wrote tile column 7 after the clamp but was
       recorded in column 8, so a load of x = 63 passed it.
     - high
     - The rectangle is clamped to width-1 and height-1 before the tile numbers are formed.
     - bench `test=hazards` (late store data, clamped store then load)
     - bench passes
   * - R13
     - Two views of one base with different pitch compared tile numbers of different
       layouts, so a load of the same bytes passed the store.
     - high
     - Entries also hold pitch, tiling and layer stride; with equal bases any difference in
       these or the format is a match.
     - bench `test=hazards` (two views); Murphi message model
     - model and bench pass
   * - R14
     - A single eight-way store merge at the east end needed about 4,300 east-west wires
       across the cut at column 3, more than M6 holds.
     - high
     - Two row merge chains along the spine (slices 0 to 3 and 4 to 7), then south over
       north, using one spare latency cycle; since commit 7617a91 each chain is registered
       at the spine centre after slice 2 (6) and beside column 3 (7) for slice 3 (7).
     - top global and detailed route; bench `test=hazards` (cross-slice byte priority)
     - bench passes (byte priority); the top's first detailed route (run 24) left three
       quarters of its violation markers at the coalescer in the spine centre, and 1,267 of
       49,313 on M6 (`runs/top_route.rst`); on the current floorplan (run 35b) the global
       route leaves 8,757 overflow, 3,625 of it on M6, mostly at the spine's edges under the
       inner columns' pins (`runs/top_place.rst`); its first detailed route (run 36, first
       pass) leaves 72,349 violations, 2,184 of the listed markers on M6, spread over the
       spine centre, the spine's edges and the port strips (`runs/top_route.rst`)
   * - R15
     - A core reset alone dropped `cfg_ack` while `cfg_req` was still high, so the held
       request was taken again and repeated the write.
     - medium
     - Under a core reset alone an asserted `cfg_ack` stays high until `cfg_req` falls;
       only unacknowledged requests are sent again after the reset.
     - bench `test=reg_reset` (master holding `cfg_req` through the reset)
     - bench passes
   * - R16
     - The L1 end's duplicate of the core reset synchronizer's last stage loaded the same
       first stage, so a metastable first stage could let the L1 request queue, the
       outstanding queue and the return buffer enter or leave reset one cycle apart from
       the other units (found by `signoff`'s crossings check on run 36's netlist).
     - high
     - One synchronizer output for the core: the duplicate is gone, and the L1 end's units
       take the synchronizer output like the others; the L1 request head still clears with
       `l1_req_valid` in the third cycle, so the net reaches its 616 bits through the buffer
       tree that the flow's repair builds.
     - `signoff` crossings; bench `test=core_reset`, `test=resets` (zero outputs from the
       fourth cycle of a core reset); top setup from the synchronizer to the head
     - crossings pass on run 41's placed netlist with its scan chains and on its routed
       netlist (`signoff` crossings, `build/signoff-r41p-crossings`,
       `build/signoff-top41-logic`; on run 36's, with the duplicate, they failed); bench
       passes; the synchronizer into the head missed setup by 259.2 ps on run 41's placement
       and by 46.8 ps with the reset's fanout split by region (run 42's placement); after
       run 42's tree and repair no head endpoint fails at SS (tree study, not routed)
   * - R17
     - The top's supply grid left three weak spots that sign-off's drop analysis finds on run
       41: the core's edge rails, which pdngen's straps stopped one rail short of at the port
       pins; the slices' supply pins, whose current the analysis draws at each pin's middle,
       9.7 um from the nearest M8 strap of VDD in the north row; and the channels between
       slices, with one strap pair for their rows' cells.
     - medium
     - M3 stubs from each cut strap end to the rail that it missed; M8 straps in VDD/VSS
       pairs at a pitch that puts a pair across each slice row's middle; each channel's strap
       pair copied half a pitch to each side (`flow/scripts/top_pdn.tcl`,
       `top_post_pdn.tcl`).
     - `signoff` ir on run 41's database with each change added in turn (probes r41s, r41m,
       r41c); the next routed run with the grid
     - VSS 6.49% to 3.94% to 1.83% to 1.83%, VDD 2.88% to 2.88% to 2.26% to 1.78% (limit
       1.6%, missed); the remaining points lie on the port strips' outermost rows
       (`runs/top_route.rst`, Drop on run 41); no routed run has the grid yet
