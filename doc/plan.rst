Fuyang-FXE plan
===============

Fuyang-FXE is hardened as one flat ASAP7 block ``fxe`` at 1.125 GHz (889 ps at SS, 0.63 V, 100 C), with
eight line-buffer SRAMs, two grid SRAMs and about 100,000 standard cells (the first estimate was 50,000), in
an L-shaped outline whose northeast quarter belongs to the compositor. What the ports do is specified in
``interface.rst``. This note is the implementation: units, memories, pipelines, clocks, floorplan and the
sizes and margins behind them.

Units
-----

.. list-table::
   :header-rows: 1

   * - unit
     - function
   * - ``fxe_frame_in``
     - takes frame beats, writes two line-buffer words a beat
   * - ``fxe_vec_in``
     - takes vector beats, drops off-frame blocks, computes the displacement
   * - ``fxe_splat``
     - covered cells, depth test with bypass, grid writes, one cell a cycle
   * - ``fxe_holefill``
     - fills empty cells of a final grid row
   * - ``fxe_vinterp``
     - row cache of 2 x 18 cells, ``LANES`` bilinear vectors a cycle
   * - ``fxe_gather``
     - tap and window arithmetic, line-buffer read addresses, crossbar in two stages
   * - ``fxe_lane``
     - one bilinear RGB filter (``LANES`` copies)
   * - ``fxe_pix_out``
     - packs pixels into beats, output FIFO, issue credit
   * - ``fxe_seq``
     - frame and strip control, line and grid-row readiness, line-buffer port schedule
   * - ``fxe_regs``
     - register file on ``cfg_clk``
   * - ``fxe_cdc``
     - configuration snapshot and status return, request/acknowledge with held data
   * - wrappers
     - ``fxe_lb_ram`` (fakeram_256x128), ``fxe_grid_ram`` (fakeregfile_128x64), ``fxe_clock_gate``
       (ICGx1 with test enable), ``fxe_sync`` (two flops), ``fxe_reset_sync``

The data flow::

   frame_* -> frame_in -> line buffer (8 x 256x128) -> gather -> LANES lanes -> pix_out -> pix_*
   vec_*   -> vec_in -> splat <-> grid band (2 x 128x64) -> holefill -> vinterp --> gather
   reg_*   -> regs (cfg_clk) -> cdc -> seq (clk), status back through cdc

Memories
--------

Line buffer. Each of the eight fakeram_256x128 words holds four pixels (bits 119:0, pixel 0 in 29:0, bits
127:120 zero). Buffer column ``xb = x - (128 s - 16)`` runs 0 to 159, and word column ``c = xb / 4`` 0 to 39.
Line ``y`` of the strip is stored at::

   bank    = (c mod 4) + 4 (y mod 2)
   address = ((y / 2) mod 24) * 10 + c / 4

so the buffer holds a window of 48 lines, and 240 of the 256 words are used. A window of 2 lines by 16
pixels at a 4-pixel boundary reads exactly one word from each bank. A frame beat ``b`` (8 pixels) writes
word columns ``2b`` and ``2b + 1``, two banks of one line parity, at the same address. Each strip starts
again at line 0, because strips are processed one after another.

Grid band. Two fakeregfile_128x64 (one read and one write port each), one per grid-row parity. Each holds 4
rows of 20 cells, so the band is 8 grid rows (64 lines). Strip column ``k`` (0 to 19) is global cell column
``16 s - 2 + k``, and grid row ``j`` (``-2`` to ``H/8 + 1``) sits in macro ``j mod 2`` at address
``((j / 2) mod 4) * 20 + k``. Word: ``vx`` 15:0, ``vy`` 31:16, depth 47:32, bit 48 splatted, bit 49
hole-filled, 63:50 zero. A row is cleared (20 writes of 0) before it is reused.

Both macros get our own simulation models (``tb/models``), used for RTL and netlists alike, because the
kit's models OR each write into the old word and the register file's has the wrong ports. In our models a
write overwrites, and a read in the same cycle as a write to the same word returns the old word. A
line-buffer read with ``ce_in`` low leaves ``rd_out`` unknown, as in the kit's model.

Both macros have typical-only Liberty, so they are timed with a 10% derate on top of the 5% OCV on their
delays (218 ps clock-to-output becomes about 250 ps), and 10% on their setup and hold checks (50 ps
becomes 55 ps). Figures that rest on these views are estimates.

Pipelines
---------

Gather. Edge 0 is the read-address register. The issue is registered at edge -2, and the tap arithmetic,
frame clamp and window origin at edge -1, outside the bound. The sequencer decides a group 7 cycles before
its read: 4 cycles in the interpolator and 3 in ``fxe_gather``.

