views-top
=========

``make views`` on the final database of release 1.1 (commit 1858955, ``6_final.odb`` of its build), with
the views rebuilt from that database into an empty folder, and then ``make check-views``,
``make check-top`` and ``make test-top`` on the same views, on 2 to 4 threads. ``check-top`` reads the
views into the small top of ``tests/top``, places and routes it globally and compares the interface timing
of the models with flat timing at SS and FF in both modes.

Models against flat timing
--------------------------

The first comparison read the release's own models. They missed by far, and four causes were found in
turn, each on ``func`` at SS and FF with the same flat timing.

- ``write_timing_model`` sets the SDC's derates aside while it builds the model. A model written with
  and without ``set_timing_derate`` came out equal, so the release's models were nominal. The views
  script now writes the corner's delays as SDF, derates them as the SDC does and reads them back as
  annotations before the model is written.
- Liberty holds one delay an arc, and the model takes the latest path to each output. Hold at the top's
  capture registers of ``pix_tdata`` was up to 287 ps optimistic at SS. Each model now has a ``_min`` view
  whose clock-to-output tables are moved down to the earliest arrival, read with ``read_liberty -min``.
- The model counts each input's driving cell (BUFx2) into its arcs, as it does the clock ports'. With the
  top's own BUFx2 in front of ``vec_tvalid`` (13.7 fF) the model was 36 ps pessimistic at SS. The model's
  SDC now has no driving cell at all.
