Fuyang-FXE integration
======================

``fxe`` is one flat ASAP7 block with eight fakeram_256x128 and two fakeregfile_128x64 macros inside an
L-shaped outline. It runs on ``clk`` at 1.125 GHz (889 ps) and takes its configuration on ``cfg_clk`` at
200 MHz. The northeast quarter of its bounding box belongs to the compositor, and the pixel stream leaves
on the two inner edges of that notch. What the ports do is specified in ``interface.rst``. Release 1.5 is
not signed off. ``signoff`` passes on it (SIGNOFF PASS from one clean run), and the plan's targets that
it does not judge and that it misses stand at the end of these notes.

Outline and pins
----------------

The die is the 275.40 x 275.40 um box without its northeast 137.70 x 137.70 um quarter, 56,884 um2 in
all. Its corners, counterclockwise from the origin, are (0, 0), (275.40, 0), (275.40, 137.70),
(137.70, 137.70), (137.70, 275.40) and (0, 275.40). The core sits 2.16 um inside every edge, notch
included.

The LEF obstructs M1 to M8 over the L and nothing over the notch, so the compositor can place and route
there on every layer. Its ``SIZE`` is the bounding box. LEF gives a non-rectangular outline on an overlap
layer, which the kit's technology LEF does not define, so the L stands only in the obstructions. Note that
a placer that reads only ``SIZE`` will keep the whole box, so the notch must be freed by the integrator's
own floorplan.

Pins are 0.024 um wide and 0.5 um deep, on M4 along vertical edges and on M5 along horizontal edges.

.. list-table::
   :header-rows: 1

   * - edge
     - layer
     - pins
     - span (um)
   * - west
     - M4
     - ``vec_*``
     - y 19.3 to 57.8
   * - west
     - M4
     - ``clk``, ``rst_n``
     - y 60.6 to 61.6
   * - west
     - M4
     - ``frame_*``
     - y 66.1 to 181.8
   * - notch, vertical (x = 137.70)
     - M4
     - ``pix_tvalid``, ``pix_tready``, ``pix_tlast``, ``pix_tuser``, ``pix_tdata[127:0]``
     - y 141.7 to 173.7
   * - notch, horizontal (y = 137.70)
     - M5
     - ``pix_tdata[255:128]``
     - x 141.7 to 173.7
   * - south
     - M5
     - ``scan_in``, ``scan_en``, ``scan_mode``
     - x 10 to 24
   * - south
     - M5
     - ``cfg_clk``, ``cfg_rst_n``, ``reg_*``
     - x 30 to 100
   * - south
     - M5
     - ``scan_out``
     - x 104 to 112

Inside the block the macros keep a 2 um halo, and channels between them are either at least 14 um wide or
blocked, so no narrow row is left without taps. Macros are never rotated by 90 degrees. These keep-outs
lie inside the core and do not reach the block's edge.

Supply
------

``VDD`` and ``VSS`` are the block's only supplies. The LEF gives them as pins on the M9 straps, 1.6 um
wide and 21.6 um apart, 13 of each, running north to south over the whole height of the west arm and up to
y = 136.7 um over the east arm. The top's grid lands on these straps from above.

Inside, M1 and M2 rails, M5 and M6 straps at 5.4 um, sparse M7 straps at 21.6 um (M6 and M8 are both
horizontal, so M7 joins them) and M8 straps at 21.6 um carry supply. Each SRAM has a macro grid of M5
straps over its own M4 straps. Signals use M1 to M7 only, and M8 and M9 carry supply only.

Ports and budgets
-----------------

Every budget counts from the mean clock arrival at the block's registers. The written SDC names one
register clock pin per clock for this (``-reference_pin``), the one nearest the mean at SS and at FF. Each
input is driven by a BUFx2_ASAP7_75t_L and each output loads 4 fF. The minimum delay is 0 on every port.

