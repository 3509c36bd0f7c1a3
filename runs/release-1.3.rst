Release 1.3: framing check on the spares
========================================

Release 1.3 is revision 1 of the block (interface.rst, Framing check): release 1.2's layout with the
framing check made from its spare cells and new wires only (plan, Revision 1). ``make eco`` built it at
commit 75de231 from release 1.2's final database, and ``signoff/fxe_eco1.toml`` signed it off with its
``[frozen]`` table holding the change to a metal-only one.

How the run was split
---------------------

The start is the final database that release 1.2's release run built with ``make signoff`` from a clean
clone of 10a4f4d (runs/release-1.2.rst), the same file, SHA-1 ``5301e676a142f22657fe0731990c989005701f5e``.
The flow's inputs have not changed since 10a4f4d: the only flow file changed after it is
``flow/fxe_shift.sdc``, which the flow does not read (runs/shift-mode.rst). A rebuild of release 1.2 from
this checkout was started beside the ECO work to show the same database by its hash, and did not finish:
the kernel ended its detailed route when an ECO route ran beside it, and the restart was stopped to give
the ECO the memory. One ``make signoff`` that rebuilds release 1.2 and then builds and signs off the
change from a clean checkout takes about 4.5 hours and was not run; it stands in signoff/pending.

Steps, each as a make target on that build (8 threads for the flow, 12 for sign-off):