.. list-table::
   :header-rows: 1

   * - edge
     - stage
   * - 0
     - read address register (8 addresses, one read enable)
   * - 1
     - SRAM read, data about 250 ps after the edge
   * - 2
     - read data captured beside its macro group
   * - 3
     - crossbar stage 1: each lane's 2-pixel tap pair from the 16 pixels of each line
   * - 4
     - crossbar stage 2: lines to top and bottom taps, row clamp, weights
   * - 5
     - products and first sums (each lane's top and bottom row blends)
   * - 6
     - column blend reduced to a sum and a carry word (bits 17:8 of each, and the carry out of bits 7:0)
   * - 7
     - final 10-bit add, then the output pixel register (FIFO write in ``fxe_pix_out``)

The fill scheduler counts on this bound: a line's slot may be written in the cycle after the last read of
the slot has passed edge 0, because a read captures its data at edge 1. A testbench assertion checks the
7-cycle bound on every issue.

Depth test. The splat pipeline reads a cell, compares in one cycle from the grid SRAM's read data, and
writes at the next edge. The register file returns the old word when a cell is read in the cycle of its
write, so every write that has not yet reached the array before the read's edge is compared through a
bypass: the pending write wins over the read data when the addresses match. A testbench assertion checks
back-to-back splats of one cell.

Sequencing
----------

Per strip line with 8 lanes: 16 gather cycles and 20 fill cycles on the single-port line buffer, 36 in
all. A fill write takes any cycle without a read, so no turnaround cycle is needed. The workload measures
36.21 cycles a line. Splat (at most 12 blocks of 9 cells per 16 lines), hole fill and row-cache loads share
the grid macros and run beside it.

One unit at a time owns both grid macros, with the row-cache load first, then hole fill, then splat. A unit
hands the macros back only with its pipe empty, so the splat's own bypass (its last two writes) is the only
one needed. Hole fill takes two read cycles a column and writes each filled cell back with the hole-filled
bit set and the splatted bit clear. A splat block waits until every band row that its block row can reach
(up to row ``min(2 by + 3, H/8 + 1)``) is cleared, so a row that no block reaches holds no stale cells.

The interpolator blends the three cell columns of a group vertically once, then each lane horizontally,
which gives the same integer result as the four-product formula with half the multipliers.

Readiness of output line ``y``:

- source lines ``y - 16`` to ``y + 17`` are filled, clipped to ``0 .. H-1``;
- grid rows ``r = (2y - 7) >> 4`` and ``r + 1``, clipped to ``0 .. H/8 - 1``, are hole-filled and in the row
  cache;
- a grid row ``j`` is final once block row ``floor(j / 2) + 1`` (clipped to the frame) is splatted, and is
  hole-filled once rows ``j - 1`` to ``j + 1`` are final.

Line slots. Line ``L`` may be written when output line ``L - 32`` is done (its slot last held line
``L - 48``, which no later output line reads).

Grid rows. Block row ``b`` writes rows ``2b - 2`` to ``2b + 3``. A band row is free once its row has been
loaded into the row cache and is no longer a hole-fill neighbour, and it is cleared before reuse. With the
row cache holding the two rows in use, the 8-row band covers the interleave that ``interface.rst`` states.

Strips run one after another: the next strip's fill and splat start when the current strip's last gather
has passed edge 0 and its grid rows are released. The cost is a start-up of about 360 cycles a strip,
under 0.3% on a 3,840-line strip. The throughput figure is per strip.

Clocks, resets and test
-----------------------

- ``clk`` has one tree with clock gates per unit (splat, hole fill, interpolator, crossbar and lanes,
  output). Each gate is an ICGx1 behind ``fxe_clock_gate``, with its test enable from ``scan_en`` or
  ``scan_mode``. The domain's reset is ORed into every functional enable, so gated units see the reset.
- The SRAM clock pins are clocked about 40 ps ahead of the flops that drive them, because the macros need
  50 ps of hold (55 ps derated) and a flop's clock-to-output at FF is 25 to 32 ps.
- ``cfg_clk`` has its own tree. Only ``fxe_cdc`` and the reset synchronizers cross domains.
- Each reset enters through ``fxe_reset_sync`` (two flops) and is synchronous from there.
- Full scan in 8 balanced chains on ``clk`` and one on ``cfg_clk``, stitched in the layout. Chains never mix
  domains and never end on a synchronizer's first stage. In ``shift`` both clocks run at 100 MHz with
  ``scan_en = scan_mode = 1``.

Clock tree
~~~~~~~~~~

``clk`` enters on the west edge, 60.6 um above the south edge, beside the stream inputs (``flow/pins.tcl``).
Four fifths of its 12,511 flops are behind the gather and output clock gates, spread over the elbow and
the stage-1 areas of both arms, about 155 x 175 um around the inner corner. The interpolator, fill and
splat gates, the 844 ungated flops and the grid pair sit in the west part of the southwest quarter,
within about 80 um of the pin. The line-buffer clock pins are at the far ends of the arms (the top edge of
the northwest arm and the bottom edge of the southeast arm), up to 270 um from the elbow.

The tree follows this. A trunk runs from the pin to the elbow, where the gather and output gates are
fed, and a short branch returns west to the small gates and the ungated flops. The builder grows a tree
below each gate. The SRAMs are not sinks of the builder's tree, because their pins at the arm ends
would stretch its first branch and its balancing would then delay every gate. Each SRAM gets its own
buffer beside its clock pin instead, fed by a repeater every 50 um from the ungated tree above the
nearest gate, with delay buffers that set its lead (below).

Stage delays, measured on the clock tree of run freeze-grt (M5 at 19.3 ohm/um and 0.17 fF/um, BUFx12):

.. list-table::
   :header-rows: 1

   * - part
     - extent
     - SS (ps)
     - FF (ps)
   * - trunk, pin to the elbow
     - about 200 um, 3 buffers
     - 96
     - 66
   * - elbow to the gather and output gates
     - 1 to 2 buffers
     - 35 to 60
     - 20 to 35
   * - clock gate (ICGx1)
     -
     - 25
     - 13
   * - gated tree of the gather gate
     - 5,600 flops, 7 levels
     - 240
     - 150
   * - one BUFx12 with a short wire
     -
     - 27
     - 16.5

With 6 levels under the gates the sum is about 365 ps at SS. We set the targets at the flops with room for
the balancing of the west branch:

.. list-table::
   :header-rows: 1

   * - figure at the flops of ``clk``
     - SS
     - FF
   * - mean insertion
     - at most 400 ps
     - at most 250 ps
   * - skew (latest minus earliest)
     - at most 60 ps
     - at most 45 ps
   * - SRAM lead over the flops that drive its inputs
     - 30 to 60 ps
     - 30 to 60 ps

Paths between the gather and the output gates share only the trunk, so about 300 ps of each clock path is
unshared at SS. With the 5% derates (late on the launch clock, early on the capture clock) that costs
0.10 x 300 = 30 ps of setup, beside the 27 ps of uncertainty. A path inside one leaf cluster loses about
3 ps. So each buffer level taken out below the gates saves about 35 ps of insertion and 3.5 ps of setup
on paths between gates. At FF the unshared part (about 170 ps) costs 17 ps of hold, which with the 8 ps
of uncertainty is more than a flop's clock-to-output of 25 to 32 ps. Scan shift paths between gates
therefore need hold buffers, and most of the tree step's hold buffers are on them.

Insertion and skew have missed these targets in every run (433.3 and 75.5 ps at SS in post-1.0-signoff).
The spread sits below the output gate, whose 4,155 flops reach from the elbow to the top of the northwest
arm. On the tree step of the main line its flops are clocked 443 to 522 ps at SS, and the latest are the
output FIFO's entries at the arm's top, whose leaf buffers hang 20 to a net at the end of 60 um of wire.
Three tries have not closed it: the tree from the floorplan (release 1.0, 447.0 and 122.8 ps), the
balancing of the direct branch and the port registers (post-1.0-signoff), and buffers of their own for
the late leaves (runs/clock-late-leaves.rst, 85.6 ps of skew at the tree step against 78.5 ps). In release 1.5, with no flop left on a branch net (below), they are 428.2 and 67.0 ps at SS and
255.2 and 67.6 ps at FF after routing, and the latest flops are still the output FIFO's entries at the
arm's top.

SRAM lead. The macros need 55 ps of hold (derated) plus 8 ps of uncertainty, and a flop's clock-to-output
at FF is 25 to 32 ps, so each SRAM clock leads the flops that drive its inputs by about 40 ps at every
corner. The lead is paid by the setup slack of the address and write paths into the macros. The read data
leaves the macro as much earlier, which helps the read path. ``cts_post.tcl`` measures the lead per corner
and picks the number of delay buffers in front of each SRAM's own buffer. The gated trees run at 0.55 of
their SS delay at FF and a buffer chain at about 0.6, so a lead of 40 ps at FF is about 80 ps at SS. Where
both corners cannot be met, the FF side wins, since a short lead there costs hold buffers at the macro pins
and a long one at SS only costs input setup slack.

Three tries have missed this window at both corners. Moving late SRAMs up the first branch (first pass)
loaded the branch nets. Own buffers with BUFx12 delay buffers (the tree step as it stands) give 32.2 to
95.2 ps at SS and 7.2 to 43.6 ps at FF in post-1.0-signoff. Feeding every SRAM from the root with BUFx2
delay cells (runs/sram-lead-fast-feed.rst) met FF on all ten but SS on two, and cost 629 hold buffers at
the crossbar's window registers, whose read data then arrives earlier. The limit is the ratio of FF to SS
delay. The flops' tree runs at 0.60 of its SS delay at FF, a BUFx12 chain at 0.61 to 0.63, and a
loaded BUFx2 at 0.50 to 0.53, so only a path that is mostly small delay cells could lead by the same
amount at both corners, while the feed alone to the arm-end banks takes most of their clock path.
The short leads at FF are paid by hold margin: in release 1.5 the worst SRAM-input hold with the 10%
check derate is +5.4 ps at FF (``make sram-checks``), without a hold buffer at any SRAM input.

Port registers. The port budgets count from the mean clock arrival at the registers, so every register on
a port path must be clocked within 5% of the period (44.4 ps) of that mean at every corner. A port
register is a flop that a data input reaches through logic, or one whose output reaches a data output.
The clock ports, both resets, ``scan_en`` and ``scan_mode`` are left out, and so are the scan inputs of
the flops, while the last flop of each chain counts through ``scan_out``. On the netlist of release 1.0
that gives 586 registers on ``clk`` and 50 on ``cfg_clk``, against sign-off's 594 and 50. Balancing
whole branches leaves some of them outside: the frame input's write enables at the top of the northwest
arm sit at the end of a 190 um branch, and the output FIFO's entries sit on the first leaves below the
output gate. After the SRAM clocks, ``cts_post.tcl`` moves them towards the mean in up to four rounds.
A late register's clock pin goes to the net above its leaf buffer, when that net's driver is within
40 um, or else to a buffer of its own fed from the nearest net within 80 um that arrives 20 to 120 ps
ahead of the mean, below the same clock gate or ungated for an ungated register. A lift stands only if
the moved pins' slew stays within the worst that the tree left at any flop's clock pin (on a trial of
the tree step one would have given 156.9 ps). An early group gets a
buffer of its own. No move crosses a clock gate. A move loads the net that feeds it and can delay the
other registers there, so a round that widens the spread is taken back and ends the balancing. We aim at
30 ps at SS, which leaves about 14 ps for extraction and routing. With the spare cells in, the tree step
put the output FIFO's late entries at the top of the northwest arm 62 ps after the mean (their leaf
buffers 56 um from the net above them), and only a buffer fed below the output gate reached them. Note that the late write enables gave the
path from ``frame_tvalid`` to them about 40 ps of useful skew, which this takes back, so that path must
close in its logic.