.. list-table::
   :header-rows: 1

   * - ports
     - dir
     - clock
     - ``func`` max (ps)
     - ``shift`` max (ps)
   * - ``frame_tdata``, ``frame_tvalid``, ``frame_tlast``, ``frame_tuser``
     - in
     - clk
     - 445
     - 3,000
   * - ``frame_tready``
     - out
     - clk
     - 445
     - 3,000
   * - ``vec_tdata``, ``vec_tvalid``, ``vec_tlast``, ``vec_tuser``
     - in
     - clk
     - 445
     - 3,000
   * - ``vec_tready``
     - out
     - clk
     - 445
     - 3,000
   * - ``pix_tdata``, ``pix_tvalid``, ``pix_tlast``, ``pix_tuser``
     - out
     - clk
     - 311
     - 3,000
   * - ``pix_tready``
     - in
     - clk
     - 311
     - 3,000
   * - ``reg_req``, ``reg_write``, ``reg_addr``, ``reg_wdata``
     - in
     - cfg_clk
     - 2,500
     - 3,000
   * - ``reg_ack``, ``reg_rdata``
     - out
     - cfg_clk
     - 2,500
     - 3,000
   * - ``scan_in[7:0]``, ``scan_out[7:0]``
     - in, out
     - clk
     - 266.7
     - 3,000
   * - ``scan_in[8]``, ``scan_out[8]``
     - in, out
     - cfg_clk
     - 1,500
     - 3,000
   * - ``scan_en``, ``scan_mode``
     - in
     - clk
     - held at 0
     - 3,000
   * - ``rst_n``, ``cfg_rst_n``
     - in
     - none
     - 889 from the pin
     - 889 from the pin

The stream budgets are the specification's, because the DMA sits across the die from the frame and
vector streams and the compositor sits across the notch from the pixel stream. Scan ports get 30% of
their clock's period. The resets have no hold check, because each enters a two-flop synchronizer.

Clocks
------

.. list-table::
   :header-rows: 1

   * - clock
     - ``func``
     - ``shift``
     - uncertainty, setup and hold
   * - ``clk``
     - 889 ps
     - 10 ns
     - 27 ps, 8 ps
   * - ``cfg_clk``
     - 5 ns
     - 10 ns
     - 27 ps, 8 ps

The two clocks are asynchronous in both modes. Only the configuration handshake, the status return and
the reset synchronizers cross between them, and each direction is bounded to 889 ps with no hold check.
``clk`` has one tree with a clock gate per unit, and ``cfg_clk`` has its own tree. The Liberty views give
each tree's insertion delay as clock-tree-path arcs, which the top's tree must allow for. When either
clock may stop is specified in ``interface.rst``, Resets.

Resets
------

Both resets are synchronous, active low and enter through two-flop synchronizers. ``interface.rst``,
Resets, specifies when they may be asserted, which ports are quiet and for how long, and what the block
does after each.

.. list-table::
   :header-rows: 1

   * - reset
     - minimum length
     - clears
   * - ``rst_n``
     - 64 ``clk`` cycles (57 ns)
     - the core's pipelines, streams, handshakes, held configuration, status source, frame count, framing
       error bit and output FIFO
   * - ``cfg_rst_n``
     - 8 ``cfg_clk`` cycles (40 ns)
     - the registers, ``STATUS``, ``FRAMES``, the register port and the configuration side of both crossings


Scan and test mode
------------------

The block has full scan in nine chains, stitched in the layout. In release 1.5 chains 0 to 7 hold the
``clk`` flops (1,644 or 1,645 each) and chain 8 the ``cfg_clk`` flops (140), 13,295 in all, as its scan
chain report (``scan_chains.txt`` of the placement stage) gives them. No chain mixes clocks or ends on a
synchronizer's first stage. The scan flops (SDFHx1) have only an inverted output, so a chain returns its
pattern inverted when it has an odd number of inverting stages. The scan shift simulation
(``verification.rst``) traces each chain and allows for this.

In ``shift`` both clocks run at 100 MHz with ``scan_en = 1`` and ``scan_mode = 1``. ``scan_mode`` holds
every clock gate open and passes each reset pin straight past its synchronizer, so the tester controls both
resets. In functional use both are 0. Capture with ``scan_mode = 1`` and ``scan_en = 0`` is not a timed
mode, so at-speed capture is not covered.

