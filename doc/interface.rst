Interface
=========

Cheadle-LSU (`cheadle_lsu`) is the typed surface load-store unit of one shader core.
It takes a 32-lane image load or store on the issue port, computes each lane's byte
address from its 16-bit coordinates and the warp's surface descriptor, sends 64-byte
line requests to the L1, converts texels between the surface format and the register
layout, and returns load results to the register file.
This document gives everything that is seen at the ports and registers.
Cycle numbers count rising edges of `clk` unless `reg_clk` is named.

Ports
-----

Every data port is registered inside the unit next to its pins.
A transfer takes place on a rising edge of the port's clock at which both valid and
ready are high.
A valid may fall before its transfer; only a transfer counts.
Once the resets have acted, no valid, ready or acknowledge output is unknown, and
neither are `wb_tag`, `wb_beat`, `wb_last`, `l1_req_write` and `l1_req_tag`.
While no writeback beat or L1 request is waiting, `wb_tag`, `wb_mask`, `l1_req_write`,
`l1_req_data` and `l1_req_mask` are zero.
Other data outputs may be unknown until their first transfer.

.. list-table:: Clocks, resets and test
   :header-rows: 1

   * - port
     - dir
     - width
     - description
   * - `clk`
     - in
     - 1
     - core clock, 943 ps
   * - `rst_n`
     - in
     - 1
     - core reset, active low, asynchronous at the pin
   * - `reg_clk`
     - in
     - 1
     - register port clock, 10 ns, asynchronous to `clk`
   * - `reg_rst_n`
     - in
     - 1
     - register port reset, active low, asynchronous at the pin
   * - `scan_en`
     - in
     - 1
     - scan shift enable, held low in functional operation
   * - `scan_in`, `scan_out`
     - in, out
     - 141
     - one scan chain per bit (see the specification); `scan_out` is low in the RTL

.. list-table:: Issue port (north)
   :header-rows: 1

   * - port
     - dir
     - width
     - description
   * - `iss_valid`, `iss_ready`
     - in, out
     - 1, 1
     - handshake; `iss_ready` is driven from a register
   * - `iss_store`
     - in
     - 1
     - 1 for a store, 0 for a load
   * - `iss_tag`
     - in
     - 8
     - returned on every writeback beat of a load
   * - `iss_mask`
     - in
     - 32
     - active lanes
   * - `iss_x`, `iss_y`
     - in
     - 512, 512
     - lane `l` coordinate in bits `16l+15:16l`, unsigned
   * - `iss_layer`
     - in
     - 16
     - array layer, uniform over the warp
   * - `iss_desc_base`
     - in
     - 40
     - surface byte address; bits 5:0 are ignored and taken as zero
   * - `iss_desc_pitch`
     - in
     - 20
     - bytes from one row (linear) or one row of tiles (tiled) to the next; bits 3:0 ignored
   * - `iss_desc_width`, `iss_desc_height`
     - in
     - 16, 16
     - surface size in texels
   * - `iss_desc_layer_stride`
     - in
     - 32
     - bytes from one layer to the next; bits 5:0 ignored
   * - `iss_desc_format`
     - in
     - 7
     - texel format, see Formats
   * - `iss_desc_tiling`
     - in
     - 2
     - 0 linear, 1 Morton, 2 block tile, 3 reserved (treated as linear)

.. list-table:: Store data (south)
   :header-rows: 1

   * - port
     - dir
     - width
     - description
   * - `st_valid`, `st_ready`
     - in, out
     - 1, 1
     - handshake; `st_ready` is driven from a register
   * - `st_data`
     - in
     - 1024
     - one 32-bit register for each lane, lane `l` in bits `32l+31:32l`

.. list-table:: Load writeback (south)
   :header-rows: 1

   * - port
     - dir
     - width
     - description
   * - `wb_valid`, `wb_ready`
     - out, in
     - 1, 1
     - handshake; every output is driven from a register
   * - `wb_data`
     - out
     - 1024
     - one 32-bit register for each lane, lane `l` in bits `32l+31:32l`
   * - `wb_tag`
     - out
     - 8
     - the load's `iss_tag`
   * - `wb_beat`
     - out
     - 2
     - register index within the texel, 0 first
   * - `wb_last`
     - out
     - 1
     - last beat of the load
   * - `wb_mask`
     - out
     - 32
     - lanes that were active and read a texel