Flops on branch nets. The builder can hang a flop on a branch net, beside the buffers that the net feeds,
so that the flop is clocked one buffer level (about 27 ps at SS) ahead of its neighbours, which widens the
skew by as much. Before the port registers are balanced, ``cts_post.tcl`` moves every flop on a clock net
that also feeds a buffer, whatever its slew, to the output of the nearest buffer on that net whose output
clocks flops, one buffer later, as its neighbours are, and stops (FLW-0922) if one stays. The balancing's
lifts of port registers onto the net above their leaf buffer come after this and stay.

``make clock-report CLOCK_ODB=...`` reports insertion, skew, each SRAM's lead, the port registers'
arrivals against the flop mean with the count outside 5% of the period, every flop other than a port
register that sits beside a buffer of the tree, and the hold buffers of a database at SS and FF.

Repair and ECO
--------------

Slew. Repair keeps 20% of Liberty's slew and capacitance limits in hand (``SLEW_MARGIN``, ``CAP_MARGIN``).
The global-route step repairs slew first and timing after, and timing repair can leave a net over the
margin again: on the global route of 9d4b5ec two nets read up to 291.9 ps at SS. ``grt_post.tcl`` runs
design repair once more after it, on global-route parasitics, and writes the worst slew at SS and FF to
``grt_slew.rpt``. In run post-1.0-signoff one net that global route read under 256 ps still came out
at 323.8 ps after extraction (a BUFx5 driving loads about 60 um away), so the margin does not cover every
net's wire.