Spare cells
-----------

From release 1.2 on, the layout carries 80 modules of spare gates for a fix made in metal only. Each module holds 14 LVT cells:
two INVx2, two NAND2x1, a NOR2x1, an AOI22x1, an OAI22x1, an XNOR2x1, an AO22x1, a BUFx4f, two SDFHx1
scan flops and a TIEHIx1 and TIELOx1. That is 1,120 cells, about 1.1% of the block's. The modules stand
on a 27.1 um grid over the L, 75 of them, and 5 more sit where macros left a hole, so every point of the
rows is within 30 um (Manhattan) of a module. Over a pair of line-buffer banks, or over bank 7 at the
east edge, the nearest module is up to 38 um away. Their names are ``spare_mNN_KIND_I`` (for example
``spare_m07_nand2_1``), so a comparison can leave out ``spare_m*``.

Gate inputs sit on the module's TIEHI net and the flops' inputs, clock, scan enable and scan input
included, on its TIELO net. Outputs are open. The spare flops take no clock and belong to no scan
chain, and the gates, ties and tie nets are dont_touch. The netlists ``fxe.v`` and ``fxe_physical.v``
include them, and the timing models and SDC do not see them.

A metal-only change connects a spare's inputs to their signals in place of the tie net and its output to
the loads, on the final database in a flow variant of its own, and routes the changed nets while every
other net keeps its wires (``eco/``, which runs at commit 58a5d96). It keeps the base layers (wells, implants, diffusion, gate and
the cells' own layers), the supply on M8 and M9, and the wires of every other net. ``make check-spares``
counts a spare as used where its output is read and an input comes from outside its module's ties, and
holds the rest to the spare rules.

Release 1.3 made revision 1 in this way, on 66 spares of release 1.2 (runs/release-1.3.rst). Releases 1.4
and 1.5 have revision 1 in their RTL and were laid out anew, so all of their spare cells are free. Their
ports and pins are those of release 1.2, and ``ID.REVISION`` reads 1.

Views
-----

``make views`` builds every view from the final database (``6_final.odb`` of ``build/flow``) into
``build/views``. It runs the flow only when that database is missing, then checks the views
(``scripts/check_views.py``). Each openroad session runs on 2 threads.

.. list-table::
   :header-rows: 1

   * - view
     - files
     - made by
   * - layout
     - ``fxe.gds``
     - a copy of the flow's ``6_final.gds`` as sign-off checks it, with filler cells (the kit's flow adds
       no metal fill)
   * - abstract
     - ``fxe.lef``
     - ``write_abstract_lef -bloat_occupied_layers``, with its obstructions replaced by the die polygon
       on M1 to M8 (``flow/views_abstract.py``)
   * - timing models
     - ``fxe_SS.lib``, ``fxe_FF.lib`` (``func``), ``fxe_shift_SS.lib``, ``fxe_shift_FF.lib`` (``shift``),
       and a ``_min`` view of each for hold
     - ``write_timing_model`` on the routed block with its SPEF and derated delays, one mode and corner
       per session (``flow/views_liberty.tcl``)
   * - netlists
     - ``fxe.v``, ``fxe_physical.v``
     - ``write_verilog``, without and with the cells that have no signal pin (fill, taps, decap)
   * - parasitics
     - ``fxe_SS.spef``, ``fxe_TT.spef``, ``fxe_FF.spef``
     - OpenRCX with the kit's rules (``flow/views_parasitics.tcl``)
   * - constraints
     - ``fxe_func.sdc``, ``fxe_shift.sdc``
     - ``write_sdc`` after the mode's SDC is read on the routed block with both corners
       (``flow/views_sdc.tcl``)

Layout. The SRAMs are the kit's abstract macros and have no layout of their own. ``fxe.gds`` holds them as
empty cells named ``fakeram_256x128`` (8 placements) and ``fakeregfile_128x64`` (2), placed in R0, R180,
MX and MY. The SoC's merge must supply those cells by name.

