release-1.0
===========

``make signoff NUM_CORES=8 SIGNOFF_CORES=10`` as one command, on a clean clone of commit a2ffb00 with an
empty build folder, from 07:22 to 09:41 UTC on 2026-12-24 (138.5 minutes). It built the block from the RTL to
GDS, ran the whole ``signoff run --record`` and then the project's own checks on the final database. This
is the closure run of the frozen RTL with the changes after freeze (doc/plan.rst), the clock tree with
SRAM buffers of their own, and the flow of that commit. Commits after a2ffb00 up to the release change
the Makefile's make options, run records and documents only (``git diff --stat a2ffb00 3580ded``, 3580ded being the commit that records the release).

The verdict is SIGNOFF FAIL, so the block is not signed off. 24 checks passed, ``clocks`` failed, and
``slack``, ``electrical`` and ``rtl`` are open in signoff/pending.

Flow
----

.. list-table::
   :header-rows: 1

   * - stage
     - time
     - result
   * - synthesis
     - 2.7 min
     - 97,350 cells
   * - global placement, whole place step
     - 5.1 min, 12 min
     - 13,094 scan flops, start utilization 46.2% over the L
   * - clock tree and its repair
     - 5.2 min
     - setup -33.7 ps, hold +9.9 ps, 3,735 hold buffers
   * - global route and its repair
     - 10.9 min
     - 0 overflow, setup -34.9 ps on 4 endpoints (worst ``u_frame_in.frame_tready``), 297 hold buffers
   * - detailed route
     - 61.1 min, 39.0 GB peak
     - 0 violations after 12 iterations, 0 antenna violations
   * - final report and GDS
     - about 10 min
     - 102,945 placed cells, 14,158 um2 of cells
   * - ``signoff run``
     - 25 min
     - FAIL (below)

The run before it, freeze-grt, read -73.1 ps at global route with 111 endpoints. The changes after freeze
took the lanes' column blend and the row select off the top, so the global route of this run reads -34.9
ps on 4 endpoints. A stop after global route of the same commit (``make grt``, in a clean clone) gave
exactly the same figures, so the run repeats.

Sign-off
--------

Passed: lock, size, design, bench (11 of 11, 36.21 cycles a line), coverage, mutants, gatesim, structure,
crossings, equiv, placement, grid, macros, routing, drc (0 beyond the stock markers), lvs, parasitics,
corners, power (100.5 mW, estimate), ir (2.09%, estimate), constrained, exceptions, sdc and goals
(die area 75,845 um2, at most 75,846). Not applicable: frozen, antenna, rebuilt, levels, faults, record.

.. list-table::
   :header-rows: 1

   * - check
     - first-pass (d05ec54)
     - release-1.0 (a2ffb00)
   * - setup, func SS
     - -36.3 ps, 49 endpoints
     - -62.7 ps, 21 endpoints, -0.58 ns in all
   * - setup, func TT and FF
     - met
     - +93.7 ps, +147.6 ps
   * - setup, shift
     - met
     - +358.6 ps at SS
   * - hold, worst over modes and corners
     - -3.3 ps at FF, 6 SRAM data inputs
     - +3.2 ps at FF (met everywhere)
   * - slew over 320 ps, func SS / TT / FF
     - 275 / not read / 18 pins
     - 42 / 16 / 35 pins, worst 331 ps at SS and 340 ps at FF
   * - port register skew against the mean arrival, SS
     - passed (39 ps)
     - 71.5 ps, 77 of 594 port registers over 44.4 ps (FAIL)
   * - rtl, register next states
     - 34 differ (unpacked arrays of the gather)
     - 80 differ (unpacked arrays of the interpolator)
   * - power, IR drop (estimates)
     - 101.3 mW, 2.1%
     - 100.5 mW, 2.09%