ECO stage. After detailed routing and before the fillers, ``eco.tcl`` extracts the routed block in a
session of its own and reads the SPEF at SS and FF. It first swaps cells between Vt flavors of the same
footprint, which needs no new wire: the cells of each failing setup path at SS, and the driver of each pin
over the slew limit, get their fastest flavor, as long as the SLVT share stays under 28%, and a swap that
leaves a hold path under ``HOLD_SLACK_MARGIN`` is undone. An audit stops the stage if any swap changed a
size, a pin or the instance count. What no swap can mend goes to ``eco_route.tcl``: each hold endpoint
that misses at SS or FF gets buffers in front of it, one at a time until it has the hold margin at both
corners (a buffer that makes setup negative is taken out), and a net whose loads are over the slew limit
with a driver already at its fastest flavor gets a buffer that drives its far loads, if their paths keep
30 ps of setup. The new cells are legalized with every other cell locked, the nets whose pins changed
lose their wires together with every net that has a port (the router otherwise stopped on two port nets
whose kept wires missed their pins), and global and detailed routing run again; the detailed router keeps
the wires of every other net. Pin names from the timer carry plain brackets, and the database keeps a
register's brackets escaped, so a lookup tries both. A net that the router leaves with a violation loses
its wires and is routed again, up to twice. In release 1.2's first run the reroute of the port nets left
one M2 spacing violation on ``pix_tdata[54]``: an M2 shape 13 nm from the notch obstruction on the
vertical edge, 2.3 um below the port's pin, through every iteration and the first retry
(runs/release-1.2.rst). For the repair's routing only, M1 to M3 are therefore kept off strips inside
both inner edges of the notch, 0.2 um wide on the layers that run along an edge (no track there takes a
via) and 0.1 um on the layer that runs into it (a via cap on the nearest free track still clears the
strip). Cells start 2.16 um from the edge and the pins there are on M4 and M5, so the strips take no cell
and no pin; they are removed before the database is written. In release 1.2's second run the router
stopped ten minutes in with DRT-1231, a pin without an access point (``u_gather.u_xbar_odd.window[24]``,
scan enable), on a cell that the repair had not touched, and a second ``detailed_route`` in the same
session, after the cell's nets had lost their wires, made no progress (374 violations through 64
iterations). So the stage keeps the router's log while it runs, lists each pin that it names in
``eco_route_clear.txt`` in the objects folder and stops with FLW-0925; the ``route`` target runs the stage
again in a new session while that list grows, at most three times, and each run first takes the wires
off every signal net of the listed cells (the clock net only if the pin is on it). In release 1.2's
release run this retry ran end to end: one stop on the same pin, then 0 violations in the second run
(runs/release-1.2.rst). The stage stops if a net is left without wires, or if the router leaves a violation
or writes no report (``eco_route_check.tcl``). It then extracts again and writes ``eco.rpt`` with the
figures before the swaps, after them and after routing. ``make test-eco-route`` runs that audit on the
final database, where it must pass, and on three bad inputs, where it must stop: a net whose wires were
removed, a router report with one violation, and no report.

Spare cells
-----------

The layout carries spare gates so that a fix found after the base layers are made can go in with metal
and via masks only. They come in modules, one kind of module for the whole block, placed on an even grid
over the L.