Timing models. Each mode and corner is written in its own session, because with both corners loaded the
fast model gets the slow clock-to-output. ``write_timing_model`` sets the SDC's derates aside, so the
corner's delays are written as SDF, derated as the SDC derates them (5% on cells and nets, 15% on the
SRAMs) and read back as annotations before the model is written. The models therefore carry the block's
derates, and the top must not derate the ``fxe`` instance again. It sets its own derates and then
``set_timing_derate -early -cell_delay 1.0`` and ``-late -cell_delay 1.0`` on the instance. The block's SDC
derates the setup and hold checks of its SRAMs alone, and no path from an input port ends at an SRAM
(``make sram-checks``), so the model's setup and hold arcs need nothing.

``write_timing_model`` counts a port's driving cell into the port's arcs, and the clock ports' into
every arc, so the model's SDC keeps no ``set_driving_cell``. The top's own drivers then stand in their
place, and each input is meant to be driven by a BUFx2_ASAP7_75t_L as the budgets assume. Liberty holds
one delay an arc, and the model takes the latest path to each output. Each ``_min`` view moves the
clock-to-output tables down to the earliest arrival, and the top reads it with ``read_liberty -min``
after the model itself. The ``func`` models hold ``scan_en`` and ``scan_mode`` at 0 and have no arcs on
them. The ``shift`` models time both as data and hold the scan flops' SE pins and the reset bypass at 1
inside, so each mode at the top is timed with its own models.
Each model's ``area`` is not the outline's and must not be used for floorplanning. ``write_timing_model``
gives ``VDD`` and ``VSS`` as plain inputs, which the netlist does not have, so they are rewritten as
pg_pins.

Constraints. The flow's SDC finds the mean clock arrival with a helper from the sign-off installation,
which the integrator does not have. The written copies keep the register that the helper chose as each
budget's ``-reference_pin``, and read in OpenSTA without it. ``fxe_func.sdc`` is written as sign-off reads
it, with ``scan_en`` and ``scan_mode`` held at 0. The written SDC carries no comments, so the reasons for
each exception stand in ``flow/fxe_func.sdc`` and ``flow/fxe_shift.sdc``.

The check reads the LEF in OpenROAD, and the models, each SDC and each SPEF in OpenSTA on the netlist
without physical cells. It requires the following.

- The LEF's and the models' signal pins equal the netlist's ports by name and direction.
- Each LEF pin lies on its layer in the final database, and the supply pins lie on M9.
- The models and their ``_min`` views give ``VDD`` and ``VSS`` as pg_pins.
- The LEF's obstructions on each of M1 to M7 equal the die polygon of the final database.
- Every file reads without a warning or an error, and no SDC sources the helper or calls it.
- Every SPEF names only nets of the netlist and leaves no driver with loads unannotated.

Read in OpenSTA on the first-pass database, ``fxe.v`` with ``fxe_SS.spef`` or ``fxe_FF.spef`` and
``fxe_func.sdc`` gave the same worst setup and hold endpoints and slacks as sign-off in
runs/first-pass.rst, so the written budgets and parasitics match what sign-off timed.

``make test-views`` runs on views that ``make views`` has built. It shows the check failing on a LEF
without ``pix_tvalid``, a LEF obstructed over its bounding box, an SDC that names a missing port, the
flow's own SDC with its helper, and a SPEF that names a net the netlist lacks and annotates no other.

``make views`` then runs ``make check-top``, which reads the views into a small top (``tests/top``). The
top holds the block 21.6 um inside its die, with a DFFHQNx1 on every port, each input driven through a
BUFx2_ASAP7_75t_L and every port net 10 um of wire. ``tests/top/fxe_top_layout.tcl`` places it on
``fxe.lef`` and routes it globally, and ``scripts/check_top.py`` times its interface at SS and FF in both
modes, once with the models and once flat with ``fxe.v`` and the block's SPEF (``read_spef -path``). For
each block input it compares the setup and hold slack of the worst path through the pin, and for each
output the slack at the top's capture register. A port without a path in either timing must be one that
the block leaves unread or ties off, a scan control that ``func`` holds, or a reset's hold check, and
any other row without a match fails. The tolerance is derived in the plan (30 ps at SS, 15 ps at FF).
OpenSTA keys a net's parasitics on its top-level net, so ``read_spef -path`` alone leaves the block's port
nets out of flat timing. The check writes each top net with the block's port net stitched in, and reads
the block's SPEF without its port nets.