.. list-table:: L1 request and return (east)
   :header-rows: 1

   * - port
     - dir
     - width
     - description
   * - `l1_req_valid`, `l1_req_ready`
     - out, in
     - 1, 1
     - request handshake; every output is driven from a register
   * - `l1_req_addr`
     - out
     - 34
     - line address (byte address bits 39:6)
   * - `l1_req_write`
     - out
     - 1
     - 1 for a line write
   * - `l1_req_tag`
     - out
     - 5
     - request number modulo 32, for the L1's own checking
   * - `l1_req_data`, `l1_req_mask`
     - out
     - 512, 64
     - write data and byte enables, byte `b` in data bits `8b+7:8b`; both zero on a read
   * - `l1_rsp_valid`, `l1_rsp_ready`
     - in, out
     - 1, 1
     - return handshake; `l1_rsp_ready` is driven from a register
   * - `l1_rsp_data`
     - in
     - 512
     - read data of a line, ignored for a write acknowledge
   * - `l1_rsp_tag`
     - in
     - 5
     - the request's tag (not used by the unit)
   * - `l1_rsp_write`
     - in
     - 1
     - 1 for a write acknowledge

.. list-table:: Register port (west, `reg_clk`)
   :header-rows: 1

   * - port
     - dir
     - width
     - description
   * - `cfg_req`, `cfg_ack`
     - in, out
     - 1, 1
     - four-phase handshake
   * - `cfg_write`
     - in
     - 1
     - 1 for a write
   * - `cfg_addr`
     - in
     - 4
     - register number
   * - `cfg_wdata`, `cfg_rdata`
     - in, out
     - 32, 32
     - write and read data

.. list-table:: Texture return pass-through
   :header-rows: 1

   * - port
     - dir
     - width
     - description
   * - `tex_in`
     - in (north)
     - 528
     - sampled every cycle
   * - `tex_out`
     - out (south)
     - 528
     - `tex_in` of exactly two cycles earlier, in every cycle, with no reset

Formats
-------

`iss_desc_format` is `{kind[2:0], size[1:0], count[1:0]}`.

.. list-table::
   :header-rows: 1

   * - kind
     - meaning
     - sizes allowed
   * - 0
     - UNORM
     - 8, 16 bit
   * - 1
     - SNORM
     - 8, 16 bit
   * - 2
     - UINT
     - 8, 16, 32 bit
   * - 3
     - SINT
     - 8, 16, 32 bit
   * - 4
     - FLOAT
     - 16, 32 bit
   * - 5
     - RGB10A2 UNORM (size and count ignored)
     - 
   * - 6
     - R11G11B10 FLOAT (size and count ignored)
     - 

`size` is 0 for 8-bit, 1 for 16-bit and 2 for 32-bit channels.
`count` is 0 for one channel, 1 for two and 2 for four.
Any other code is reserved.
A request with a reserved code completes and keeps every ordering rule, but the data
that it reads or writes is undefined.
A store with a reserved code takes the data beats that its `size` and `count` give by
the register layout below, `count` 3 counting as four channels and `size` 3 as 32-bit
channels.
A load with a reserved code writes back the beats that the same rule gives.

The texel size `T` is the channel size times the channel count, and 4 bytes for kinds 5
and 6.
Channel `c` of a texel (R, G, B, A in that order) lies in bits `c*W+W-1 : c*W` of the
little-endian texel, where `W` is the channel width.
RGB10A2 holds R in bits 9:0, G in 19:10, B in 29:20 and A in 31:30.
R11G11B10 holds R in 10:0, G in 21:11 and B in 31:22, as unsigned floats with a 5-bit
exponent (bias 15) and 6-bit (R, G) or 5-bit (B) fractions.

Register layout
~~~~~~~~~~~~~~~