A late fix in this block is most likely one of a few kinds: a condition inverted or given one more term
(a valid, a ready, a counter's wrap or a guard in the sequencer), a mux arm chosen wrongly in the gather
or crossbar selects, a compare bit or a parity flipped, a signal that needs one more pipeline register, or
a long net that needs a strong driver. The module holds the cells for those, all LVT:

.. list-table::
   :header-rows: 1

   * - kind
     - cell
     - per module
   * - inverter
     - INVx2
     - 2
   * - NAND2
     - NAND2x1
     - 2
   * - NOR2
     - NOR2x1
     - 1
   * - AOI22 and OAI22
     - AOI22x1, OAI22x1
     - 1 each
   * - XNOR2
     - XNOR2x1
     - 1
   * - AO22 (two-input mux with a decoded select)
     - AO22x1
     - 1
   * - strong buffer
     - BUFx4f
     - 1
   * - scan flop
     - SDFHx1, the block's own flop
     - 2
   * - tie cells
     - TIEHIx1, TIELOx1
     - 1 each

A module has 14 cells, 7.07 um of row and 1.91 um2. Gate inputs sit on the module's TIEHI net and every
flop input, the clock, scan enable and scan input included, on its TIELO net. Outputs stay open. The spare
flops therefore take no clock edge, are no sink of the tree and belong to no chain, and the chain checks
leave out every cell named ``spare_m*``. Gates, ties and the two tie nets are dont_touch. The flops are
not, because a dont_touch flop stops the tree builder.

Number and pitch. The modules stand at the centres of a 10 x 10 grid over the core box, 27.1 um apart, and
the 25 centres in the notch are dropped, which leaves 75. On a square grid of pitch ``p`` no point is
farther than ``p`` (Manhattan) from a centre. A centre that falls on a macro or its halo moves east or
west, whichever is nearer, to the first free row, and that leaves holes beside the banks. Then the point
of the rows farthest from any module gets one more module at the nearest free spot, until no point is
beyond 27 um (``FXE_SPARE_REACH``), which keeps 3 um of the 30 um for legalization. On this floorplan 5
modules fill the holes, so the block carries 80 modules and 1,120 cells, 1.1% of release 1.1's 101,870.
No cell can stand on a macro, so the distance counts over the rows, outside the macros and their 2 um
halo. Over a pair of line-buffer banks, or over bank 7 against the east edge, a point lies up to 38 um
from a module, and such a point is never the site of a fix.

Reach. 30 um of wire at the kit's signal RC is about 5.2 fF and 1 kohm. A fix that takes a signal to a
module and back adds two such wires. At SS, without derates, an INVx2 driving a NAND2x1 that drives an
INVx2 takes 25.4 ps with no wire and 71.8 ps with 5.2 fF on each side, so a spare at the full 30 um costs
about 50 ps of wire and 15 ps of gate, and one at the mean distance of 13.5 um about 20 ps of wire. In
release 1.1, 307 of 27,798 setup endpoints at SS (1.1%) had less than 70 ps, and 41 had less than 30 ps,
so nearly every path can take a spare at full distance, and the tightest ones need the nearest module or
the BUFx4f as a driver.

Insertion. ``spares.tcl`` runs after global placement (``POST_GLOBAL_PLACE_TCL``), so the modules are
placed as groups at their grid points and detailed placement legalizes them among the logic. Supply pins
are joined before the cells become dont_touch, because ``global_connect`` skips a dont_touch cell. The
modules add 153 um2 of cells, 0.28% of the core over the L, so the 46.4% at the start becomes 46.7%.

``make check-spares`` reads the final database and reports the count by kind, the ties on every input, the
open outputs, that no spare is in the clock tree or a chain, the dont_touch flags, the Vt and the largest
distance from a point of the rows to the nearest module. ``make test-check-spares`` gives it a copy in
which a spare drives a functional pin and one without a module in the middle of an arm, and each must fail.

Metal-only change. A fix connects the chosen spare's inputs to their signals in place of its tie net and
its output to the loads, in a scratch flow variant of the final database (``signoff help closing``, ECOs):
incremental global route, the touched nets' wires removed, detailed route, fill, then GDS and sign-off. It
touches M1 to M7 and their vias only. The cells, wells, implants and the supply on M8 and M9 stay as they
are, and every other net keeps its wires.

Revision 1: framing check
-------------------------

Revision 1 adds the framing check of the interface note (Framing check). Release 1.4 has it in ``rtl/``
and builds it with the rest of the block, so its flops and gates are placed, chained and timed like any
other, and every spare cell is free.

Logic. Every check compares a registered copy of the port bits with the position of the beat that was
taken in the cycle before. The only new paths from ports are the captures themselves and the register
port's ``reg_req``, ``reg_write`` and ``reg_addr`` into the two read-data flops, inside the port's 2.5 ns.

.. list-table::
   :header-rows: 1

   * - register
     - unit, clock
     - next value
   * - ``last_seen``, ``first_seen``
     - frame and vector input, ``clk``
     - the stream's ``tlast`` and ``tuser[0]``, every cycle
   * - ``first_pending``
     - frame and vector input, ``clk``
     - set by the strip start, cleared by the registered acceptance (``taken``, ``beat_valid``), so it is
       still 1 in the cycle that checks the strip's first beat
   * - ``framing_mismatch``
     - frame and vector input, ``clk``
     - a beat was taken in the cycle before, and ``last_seen`` or ``first_seen`` differs from its position
   * - ``framing_error``
     - sequencer, ``clk``
     - set by either mismatch; at the frame start, loaded with the framing of the frame-first beats that
       wait at the ports (the set wins); cleared by the core reset (the reset wins)
   * - ``held_framing_error``
     - status crossing, ``clk``
     - loaded with the other held status words
   * - ``framing_error``
     - register file, ``cfg_clk``
     - loaded at the status capture, cleared by the configuration reset (the reset wins)

The frame input takes the position from its stored beat and line, which lag the transfer by one cycle, and
the vector input from its stage-1 registers, which hold the column and row-end of the taken beat. A
mismatch is therefore registered two cycles after the beat's acceptance and sets ``framing_error`` in the
third. The frame start comes a cycle before the frame-first beats can be accepted, while both wait at the
ports and their ``last_seen`` and ``first_seen`` are already known, so the start loads their framing in
place of a plain clear, and their own mismatches follow. The read data gains ``REVISION`` and ``FRAMING_ERROR`` as one more term of the two
read-data flops' inputs (bits 4 and 2). Each term carries the configuration reset, the read strobe and the
address decode, because ``armed`` stays 1 through that reset and a held read request would otherwise
drive the bit while ``reg_ack`` is 0.

Release 1.3 made revision 1 on release 1.2's layout as a metal-only change on 66 spares (11 flops, 55
gates), with a buffer and two inverter pairs in front of each port capture for hold, routed on M2 to M5
with every other net held. Its change table, spare mapping, net holding and audit are in ``eco/`` and its
sign-off configuration in ``signoff/fxe_eco1.toml``; they run at commit 58a5d96, where ``rtl/`` is still
revision 0 and ``eco/revision1.patch`` applies to it (runs/release-1.3.rst).