``make test-top`` writes the ``func`` models again from an SDC that keeps the driving cell on ``clk`` and
``cfg_clk`` and shows ``check-top`` failing on the comparison.

Integration on the LEF. The global placer and ``cut_rows`` take the whole ``SIZE`` box as blocked, and
the detailed placer does too, unless the master has obstructions on an overlap layer. With the LEF as
written, no cell stayed in the notch. The top's steps are as follows.

- Create an overlap layer in the technology (``odb::dbTechLayer_create`` with type ``OVERLAP``) and read a
  copy of ``fxe.lef`` whose obstructions also give the M1 polygon on that layer.
- Place the block as ``FIRM`` and keep the rows over the notch, so do not run ``cut_rows`` over it.
- Run the global placer, which keeps its cells out of the bounding box. Then put the cells that belong in
  the notch at their places there (the check puts each register of a notch pin 3 um from its pin) and
  run ``detailed_placement``, which keeps them in the notch.
- ``check_placement`` fails the block's padding (DPL-0011) once a cell stands in the notch, because it
  measures the bounding box, so judge placement by the detailed placer's own report.
- Global routing reads the obstructions on M1 to M8 and routes over the notch and to its pins.

Shift at the top. ``scan_en`` and ``scan_mode`` both reach every clock gate's SE through the test-enable
OR, and OpenSTA passes no clock edge through the kit's ICGx1 once SE is held at 1. ``fxe_shift.sdc``
therefore holds each scan flop's SE pin and the reset bypass at 1, not the ports, and times ``scan_en``
and ``scan_mode`` as data, so every register has a clock in ``shift``. The ``shift`` models carry these
constants inside, with 326 setup and 284 clock-to-output arcs, ``scan_out[7:0]``, the pixel stream,
``scan_en`` and ``scan_mode`` included. The top must not hold either port at 1 in ``shift``. In flat
timing it holds the same pins inside the block, found by query as ``tests/top/fxe_top_shift.sdc`` does,
and with the models it holds nothing. Until release 1.2 the SDC held the ports, and the ``shift`` models
had only 32 clock-to-output arcs. Sign-off timed every register in ``shift`` all along, because it reads
a copy of the kit's Liberty in which the clock passes the gate (runs/shift-mode.rst).

.. list-table::
   :header-rows: 1

   * - figure (block database of release 1.2, commit 10a4f4d)
     - value
   * - worst model against flat, ``func`` and ``shift``, SS
     - setup -20.0 ps, hold +13.7 ps (``scan_out[8]``), tolerance 30 ps
   * - worst model against flat, FF
     - setup -13.0 ps (``scan_out[8]``), hold +8.8 ps (``pix_tdata[245]``) in ``func`` and ``shift``,
       tolerance 15 ps
   * - rows compared, ``func`` and ``shift``
     - 1,214 and 1,218 at each corner
   * - top cells, in the notch
     - 1,068 (686 DFFHQNx1, 382 BUFx2), 261
   * - top global route, M2 to M7
     - 0 overflow, 4,017 um
   * - block pins reached
     - 332 west, 95 south, 133 and 128 on the notch's vertical and horizontal edges

A negative setup or positive hold difference means the model is the more pessimistic for setup and the
less for hold. The remaining differences come from the port nets of the outputs and the slew at the
inputs, which the model leaves out (runs/views-top.rst).

Corners
-------

Sign-off times setup and hold in both modes at SS (0.63 V, 100 C), TT (0.70 V, 25 C) and FF (0.77 V,
0 C), with extracted parasitics and 5% OCV. The kit has one set of extraction rules, so the three SPEF
files come from one extraction and are equal. Timing models are made at SS and FF only.