A format whose channels are 11 bits or narrower is small: 8-bit UNORM, SNORM, UINT and
SINT, RGB10A2 and R11G11B10.
Each small channel moves as a 16-bit value, two to a register, with channel `c` in
register `c/2`, low half for even `c`.
Other channels (16 and 32 bits) move as one 32-bit value to a register, channel `c` in
register `c`.
A texel takes `R` registers: `ceil(n/2)` for small formats and `n` for the others,
where `n` is the channel count (4 for RGB10A2, 3 for R11G11B10).
A half that carries no channel reads as zero on a load and is ignored on a store.

.. list-table:: Register values
   :header-rows: 1

   * - surface channel
     - register value
   * - UNORM8, UNORM10, UNORM2
     - half float
   * - SNORM8
     - half float
   * - UINT8, SINT8
     - 16-bit integer, zero- or sign-extended
   * - FLOAT11, FLOAT10
     - half float
   * - UNORM16, SNORM16
     - single float
   * - UINT16, SINT16
     - 32-bit integer, zero- or sign-extended
   * - FLOAT16
     - single float
   * - UINT32, SINT32, FLOAT32
     - the same 32 bits

Load conversion (unpack)
~~~~~~~~~~~~~~~~~~~~~~~~

Every load conversion is exact or rounds to nearest, ties to even.

* UNORM of `b` bits: the value `v / (2^b - 1)`, rounded to the register's float format.
  0 gives +0 and `2^b-1` gives 1.0.
* SNORM of `b` bits: `max(v, -(2^(b-1)-1)) / (2^(b-1)-1)`, rounded.
  The most negative code gives -1.0, and 0 gives +0.
* FLOAT11 and FLOAT10 to half: exact (the fraction is extended with zeros; an
  infinity stays infinite and a NaN gives the half NaN 0x7E00).
* FLOAT16 to single: exact, subnormals included; a NaN gives 0x7FC00000.
* Integers: extended as in the table.
* 32-bit channels: copied.

The rounded UNORM and SNORM results never tie, because `v / (2^b - 1)` has a
repeating binary expansion.
A FLOAT11 or FLOAT10 infinity gives 0x7C00.
A FLOAT16 -0 and infinities keep their sign.
SINT8 extends its sign to 16 bits, and bits 31:16 of a small register are zero.

Store conversion (pack)
~~~~~~~~~~~~~~~~~~~~~~~

Narrowing rounds to nearest, ties to even.

* To UNORM of `b` bits from a float `f`: NaN gives 0; otherwise `f` is clamped to
  [0, 1] and the code is `round(f * (2^b - 1))`.
* To SNORM of `b` bits: NaN gives 0; otherwise `f` is clamped to [-1, 1] and the code
  is `round(f * (2^(b-1) - 1))` in two's complement.
* To FLOAT11 and FLOAT10 from half: a negative value or -0 gives +0 (a negative NaN
  gives NaN); NaN gives the all-ones exponent with fraction `100000` (or `10000`);
  infinity stays infinite; other values round their fraction to 6 (or 5) bits, and a
  value that rounds above the largest finite code gives infinity. Subnormals are kept.
* To FLOAT16 from single: IEEE conversion with round to nearest even, subnormal
  results included, overflow to infinity, NaN to 0x7E00.
* To UINT8 from a 16-bit register: the low 16 bits as unsigned, clamped to 255.
  To SINT8: the low 16 bits as signed, clamped to [-128, 127].
  To UINT16 and SINT16 from 32 bits: clamped alike to the 16-bit range.
* 32-bit channels: copied.

A small channel of a store reads its own 16-bit half of the register.
A SNORM store of -1.0 or below (-infinity included) gives `-(2^(b-1)-1)`, never the most
negative code, and -0 gives 0.
UNORM and SNORM ties (exactly half a code) round to the even code.
A FLOAT16 store of a NaN gives 0x7E00 whatever its sign; infinities, -0 and results that
underflow to zero keep their sign.
A FLOAT11 or FLOAT10 store of a negative NaN gives the positive NaN code, and -infinity
gives 0.
A channel index beyond the format's channels (channel 3 of R11G11B10) loads as 0 and
stores nothing.

Addressing
----------