Internal interfaces
-------------------

All modules take ``clk`` and the synchronized active-low reset ``rst_n`` of their domain. ``LANES`` is a
parameter of ``fxe`` (6 to 8, default 8) passed down. Signed vectors inside the core are 10 bits (-256 to
256).

``fxe_gather`` and ``fxe_pix_out`` with the rest of the core:

.. list-table::
   :header-rows: 1

   * - signal
     - dir (at gather)
     - meaning
   * - ``issue_valid``
     - in
     - one group this cycle
   * - ``issue_x[6:0]``
     - in
     - strip-relative pixel of lane 0 (a multiple of ``LANES``)
   * - ``issue_y[11:0]``
     - in
     - output line
   * - ``issue_vx``, ``issue_vy`` (``LANES`` x 10, signed)
     - in
     - each lane's interpolated vector
   * - ``issue_strip_first``, ``issue_frame_first``
     - in
     - the group opens a strip, a frame
   * - ``frame_height[11:0]``, ``strip_first``, ``strip_last``
     - in
     - frame clamp (static during a strip)
   * - ``lb_read``, ``lb_read_addr`` (8 x 8)
     - out
     - edge-0 registers: read all eight banks
   * - ``lb_read_data`` (8 x 128)
     - in
     - macro outputs, one edge after the read
   * - ``result_valid``, ``result_x``, ``result_pixels`` (``LANES`` x 30), flags
     - out (to pix_out)
     - registered at edge 6 (the pixels as sum and carry words, added in the lane), written into the FIFO at
       edge 7
   * - ``issue_room``
     - from pix_out
     - the FIFO has room for every group in flight plus one; the sequencer takes the credit
       (``issue_fire``) when it decides a group, 4 cycles before ``issue_valid``

``fxe_frame_in`` drives ``lb_write`` (8 enables), ``lb_write_addr`` and ``lb_write_data`` from registers.
``fxe_seq`` never grants a fill write in a cycle with ``lb_read``. Per bank the top combines them:
``ce = lb_read | lb_write[k]``, ``we = lb_write[k]``, and the address from the writer when it writes.

Size and lane count
-------------------

The first synthesis of the full RTL at ``LANES = 8`` gave about 120,000 cells (14,585 um2, 11,856 flops)
in the flow, far above the 50,000 estimated for the plan. By unit (Yosys, hierarchy kept, 85,000 cells in
all), the output FIFO takes 21,000, the two crossbar stage-1 halves 12,700, the eight lanes 20,400, the rest
of the gather 6,700 and the interpolator 15,000. Six lanes save only about 12,000 cells, so no lane count
comes near 50,000. Six lanes measure 42.2 cycles a line, over the limit of 40. Seven lanes measure 39.2,
which would save about 6,000 cells (5%) for a margin of 2% on the throughput, so we keep 8 lanes (36.21).
The lane counts other than 8 were measured on the scratch bench of the RTL, not in the project's runs.
The first outline was sized from the 8-lane synthesis (runs/rtl-first.rst) and derived again below.

Floorplan
---------

The bounding rectangle is ``W x H`` and the northeast quarter belongs to the compositor, so the core is the
other three quarters. The outline follows from the first synthesis::

   core area over the L = (standard-cell area + 11,798 um2 of macros) / 0.46
   core area over the L = (W - 4.32)^2 - (W / 2)^2      core 2.16 um inside the die, W = H

With 13,387 um2 of cells after the scan swap (run rtl-ci), the core over the L needs 54,750 um2, and
a 275.40 um box gives 54,522 um2, 46.4% at the start (runs/outline-275.rst). The outline is fixed at RTL
freeze.

RTL freeze
~~~~~~~~~~

The RTL is frozen at commit d3051f2 with ``LANES = 8``. It was frozen first at d05ec54 and changed once
after the first full run, whose rtl check reported "34 of 13170 registers' next states differ from the
RTL: u_gather.tap_column[1][0] ...": synthesis had stored two unpacked register arrays as wide words, and
d3051f2 packs them, with no change of function. Its synthesis has 97,757 cells, 12,649 of them flops (all
swapped for scan flops), and its placement 99,092 cells. The outline is fixed with it: a 275.40 x 275.40 um
bounding box whose northeast quarter, 137.70 x 137.70 um, is left to the compositor, and a core 2.16 um
inside every edge, notch included, with 54,523 um2 over the L. The 13,332 um2 of cells after the scan swap
and the 11,798 um2 of macros fill it to 46.1% at the start. Later RTL changes need a reason from a report,
a review or a failing test.

