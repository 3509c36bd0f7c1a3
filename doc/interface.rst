Fuyang-FXE interface
====================

Fuyang-FXE extrapolates a display frame from the last rendered frame and one motion vector per 16x16
block. The frame arrives strip by strip on one AXI4-Stream port, the vectors on a second one, and the
extrapolated frame leaves on a third. Software programs the frame size and the splat fraction through a
32-bit request/acknowledge register port on its own clock. This note gives everything that can be seen at
the ports. The testbench and the reference model are written from it.

Two revisions of the block exist. Revision 0 is release 1.2. Revision 1 adds a framing check on both input
streams (see Framing check) and reports it in ``STATUS``. Everything else is the same in both, and
``ID.REVISION`` tells them apart.

Clocks and ports
----------------

.. list-table::
   :header-rows: 1

   * - port
     - dir
     - width
     - clock
     - description
   * - ``clk``
     - in
     - 1
     -
     - core clock, 1.125 GHz (889 ps)
   * - ``rst_n``
     - in
     - 1
     - clk
     - core reset, active low, synchronized inside
   * - ``cfg_clk``
     - in
     - 1
     -
     - configuration clock, 200 MHz, asynchronous to ``clk``
   * - ``cfg_rst_n``
     - in
     - 1
     - cfg_clk
     - configuration reset, active low, synchronized inside
   * - ``frame_tdata``
     - in
     - 256
     - clk
     - previous frame, eight pixels a beat
   * - ``frame_tvalid``, ``frame_tlast``, ``frame_tuser``
     - in
     - 1, 1, 2
     - clk
     - frame stream control
   * - ``frame_tready``
     - out
     - 1
     - clk
     - frame stream ready
   * - ``vec_tdata``
     - in
     - 64
     - clk
     - one block vector a beat
   * - ``vec_tvalid``, ``vec_tlast``, ``vec_tuser``
     - in
     - 1, 1, 2
     - clk
     - vector stream control
   * - ``vec_tready``
     - out
     - 1
     - clk
     - vector stream ready
   * - ``pix_tdata``
     - out
     - 256
     - clk
     - extrapolated frame, eight pixels a beat
   * - ``pix_tvalid``, ``pix_tlast``, ``pix_tuser``
     - out
     - 1, 1, 2
     - clk
     - pixel stream control
   * - ``pix_tready``
     - in
     - 1
     - clk
     - pixel stream ready
   * - ``reg_req``, ``reg_write``
     - in
     - 1, 1
     - cfg_clk
     - register request (level) and direction
   * - ``reg_addr``
     - in
     - 6
     - cfg_clk
     - register word address
   * - ``reg_wdata``
     - in
     - 32
     - cfg_clk
     - write data
   * - ``reg_ack``
     - out
     - 1
     - cfg_clk
     - one-cycle acknowledge
   * - ``reg_rdata``
     - out
     - 32
     - cfg_clk
     - read data, valid with ``reg_ack``
   * - ``scan_en``, ``scan_mode``
     - in
     - 1, 1
     - both
     - scan shift enable and test mode, both 0 in functional use
   * - ``scan_in``
     - in
     - 9
     - both
     - chain inputs, bits 7:0 on ``clk``, bit 8 on ``cfg_clk``
   * - ``scan_out``
     - out
     - 9
     - both
     - chain outputs, 0 until the chains are stitched in the layout

Every output is defined in every cycle. ``pix_tdata``, ``pix_tlast`` and ``pix_tuser`` are 0 while
``pix_tvalid`` is low, and ``reg_rdata`` is 0 outside the cycle of a read's ``reg_ack``.

Frame geometry
--------------

A frame is ``S`` strips of 128 pixels wide (``W = 128 S``) and ``H`` lines high. The registers give ``S``
(1 to 31) and ``H`` (a multiple of 16 from 32 to 4080). Pixel ``(x, y)`` has ``0 <= x < W`` and
``0 <= y < H``. Strip ``s`` holds pixels ``128 s <= x < 128 s + 128``. Its buffer is 160 pixels wide,
from ``x = 128 s - 16`` to ``128 s + 143``.