Estimates
---------

Both SRAM kinds have typical-only Liberty, and they are timed at every corner from it with 10% more
derate on their delays on top of the 5% OCV, and 10% on their setup and hold checks. Every path that starts or ends at an SRAM, in sign-off and in the timing models,
and the SRAMs' share of the workload power rest on these views, so those figures are estimates.

Figures
-------

These figures come from release 1.5 (runs/release-1.5.rst, commit a84e6a2) and release 1.4
(runs/release-1.4.rst, commit 09db2f7), the last two layouts. Both are revision 1 from the same RTL;
release 1.5 differs only in the clock tree step. Sign-off passed on both.

.. list-table::
   :header-rows: 1

   * - figure
     - release 1.5
     - release 1.4 (09db2f7)
   * - setup, worst of both modes
     - +4.5 ps at SS, +116.2 ps at TT, +159.8 ps at FF
     - +2.8 ps at SS, +111.4 ps at TT, +157.4 ps at FF
   * - hold, worst of both modes
     - +7.2 ps at SS, +8.0 ps at TT, +2.8 ps at FF
     - +7.3 ps at SS, +8.4 ps at TT, +1.2 ps at FF
   * - SRAM inputs with the check derate, worst setup and hold (``make sram-checks``)
     - +208.8 / +65.0 ps at SS, +380.0 / +26.9 ps at TT, +475.1 / +5.4 ps at FF
     - +202.3 / +61.1 ps at SS, +371.9 / +23.4 ps at TT, +463.9 / +2.4 ps at FF
   * - views against flat timing (check-top), worst at SS and FF
     - -20.0 / +13.7 ps and -13.3 / +8.3 ps, 1,222 and 1,226 rows
     - -20.0 / +13.7 ps and -13.3 / +8.2 ps, 1,222 and 1,226 rows
   * - workload power (estimate)
     - 100.2 mW, 55.7 mW of it in the macros
     - 100.1 mW, 55.7 mW of it in the macros
   * - static IR drop (estimate)
     - 2.09%
     - 2.09%
   * - ``clk`` mean insertion at SS and FF, skew at the flops
     - 428.2 ps and 255.2 ps, 67.0 ps and 67.6 ps
     - 430.3 ps and 256.7 ps, 93.1 ps and 86.0 ps
   * - port registers from the flop mean at SS and FF (clock report)
     - +33.7 ps and +38.1 ps, within 44.4 ps
     - +35.0 ps and +39.0 ps, within 44.4 ps
   * - crossbar track use, M2 to M7
     - 23.1%, 30.5%, 22.9%, 13.4%, 8.3%, 4.2%
     - 23.1%, 30.4%, 22.7%, 13.4%, 8.5%, 4.2%
   * - placed cells, SLVT share
     - 102,741 with 1,120 spares, 6.6%
     - 102,765 with 1,120 spares, 6.6%
   * - utilization over the L, routed
     - 48.2%
     - 48.2%
   * - spare cells, largest distance from a row point to a module
     - 1,120 free in 80 modules, 25.8 um
     - 1,120 free in 80 modules, 25.8 um

Open items
----------

Sign-off passed on release 1.5. Two targets of the plan that it does not judge are missed and stand in
``signoff/pending`` with their figures.

- ``clk`` insertion and skew at the flops are over the plan's 400 and 60 ps at SS and 250 and 45 ps at FF
  (release 1.5: 428.2 and 67.0 ps at SS, 255.2 and 67.6 ps at FF). The budgets of the SDC count from the
  mean arrival, which the port registers hold within 5% of the period.
- SRAM clock leads are 35.4 to 94.2 ps at SS and 0.7 to 42.9 ps at FF in release 1.5, not 30 to 60 ps.
  Setup and hold pass at every SRAM input with the 10% check derate (worst hold +5.4 ps at FF), and none
  of the 1,392 SRAM inputs has a hold buffer.