- Elbow (southwest quarter, near the inner corner): crossbar stage 2, the lanes and the output FIFO, with
  the pixel pins on both notch edges beside it.
- Northwest arm: line-buffer banks 0 to 3 (even lines), standing, in two facing pairs with pin channels,
  read data toward the elbow (R0 and MY). Crossbar stage 1 for even lines below them.
- Southeast arm: banks 4 to 7 (odd lines), standing, in two facing pairs, read data toward the elbow (MX and
  R180). Crossbar stage 1 for odd lines west of them.
- Southwest quarter, west part: stream inputs on the west edge, splat, both grid macros side by side, hole
  filler, interpolator. The register block and synchronizers sit by the south-edge pins.
- The crossbar region of the track report is the union of the elbow and both stage-1 areas, and is defined
  by name in the floorplan script.
- Macros are never rotated by 90 degrees, because their pins are on M4 on one vertical edge. Halos and
  channels keep cell rows at least 14 um wide or block them.
- Signals on M1 to M7. Power grid: M1 and M2 rails, M5 and M6 straps, sparse M7 straps joining M6 to M8
  (both horizontal), M8 and M9 wide straps carrying power only, a macro grid over each SRAM.
- LVT throughout, SLVT only where a path needs it, at most 28% of cells.

Changes after freeze
^^^^^^^^^^^^^^^^^^^^

The timing reports of the frozen RTL asked for three RTL changes, because sizing alone does not close the
block at 889 ps, the placement check of those changes asked for a fourth, and run release-1.0 asked for a
fifth. None of them changes a port of the block, a unit, the cycle in which a result is seen or the 7-cycle
gather bound, and the workload still measures 36.21 cycles a line.

.. list-table::
   :header-rows: 1

   * - change
     - report that asked for it
     - structure after the change
   * - lane column blend (``fxe_lane``)
     - worst setup path after global routing, ``u_gather.g_lane[5].u_lane.pixel[28]``, -73.1 ps, five
       18-bit operands in one cycle (runs/freeze-grt.rst)
     - edge 6 reduces the five rows with full adders to a sum and a carry word and keeps bits 17:8 of both
       and the carry out of bits 7:0. The 10-bit add that is left runs at edge 7, in front of the FIFO write.
   * - bottom-row select (``fxe_vinterp``)
     - worst setup path at SS, ``u_seq.group_y[3]`` to ``u_vinterp.select_bottom_y[0][0]``, -36.3 ps
       (runs/first-pass.rst)
     - both row selects are registered from ``group_y``, so the 36:1 cache selects have a register on
       their select. ``group_y`` changes only at a line end, and the sequencer issues no group in the
       cycle after, which an RTL assertion checks on every group.
   * - frame handshake (``fxe_frame_in``)
     - ``frame_tvalid`` to ``u_frame_in.lines_filled[10]``, named with the row select as the cause of the
       setup miss (runs/first-pass.rst), and the worst setup path at FF (+198.5 ps,
       runs/first-pass-paths.txt)
     - the transfer is registered, and the stored beat and line follow it one cycle later. The current
       position is formed from these registers, so ``frame_tvalid`` drives only that register, the write
       enables, the frame-start hold and the ready decision. ``frame_tready`` stays a register output.
   * - interpolator column pair (``fxe_vinterp``)
     - placement check of the first three changes: worst setup path ``u_vinterp.pair_step[4]`` to
       ``u_vinterp.issue_vy[49]``, -98.5 ps, the lane's column choice driving 58 multiplexers through a
       buffer tree ahead of the stage-3 products
     - each lane takes its left column and slope in stage 2 and registers them, so stage 3 starts from
       registers. This adds about 350 flops.
   * - column entry select (``fxe_seq``, ``fxe_vinterp``)
     - sign-off of run release-1.0, setup at SS in ``func``, -62.7 ps on 21 endpoints, 16 of them the
       cache selects ``u_vinterp.select_{top,bottom}_{x,y}`` from ``u_seq.group_x[1]``, worst
       ``u_vinterp.select_bottom_y[0][10]`` (runs/release-1.0.rst)
     - the sequencer gives the next value of ``group_x`` as ``group_x_next``, reset and hold included, and
       the interpolator registers each column's cache entry from it as an 18-bit one-hot select, so each
       cache read is an AND-OR behind a register. An RTL assertion checks on every group that the
       registered entries equal the ones decoded from ``group_x``, and a proof covers the two units
       together (doc/verification.rst). This adds 54 flops.

Placement check of the changed RTL (synthesis through detailed placement, ideal clocks, no setup repair),
against the frozen RTL's placement (runs/freeze-place.rst, on d05ec54):

.. list-table::
   :header-rows: 1

   * - figure
     - frozen RTL
     - changed RTL
   * - setup WNS at SS
     - -33.8 ps
     - -35.5 ps
   * - setup TNS at SS
     - -999 ps
     - -76.7 ps, 3 endpoints
   * - worst path
     - ``fraction_y_held[0]`` to ``pixel[28]`` in lane 5
     - ``frame_tvalid`` to ``u_frame_in.lb_write[1]``
   * - cells, scan flops
     - 98,725, 12,649
     - 96,058, 13,094
   * - SLVT share
     - 5.5%
     - 7.0%