.. list-table::
   :header-rows: 1

   * - step
     - time
     - result
   * - ``make eco``: patched source, synthesis as flow variant ``eco1``
     - 4.4 min
     - 96,257 cells (96,618 for release 1.2's RTL); this netlist serves the equivalence check only
   * - mapping and routing (``eco/route.tcl``), report and GDS
     - 6 min routing, 14 GB
     - 66 spares used, 133 nets rerouted, 0 router violations, every held net's wires as they were
   * - ``make eco-signoff`` (``--record``), third run
     - 23 min
     - SIGNOFF PASS, 29 checks passed; not applicable: antenna, rebuilt, levels, faults, record
   * - ``signoff run signoff/fxe_eco1.toml --release`` on the same build
     - 29 min
     - SIGNOFF PASS, 30 checks passed; ``record`` compared 16 figures with the recorded run
   * - own checks on the ECO database
     - 12 min
     - spares, scan shift, timed registers passed; clock report as release 1.2's

Spares used
-----------

``make check-spares`` on the ECO database: 8 items, 0 missed. It counts a spare as used where its output
has a reader and an input comes from outside its module's ties, and holds the 1,054 free ones to the
spare rules. Both bad copies (``make test-check-spares``) still fail on their own items.

.. list-table::
   :header-rows: 1

   * - kind
     - used
     - modules
   * - SDFHx1
     - 11
     - m00, m01, m02, m10, m11, m50, m55, m77
   * - INVx2
     - 26
     - m00, m01, m02, m10, m11, m20, m21, m30, m40, m50, m51, m55, m76, m77, m78
   * - NAND2x1
     - 8
     - m00, m01, m02, m21, m31, m76, m78
   * - NOR2x1
     - 5
     - m01, m11, m30, m76, m77
   * - AO22x1
     - 6
     - m01, m02, m10, m11, m76, m77
   * - XNOR2x1
     - 4
     - m00, m10, m21, m31
   * - AOI22x1
     - 2
     - m02, m77
   * - BUFx4f
     - 4
     - m10, m20, m55, m78

By unit: 4 port captures with a buffer and two inverter pairs each (4 flops, 20 gates), the frame and
vector inputs (2 flops and 7 gates each), the sequencer (1 flop, 13 gates), the status crossing (1 flop,
2 gates), the register file (1 flop, 3 gates) and the read data (3 gates). The modules used lie along the
west edge, where the stream pins are, and along the south edge, where the register port is
(release-1.3-spares.png, used spares in magenta).

.. image:: release-1.3-spares.png
   :width: 400

Every used flop is clocked from the leaf of a register of its own unit and gate and put into that
register's chain. ``make scan-shift`` on the ECO database traces and shifts all nine chains, now 13,294
flops (13,283 and the 11 used spares), and rejects both broken netlists. ``make check-mode-clocks``:
13,304 of 13,304 registers on a clock are timed in ``func`` and in ``shift``.

Nets and masks
--------------

133 nets lost their wires and were routed again: 66 new spare outputs, 24 tie nets of the modules used,
7 clock leaves, the 4 ports, and 32 existing nets that gain a load or lose one (signals read by the
change, scan enables, the cut chain links and the two moved read-data pins). The
``[frozen]`` check reads the same figure (``nets_rerouted`` 133 against the change's goal of 150).
``eco/masks.py`` on the two DEFs:

.. list-table::
   :header-rows: 1

   * - layer
     - nets
     - shapes removed
     - shapes added
     - why it changed
   * - V1
     - 129
     - 372
     - 439
     - pin access from the cells' M1 pins
   * - M2, V2, M3
     - 130 to 133
     - 1,053 to 1,291
     - 1,515 to 2,158
     - the changed nets' short routes and the spare ties
   * - V3, M4
     - 88
     - 117 to 200
     - 432 to 683
     - longer routes, and the M4 pins of the four ports
   * - V4, M5
     - 27
     - 2 to 3
     - 39 to 77
     - the router found no path for ``vec_tuser[0]`` on M2 to M4 (DRT-0255), so M5 was allowed

Eight masks change (V1, M2, V2, M3, V3, M4, V4, M5). M1, V5 to V9 and M6 to M9 are unchanged, and the
``[frozen]`` check holds the cells, the fill, M8, M9, V7 and V8 (``base_layers``, ``layer/M8``,
``layer/V7``, ``layer/M9``, ``layer/V8``: 0 changes each).

Sign-off
--------

``signoff run signoff/fxe_eco1.toml --record``, its third run (the first two are under What failed):

.. code-block:: text

   SIGNOFF PASS fxe_eco1: 29 passed; not applicable: antenna, rebuilt, levels, faults, record
   PASS  frozen       8 of 8 items passed
   PASS  equiv        6 of 6 items passed
   PASS  goals        7 of 7 items passed
   frozen: cells_added 0, cells_removed 0, cells_resized 0, cells_moved 0, nets_rerouted 133
   equiv: 13294 of 13294 registers' next states proved equal to the synthesised netlist
   rtl: 13301 of 13468 registers' next states proved equal to the RTL; 0 differences in 64 random runs

.. list-table::
   :header-rows: 1

   * - figure
     - release 1.2
     - release 1.3
   * - setup, func SS / TT / FF
     - +4.9 / +127.7 / +180.6 ps
     - +4.9 / +127.3 / +181.5 ps
   * - setup, shift SS / TT / FF
     - +319.3 / +464.1 / +545.7 ps
     - +303.9 / +454.9 / +539.5 ps
   * - hold, both modes, SS / TT / FF
     - +9.2 / +7.6 / +5.4 ps
     - +8.3 / +6.0 / +3.8 ps, all at the ``frame_tlast`` capture (``spare_m55_sdf_0``)
   * - port registers on ``clk``, SS / TT / FF
     - 592, widest 34.6 / 34.8 / 37.6 ps
     - 596, widest 34.5 / 34.7 / 37.5 ps, limit 44.45 ps
   * - clock slew at TT
     - 27.1 ps
     - 28.7 ps, limit 60 ps
   * - power, cells, cell area
     - 100.2 mW, 103,208, 14,365 um2
     - 100.2 mW, 103,208, 14,365 um2
   * - bench, cycles per line
     - 11 runs, 36.21
     - 12 runs, 36.21

The worst path of each mode and corner is in release-1.3-paths.txt (``scripts/path_excerpts.py`` on
the sign-off folder). The setup paths are release 1.2's. The new worst hold is the frame stream's
``tlast`` capture, whose port input has a minimum delay of 0 from the mean clock arrival and whose leaf
lies about 40 ps after it, behind its spare buffer and two inverter pairs.

``make clock-report`` on the ECO database: port registers inside the window at both corners (widest
+36.7 ps at SS and +42.0 ps at FF); SRAM leads 29.3 to 94.0 ps at SS and -2.0 to 45.7 ps at FF, against
28.8 to 93.4 and -2.3 to 45.4 ps in release 1.2. The lead stays missed, as it is in signoff/pending. The
report leaves the spare flops out, so its counts are release 1.2's.

Views
-----

``make views`` on the ECO database (``FLOW_RESULTS`` set to the ``eco1`` results): the views check and
the top check gave 0 misses. Model against flat: -20.0 / +13.7 ps at SS and -13.0 / +8.8 ps at FF in both
modes, as for release 1.2. The top compares 1,222 rows in ``func`` and 1,226 in ``shift`` at each
corner, 8 more than release 1.2's, since the four newly read ports now have paths.

What failed on the way
----------------------

- A plain incremental detailed route of a two-gate trial rerouted untouched nets across the die (41 GB,
  13.4 minutes an iteration, 66 violations in the second) and was stopped. ``eco/hold.tcl`` holds every
  other net since (plan, Revision 1).
- Routing on M2 to M4 found no path from ``vec_tuser[0]`` (DRT-0255), so the changed nets may use M5.
- The first full round wired each port straight to its capture: hold missed by 50.9 ps at SS (35.9 ps
  TT, 28.8 ps FF) on the four captures, and ``electrical`` failed on four ports that met logic without a
  buffer. A spare buffer and two inverter pairs per port mended both.
- That round's change table still followed the patch before the fix of E1 (design_review.rst), and its
  equivalence passed against a synthesis of that older patch. Reading the table against the patch showed
  it; the sequencer's part gained 8 gates for the frame-first beats' framing, and the whole change was
  synthesized, mapped and routed again from the release database (the figures above).
- The first sign-off of the final database failed ``crossings``, because the held framing bit is a spare
  flop whose name the crossing entry did not match (it now names its net ``eco_held_framing_error``), and
  ``record``, which needs a first run with ``--record``. The second run, with ``--record``, passed both
  but failed ``routing``: the tool's session for one tile was ended by the kernel (``openroad exited with
  -9``), because ``make views`` ran beside the sign-off's 12 jobs. The first run had passed ``routing``
  on the same database, 6 of 6 items. The third run ran alone.

Not run: the one-command ``make signoff`` of both levels from a clean checkout, and a rebuild of release
1.2's database from this checkout (see above). No part of the change was simulated at gate level apart
from sign-off's ``gatesim``.