A block ``(bx, by)`` is the 16x16 square at ``(16 bx, 16 by)``, with ``0 <= bx < W/16`` and
``0 <= by < H/16``. Vectors ``(vx, vy)`` are signed and in 1/16 pel. The depth ``z`` is unsigned, and a
larger code is nearer to the viewer.

Stream formats
--------------

All three streams are AXI4-Stream. A transfer happens in a ``clk`` cycle with ``tvalid`` and ``tready``
both high. Once ``tvalid`` is high, the sender keeps the beat until it is accepted.

Frame stream. The frame is sent strip by strip, and each strip line by line from ``y = 0``. A line is
20 beats and beat ``b`` carries pixels ``x = 128 s - 16 + 8 b`` to ``x + 7``.

.. list-table::
   :header-rows: 1

   * - field
     - bits
   * - pixel ``k`` of the beat (``k = 0`` leftmost)
     - ``tdata[32k+29:32k]``: R in 29:20, G in 19:10, B in 9:0 of the pixel
   * - unused
     - ``tdata[32k+31:32k+30]``, sent as 0 and ignored
   * - last beat of a line
     - ``tlast``
   * - first beat of a strip
     - ``tuser[0]``
   * - first beat of a frame
     - ``tuser[1]`` (with ``tuser[0]``)

Pixels with ``x < 0`` or ``x >= W`` lie outside the frame. Their beats are sent, and their data is never
used.

Vector stream. Each strip sends its block rows ``by = 0`` to ``H/16 - 1`` in order, 12 beats a row, for
``bx = 8 s - 2`` to ``8 s + 9``. That is 32 pixels beyond each side of the strip, because blocks there can
still splat into cells that the strip's edge pixels use.

.. list-table::
   :header-rows: 1

   * - field
     - bits
   * - ``vx``
     - ``tdata[15:0]``, two's complement
   * - ``vy``
     - ``tdata[31:16]``, two's complement
   * - ``z``
     - ``tdata[47:32]``
   * - reserved
     - ``tdata[63:48]``, ignored
   * - twelfth beat of a block row
     - ``tlast``
   * - first beat of a strip
     - ``tuser[0]``
   * - first beat of a frame
     - ``tuser[1]`` (with ``tuser[0]``)

Beats of blocks with ``bx < 0`` or ``bx >= W/16`` are accepted and ignored. A block that two strips carry
must be sent with the same vector and depth both times.

Pixel stream. The extrapolated frame leaves strip by strip and line by line, 16 beats a line, in the frame
stream's pixel format, with ``tlast`` on the 16th beat of every line, ``tuser[0]`` on the first beat of every
strip, ``tuser[1]`` on the first beat of every frame, and unused bits 0.

Inside a frame the block counts beats from the programmed ``S`` and ``H``, and a ``tuser[1]`` inside a
frame is taken as ordinary data. Revision 0 does not check ``tlast`` or ``tuser[0]``. Revision 1 checks
them (see Framing check), and still counts from ``S`` and ``H``, so no output pixel depends on them in
either revision.

Frame start
-----------

Between frames the block is idle. While idle it accepts and discards, one beat every other ``clk`` cycle
on each stream, every beat whose ``tuser[1]`` is 0. A beat with ``tuser[1]`` set is held at its port
(``tready`` low). When both streams hold a frame-first beat, the block fetches the configuration
registers through the clock crossing. If ``CTRL.ENABLE`` is 1 and ``STATUS.CONFIG_ERROR`` is 0 in that
snapshot, the frame starts, and both frame-first beats are accepted in the same ``clk`` cycle. Otherwise
the block fetches again until it can start. The snapshot takes every register at one ``cfg_clk`` edge, at
most 10 ns before the frame-first beats are accepted, and its ``S``, ``H`` and fraction hold for the whole
frame. While both clocks run, a frame starts within 100 ns once both frame-first beats wait and the
registers allow it.

