Specification
=============

Cheadle-LSU is built as a top level, `cheadle_lsu`, around eight copies of one hardened
slice partition, `lsu_slice` (`u_slice_0` to `u_slice_7`).
Slice `s` serves lanes `4s` to `4s+3`.
The top holds the issue and port registers, the scoreboard, the coalescer, the L1
interface, the writeback output, the pass-through and the register port.
Each slice holds the address units, converters, extractors, aligners and the four
SRAMs of its lanes, and is driven by the top in lockstep with the other seven.
The ports and their behaviour are in the interface document.
The target is ASAP7 at 1.06 GHz (943 ps) at the SS corner (0.63 V, 100 C).

Parameters
----------

.. list-table::
   :header-rows: 1

   * - name
     - value
     - meaning
   * - `CONVERTERS`
     - 2 (1 to 4 accepted)
     - converter channels per lane, in each direction; at 1, loads of three or four
       channels take 3 or 4 cycles, and a store of three or four channels reaches the L1 up to
       13 cycles after its issue or last data beat, because each channel takes one
       converter step
   * - issue credits
     - 6
     - requests between the issue handshake and the end of coalescing
   * - request ids
     - 64
     - index of the slice tables and of both SRAM pairs
   * - scoreboard entries
     - 16
     - pending stores
   * - L1 outstanding
     - 32
     - requests sent and not yet answered
   * - return buffer
     - 8 lines
     - L1 returns not yet released to the slices
   * - writeback queue
     - 5 beats
     - beats between the slices and the `wb_` port
   * - L1 request queue
     - 6 lines
     - lines between the final merge and the `l1_req_` port

Size
----