Setup. Sign-off's endpoint list for func at SS (``timing/func/SS/sta.tsv`` of this run) has 21 negative
endpoints. 16 are the interpolator's cache selects, all from ``u_seq.group_x[1]`` (worst
``u_vinterp.select_bottom_y[0][10]``, -62.7 ps). Four are ``top_sum`` bits of lanes 5 and 6 from
``u_gather.lane_fraction_x`` (-7.3 to -0.1 ps), and one is ``frame_tvalid`` into
``u_frame_in.frame_tready`` (-6.1 ps). An earlier version of this record also named ``reg_req`` into the
configuration crossing. That was a misreading of the report's ``cfg_clk`` group, whose worst path has
+699 ps. The row select of the first pass is now registered, but the column entry that ``group_x`` picks
still decodes in front of the 36:1 cache select in the same cycle. The next change is to register the
column entries from the group counter's next value, as was done for the rows.

Slew. With the 20% margin of 58f9665 the pins over the limit fell from 275 to 42 at SS, but not to zero. The worst
pins (``_113048_/B``, ``_113012_/B``) sit on nets that repair sized on estimated wires. This is the work of
the ECO stage, which has not run (below).

Clocks. The port registers' arrivals spread over 71.5 ps at SS, against 5% of the period. The latest is
``u_frame_in.lb_write[1]`` at 488.7 ps against a mean of 417.2 ps. The first pass passed with 39 ps. The
tree step balances the gated flops against the direct ones as wholes and has no step of its own for the
port registers, and the SRAMs' removal from the builder's tree changed its balancing. We have not yet
traced which branches the late port registers hang on.