Accepting both first beats together keeps the streams on the same frame. With well-formed input a stream
can never run into the next frame ahead of the other, so a core reset that discards to the next frame
start brings both back to the same frame. A frame with too few beats on one stream lets that stream take
the next frame's first beat as data. The streams then stay a frame apart, across core resets too, until
both sources are restarted at the same frame behind a core reset.

The frame ends when its last pixel beat has been accepted, and the block is idle again from the next cycle. The first beat of
the next frame is accepted no earlier than the cycle after that.

Framing check
-------------

Revision 1 compares the ``tlast`` and ``tuser[0]`` of every beat accepted inside a frame with the
position that the block counts from ``S`` and ``H``. A beat is inside a frame from its stream's
frame-first beat, which is checked too, to the frame's last beat on that stream. Beats that the block
discards while idle are not checked, and ``tuser[1]`` is never checked.

.. list-table::
   :header-rows: 1

   * - stream
     - ``tlast`` expected on
     - ``tuser[0]`` expected on
   * - frame
     - beat 19 of every line (the 20th)
     - beat 0 of line 0 of every strip
   * - vector
     - beat 11 of every block row (the 12th)
     - beat 0 of block row 0 of every strip

A beat whose ``tlast`` or ``tuser[0]`` differs from the expected value is a framing error, whether the bit
is missing, extra, early or late. It sets ``STATUS.FRAMING_ERROR`` in the core in the third ``clk`` cycle
after the beat's acceptance. The bit holds until the next frame start, where it is cleared in the frame's
first cycle (the cycle in which ``BUSY`` rises). The frame-first beats wait at the ports in that cycle and
are checked there: an error on either of them meets the clear, and the set wins, so the bit is 1 from the
frame's second cycle. Where the core reset and a set fall in one cycle, the reset wins.

The check sees only beats that the block accepts inside a frame. A frame whose last strip carries more
lines or block rows than ``H`` gives no framing error, because the block holds the extra beats at the port and discards
them once it is idle again. The bit is cleared at the next frame start, so software that polls once per
frame can miss an error of the frame's last strip. To see every frame's errors, software clears
``CTRL.ENABLE`` and reads ``STATUS`` once ``BUSY`` is 0, before it lets the next frame start.

The core's bit reaches ``STATUS`` through the status crossing, in the same snapshot as ``BUSY``,
``STRIP``, ``LINE`` and ``FRAMES``. Every snapshot taken after a frame's end therefore shows that frame's
framing errors, until the next frame start clears them. A snapshot taken in the first cycle of a frame
shows ``BUSY`` at 1 with the bit of the frame before. A core reset clears the core's bit, and
``STATUS`` keeps its old value until the core's next status transfer. A configuration reset clears
``STATUS``, ``FRAMING_ERROR`` included, and leaves the core's bit, which a status transfer brings back
within 100 ns of the reset's end (see Registers). The reset wins over a status capture in the same cycle.

Throughput and interleave
-------------------------

With both inputs always valid and ``pix_tready`` always high, a strip of 256 lines or more takes at most
40 ``clk`` cycles a line, or 46 with 6 lanes, counted from its first accepted frame beat to its last pixel beat. The testbench
prints this figure as ``FIGURE cycles_per_line N``.

The block works on one strip at a time. The frame stream runs ahead of the output by at most 48 lines, and
the vector stream by at most the block rows that reach the 8 grid rows of the band. Two sources that never
wait for each other always make progress. A source that feeds both streams from one queue must keep the
order below, where ``F(y)`` is the first beat of frame line ``y`` of a strip and ``V(b)`` the 12 beats of
block row ``b`` of that strip.