For each active lane the coordinates are clamped to the surface:
`x' = min(x, width-1)`, `y' = min(y, height-1)`.
With `T` the texel size, the byte address is, modulo 2^40,

`base + layer * layer_stride + row * pitch + column + inner`

.. list-table::
   :header-rows: 1

   * - tiling
     - row
     - column
     - inner
   * - linear
     - `y'`
     - `x' * T`
     - 0
   * - block tile (8 by 8 texels)
     - `y' >> 3`
     - `(x' >> 3) * 64 * T`
     - `(8 * y'[2:0] + x'[2:0]) * T`
   * - Morton (32 by 32 texels)
     - `y' >> 5`
     - `(x' >> 5) * 1024 * T`
     - `morton(x'[4:0], y'[4:0]) * T`

`morton` interleaves the bits with x in the even positions:
`{y4, x4, y3, x3, y2, x2, y1, x1, y0, x0}`.
Because base, pitch and layer stride are aligned as stated under Ports, every texel
lies inside one 64-byte line.
The line address is byte address bits 39:6.

A surface is well formed when its rows, tile rows and layers do not overlap, also modulo
2^40: `pitch`
is at least the bytes of one row (or tile row) of `width` texels, and `layer_stride` is
at least `pitch` times the number of rows (or tile rows) of `height` texels.

Loads
-----

A load reads one texel for each active lane and returns `R` writeback beats, beat `b`
carrying register `b` of every lane.
`wb_mask` is the load's active lane mask.
`wb_data` of a lane that is not active is zero.
The beats of one load are consecutive on the port, and loads write back in issue order.

An empty load is one with no active lane or with a width or height of zero.
It makes no L1 request, and writes back its `R` beats with `wb_mask` zero and
`wb_data` zero, in its place in issue order.

Stores
------

A store takes `R` beats of store data, beat `b` carrying register `b` of every lane.
Store data arrives in store issue order, beats in order, and is independent of the
issue handshake: beats may be transferred before, with or after their store's issue.
The unit buffers at most 4 beats ahead of the stores that it has accepted.

Each active lane writes its converted texel at its byte address.
Where two lanes of one store write the same byte, the highest-numbered lane wins.
An empty store (no active lane, or a zero width or height) takes its beats and writes
nothing.

L1
--

Each request is one line: a read for a load, a write with byte enables for a store.
A store's writes carry only the bytes that its lanes write.
The lanes of one request that fall in one line share one L1 request.
The L1 must answer every request exactly once and in request order: read data for a
read, and a write acknowledge (`l1_rsp_write` high) for a write.
The L1 must perform a read no later than any write that the unit sends after it, and must
have performed a write by the time it acknowledges it.
Writes not yet acknowledged may be performed in any order, and a read need not see them.
`l1_rsp_ready` is low only while the unit's return buffer is full.
At most 32 requests are outstanding.

Ordering
--------

The unit executes requests as if one at a time in issue order, for well-formed
surfaces, under these rules.

* A load returns the data of every older store to the same surface and none of a
  younger one.
* The younger of two stores to one byte of a surface sends its lines only after the
  older one's last line has been acknowledged.
* Surfaces are the same when their bases are equal.
  Requests to surfaces with different bases that share memory, or to a surface that is
  not well formed, are in a free order with respect to each other.

A load or store stalls at the head of the request queue while an older store that
overlaps it (same base, and either a different format, pitch, tiling or layer stride, or
the same layer with overlapping 8 by 8 texel tiles of the clamped coordinates) has not
had its last line acknowledged, and for at least one cycle after that acknowledge is
transferred.
A store also stalls while 16 stores are pending.
No younger request passes a stalled one.
Between surfaces with different bases, L1 requests still leave in issue order.

Throughput and latency
----------------------

Without contention, `l1_req_valid` is high from the 10th rising edge after the issue
handshake, so that the L1 can take the line at the 11th.
For a store, the L1 can take the line by the 11th rising edge after the issue handshake or
after the transfer of its last data beat, whichever is later.
Back-to-back loads of four-byte formats, in any mix, whose 32 lanes fall in two lines,
with an L1 that accepts every request and `wb_ready` high, complete every 2 cycles.
The rate of a stream of stores is not specified.