rtl. The 80 registers that differ are ``u_vinterp.pair_left_x``, ``pair_left_y``, ``pair_slope_x``,
``pair_slope_y`` (one lane's entry each) and the ``issue_vx`` and ``issue_vy`` bits that they feed. The
change after freeze declared them as unpacked arrays, which synthesis stores as wide words, so their
names differ from the RTL's. This is the same cause as the first pass's 34 registers, and it has the same
fix (packed arrays), which was checked after this run (below). Equivalence passed in this run.

Clock tree and SRAM lead
------------------------

From ``make clock-report`` on the final database, with extracted parasitics, one corner a session:

.. list-table::
   :header-rows: 1

   * - figure
     - plan target
     - first-pass
     - release-1.0 SS
     - release-1.0 FF
   * - ``clk`` mean insertion at the flops
     - 400 ps SS, 250 ps FF
     - 438 ps SS
     - 447.0 ps
     - 266.4 ps
   * - ``clk`` skew at the flops (latest minus earliest)
     - 60 ps SS, 45 ps FF
     - 82 ps
     - 122.8 ps
     - 86.7 ps
   * - SRAM lead over the mean of its flops
     - 30 to 60 ps
     - 75 behind to 25 ahead
     - 25.7 to 83.3 ps ahead
     - 5.2 behind to 41.3 ahead
   * - hold buffers
     -
     - 6,274 (6%), 147 on SRAM inputs
     - 4,032 (3.9%), 0 on 1,392 SRAM inputs
     -

Each SRAM's lead over the mean arrival of the flops that drive its inputs:

.. list-table::
   :header-rows: 1

   * - SRAM
     - SS (ps)
     - FF (ps)
   * - u_grid_ram0
     - 55.4
     - 34.3
   * - u_grid_ram1
     - 65.1
     - 41.3
   * - u_lb_bank0
     - 56.7
     - 15.4
   * - u_lb_bank1
     - 58.1
     - 22.5
   * - u_lb_bank2
     - 83.3
     - 41.3
   * - u_lb_bank3
     - 51.1
     - 22.4
   * - u_lb_bank4
     - 41.5
     - 13.7
   * - u_lb_bank5
     - 60.7
     - 24.8
   * - u_lb_bank6
     - 74.0
     - 29.3
   * - u_lb_bank7
     - 25.7
     - -5.2

Hold now passes at every corner in both modes, and no SRAM input carries a hold buffer. The 30 to 60 ps
window is met at both corners by three SRAMs only, because a buffer chain from the ungated tree scales
with the corner differently from the gated trees that clock the flops (about 0.6 against 0.55 of the SS
delay at FF). Insertion and skew miss the plan's targets. The skew at the flops is wider than in the
first pass (122.8 against 82 ps), which is the same cause as the port register failure above.

Crossbar track use
------------------

``make check-layout`` on the final database, over the crossbar region (three boxes, 15,662 um2: the elbow
and both stage-1 areas), with the congestion picture in release-1.0-congestion.png:

.. list-table::
   :header-rows: 1

   * - layer
     - direction
     - free track length (um)
     - signal wire (um)
     - share of free tracks
     - global route use
   * - M2
     - H
     - 349,201
     - 79,966
     - 22.9%
     - 66.6%
   * - M3
     - V
     - 433,983
     - 130,778
     - 30.1%
     - 57.8%
   * - M4
     - H
     - 326,254
     - 75,399
     - 23.1%
     - 46.2%
   * - M5
     - V
     - 312,012
     - 45,834
     - 14.7%
     - 43.4%
   * - M6
     - H
     - 215,528
     - 18,324
     - 8.5%
     - 47.5%
   * - M7
     - V
     - 230,653
     - 10,645
     - 4.6%
     - 40.9%

Global route had no overflow in the region or anywhere else.

Own checks
----------

All ran on 6_final.odb after the sign-off run, each with its bad case.

.. list-table::
   :header-rows: 1

   * - check
     - result
     - bad case
   * - ``make check-layout``
     - pass: SLVT 7.1%, 48.0% over the L, crossbar tracks as above
     - each of five bad copies rejected on its own item
   * - ``make clock-report``
     - MISS: 5 of 10 SRAM leads outside 30 to 60 ps at SS, 7 of 10 at FF
     - SRAMs without a clock rejected
   * - ``make check-floorplan``
     - pass: 11 items, chains of 1,619 and 1,620 flops (eight on clk) and 138 (cfg_clk)
     - (run in CI on the placed database)
   * - ``make scan-shift``
     - pass: 9 chains, 13,094 flops
     - swapped scan inputs and a scan enable tied low rejected
   * - ``make formal``
     - pass: four proofs
     - three bad copies end in failed assertions
   * - ``make reset-xstate``, ``reset-xstate-netlist``
     - pass on the RTL and the synthesized netlist
     - a pix_tvalid register without reset rejected

``make signoff`` exited with status 2, from the sign-off verdict and the clock report.

Not run or not working
----------------------

- The ECO stage on the routed database was written but is not in the flow. On the first-pass database its
  repair read -15.7 ps of setup and +10.0 ps of hold at FF before routing, with 233 slew buffers, but its
  detailed routing did not converge (65 violations after nine passes, 41.2 GB) and was stopped. So this
  run has no ECO, and the slew and setup misses above are what routing left.
- The hand-off views were built after the run by ``make views VIEWS_CORES=4`` in the same clone, with the
  Makefile of the release (7.8 minutes): GDS, LEF, Liberty at SS and FF, both netlists, SPEF at SS, TT and
  FF, and SDC for func and shift. Their check passed every item, and ``make test-views`` rejected each bad
  copy.
- ``signoff run --release`` was not run, since open items remain.

Checked after the run
---------------------

The commit after release 1.0 packs the interpolator's four register arrays (``pair_left_x``, ``pair_left_y``,
``pair_slope_x``, ``pair_slope_y``). On a clean clone with that change we ran ``make synth floorplan`` and
``signoff run --only rtl`` on the floorplan's database through a scratch copy of the configuration (not
committed): rtl passed 7 of 7 items, with 151 of 42,265 compare points on 20,000 random cycles. The lock,
design, bench, coverage and mutant checks passed on it too, with the same five survivors. It has not been
taken to GDS.

.. image:: release-1.0-route.png