- ``read_spef -path`` keys a port net's parasitics on the top's net, so flat timing left the block's port
  nets out (``vec_tvalid``'s is 40 ps long). The check now stitches each port net into the top's net.

.. list-table::
   :header-rows: 1

   * - models, ``func``
     - worst setup difference SS / FF (ps)
     - worst hold difference SS / FF (ps)
   * - release 1.1 (nominal, latest path only)
     - +42.1 / +33.2
     - +286.9 / +183.7
   * - derated, ``_min`` view, input driving cell kept
     - -36.2 / -15.2
     - +29.4 / +16.1
   * - derated, ``_min`` view, no driving cell (as written now)
     - -20.0 / -13.0
     - +13.7 / +8.2

A positive difference is the model's slack above flat timing's. In ``shift`` the 696 rows that have a
path give the same worst differences, at ``scan_out[8]``. The tolerance derived in the plan is
30 ps at SS and 15 ps at FF. What is left is on the output side, where the model gives each port net as
lumped pin capacitance (``scan_out[8]`` -20.0 ps at SS), and on the inputs' slew (``reg_write`` +9.0 ps).

Shift mode
----------

``write_timing_model`` on ``fxe_shift.sdc`` gives models of their own (``fxe_shift_SS.lib``,
``fxe_shift_FF.lib``). With ``scan_en`` and ``scan_mode`` at 1 they hold 317 setup arcs and 32
clock-to-output arcs, against 324 and 284 in ``func``. ``scan_mode`` holds the clock gates open, and
OpenSTA passes no edge through a gate whose test enable is held at 1, so the registers behind the gates,
``scan_out[7:0]``'s and the pixel stream's among them, are unclocked in shift, in flat timing as in the
model. The 518 such rows at each corner have no path in either and are counted apart, and the notes list
the gap for the top.
Read together with the ``func`` models in one OpenSTA session, they drew Warning 1111 for every arc that
the modes do not share, so ``check-views`` now reads each model in a session of its own.

The top on the LEF
------------------

The top is 318.6 um square with the block at (21.6, 21.6). Its 686 DFFHQNx1 and 382 BUFx2 are placed
by ``global_placement`` and ``detailed_placement`` and routed by ``global_route`` on M2 to M7.

We first placed it on ``fxe.lef`` as written. The global placer counted the whole bounding box as fixed
(78,183 um2 of fixed area, where the L is 56,884 um2), ``cut_rows`` removed the rows under the box, and
no cell went into the notch. With the rows kept, 260 registers moved by script into the notch were all
moved out again by ``detailed_placement``. So ``SIZE`` decided, and the obstructions on M1 to M8 only
steer the router. With the L also given on an ``OVERLAP`` layer in a copy of the LEF, the detailed
placer kept all 260 in the notch, while the global placer still kept the box. The top's script takes
these steps (doc/integration.rst lists them for the integrator).

The global route of the top has no overflow:

.. list-table::
   :header-rows: 1

   * - figure
     - value
   * - cells, in the notch
     - 1,068 (686 DFFHQNx1, 382 BUFx2), 261
   * - global route, M2 to M7
     - 0 overflow, 4,017 um, 5,646 vias
   * - block pins reached by routed nets
     - 332 west, 95 south, 133 on the notch's vertical edge, 128 on its horizontal edge

``check_placement`` failed the block's padding (DPL-0011) as soon as cells stood in the notch, since it
measures the bounding box, so the top's script judges placement by ``detailed_placement``'s report (no
failures).

The check on a bad model
------------------------

``make test-top`` wrote the ``func`` models again from an SDC that keeps the BUFx2 driving cell on
``clk`` and ``cfg_clk``, and ran ``check-top`` on them. It failed on the comparison, as it must:

::

    MISS  func SS model against flat         worst setup -83.3 ps at scan_out[0], hold -71.4 ps at vec_tuser[1], 1214 rows, tolerance 30 ps
    MISS  func FF model against flat         worst setup -36.8 ps at scan_out[2], hold +29.1 ps at pix_tdata[230], 1214 rows, tolerance 15 ps
    check_top rejected the models with the clock ports' driving cell on the comparison, as it must

The BUFx2 drives the 19.7 fF of the block's ``clk`` port from an ideal edge, so the error is about 60 to
80 ps on ``clk`` at SS rather than the 25 ps of a lighter clock port.

Clean run
---------

After these fixes, ``make views VIEWS_CORES=4``, ``make test-views`` and ``make test-top`` ran one after
the other on a clean clone of commit 3312e51, with ``FLOW_WORK`` pointing at release 1.1's build, from
05:16 to 05:43 UTC on 2026-12-25. All three passed. ``make views`` built every view into an empty folder
and its checks gave 0 misses, the comparison with the figures above at each mode and corner, and the
top's global route 0 overflow with 261 cells in the notch::

    ok    func SS model against flat         worst setup -20.0 ps at scan_out[8], hold +13.7 ps at scan_out[8], 1214 rows, tolerance 30 ps
    ok    func FF model against flat         worst setup -13.0 ps at scan_out[8], hold +8.2 ps at scan_out[8], 1214 rows, tolerance 15 ps
    ok    shift SS model against flat        worst setup -20.0 ps at scan_out[8], hold +13.7 ps at scan_out[8], 696 rows, tolerance 30 ps
    ok    shift FF model against flat        worst setup -13.0 ps at scan_out[8], hold +8.2 ps at scan_out[8], 696 rows, tolerance 15 ps

``make test-views`` rejected its five bad copies and ``make test-top`` the models with the clock ports'
driving cell, each on its own item.

Not run
-------

``read_sdf`` warns (STA-0191) on the plain IOPATH lines that ``write_sdf`` puts beside the conditional
ones of some AO and OA cells, and those arcs keep their computed, underated delay; the differences above
include this. The top was not routed in detail, and no SDF of the top was written.

Shift with the constants on the scan flops
------------------------------------------

``fxe_shift.sdc`` held ``scan_en`` and ``scan_mode`` at 1 on the ports. Both reach the SE pin of every
clock gate through the test-enable OR, and the kit's ICGx1 passes no clock edge in OpenSTA once SE is held
at 1, so the registers behind the gates had no clock in shift. The ``shift`` models had 32
clock-to-output arcs, and ``check-top`` accepted the 518 rows behind the gates as unclocked. The SDC now
puts the constant on each scan flop's SE pin (13,283 pins, the spares' tied SE left out) and on the one
other load of ``scan_mode``, the reset bypass. Both ports are free and timed as data.