Register port
-------------

The master raises `cfg_req` with `cfg_write`, `cfg_addr` and `cfg_wdata` stable, and
holds them until `cfg_ack` rises.
It then lowers `cfg_req`, and may raise it again only after `cfg_ack` has fallen.
`cfg_rdata` is valid while `cfg_ack` is high, and holds until the next read.
A transfer takes about 4 `reg_clk` cycles and 6 `clk` cycles.

.. list-table:: Registers
   :header-rows: 1

   * - addr
     - name
     - access
     - reset
     - description
   * - 0
     - CONTROL
     - read-write
     - 0
     - bit 0 HOLD: while 1, `iss_ready` stays low; other bits read zero
   * - 1
     - STATUS
     - read-only
     - 1
     - bit 0 IDLE: no request, line or writeback in flight; bits 12:8 pending stores (0 to 16)
   * - 2
     - LOADS
     - read-only
     - 0
     - loads whose last writeback beat has been transferred, modulo 2^32
   * - 3
     - STORES
     - read-only
     - 0
     - stores whose last line has been acknowledged (empty stores when their beats are taken)
   * - 4
     - STALLS
     - read-only
     - 0
     - cycles in which the request-queue head stalled on the scoreboard
   * - 5 to 15
     - 
     - read-only
     - 0
     - read as zero, writes ignored

CONTROL and the counters are core registers: `rst_n` resets them, and a write lands in
the `clk` domain before `cfg_ack` rises.
A read during traffic returns a value that the register held between the rise of
`cfg_req` and the rise of `cfg_ack`.

Resets
------

Each reset is asserted asynchronously at its pin and acts on the unit after its own
two-stage synchronizer.
Assertion takes effect at the ports within 3 cycles of the clock that it resets (and of
the other clock, for the register-port handshake).
The core reset is registered once more inside the core, so it reaches the core's state
within 4 `clk` cycles, and its release takes effect 3 to 4 `clk` cycles after the pin
rises.
The register-port reset is released 2 to 3 cycles after its pin rises.
The minimum length of each reset, alone or together, is 5 `reg_clk` cycles (50 ns),
which covers both synchronizers, the core reset's register stage and one further cycle
of each clock.

Core reset
~~~~~~~~~~

`rst_n` resets the core domain, which includes every queue, the scoreboard, the L1 and
writeback state, CONTROL and the counters.
It must be asserted together with the unit's partners on `clk`: the L1 interface and
the register file's store data sender, which drop their transfers in flight exactly
as the unit does.
While it is asserted (from 3 cycles after the pin falls until it is released),
`iss_ready`, `st_ready` and `l1_rsp_ready` are low and `l1_req_valid` and `wb_valid`
are low.
Every request, line, return, store beat and writeback in flight is dropped, and nothing
of them appears after the reset.
The first request after the reset is accepted in the cycle in which `iss_ready` rises.
The pass-through keeps running.

On the register port a core reset alone has these outcomes, by the state of the
transfer when it takes effect:

.. list-table::
   :header-rows: 1

   * - transfer state
     - outcome
   * - no request
     - `cfg_ack` stays low
   * - request seen, not yet acknowledged
     - the request waits and is carried out after the reset, once; a write that had
       already landed is carried out again with the same data
   * - acknowledged, `cfg_req` still high
     - `cfg_ack` stays high until `cfg_req` falls, with its read data
   * - `cfg_req` low, `cfg_ack` high
     - `cfg_ack` falls as usual

A register written during a core reset takes the value written after the reset.
A write acknowledged within 3 `reg_clk` cycles after `rst_n` falls may have landed before
the reset and been cleared by it.

Register port reset
~~~~~~~~~~~~~~~~~~~

`reg_rst_n` resets the register port on both sides.
While it is in effect, `cfg_ack` and `cfg_rdata` are zero, no register is written and no
acknowledge is given.
A write that reached the core domain before the reset took effect there may have
landed; a write that did not has not.
The master must be reset with it, and its first request may be raised in the first
`reg_clk` cycle after `reg_rst_n` rises.
Core traffic is not affected.

Both resets together reset everything but the pass-through.