The first synthesis at `CONVERTERS` = 2 gives 69,165 cells a slice (9,717 flops, 8,699 um2
of standard cells besides the SRAMs) and 111,139 cells of the top's own (32,300 flops),
about 665,000 cells in all.
Every larger `CONVERTERS` gives more (see the sizing record in runs/), so the value stays
at 2, the least that the throughput target allows.
The planned size of 28,000 cells a slice and 17,000 at the top is corrected to these
counts.
On the current RTL (top RTL of run 41), `signoff`'s size check counts 160,160 cells of the
top's own at synthesis, buffers and ties aside and the slices' cells not counted (the rounds of
top RTL changes after the freeze added register stages and copies), and the top's planned size
is corrected to that count.
The slice started at 52% utilization (222.9 by 110.7 um), which failed global routing
on its four routing layers at the offset table and the release data pins, so it is
sized at 46%, defined as standard-cell area (flops at their scan twin's area) over core
area less the SRAMs, at the floorplan.

Request ids
-----------

Every accepted request gets id `n mod 64`, where `n` counts accepted requests.
`iss_ready` is low while the next id is still held.
A load holds its id until its last writeback beat is transferred, and a store until its
last line is acknowledged (an empty store until its beats are taken).
The slices index their offset table, texel SRAM pair and store-data SRAM pair by id.
The top keeps each id's tag and lane mask; format, kind and, for a store, the number of
its scoreboard entry travel with the request through the queues to the release stage,
which frees the entry.

Pipeline
--------

Cycle 0 is the issue handshake.
The stage table gives the cycle in which a request is in each register.

.. list-table::
   :header-rows: 1

   * - cycle
     - top
     - slice
   * - 1
     - issue register (north strip) with the tile bounds of each lane pair, the mask bits
       beside their pins and the surface-size test at the centre; id, credit and scoreboard
       fields
     - 
   * - 2
     - tile rectangle, min and max per column; layer times stride as a sum and a carry row;
       OR of each column's mask bits beside them; id-table write fields in the spine
     - slice input register
   * - 3
     - tile rectangle, west and east column pairs; layer offset plus base, one add of three
       terms; request queue's empty flag complete; writeback groups' table write registers
     - clamp and tiling index
   * - 4
     - tile rectangle clamped and final, registered with the request's other fields in the
       request queue's oldest register or one of its entries
     - pitch multiply, first stage; layer base input register
   * - 5
     - request queue head, scoreboard check and allocate
     - pitch multiply, second stage, with the base add; line address output register
   * - 6
     - coalescer candidate register (spine centre)
     - store: packed texels ready at the earliest
   * - 7
     - coalescer head register with its lane pair table
     - 
   * - 8
     - leader select and lane match; line register to the slices
     - store: align, lane select and merge into the slice output register
   * - 9
     - 
     - slice store contribution register
   * - 10
     - row stage: slices 0 to 2 (4 to 6) merged into a register at the spine centre, slice
       3 (7) registered beside its column
     - 
   * - 11
     - last merge of each row, then south over north, into the L1 request queue head at the
       east end
     - 

Load lines follow the same three stages after lane match as store lines, so the L1
request queue receives lines in coalescing order and `l1_req_valid` rises in cycle 11
for both.
The limit is 11.
The row merge chain replaces a single eight-way merge at the east end, which would need
about 3,500 east-west wires across the cut beside column 3; the chain carries 576 wires
a row.
It is registered after its third contribution, so the wire from the west columns and the
first two merges fill cycle 10, and the wire from the spine centre to the east end, the
last merge and the final merge fill cycle 11.
The contribution of column 3 is held for one cycle in its own register to meet them.

Scoreboard
----------

Each entry holds base (40 bits), layer, format, pitch, tiling, layer stride and the tile
rectangle (clamped x and y, each shifted right by 3) of one pending store.
The head of the request queue matches an entry when the bases are equal and either
format, pitch, tiling or layer stride differs, or the layers are equal and the
rectangles overlap.
The rectangle is formed from the clamped coordinates, because the slices address the
clamped texel.
Its first level is the low and high tile bound of each lane pair in the issue register.
An inactive lane is never chosen over an active one, and a pair with no active lane gives
all ones as its low bound and zero as its high bound.
The mask bits enter only in the choice between the two lanes, after the coordinate
compare, because each mask pin fans out to every bit of its pair's four bounds.
Empty requests are not checked and take no entry.
The empty flag reaches the queue in two steps: each column ORs the mask bits of its eight
lanes into a register beside them in cycle 2, and the queue ORs the four results with the
surface-size test into its cycle 3 register, because one OR over the 32 mask registers
along the north strip and the wire on to the spine centre do not fit one cycle.
A store with no match and a free entry allocates the lowest free entry in the same cycle,
so the request behind it sees the entry one cycle later.
A match, or a store with no free entry, stalls the head; nothing younger is checked.
The entry is freed when the write acknowledge of the store's last line is released
from the return buffer.
The scoreboard registers the release before it acts, because it comes from the east end,
so a free takes effect at the end of the cycle after the release and is seen by the check
from the cycle after that. Allocation takes the lowest entry free at the start of the
cycle.
A younger request is never checked while the head stalls: a younger load that passed
could read ahead of the stalled store's write, and a younger store that allocated past a
stalled request could hold an entry that the stalled request then matches, which would
deadlock behind the in-order coalescer.
The protocol model (`make model`) checks these rules.

The check, the stall and the allocation form one single-cycle loop.
Its inputs are registered in cycle 4, and its logic is placed in a region at the spine
centre.
The comparisons are made one cycle ahead: in every cycle in which the head may move on,
each entry is compared with the request that would become the head, and the entry that
the head allocates is compared with the head itself. The results are registered.
The request queue holds the request that would become the head in a register of its own
(the oldest register), so the comparison starts at a register.
A request enters the queue in cycle 4 with the tile rectangle of that cycle, into the
oldest register when no other request waits there and otherwise into one of four
entries, and the oldest register reloads from the entry at the read pointer when the head
takes it.
The queue therefore holds six requests (head, oldest register and four entries), one for
each issue credit.
A stalled head keeps its registered results, because no entry is written while it
stalls and a freed entry is masked by its valid bit.
The loop is then the 16 registered results masked by the valid bits, an OR, the stall,
the priority encoder and the entry write, and it checks exactly the same values as a
comparison made in the cycle of the check.
The check of a request ends in cycle 5, two cycles before its lane lines reach the
coalescer head, and the coalescer may start a request in the cycle after its check.

Coalescer
---------

The coalescer input queue holds, for each request, the 32 lane line addresses from the
slices and the active mask.
The coalescer takes the issue unit's unmasked lanes and its surface-size test and drops
the lanes of an empty surface after its cycle 2 register, so that the size test reaches it
by its own wire rather than through the mask registers along the north strip.
Every request is written into one of six entries of the queue in arrival order, as the
six issue credits allow.
The oldest request not yet taken is loaded into a candidate register with its own copy
of the lane lines and mask, from the next entry, or straight from the slices when no
entry waits.
The head register loads the candidate in the cycle after the previous request's last
line.
The candidate loads only while it is empty, so its successor follows a cycle after the
head has taken it, and the enable of the candidate's clock gates comes from registers
rather than from the line loop.
A request of two or more lines covers that cycle, but a request that follows a one-line
or empty request starts one cycle after that request's only line.
As the head loads, each pair of the candidate's lanes is compared and the results are
registered in the head's lane pair table (496 bits), so the lane compare reads only the
candidate register, and neither the source select nor the slices' late lane lines share
a cycle with the 34-bit compares.
The line loop (leader, leader's row of the pair table, unserved mask and the head load)
reads only the head register and drives no entry write, and the queue is placed in its
own region beside the coalescer's.
A request leaves the request queue head when its check passes, and the coalescer may
start it after that.
A store also waits until the slices report its packed data ready in their store staging
register (`stg_ready` with its id).
The coalescer reads the report of slice 2, the nearest to it, and registers it before the
line loop compares the id, so a store can start in the cycle after its report rises.
A report one cycle old is safe, because a store stays in staging until its last line has
left the coalescer.
A store whose conversion takes at most two steps and whose data came before or with its
issue finds its registered report in cycle 7, when its head first waits for it.
A later last data beat delays its first line by at most as many cycles.
Each cycle the coalescer takes the lowest-numbered unserved active lane as leader,
marks every unserved active lane with the same line address, and emits the line with
its 32-bit lane match.
It emits only while the L1 request queue and the L1 outstanding count have room for
every line in flight.
The room check uses registered counts only, because `l1_req_ready` arrives late in the
cycle.
The L1 request queue and the outstanding queue each register an answer for none, one and
two lines not yet counted, and the coalescer registers the answers again at the spine
centre before the line loop reads them, because one cycle does not hold the wire from the
east end and the loop.
An answer then counts its queue as it was in the previous cycle, so the coalescer selects
it by that queue's lines in its line register in this cycle and the last.
The L1 request queue has six entries, one more than the lines in flight between the
coalescer's count and the queue, which keeps one line a cycle flowing while
`l1_req_ready` is high.
The outstanding queue keeps its 32 entries, all of which can be filled, and an entry freed
by a release can take a line that the coalescer emits two cycles later.
The coalescer serves requests strictly in issue order.
An empty request takes one cycle and emits a marker with no lane: for a load, a release
marker in L1 order; for a store, a final store line with no lane, which frees the
slices' staging register.
That store line goes to the slices only. It makes no L1 request and does not enter the
outstanding queue, and the issue unit frees the store's id one cycle after the line.
The issue unit registers each returned credit and each freed id (load, store and empty
store) before they count, because they cross from the spine, the east end and the south
strip to the north strip.
An empty store waits for `stg_ready` like any other store.

L1 return and release
---------------------

Every line sent to the L1 and every empty-load marker enters the outstanding queue (32
entries) in order, and a marker takes an entry like a line.
The coalescer emits only while the queue has an entry free.
L1 returns enter the return buffer.
The release stage takes the outstanding queue head and, unless it is a marker, the
return buffer head.
A load line goes to all slices as a release, with its data, its id, its last-line flag
and each slice's four match bits.
The release register at the east end is followed by a second one just east of the spine
centre, which drives the slices one cycle later, because slices 0 and 4 are too far from
the east end for one cycle.
A write acknowledge frees the store's scoreboard entry when it is the store's last line.
A load's last line (or marker) is released in the first cycle in which it is at the head
and at least `max(2, s)` cycles have passed since the previous load's last line, where `s`
is the previous load's conversion span (below).
Other lines are released as soon as they are at the head.

A load's conversion span is its conversion steps `k = ceil(n / CONVERTERS)`, with `n` its
channel count, plus the cycles that its conversion waits in the slices.
It is `max(k, s' + R' - e)`, where `s'` and `R'` are the previous load's span and register
count and `e` the cycles between the two last lines.
Each slice computes the same span from the same releases and waits `s - k` cycles before the
first conversion step, so that a result reaches staging no sooner than `R'` cycles after the
previous one, when the holding register gives the previous load's last beat.
The release stage keeps its own copy of the span to pace the next last line.

Slice load path
---------------

Each converter channel is a two-stage pipeline, so a conversion step issued in one cycle
writes staging two cycles later, and steps follow each other every cycle.

.. list-table::
   :header-rows: 1

   * - cycle
     - action
   * - r
     - release in the slice input register; the lane offsets are read from the offset
       table at its id
   * - r+1
     - extraction register: line, match, last line, id, format and offsets
   * - r+2
     - extract: each matching lane takes its texel from the line at its byte offset
       into its raw register; on the last line, the raw texels (this cycle's included)
       go to the conversion registers, and the raw registers are cleared
   * - r+3 to r+2+s-k
     - the conversion waits, for a span `s` longer than its steps `k`
   * - r+3+s-k to r+2+s
     - conversion step `j`: channels `j*CONVERTERS` up to `j*CONVERTERS+CONVERTERS-1` of
       each lane enter the converters, and their results are written into the staging
       register one cycle later
   * - r+4+s
     - staging moves to the writeback holding register if it is empty (or gives its last
       beat this cycle) and no older load waits in the texel SRAM pair; otherwise it is
       written to the texel SRAM pair at the load's id
   * - later
     - the oldest load in the SRAM pair is read in any cycle with no staging write, once
       the previous read has been taken, and the holding register takes it from the SRAM
       outputs in the cycle in which it is empty or gives its last beat

The SRAMs keep their read data until the next read, so a load read ahead of time waits on
the SRAM outputs.
The release spacing keeps the conversion registers and the staging register free when
the next load needs them.
Lanes that no line matched write zero into staging.
While `wb_ready` is high, every result moves straight to the holding register, and the
texel SRAMs stay idle.
After a writeback stall younger loads follow the waiting ones into the SRAM pair until it
is empty.
The pair is read only in cycles without a staging write, so while a stream of one-beat
loads lasts it gives one beat every two cycles.

Writeback
---------

The top sends `wb_take` to the slices while its writeback queue has room for every take
in flight.
A slice answers each take, two cycles later, with the next beat of its holding register
(`wb_valid`, id, beat, last and 128 bits) or with `wb_valid` low.
The slices answer alike, so no answer field has to cross the die.
The queue (a head register and four entries) is kept in nine groups: the 128 bits and
four mask bits of each slice's lanes, beside that slice's column, and the control fields
(id, beat, last and tag) near the middle of the south strip.
Each lane group takes `wb_valid`, the id and its data from its own slice, and the control
group and the take count from slice 5.
Every group registers the answer at its input, because the north slices' writeback pins
face the spine, about 270 um from the south strip, so an answer enters the queue three
cycles after its take.
The take count therefore holds four takes in flight, and the fourth entry keeps one beat a
cycle flowing while `wb_ready` is high.
Each group looks its part of the id's tag and mask up in its own copy of the table and
keeps its own copy of the queue's valid bit, count and pointers.
Each group prepares the next values of its head, valid bit, count and pointers for both
outcomes of the `wb_` handshake from registered state, the unit's registered reset
included, and the take count does the same for `wb_valid`, its count, `wb_take` and the
load release.
`wb_ready` only selects between the two outcomes, in a select whose hierarchy synthesis
keeps (`lsu_ready_select`), so one 2:1 select stands between the port and each of these
registers and the port reaches no clock gate.
The synchronized core reset, which arrives from the spine's west end, clears the valid
bits and the looked-up part of each head after the select.
The head's gate opens while the head holds a beat or a beat arrives.
With `wb_ready` high the head loads the next beat, and with `wb_ready` low it holds a
valid beat or, when empty, loads the next beat.
Every answer is written into the entry at the write pointer, also when it goes straight to
the head, so that no entry enable depends on `wb_ready`.
That entry is always free, because the takes never claim more than the head and the four
entries.

The id, tag, active mask and valid bit of the issue register are registered once in the
spine in cycle 2, and each group registers the id, its part of the tag or mask and the
valid bit again beside itself and writes its table from that register in cycle 3, because
the fields come from the north strip and cross the die.
No read can come before this write.
A group reads an id's entry only when an answer of that load enters the group, which
follows the load's release to the slices, and that release comes after the load's first
line (or marker) has left the coalescer's line register, in cycle 8 at the earliest.
Nor can the write land on an older load's entry still to be read, because an id is given
out again only after the issue unit has registered the free of its last beat, which
leaves the writeback after that beat's answer has been looked up.

Slice store path
----------------

Store beats go from the top's store data register to every slice's beat queue (4
beats).
The top counts beats in the queues and keeps `st_ready` low when a beat might not fit.
Each slice keeps its stores' ids and formats in order from the issue fields.
The packer takes the oldest store's beats and converts `CONVERTERS` channels per lane per
cycle into a packed texel register.
Its first converter stage reads the beat queue directly, through a select decoded one
cycle ahead, so the second converter stage costs a store no cycle.
A packed store goes to the store staging register if it is the oldest store in the slice
and staging is free, and otherwise to the store-data SRAM pair at its id, from which it
is read into staging when it becomes the oldest.
A staging fill has priority on the SRAM port, and the packer waits for a write.
`stg_ready` and `stg_id` report the store in staging.
A packed store that goes straight into staging is reported one cycle ahead, with its packed
register, because the coalescer registers the report once more and the store's first line
reaches the slice only after its data.
For each store line the slice aligns its matching lanes' texels to their byte offsets,
merges them with the highest lane winning each byte, and registers 512 data bits and 64
byte enables.
The store's last line frees staging.

Slice ports
-----------

All slice inputs are registered in the slice next to their pins, except the store line
inputs, which pass through the align and merge logic into the slice output register.
Slices 0 and 4 take `sl_valid` from a copy of the coalescer's register that loads the same
next value and stands between their pins (`u_store_valid_west`), since the coalescer's own
register at the spine centre is too far from them for the store line's budget.
Every output is driven from a register.

.. list-table::
   :header-rows: 1

   * - port
     - dir
     - width
     - timing and meaning
   * - `clk`, `core_rst_n`
     - in
     - 1, 1
     - clock; core reset from the top's synchronizer, registered once more in the slice
   * - `scan_en`, `scan_in`, `scan_out`
     - in, in, out
     - 1, 12, 12
     - twelve chains
   * - `iss_valid`, `iss_store`, `iss_id`, `iss_mask`
     - in
     - 1, 1, 6, 4
     - cycle 1 (from the issue register); mask of this slice's lanes as issued, not cleared
       for a surface of zero width or height, since it only enables the lane address
       registers
   * - `iss_x`, `iss_y`
     - in
     - 64, 64
     - cycle 1; lane `i` in bits `16i+15:16i`
   * - `iss_pitch`, `iss_width`, `iss_height`, `iss_format`, `iss_tiling`
     - in
     - 20, 16, 16, 7, 2
     - cycle 1
   * - `layer_base`
     - in
     - 40
     - cycle 3 (from the top's register): base plus layer times layer stride
   * - `ln_valid`, `ln_line`
     - out
     - 1, 136
     - cycle 5: lane `i` line address in bits `34i+33:34i`
   * - `rel_valid`, `rel_last`, `rel_id`, `rel_format`, `rel_match`, `rel_data`
     - in
     - 1, 1, 6, 7, 4, 512
     - release of one line, or a marker with `rel_match` zero
   * - `wb_take`
     - in
     - 1
     - ask for the next beat
   * - `wb_valid`, `wb_id`, `wb_beat`, `wb_last`, `wb_data`
     - out
     - 1, 6, 2, 1, 128
     - answer two cycles after `wb_take`; lane `i` in bits `32i+31:32i`
   * - `stb_valid`, `stb_data`
     - in
     - 1, 128
     - one store data beat
   * - `stb_pop`
     - out
     - 1
     - a beat left the beat queue
   * - `stg_ready`, `stg_id`
     - out
     - 1, 6
     - the store with this id is in the staging register, or enters it in the next cycle
   * - `sl_valid`, `sl_last`, `sl_match`
     - in
     - 1, 1, 4
     - cycle 8: store line of the staging store, combinational to the output register
   * - `sc_data`, `sc_mask`
     - out
     - 512, 64
     - cycle 9: the slice's store contribution, zero when no lane matched

Register port
-------------

The register port has a `reg_clk` side and a `clk` side.
The `reg_clk` side forwards a request level to the core only from idle, when no reset is
in effect, and `cfg_ack` is set when the core's acknowledge arrives.
A core reset alone returns a forwarded, unacknowledged request to idle, and it is sent
again after the reset.
It leaves an asserted `cfg_ack` high until `cfg_req` falls, because the master may hold
`cfg_req` and would otherwise see a second acknowledge for one transfer.
The `clk` side samples the forwarded request through a synchronizer, captures address and
data as qualified data, performs the access, and raises its acknowledge level, which
returns through a second synchronizer.
Read data is held in the `clk` domain and captured again on the `reg_clk` side, and both
registers are cleared only by the register-port reset.

Each reset pin drives one two-flop synchronizer in each clock domain.
The first stage of a synchronizer is a plain flop; every other flop is a scan flop.
The core reset's `clk` synchronizer has one output, its last stage, and its first stage
feeds nothing else.
Every register that is reset has a synchronous reset from a synchronized reset.
The synchronized core reset is registered once more in each unit of the top (issue,
rectangle, layer offset, request queue, scoreboard, coalescer, L1 request, outstanding
queue, return buffer, writeback and each of its nine head groups, store data and
registers), as it is in each slice, and the unit's logic takes that registered copy.
The port flops `iss_ready`, `st_ready`, `l1_rsp_ready`, `l1_req_valid` and `wb_valid`
are reset by either copy, so they fall in the cycle after the synchronizer output and
rise only once the unit itself is out of reset.
The L1 request head and the tag and mask bits of the writeback head clear with them, by
either copy, because those outputs must read zero while nothing waits from the third
cycle of a core reset.
The synchronizer output, which stands at the spine centre, therefore reaches the 616
bits of the L1 request head at the east end in one cycle.
Before design repair the flow hangs each far group of its pins (the L1 end, the register
port and registers at the west end, the writeback and store data along the south strip)
from a buffer of its own at the group's centre, so that each group's branch is a two-pin
net that repair buffers on a straight line rather than one branch of a die-wide tree.
The writeback's lane data is not reset.
The register-port logic on the `clk` side takes the synchronizer output directly.
Besides these, the synchronizer output drives only the units' registered copies and the
slices, so each unit's own fanout hangs from a register beside it.

CONTROL.HOLD is a register that `iss_ready` reads in the next cycle, and the load, store
and stall events, IDLE and the pending count are registered in the register unit before
they count or are read, because they come from the spine centre and the east end.
Each of these lags the event by one cycle, well inside the six `clk` cycles of a register
transfer.

Clocks and gating
-----------------

`clk` runs the core at 943 ps in `func` and 10 ns in `shift`.
`reg_clk` runs the register port at 10 ns in both modes.
Clock gates are ICG cells behind the `clock_gate` wrapper, whose test enable is
`scan_en`.
Each SRAM's clock is gated by its access enable.
The issue register's gate opens on `iss_ready` and the store data register's on
`st_ready`, not on their handshakes, because the flow copies each gate along its strip and
`iss_valid` and `st_valid` arrive too late from the pins to reach the far copies.
Every reader of these registers takes them only with the registered valid bit.
For the same reason the gate of the return buffer entry at the write pointer opens on
`l1_rsp_ready`, since that entry is free whenever `l1_rsp_ready` is high, and the
writeback head gates open on registered state, with `wb_ready` selecting between load and
hold in the registers' data path.
The top's tree runs a trunk from the `clk` pin (north edge, centre channel) down the
centre channel and along the spine, and balances each slice's clock pin by the slice's
insertion delay from its timing view.
Inside a slice the SRAM clock pins are driven about 50 ps ahead of the registers that
feed them, so the SRAM input hold (50 ps) is met mostly by skew.
The flow gets this lead by moving each SRAM pair's clock gate up the built tree.
In the slice it also puts buffers ahead of each clock gate whose registers the tree builder
left more than 12 ps before the mean arrival, because the builder balances the free branch
to the deepest gated branch and leaves small gated branches early.
At the top the builder's balancing is off: it builds one tree over the clock gates and the
ungated registers, and each group of registers (those below one gate, or the ungated
registers on one net of the tree) then takes delay buffers ahead of it up to the 80th
percentile of the group means, since the builder's own padding put about 1 ns of insertion
on every register, and the 5% early and late derating on that much clock path cost the
port paths about 100 ps.
Each clock port drives a repeater placed beside its pin, which carries the port's net to
the tree's root, because sign-off drives the port with a small buffer; at the top the
repeaters that the builder adds along that net are BUFx16f.
Clock drivers whose load pins exceed 52 ps of transition at SS are upsized in up to three
rounds, which leaves 8 ps of margin to the 60 ps clock limit before routing.
Size cannot reach that where the wire is long: the builder's level buffers land where
legalization puts them, up to 230 um from their loads, and one of them drives the south port
strip's leaf buffers across a slice (337 ps at SS).
The flow can put a BUFx12f repeater every 60 um on the way to such loads, off the slices,
before the groups are balanced (`TOP_TREE_REACH`), but it is off: it brought the transition
to 104 ps and left the groups behind the repeaters about 100 ps after the others, which the
balance does not take back, so skew and setup at the top got worse.
At the top, after hold repair, each endpoint on a path from an input port or at a scan
input that still misses hold takes a chain of BUFx2 ahead of its pin, as far as its setup
slack allows, since the repair keeps a hold buffer only where its driver's slew does not
rise and so stops after one buffer on such paths.
Small register groups that load together share a gate with a select per entry, as the
offset table does, because a gate per 24-flop entry gave a clock tree per entry that
blocked the routing over the table.

Scan
----

Every flop is a scan flop except the first stage of each synchronizer.
No chain exceeds 1,000 flops, mixes clocks or ends on a synchronizer's first stage.
The chain counts follow from that limit and the synthesized flop counts, which are well
above the planned sizes (9,703 scan flops a slice and about 41,000 at the top), so the
planned 8 chains a slice and 8 on `clk` at the top were raised.
Each slice has 12 chains on `clk` (about 810 flops each).
The top has 44 chains on `clk` (about 930 each) and one on `reg_clk`.
Top port `scan_in[12s+c]` feeds chain `c` of slice `s`, bits 96 to 139 the top's `clk`
chains and bit 140 the `reg_clk` chain, and `scan_out` alike.

Floorplan
---------

The top is a rectangle of five bands from north to south: the north port strip, the
north row of slices 0 to 3 (west to east, R0), the spine, the south row of slices 4 to
7 (MX), and the south port strip.
Channels between slices are 10 um wide.
The slice's long side and its pin edge face the spine.

.. list-table::
   :header-rows: 1

   * - object
     - place
   * - issue pins and issue registers
     - north edge and strip, each lane group above its column (lanes of slices `c` and
       `c+4` above column `c`), descriptor and control at the centre
   * - store data and writeback pins and registers
     - south edge and strip, by column
   * - `tex_in`, `tex_out` and the two stages
     - two bands of 264 bits over the channels between columns 0 and 1 and between 2 and
       3, north and south at the same x; stages in the spine below each band
   * - scoreboard, tile rectangle, coalescer
     - region at the spine centre, kept free of pass-through flops, 1.4 times as wide as
       the band density gives; the coalescer's cells moved 0.6 of the way to an even spread
       over its region after global placement
   * - second merge of each row (`u_north_merge_2`, `u_south_merge_6`)
     - a strip at least 14 um tall along its row's spine edge over the coalescer's width,
       under the store contribution pins of slices 2 and 6
   * - L1 request queue, return buffer, release, final merge
     - spine east end; the release's second register in a strip as tall as the spine just
       east of the coalescer's region (x 672.4 to 675.9 um), so that the release line reaches
       the slices without crossing the coalescer; L1 pins on the east edge centred on the spine
   * - register port and synchronizers
     - spine west end, but the core reset's `clk` synchronizer at the spine centre near
       `rst_n` and its loads; `cfg_*` and `reg_clk` pins on the west edge
   * - id-table write stage
     - spine, each mask bit between its column's issue registers and writeback group
   * - `clk`
     - north edge at the centre channel

Inside a slice the SRAMs stand in two columns at the short ends, two stacked in each
with 0.528 um between them (94.128 um; `SLICE_SRAM_GAP` 0.54 on the macro grid), flush with
the edge away from the spine: the store-data pair at the west end
(pins facing east) and the texel pair at the east end (pins facing west).
Lane logic fills the middle.
A band of about 15 um between the SRAMs and the spine edge carries the slice pins (M3
and M5), which lie between the two SRAM columns, because the band below a column is too
crowded for the registers of pins placed there.
Slices route on M1 to M5 and put their supply pins on M5.
The top routes signals on M1 to M7, long east-west buses on M6 and north-south on M7,
and M8 and M9 carry power.

Outlines
--------

The slice's outline follows its synthesized area (`flow/scripts/slice_outline.tcl`: the core is
two stacked SRAMs and the pin band tall and wide enough for 46% utilization beside the SRAMs), and
the top's follows the slice abstract (three column pitches and a slice wide, with a channel of
about 10 um) and its bands, so both change with the RTL. The outlines below are those of the A0
slice (pass 11) and of the top built on its abstract (run 51's floorplan); they stand for the B0
freeze of the floorplan.
Coordinates are in um from the die's lower left corner.

.. list-table::
   :header-rows: 1

   * - level
     - die
     - core
     - die area (um2)
   * - `lsu_slice`
     - 250.128 by 110.700
     - 0.432, 0.540 to 249.696, 110.160
     - 27,689.2
   * - `cheadle_lsu`
     - 1,082.592 by 461.160
     - 0.432, 0.540 to 1,082.160, 460.620
     - 499,248.1

The top's row holds a spine of 196 um (runs 33 and later) instead of 160 um, for more horizontal
tracks where the coalescer's wiring meets the store merge chains and the release line. Earlier
RTL gave wider outlines: a slice of 250.992 um (pass 10, and the trial run on the RTL of b22bb48)
and a top of 1,085.616 to 1,086.048 um (runs 36 to 45).

The A0 slice is routed at 54.0% utilization (`make check-utilization` on pass 11 with its sixth
ECO round). The top is routed at 18.6% utilization outside the slices (51,380.1 um2 of cells over
the core less the slices' 221,513.4 um2, run 51).

The top's outline is set by the two rows of slices, the spine and the port strips rather
than by its cell area, and the spare area belongs to the spine, whose centre is where the
router's violations gather (see the routing record in runs/).

Power grid
----------

Slices build M1 and M2 follow-pin rails and M5 straps.
The top adds rails and M5 in its own bands and a mesh of M8 and M9 straps, joined to the
slices' M5 through M6 and M7.
The top's M8 straps stand at 20 um a net and its M9 straps at 10 um a net.
Each supply bump is a 16 um pad on a 40 um lattice a rail, the two rails staggered by
half a pitch, and feeds the M9 strap of its net under it; sign-off reads it as feed points
every 2 um along that strap.
The top's grid keeps a halo of 0.4 um at the slices, against the rows' 1 um, so that its
M5 straps reach the outermost rail on each side of the spine.
Static IR drop is at most 2% per rail, shared as 1.6% at the top and 0.4% in each slice.
Each SRAM is charged at least 3.5 mW.

Timing budget
-------------

A register-to-register stage has 943 ps less 28 ps of setup uncertainty, about 90 ps of
scan-flop clock-to-output and setup, and 5% OCV on cells and nets (10% on the SRAMs,
whose view is typical only), which leaves about 740 ps for logic and wire.
Boundary paths between top and slice are budgeted 60% to the top and 40% to the slice;
the store line (`sl_*`) is budgeted 45% to the top, 55% to the slice.

Stepping B0
-----------

B0 keeps A0's RTL and changes only the hold and transition rules: 10 ps of hold uncertainty at
FF and SS (5 ps in A0) and 90 ps on data nets (120 ps in A0), with clock nets at 60 ps in both.
The B0 constraints (`lsu_slice_func_b0.sdc`, `lsu_slice_shift_b0.sdc`) read A0's and set those
two values, so every other budget is A0's.

Each level gets an ECO on its routed A0 database, in rounds that each start from the last
one's routed database (`make slice-b0`, then `make slice-b0r2` to `make slice-b0r5` for the
slice).
Each round is the routed ECO stage (`flow/scripts/route_eco.tcl`) with the B0 constraints and
the routed parasitics.
It repairs slew, setup (by resizing only from the second round on) and hold, then places the
new cells in the free sites between the A0 cells, which are locked where A0 placed them.
A resized A0 cell keeps its place, and where the larger cell would overlap a neighbour it keeps
its A0 size; from the fourth round on, the repair then runs once more with those cells held at
their A0 size, so that their nets are buffered instead.
Only the nets of new, resized or moved cells are routed again, and from the fifth round on also
the nets of every pin over the transition limit on the routed parasitics.
A round stops before its route once the cells added since A0 reach 3% of A0's instances.
The clock tree, the SRAMs, the pins and the scan chains are not edited.
The B0 sign-off configuration (`signoff/lsu_slice_b0.toml`) holds the A0 limits, reads the B0
constraints and compares the B0 database with A0's final database in its `[frozen]` table
(ports, clock tree, logic, placement, pins, pin order and outline).
Added cells must stay under 3% of the level's instances, and setup at SS must stay at or above
zero.