.. list-table::
   :header-rows: 1

   * - block row
     - earliest
     - latest
   * - ``b = 0``
     - after the last frame beat of the previous strip
     - before ``F(0)``
   * - ``b >= 1``
     - after ``V(b-1)`` and ``F(16 b - 16)``
     - before ``F(16 b)``

At a frame start the two frame-first beats are accepted together (see Frame start), so a single-queue
source offers the first beat of ``V(0)`` and the first beat of ``F(0)`` of the frame's first strip as a pair,
and then goes on with the rest of ``V(0)``. A source that waits for one of them to be accepted before it
offers the other never starts a frame.

The testbench drives both ends of this range: every ``V(b)`` directly before ``F(16 b)``, and every
``V(b)`` directly after ``F(16 b - 16)``.

Function
--------

The output frame is defined on the whole frame, not per strip. The block must give exactly this result.
Shifts are arithmetic (``>>`` rounds toward minus infinity).

Splat
~~~~~

The fraction ``f`` (0 to 16) scales each block vector per axis::

   d = sat((v * f + 8) >> 4)      sat clamps to -256 .. 256

The displaced block spans ``X0 = 256 bx + dx`` to ``X0 + 255`` and ``Y0 = 256 by + dy`` to ``Y0 + 255`` in
1/16 pel. The grid has 8x8-pixel cells. Cell ``(i, j)`` spans pixels ``8 i`` to ``8 i + 7`` and lines ``8 j``
to ``8 j + 7``. The block covers the cells that it overlaps with nonzero area, columns
``floor(X0/128)`` to ``floor((X0+255)/128)`` and rows ``floor(Y0/128)`` to ``floor((Y0+255)/128)``. These
lie within ``-2 <= i <= W/8 + 1`` and ``-2 <= j <= H/8 + 1``, and every such cell is kept, including those
outside the frame.

Blocks are splatted in raster order (``by``, then ``bx``). Each covered cell takes ``(-dx, -dy, z)`` if it is
empty or if ``z`` is strictly larger than its depth. On equal depth the earlier block stays. The result does
not depend on the order of the cells within one block.

Hole fill
~~~~~~~~~

Each cell inside the frame (``0 <= i < W/8``, ``0 <= j < H/8``) that no block covered takes the vector of
its splatted neighbour, among the eight, with the smallest depth, or ``(0, 0)`` if none is splatted.
Neighbours outside the frame count, within the grid above. On equal depth the first in raster order
(``j``, then ``i``) wins. Only splatted cells count as neighbours, never hole-filled ones.

Vector interpolation
~~~~~~~~~~~~~~~~~~~~

Cell centres lie at ``8 i + 3.5``. For output pixel ``(x, y)``::

   i0 = (2x - 7) >> 4        wx = (2x - 7) - 16 i0        (odd, 1 to 15)
   j0 = (2y - 7) >> 4        wy = (2y - 7) - 16 j0
   v  = ((16-wx)(16-wy) C(i0,j0) + wx(16-wy) C(i0+1,j0)
         + (16-wx) wy C(i0,j0+1) + wx wy C(i0+1,j0+1) + 128) >> 8     per component

``C(i, j)`` is the hole-filled cell with ``i`` clamped to ``0 .. W/8 - 1`` and ``j`` to ``0 .. H/8 - 1``, so
the interpolator repeats the frame's edge cells. Only the interpolator clamps: off-frame cells are still
splatted and still count as hole-fill neighbours.

Gather and filter
~~~~~~~~~~~~~~~~~

Each strip line is sampled in groups of ``LANES`` pixels (``ID.LANES``, 6 to 8), starting at the strip's left
edge. Group ``g`` holds pixels ``x = 128 s + LANES g`` to ``+ LANES - 1``. The last group of a line may run
past ``128 s + 127``, and its extra lanes are dropped. Lane ``k`` samples ``x + k`` of its group.

For a pixel with vector ``(vx, vy)``::

   tx = 16 x + vx     xi = tx >> 4     fx = tx & 15
   ty = 16 y + vy     yi = ty >> 4     fy = ty & 15