``tests/top/fxe_top_shift.sdc`` does the same in flat timing, where it finds the pins by query inside
``u_fxe``. On the release's netlist it holds the same 13,283 SE pins and the same bypass input as the
written ``fxe_shift.sdc``. The model carries the constants inside and has no such pins, so the model run
sets none. A flat run that finds no SE pin, test-enable gate or ``scan_mode`` load stops, as it did on a
block netlist cut down to its ports::

    Error: fxe_top_shift.sdc, 56 0 scan flop SE pins, 0 test-enable gates and 0 scan_mode loads in the flat netlist

``scripts/check_top.py`` no longer accepts unclocked rows, and ``scan_en`` and ``scan_mode`` count as held
in ``func`` only. A row without a path in both timings must belong to an unread or tied port, a constant
or a reset's hold check. On the release's views written from the old SDC, and with the old top SDC, the
check now fails at both corners::

    MISS  shift SS rows                      pix_tlast setup without a path; pix_tlast hold without a path; pix_tvalid setup without a path; pix_tvalid hold without a path and 514 more
    MISS  shift FF rows                      pix_tlast setup without a path; pix_tlast hold without a path; pix_tvalid setup without a path; pix_tvalid hold without a path and 514 more

We then ran ``make views VIEWS_CORES=4`` with ``FLOW_WORK`` at release 1.2's build
(``6_final.odb`` of commit 10a4f4d) and ``VIEWS_WORK`` at an empty folder of its own, and
``make test-views`` and ``make test-top`` on the same views. They ran from commit e2aed9f with these
changes in the working tree, from 20:09 to 20:38 UTC on 2026-12-25, and all three passed. ``check-top``
gave 0 misses::

    ok    shift SS rows                      every port matched, 154 rows without a path in either (unread, tied, held by the mode or reset hold)
    ok    shift SS model against flat        worst setup -20.0 ps at scan_out[8], hold +13.7 ps at scan_out[8], 1218 rows, tolerance 30 ps
    ok    shift FF rows                      every port matched, 154 rows without a path in either (unread, tied, held by the mode or reset hold)
    ok    shift FF model against flat        worst setup -13.0 ps at scan_out[8], hold +8.8 ps at pix_tdata[245], 1218 rows, tolerance 15 ps

The ``func`` items did not change (1,214 rows, 158 without a path). In ``shift``, ``scan_out[7:0]`` and the
pixel stream now have paths in the models and in flat timing, and the flat paths take their clock through
the gates (``u_output_gate.u_icg`` for ``pix_tvalid``). The rows left without a path are those of the 56
unread inputs, the 20 tied outputs and the two resets' hold checks. Each of the 1,214 rows that both modes
share is within 1.4 ps of its ``func`` difference, and the new ``scan_en`` and ``scan_mode`` rows are
within 5.0 ps.

.. list-table::
   :header-rows: 1

   * - ``shift``, release 1.2
     - constants on the ports (release views)
     - constants on the SE pins
   * - model arcs, setup and clock-to-output
     - 317, 32
     - 326, 284
   * - rows with a path, each corner
     - 696
     - 1,218
   * - unclocked rows accepted
     - 518
     - none (no longer allowed)
   * - rows without a path (unread, tied, held, reset hold)
     - 158
     - 154
   * - worst model against flat, SS
     - setup -20.0 ps, hold +13.7 ps (``scan_out[8]``)
     - setup -20.0 ps, hold +13.7 ps (``scan_out[8]``)
   * - worst model against flat, FF
     - setup -13.0 ps, hold +8.2 ps (``scan_out[8]``)
     - setup -13.0 ps (``scan_out[8]``), hold +8.8 ps (``pix_tdata[245]``)
   * - written ``fxe_shift.sdc``
     - 0.30 MB, 2 case analysis commands
     - 1.28 MB, 13,284

The views come from release 1.2's database as it stands. Sign-off's timing group on that database with
the new shift SDC passed with the figures of the release (runs/shift-mode.rst). The top was not routed in
detail.
