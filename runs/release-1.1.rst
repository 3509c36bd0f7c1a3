release-1.1
===========

``make signoff NUM_CORES=8 SIGNOFF_CORES=10`` as one command, on a clean clone of commit 1858955 with an
empty build folder, from 23:06 UTC on 2026-12-24 to 02:06 for the sign-off run and 02:26 for the own checks.
It built the block from the RTL to GDS, ECO stage included, ran the whole ``signoff run --record`` and then
the project's own checks on the final database. Beside the commits of post-1.0-signoff (a975cde), it
carries the routed repair of the ECO stage (21711bd, 99a0ba5) with the name lookup of c2dce95 and the
routing audit of a690072.
A first start on a clean clone of 5ea0f39 was stopped in synthesis, three minutes in, to take the
pending change of 1858955 (the ``fxe:slack`` row, which would have failed its check once hold passed).

The verdict is SIGNOFF PASS: 28 checks passed, and frozen, antenna, rebuilt, levels, faults and record had
nothing to judge. The database was built from commit 1858955. The block is not signed off on it: two
targets of the plan that ``signoff`` does not judge, the SRAM clock lead and the clock tree's insertion
and skew, are missed (below).

Flow
----

.. list-table::
   :header-rows: 1

   * - stage
     - time
     - result
   * - synthesis
     - 3.1 min
     - 96,618 cells
   * - floorplan, placement
     - 1.2 min, 8.9 min
     - 13,283 scan flops, start utilization 46.3% over the L
   * - clock tree and its repair
     - 6.8 min
     - setup -0.3 ps, hold +9.9 ps, 3,181 hold buffers
   * - global route and its repair
     - 13.1 min
     - 0 overflow, setup +0.1 ps, hold +10.0 ps, worst slew 255.8 ps at SS
   * - detailed route
     - 70.3 min, 38.1 GB peak
     - 0 violations
   * - ECO stage and fillers
     - 41.9 min, 41.2 GB peak
     - below
   * - final report and GDS
     - 6.4 min
     - 101,870 placed cells, 14,196 um2 of cells
   * - ``signoff run``
     - 28.5 min
     - PASS

The stages up to global route gave the same figures as post-1.0-grt and post-1.0-signoff. Detailed
routing took 7 minutes longer than in post-1.0-signoff, because two tree-step trials
(runs/sram-lead-fast-feed.rst, runs/clock-late-leaves.rst) ran beside it on four threads.

ECO stage
---------

From ``eco.rpt``, in the flow's own timing (its SDC, SPEF from the routed block at SS and FF):

.. list-table::
   :header-rows: 1

   * - figure
     - before
     - after the Vt swaps
     - after the routed repair
   * - setup SS
     - +6.4 ps
     - +6.4 ps
     - +6.4 ps
   * - hold SS / FF
     - -10.0 / -2.7 ps, 2 endpoints
     - -10.0 / -2.7 ps
     - +8.8 / +1.9 ps, 0 endpoints
   * - pins over the slew limit, SS / FF
     - 8 / 0
     - 4 / 0 (worst 323.8 ps)
     - 0 / 0

The routed repair put 4 hold buffers in front of ``u_gather.select_left[0][40]``/SI (``scan_in[3]``),
which the lookup of c2dce95 now finds, 3 in front of ``u_gather.issued_strip_first``/SI
(``scan_in[1]``), and one BUFx4 for the far loads of ``net16364``. It routed 699 nets again with 0
router violations.

Sign-off
--------

.. list-table::
   :header-rows: 1

   * - check
     - post-1.0-signoff (a975cde)
     - release-1.1 (1858955)
   * - setup, func SS
     - +6.4 ps
     - +6.4 ps (``u_vinterp.select_y[0]`` to ``column_blend_y[2][13]``)
   * - setup, func TT and FF
     - +124.9 ps, +167.0 ps
     - +129.7 ps, +171.7 ps (``frame_tvalid`` to ``frame_tready``)
   * - setup, shift SS
     - +335.4 ps
     - +328.7 ps
   * - hold, func and shift
     - -9.3 ps at SS on 2 endpoints
     - +10.5 ps at SS, +5.2 ps at TT, +1.9 ps at FF
   * - slew over 320 ps
     - 4 pins at SS
     - none
   * - port registers against the mean arrival
     - passed
     - passed, widest 34.5 ps
   * - power, IR drop (estimates)
     - 100.1 mW, 2.11%
     - 100.1 mW (55.8 mW in the macros), 2.11%
   * - DRC, LVS, router violations
     - passed, 0
     - passed, 0

After the own checks, ``signoff run signoff/fxe.toml -j 10 --release --out build/signoff/release`` ran on the
same build in the same clone, from 02:29 to 02:58. It gave SIGNOFF PASS with 29 checks passed: the 28
above, and record, which compared the 16 figures with the runs/signoff.csv that the first run wrote.

The worst hold path at FF ends at ``u_grid_ram1``'s read address (from ``u_holefill.read_address1[5]``,
+1.9 ps). That SRAM's clock leads its flops by 20.2 ps at FF, against the 30 ps of the plan. At SS and TT
it is ``u_vinterp.issue_vy[19]`` into ``u_seq.group_history[3]``.

The worst path of each mode and corner is in release-1.1-paths.txt (``scripts/path_excerpts.py`` on
``build/signoff/full``), the routed layout in release-1.1-route.png and the crossbar congestion in
release-1.1-congestion.png.

Clock tree and SRAM lead
------------------------

From ``make clock-report`` on the final database, with extracted parasitics, one corner a session:

.. list-table::
   :header-rows: 1

   * - figure
     - plan target
     - SS
     - FF
   * - ``clk`` mean insertion at the flops
     - 400 ps SS, 250 ps FF
     - 437.2 ps
     - 258.5 ps
   * - ``clk`` skew at the flops
     - 60 ps SS, 45 ps FF
     - 71.9 ps
     - 75.0 ps
   * - port registers from the flop mean
     - within 44.4 ps
     - widest +34.0 ps
     - widest +38.6 ps
   * - SRAM lead over the mean of its flops
     - 30 to 60 ps
     - 32.6 to 100.9 ps, 4 of 10 inside
     - 12.7 to 49.1 ps, 4 of 10 inside
   * - hold buffers
     -
     - 3,463 (3.4%), 0 on 1,392 SRAM inputs
     -

SRAM leads, SS / FF in ps: grid_ram0 34.2 / 21.2, grid_ram1 32.6 / 20.2, bank0 49.4 / 12.7, bank1 80.1 /
34.5, bank2 100.9 / 49.1, bank3 83.2 / 35.6, bank4 55.8 / 23.5, bank5 70.2 / 31.0, bank6 75.7 / 28.5,
bank7 69.1 / 24.6. They differ from post-1.0-signoff's because the routed repair routes every net with a
port again, ``clk`` among them. Three tries have missed the lead at both corners, and three the
insertion and skew (doc/plan.rst). Both stay in signoff/pending.

Crossbar track use
------------------

``make check-layout`` on the final database, over the crossbar region (three boxes, 15,662 um2), with the
congestion picture in release-1.1-congestion.png:

.. list-table::
   :header-rows: 1

   * - layer
     - M2
     - M3
     - M4
     - M5
     - M6
     - M7
   * - signal wire against free track length
     - 22.5%
     - 30.4%
     - 21.5%
     - 13.5%
     - 8.0%
     - 4.0%
   * - global route use
     - 70.8%
     - 63.5%
     - 49.2%
     - 42.0%
     - 45.9%
     - 39.0%

Global route had no overflow anywhere.

Own checks
----------

All ran on 6_final.odb after the sign-off run, each with its bad case, in the same ``make signoff``:

.. list-table::
   :header-rows: 1

   * - check
     - result
     - bad case
   * - ``make check-layout``
     - pass: SLVT 6.3%, 48.1% over the L, crossbar tracks as above
     - each of five bad copies rejected on its own item
   * - ``make clock-report``
     - MISS: 6 of 10 SRAM leads outside 30 to 60 ps at SS, 6 of 10 at FF; port registers pass
     - SRAMs without a clock and a late port register rejected
   * - ``make test-eco``
     - (bad copies only)
     - a twin of another size and a database without wires rejected
   * - ``make test-eco-route``
     - the routed repair's audit passes on the final database
     - a net without wires, a router report with one violation and no report rejected
   * - ``make check-floorplan``
     - pass: 11 items
     - (run in CI on the placed database)
   * - ``make scan-shift``
     - pass: 9 chains (eight of 1,643 or 1,644 flops on clk, 138 on cfg_clk), 13,283 flops
     - swapped scan inputs and a scan enable tied low rejected
   * - ``make formal``
     - pass: five proofs
     - four bad copies end in failed assertions
   * - ``make vinterp-entry``
     - pass: 1,152 groups
     - the copy without the clamp rejected (36 misses)
   * - ``make reset-xstate``, ``reset-xstate-netlist``
     - pass on the RTL and the synthesized netlist
     - a pix_tvalid register without reset rejected

``make signoff`` exited with status 2, from the clock report's SRAM-lead miss alone.

Hand-off views
--------------

``make views VIEWS_CORES=4`` in the same clone after the run, from 02:29 to 02:38 with its check, then
``make test-views``. The views are fxe.gds, fxe.lef, fxe_SS.lib, fxe_FF.lib, fxe.v, fxe_physical.v, the
SPEF at SS, TT and FF, fxe_func.sdc and fxe_shift.sdc. Each timing model was written in a session with its
own corner alone, from an SDC without a driving cell on the clock ports. The views check passed with 0
misses (688 ports in the netlist, the LEF and both models, pins on M4 and M5, supplies on M9, the LEF
outline equal to the die), and the five bad copies were each rejected on their own item. The SDC budgets
count from mean clock arrivals of 407.9 ps at SS and 241.8 ps at FF for ``clk`` in func, equal to
sign-off's. The models have not been compared with flat timing, and no top has read the views.

.. image:: release-1.1-route.png

Shift mode
----------

The shift figures above are sign-off's, and they cover every register, those behind the clock gates
included. This release's shift SDC held ``scan_en`` and ``scan_mode`` at 1 on the ports, which reach
every gate's SE, but sign-off reads a copy of the kit's SEQ Liberty in which the gate's clock arcs carry
no ``when`` condition, so the clock passed the gates. Its shift reports at SS hold 28,557 setup
endpoints, 14,862 of them in ``u_gather``, and paths to all 9 ``scan_out`` bits and 244 pixel-stream
outputs. OpenSTA with the kit's own Liberty, as the flow's reports and ``make views`` read it, gave the
registers behind the gates no clock in ``shift``, so this release's shift models carry no arc of
``scan_out[7:0]`` or the pixel stream (runs/views-top.rst). The scan paths between flops are timed in
``func`` too, and the worst hold at SS lies on the same SI pin in both modes (``u_seq.group_history[3]``/SI, +10.5 ps). The shift SDC now
holds the scan flops' SE pins instead (runs/shift-mode.rst).