The four taps are ``(xi, yi)``, ``(xi+1, yi)``, ``(xi, yi+1)`` and ``(xi+1, yi+1)``. Each tap is clamped to the
frame first (``x`` to ``0 .. W-1``, ``y`` to ``0 .. H-1``), which replicates the frame's edges. It is then
clamped to the group's window of 2 lines by 16 pixels. The window starts at lane 0's first tap after the
frame clamp, ``(cx0, cy0)``: its left edge is ``cx0`` rounded down to a multiple of 4 and then clamped to
``128 s - 16 .. 128 s + 128``, and its lines are ``cy0`` and ``cy0 + 1``. A tap outside the window takes the
window's nearest column and line. The window is what the line buffer reads in one cycle, and a group whose
lanes move apart by more than it holds is an accepted approximation.

Each channel of the output is::

   out = ((16-fx)(16-fy) p00 + fx(16-fy) p10 + (16-fx) fy p01 + fx fy p11 + 128) >> 8

with the lane's own ``fx`` and ``fy`` and the pixels at the clamped taps.

Registers
---------

The register port runs on ``cfg_clk``. The host raises ``reg_req`` with ``reg_write``, ``reg_addr`` and
``reg_wdata`` and holds them until ``reg_ack``. The block raises ``reg_ack`` for one cycle, the cycle after
it first samples ``reg_req`` high. A write takes effect at the edge that ends the ack cycle, and a read's
data is on ``reg_rdata`` in the ack cycle. The host drops ``reg_req`` after the ack, and a new request is
recognized only after ``reg_req`` has been sampled low, or after a configuration reset (see Resets). Addresses are word addresses.

.. list-table::
   :header-rows: 1

   * - address
     - name
     - access
     - reset
     - fields
   * - 0x00
     - ``ID``
     - RO
     - ``LANES``, ``REVISION``
     - 3:0 ``LANES``, the number of gather lanes; 7:4 ``REVISION``, 0 in revision 0 and 1 in revision 1;
       other bits 0
   * - 0x01
     - ``CTRL``
     - RW
     - 0
     - 0 ``ENABLE``: frames may start
   * - 0x02
     - ``WIDTH``
     - RW
     - 1
     - 4:0 strips ``S``
   * - 0x03
     - ``HEIGHT``
     - RW
     - 32
     - 11:0 lines ``H``
   * - 0x04
     - ``FRACTION``
     - RW
     - 16
     - 4:0 splat fraction ``f``, in sixteenths
   * - 0x05
     - ``STATUS``
     - RO
     - 0
     - 0 ``BUSY``, 1 ``CONFIG_ERROR``, 2 ``FRAMING_ERROR`` (revision 1, 0 in revision 0), 12:8 ``STRIP``,
       27:16 ``LINE``
   * - 0x06
     - ``FRAMES``
     - RO
     - 0
     - 15:0 frames completed since the core reset

Bits outside the fields read 0 and ignore writes. Writes to read-only and unmapped addresses are
acknowledged and do nothing, and reads of unmapped addresses return 0.

``CONFIG_ERROR`` is 1 while ``WIDTH`` is 0, ``HEIGHT`` is below 32 or not a multiple of 16, or ``FRACTION``
is above 16. It is computed in the configuration domain from the registers as they stand.

``BUSY`` is 1 from a frame's start to the cycle after the acceptance of its last pixel beat. ``STRIP`` and ``LINE`` give the
strip and line of the next pixel beat to leave while busy, and are 0 while ``BUSY`` is 0.
``FRAMING_ERROR`` is described under Framing check. ``BUSY``, ``FRAMING_ERROR``, ``STRIP``, ``LINE`` and
``FRAMES`` come from the core through the status crossing. Each read returns one consistent core snapshot,
taken at most 100 ns before the ack while both clocks run, with two exceptions: during a core reset and
for 100 ns after it a read can return the last snapshot from before the reset, and for 100 ns after a
configuration reset ends ``STATUS`` and ``FRAMES`` can read their cleared values.