The design area of the changed RTL's placement is 25,394 um2 with the macros. The lanes' edge-6 registers
now have 130.5 ps of slack, the edge-7 FIFO write 141.7 ps, the interpolator's row selects 37.9 ps and its
stage 3 20.7 ps. Two frame handshake paths are left on top. ``frame_tvalid`` to ``lb_write[1]`` passes two
gates and then 180 ps of buffers to a flop that is placed beside bank 1, and ``frame_tvalid`` to
``frame_tready`` (-10.1 ps) goes through eight gates, because synthesis merged the transfer into the ready
comparisons. Run release-1.0 took this RTL to GDS (runs/release-1.0.rst), where setup at SS misses by
62.7 ps at the interpolator's column entry select.

The rtl check of that run found the interpolator's stage-2 registers (``pair_left_x``, ``pair_left_y``,
``pair_slope_x``, ``pair_slope_y``) under other names in the netlist, because they were declared as
unpacked arrays. They are packed since, with no change of function, and the rtl check passes on the
netlist of the packed RTL. This is a naming change and it has not been taken to GDS.

Global-route check of the changed RTL. We took the RTL with the registered column entries through
synthesis, floorplan, placement, clock tree and global route with its repair (``make grt``, 4 threads),
and read setup at SS from the global-route database with its estimated parasitics. The synthesized RTL
wrote the one-hot mask of the cache reads as a replication, which Icarus rejects, so the committed RTL
forms it through a local variable. A Yosys equivalence check showed the two interpolators equal, and the
global route was not repeated on the committed text.

.. list-table::
   :header-rows: 1

   * - figure at global route, setup at SS
     - release-1.0
     - changed RTL
   * - WNS
     - -34.9 ps
     - -37.7 ps
   * - TNS, endpoints
     - 4 endpoints
     - -96.4 ps, 11 endpoints
   * - worst path
     - ``frame_tvalid`` to ``u_frame_in.frame_tready``
     - ``frame_tvalid`` to ``u_frame_in.frame_tready``
   * - worst cache select (``u_vinterp.select_*``)
     - not read
     - +145.8 ps (``select_top_x[0][23]``)
   * - overflow, hold buffers
     - 0, 297
     - 0, 334 (hold +10.0 ps)

The cache selects left the list of failing endpoints. What is left is ``frame_tready`` (-37.7 ps), the
grid band owner ``u_seq.owner[2]`` and ``owner[1]`` (-19.6 and -17.3 ps, from ``u_seq.group_y[2]`` through
the row comparisons of ``load_need``, with four hold buffers on its start and 60 ps of clock skew),
interpolator stage-3 and stage-1 registers (``issue_vx[38]`` -8.9 ps, ``column_blend_x[1][13]`` -4.5 ps
and four more down to -0.6 ps) and two lane sums (-0.2 ps and below). None of these paths passes through
the changed logic. This is a global-route estimate, and the change has not been taken through detailed
routing or sign-off.

Timing models against flat timing
---------------------------------

The models are checked on a small top (``tests/top``) that holds the block once. Each input is launched
by a DFFHQNx1 through the BUFx2_ASAP7_75t_L that the block's budgets assume, and each output is captured
by a DFFHQNx1. Every port net of the top is 10 um of wire at the kit's signal RC (323 ohm, 1.7 fF).
``make check-top`` times the top at SS and FF, once with the models and once flat with ``fxe.v`` and the
block's SPEF, and compares the setup and hold slack of every interface path. The block's derates apply
to the whole design in flat timing. With the models they apply to the top's own cells and nets only,
because the model's arcs carry them.

A path through the block's interface is either an input path or an output path, so the tolerance is the
larger of the two effects below that the model leaves out, plus the clock pin's effect.

.. list-table::
   :header-rows: 1

   * - left out of the model
     - how it is bounded
     - SS (ps)
     - FF (ps)
   * - slew at a data input
     - The model is written with an ideal edge at each input, since ``write_timing_model`` would count a
       driving cell's delay into the arc. The top's BUFx2 reaches a pin with up to 94 ps of slew at SS
       and 50 ps at FF (``vec_tvalid``, 13.7 fF). A BUFx2 or BUFx12f first stage gains at most 0.25 ps
       per ps of input slew at SS and 0.15 at FF (kit tables, 5 to 40 ps).
     - 23
     - 8
   * - resistance of an output's port net
     - The model gives each output's port net as pin capacitance, so the top loads the block's driver
       with all of it at once. Flat timing sees the far part behind the net's resistance. The longest
       output port nets hold up to 16 fF of wire over up to 1.6 kohm, and we take 10 fF of it as shielded.
       The BUFx2 output drivers gain 2.6 ps per fF at SS and 1.2 ps per fF at FF.
     - 26
     - 12
   * - slew at the clock pin
     - The model's insertion delay is for an ideal edge at ``clk`` and ``cfg_clk``. The top's clock
       reaches the pin with 15 ps of slew, which the root buffer (BUFx12) turns into up to 0.2 ps per ps
       at SS and 0.15 at FF.
     - 3
     - 2
   * - tolerance
     - the larger of the first two, plus the third, rounded up to 5 ps
     - 30
     - 15

The derates themselves are not a source of difference. ``write_timing_model`` sets the SDC's derates
aside while it builds the model, so ``flow/views_liberty.tcl`` writes the corner's delays as SDF, derates
them as the SDC does (0.95 and 1.05 on cells and nets, 0.85 and 1.15 on the SRAM cells) and reads them
back as annotations before the model is written. Liberty holds one delay an arc, and the model takes the
latest path to each output, which left hold at the top's capture registers up to 287 ps optimistic at
SS. The ``_min`` view therefore moves each clock-to-output table down by the spread between the latest
and the earliest arrival at the pin, and the top reads it with ``read_liberty -min``.