Registers written while a frame runs take effect at the next frame start. The order between a write and
the snapshot that the core fetches in the same ``cfg_clk`` cycle is free: the frame gets the old or the new
value, and every field comes from the same ``cfg_clk`` edge. Software that changes several registers clears ``ENABLE``
first, or writes them between frames.

Resets
------

Both resets are synchronous and active low, and each enters through a two-flop synchronizer. Each can be
asserted alone or with the other, at any time, with both clocks running. Outside reset either clock may
stop, and the block goes on when it runs again.

.. list-table::
   :header-rows: 1

   * - reset
     - minimum length
     - clears
     - leaves
   * - ``rst_n``
     - 64 ``clk`` cycles
     - every pipeline, counter, stream and handshake of the core, the held configuration (to the registers'
       reset values), the status source, the frame count, the framing error bit and the output FIFO
     - the configuration registers, and ``STATUS`` and ``FRAMES`` until the core's next status transfer
   * - ``cfg_rst_n``
     - 8 ``cfg_clk`` cycles
     - the configuration registers (to the values in the table), ``STATUS``, ``FRAMES``, the register port and
       the configuration side of both crossings
     - the core and a frame that is running, which finishes with its snapshot

The 64-cycle length covers the synchronizer, the clock gates (each gate is held open in reset) and the
longest handshake: a transfer that the configuration side is completing drains within 3 ``cfg_clk`` cycles.
The 8-cycle length covers the synchronizer and a status or configuration handshake.

No port takes a transfer while the logic behind it is in reset. From the third ``clk`` cycle after
``rst_n`` is sampled low to the second after it is sampled high, ``frame_tready``, ``vec_tready`` and
``pix_tvalid`` are 0. From the third ``cfg_clk`` cycle after ``cfg_rst_n`` is sampled low to the second
after it is sampled high, ``reg_ack`` is 0. A transfer can come in the third cycle after the reset is
sampled high. A request that is held through a reset is served after it, even one that was acknowledged
before the reset.

After a core reset the block is idle: it discards input up to the next frame-first beat on each stream, and
the next frame is processed bit-exact. A frame that a core reset cuts short is lost, and the pixel stream
restarts at a frame's first beat. A configuration reset alone changes no pixel of a running frame. A
status transfer that a core reset meets is either completed with the old word or dropped. The held data of
both crossings is never reset, and is loaded only for a new transfer, so a reset on one side cannot change
a word that the other side is capturing.

Where requests meet
-------------------

.. list-table::
   :header-rows: 1

   * - meeting
     - outcome
   * - two blocks splat the same cell, the second in the next cycle
     - as if sequential: the later block writes only if strictly nearer (depth-test bypass)
   * - frame fill and gather on the line buffer
     - a line is written only after every output line that needs its slot is done, and read only after it
       is written; the order inside a cycle cannot be seen
   * - hole fill and splat on a grid row
     - a row is hole-filled only when no later block can reach it
   * - register write and a running frame
     - the frame keeps its snapshot; the write counts from the next frame start
   * - register write and snapshot in one ``cfg_clk`` cycle
     - order free, each field consistent (see Registers)
   * - register request held through a configuration reset
     - served after the reset, also when it was acknowledged before it: a second ``reg_ack``, and a write
       lands again over the reset value
   * - back-pressure on ``pix_tready``
     - gather issue stops; no result is lost
   * - frame-first beat on one stream only
     - held until the other stream also holds one
   * - framing error on a frame-first beat (revision 1)
     - the set and the frame start's clear meet in the frame's first cycle, and the set wins:
       ``FRAMING_ERROR`` is 1 from the frame's second cycle
   * - framing error and a status transfer near the same cycle (revision 1)
     - the snapshot has the bit from before or after the set, and every later snapshot has it set
