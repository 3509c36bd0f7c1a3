release-1.2
===========

Release 1.2 is release 1.1's block with the spare cells of doc/plan.rst ("Spare cells") and the
port-register balancing that they needed (runs/spares-grt.rst). **Release 1.2 is commit 10a4f4d**: one
``make signoff NUM_CORES=8 SIGNOFF_CORES=10`` on a clean clone of it, with an empty build folder, built
the block to GDS and gave **SIGNOFF PASS with 28 checks passed** (``signoff run signoff/fxe.toml -j 10
--record``) on 2026-12-25; the command ran from 15:20 to 18:49, sign-off from 18:09 to 18:36. Setup and hold are met in both modes at SS, TT and FF, with no
slew, capacitance or fanout miss, 0 DRC and 0 router violations, and the 1,120 spare cells in. The
project's own checks that the command runs after sign-off all passed but one, the clock report, which
misses the SRAM clock lead as release 1.1 did (signoff/pending, sram_clock_lead); so the command ended
with status 1.

The two runs before it stopped in the ECO stage on router faults, and each fault got a fix in the flow
(table below). A third attempt then continued the second run's clone at f28243c from its routed
database and passed. The release run built a final database that is byte for byte the
third attempt's, so every figure of the ECO stage, sign-off, the layout and spare-cell checks and the
clock report below is the release run's as well.

Release run
-----------

A clean clone of 10a4f4d in ``/var/cache/fxe/rel17``, with ``build/`` empty, ran ``make signoff
NUM_CORES=8 SIGNOFF_CORES=10`` as one command from 15:20 (log of the command, and the flow's own logs).

.. list-table::
   :header-rows: 1

   * - stage
     - time
     - result
   * - synthesis
     - 2.9 min
     - 96,618 cells; ``1_2_yosys.v`` has the SHA-256 of release 1.1's
   * - floorplan, placement
     - 1.1 min, 9.6 min
     - 1,120 spare cells in 80 modules, chains of 1,643 to 1,644 and 138 flops
   * - clock tree and its repair
     - 7.3 min
     - worst flop clock slew 31.9 ps; port registers -27.4 to +33.2 ps at SS and -25.8 to +37.9 ps at
       FF after balancing
   * - global route and its repair
     - 15.6 min
     - 0 overflow
   * - detailed route
     - 67.7 min, 39.1 GB peak
     - 0 violations
   * - ECO stage, first run
     - 17:05 to about 17:23
     - stopped with DRT-1231 on ``u_gather.u_xbar_odd.window\[24\]$_DFF_P_/SE``, the pin of the second
       run; FLW-0925 wrote it to ``eco_route_clear.txt``, and the ``route`` target ran the stage again
   * - ECO stage, second run
     - 40.8 min, 42.6 GB peak
     - FLW-0924: the cell's 4 nets lost their wires first; 5 cells added, 695 nets routed again, 0
       router violations, 12 swaps (``eco.rpt`` as under "Third attempt")
   * - final report and GDS
     - 5.3 min
     - ``6_final.odb`` and ``6_final.gds``
   * - ``signoff run --record``
     - 18:09 to 18:36
     - SIGNOFF PASS, 28 checks passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
   * - own checks
     - 18:36 to 18:49
     - all passed but the clock report (below)

The retry of f28243c ran here end to end for the first time: the first run of the ECO stage stopped on
the same pin as the second run's had, listed it, and the second run routed clean. The SHA-1 of
``5_2_route.odb``, ``5_3_fillcell.odb`` and ``6_final.odb`` equals the third attempt's, and
``runs/signoff.csv`` came out unchanged. ``6_final.gds`` has the same size as the third attempt's and
differs from it in 1,038 bytes; the differences that were read are the records' time stamps, and the
two files were not compared further.

The project's own checks after sign-off, on this database:

- ``check-layout``: 5 items, 0 missed (SLVT share 6.2%, utilization 48.4% routed and 46.3% at the
  start, crossbar tracks as under "Third attempt"); its five bad copies rejected, each on its own item.
- ``check-spares``: 7 items, 0 missed (1,120 cells in 80 modules, every input on its tie, every output
  open, no clock or chain, 960 dont_touch, all LVT, 25.4 um at most from a row point to a module); both
  bad copies rejected (a spare that drives a functional pin, on outputs and on clock and scan; an area
  without a module, 32.6 um, on distance).
- ``clock-report``: **failed**, as in release 1.1, on the SRAM clock lead only: 28.8 to 93.4 ps at SS
  (8 of 10 outside 30 to 60 ps) and -2.3 to 45.4 ps at FF (4 of 10 outside). ``clk`` insertion 432.9 ps
  mean at SS with 73.7 ps of skew, 259.5 ps at FF with 75.6 ps; port registers within +36.9 ps at SS and
  +42.1 ps at FF of the flop mean (limit 44.4 ps). Both of its bad copies rejected.
- The ECO stage's two bad copies and the routing audit's three bad inputs: all rejected.
- ``check-floorplan``: 11 items, 0 missed.
- ``scan-shift``: all nine chains shift (8 of 1,643 to 1,644 flops on ``clk``, 138 on ``cfg_clk``);
  both broken netlists rejected.
- ``make formal``: the 5 proofs pass, and each of the 4 bad copies fails.
- ``vinterp-entry``: 1,152 groups pass, and the copy without the clamp fails (36 misses).
- ``reset-xstate``: passed, and the register without reset rejected.

Hand-off views: ``make views VIEWS_CORES=4 FLOW_WORK=/var/cache/fxe/rel17/build/flow`` on a second
clean clone of 10a4f4d, 18:15 to 18:34. The views check gave 0 misses and the top check 0 misses:
model against flat -20.0 / +13.7 ps at SS and -13.0 / +8.8 ps at FF in ``func`` (``shift`` -20.0 / +13.7
and -13.0 / +8.2 ps), against 30 and 15 ps; the top's global route 0 overflow (4,017 um, 1,070 nets),
261 cells in the notch.

Runs toward this release
------------------------

.. list-table::
   :header-rows: 1

   * - run
     - what ran
     - outcome
   * - first run, 89dbea4
     - ``make signoff NUM_CORES=8 SIGNOFF_CORES=10`` on a clean clone with an empty build folder, from
       05:02
     - detailed route 60.6 min with 0 violations; the ECO stage stopped at 07:25 with FLW-0974 on one M2
       spacing violation of ``pix_tdata[54]`` against the notch obstruction (137.687, 153.666) -
       (137.700, 153.684), through all 64 iterations; the retry of 19dc51d, run in the same clone from
       07:37, stood at 2 violations when it was stopped
   * - first run's database finished without the ECO stage
     - ``PRE_FILLCELL_TCL=`` on the fill, report and GDS steps, then ``signoff run`` without ``--record``
       (08:39 to 09:05)
     - SIGNOFF FAIL, 26 checks passed: setup -1.8 ps at SS, hold -14.7 / -7.4 / -4.1 ps at SS / TT / FF
       on ``u_gather.select_left[0][59]``/SI, 3 pins at 320.5 ps of slew at SS, and 71.8 ps of clock
       slew at TT on ``u_pix_out.storage[15][57]``/CLK against 60 ps
   * - ECO stage of eba7bc4 on the first run's routed database
     - ``make route NUM_CORES=8`` in the first run's clone with eco_route.tcl of eba7bc4, which keeps M1
       to M3 off strips inside the notch edges (09:27 to 10:07)
     - 0 router violations after 693 nets were routed again; 39.3 min, 42.3 GB peak; setup +0.5 ps at
       SS, hold +7.1 ps at SS and +5.0 ps at FF in the stage's own timing, no slew pin
   * - tree-step trial, 660be17's cts_post.tcl on the first run's placed database
     - ``make cts NUM_CORES=8`` (09:38 to 09:53)
     - the builder had hung ``u_pix_out.storage[15][57]`` on the branch net ``clknet_5_20_0_output_clk``
       (73.0 ps of slew); moved below ``clkbuf_leaf_118_output_clk`` (3.3 um away), the worst flop clock
       slew at the tree step fell to 31.9 ps; setup +0.06 ps, hold +9.8 ps, 3,276 hold buffers, port
       registers -27.4 to +33.2 ps at SS
   * - second run, 660be17
     - ``make signoff NUM_CORES=8 SIGNOFF_CORES=10`` on a clean clone with an empty build folder, from
       10:02
     - tree step as in the trial; global route 0 overflow, hold +10.0 ps after 170 hold buffers, worst
       slew 255.6 ps at SS; detailed route 76.8 min with 0 violations; the ECO stage stopped at 12:35 with
       DRT-1231, a pin without an access point (``u_gather.u_xbar_odd.window[24]``/SE), ten minutes into
       its detailed route, on a cell that the repair had not touched
   * - the same clone at 7f2ffa8, from 12:38
     - ``make signoff`` again; the ECO stage's router stopped on the same pin, and 7f2ffa8 then took the
       wires off the cell's four nets and ran ``detailed_route`` again in the same session
     - no progress: 374 violations through 64 iterations; stopped at 13:33
   * - third attempt: the same clone at f28243c, from 13:34
     - ``make signoff NUM_CORES=8 SIGNOFF_CORES=10``, which ran the ECO stage again from the second run's
       routed database. The stage of f28243c lists the pins of a DRT-1231 stop in
       ``eco_route_clear.txt`` and the route target runs it again in a new session; here that list was
       written by hand, before the command, with the one pin from the second run's log
       (``u_gather.u_xbar_odd.window\[24\]$_DFF_P_/SE``), which saved the twenty minutes up to the stop
     - ECO stage 37.9 min, 42.3 GB peak, 0 router violations; GDS; SIGNOFF PASS (below); the project's
       own checks of ``make signoff`` were still running at 14:50; all but the clock report passed
   * - release run: a clean clone of 10a4f4d, from 15:20
     - ``make signoff NUM_CORES=8 SIGNOFF_CORES=10`` as one command, with an empty build folder
     - the ECO stage stopped once with DRT-1231 on the same pin, listed it and ran again in a new session
       with 0 router violations; the final database equals the third attempt's; SIGNOFF PASS with 28
       checks passed; own checks all passed but the clock report (SRAM clock lead); see "Release run"

Third attempt
-------------

The release run's database is the same as this one, so the figures of this section are the release's.
They were first read on the third attempt's clone; the ECO report and sign-off's figures were read on
the release run's too, and are equal.

The ECO stage (``eco.rpt``):

::

   before setup SS   WNS     -9.1 ps  TNS      -9.1 ps  1 endpoints
   before hold SS    WNS    -16.3 ps  1 endpoints, 2 under the margin
   before max_slew        SS  22 pins over, worst 339.89 ps
   after  setup SS   WNS      5.0 ps  TNS       0.0 ps  0 endpoints
   routed repair  5 cells added, 695 nets routed again, 0 router violations; before routing 0 hold endpoints and 0 slew nets left
     hold  u_gather.select_left[0][59]$_DFF_P_/SI: 4 buffers, hold 10.6 ps at the worse corner before routing
     slew  net17727: 19 pins over; eco_slew_424054 drives 27 of its loads (setup through them 447.2 ps before)
   routed setup SS   WNS      4.9 ps  TNS       0.0 ps  0 endpoints
   routed hold SS    WNS      7.1 ps  0 endpoints, 1 under the margin
   routed hold FF    WNS      5.4 ps  0 endpoints, 145 under the margin
   routed max_slew        SS  0 pins over, worst - ps
   swaps          12 kept (11 for setup, 1 for slew, 0 undone for hold at a margin of 10 ps)
   SLVT share     6.2% before, 6.2% after, limit 28%

Sign-off (``build/signoff/full/report.json`` of the clone; runs/signoff.csv is its record):

.. list-table::
   :header-rows: 1

   * - check
     - release 1.1 (1858955)
     - release 1.2 (10a4f4d, and the third attempt at f28243c alike)
   * - verdict
     - SIGNOFF PASS, 28 passed
     - SIGNOFF PASS, 28 passed
   * - setup, func SS / TT / FF
     - +6.4 / +129.7 / +171.7 ps
     - +4.9 ps (``u_gather.g_lane[0].u_lane.top_sum[27]``) / +127.7 / +180.6 ps
   * - setup, shift SS
     - +328.7 ps
     - +319.3 ps
   * - hold, SS / TT / FF (both modes)
     - +10.5 / +5.2 / +1.9 ps
     - +9.2 / +7.6 / +5.4 ps
   * - slew, worst pin at SS
     - under 320 ps
     - 311.5 ps, no pin over
   * - clock slew at the flops, TT
     - 23.7 ps
     - 27.1 ps (limit 60)
   * - port registers from the mean, SS / FF
     - 34.0 / 38.6 ps
     - 34.6 / 37.6 ps (limit 44.4)
   * - placed cells, cell area
     - 101,870, 14,196 um2
     - 103,208, 14,365 um2
   * - wire length, vias
     - 828,855 um
     - 828,557 um, 1,140,843
   * - workload power, static IR drop (estimates)
     - 100.1 mW, 2.11%
     - 100.2 mW, 2.11%
   * - DRC, router violations
     - 0, 0
     - 0, 0

The worst path of each mode and corner is in release-1.2-paths.txt (``scripts/path_excerpts.py``), the
routed layout in release-1.2-route.png and the spare modules over it in release-1.2-spares.png (``make
route-picture`` and ``make spares-picture`` on this database).

``make check-layout`` on the final database: SLVT share 6.2% (6,352 of 103,208 cells), utilization 48.4%
over the L (46.3% at the start), global route 0 overflow. Signal wire against free track length over the
crossbar region, and global-route use there, release 1.1 first:

.. list-table::
   :header-rows: 1

   * - layer
     - M2
     - M3
     - M4
     - M5
     - M6
     - M7
   * - share of free tracks
     - 22.5 / 22.6%
     - 30.4 / 30.3%
     - 21.5 / 21.7%
     - 13.5 / 13.3%
     - 8.0 / 7.9%
     - 4.0 / 4.2%
   * - global route use
     - 70.8 / 70.9%
     - 63.5 / 63.5%
     - 49.2 / 49.3%
     - 42.0 / 41.9%
     - 45.9 / 45.8%
     - 39.0 / 39.1%

The spares cost sign-off nothing here: every figure is within a few picoseconds or a tenth of a point of
release 1.1's.

``make clock-report`` on the final database: ``clk`` insertion 432.9 ps mean at SS with 73.7 ps of skew
at the flops, and 259.5 ps at FF; port registers within +36.9 ps at SS and +42.1 ps at FF of the flop
mean (limit 44.4 ps); SRAM leads 28.8 to 93.4 ps at SS (8 of 10 outside 30 to 60 ps) and -2.3 to 45.4 ps
at FF (4 of 10 outside), with no hold buffer on any of the 1,392 SRAM inputs and hold met in sign-off.
Both stay the misses listed in signoff/pending (clock_tree_targets, sram_clock_lead).

Hand-off views: ``make views VIEWS_CORES=4 FLOW_WORK=<this clone's build/flow>`` on a clean clone of
f28243c, 14:19 to 14:38. The views check gave 0 misses, and the top check 0 misses: worst model against
flat -20.0 / +13.7 ps at SS and -13.0 / +8.8 ps at FF in func (shift -20.0 / +13.7 and -13.0 / +8.2 ps),
against 30 and 15 ps; the top's global route 0 overflow with 261 cells in the notch.


First run
---------

The sections from here to "Third attempt" describe the first run (89dbea4, from 05:02), whose flow is
the tree step of release 1.1 with the spares.

Flow
~~~~

.. list-table::
   :header-rows: 1

   * - stage
     - time
     - result
   * - synthesis
     - 3.0 min
     - the netlist of release 1.1, byte for byte
   * - floorplan, placement
     - 0.4 min, 8.7 min
     - 1,120 spare cells in 80 modules (75 on the grid, 5 filling holes), chains of 1,643 to 1,644 and
       138 flops as before
   * - clock tree and its repair
     - 6.7 min
     - setup +0.06 ps, hold +9.8 ps, 3,271 hold buffers, port registers -27.4 to +33.1 ps at SS
   * - global route and its repair
     - 14.9 min
     - 0 overflow, setup +0.02 ps, hold +10.0 ps, 171 hold buffers, worst slew 255.6 ps at SS
   * - detailed route
     - 60.6 min, 38.7 GB peak
     - 0 violations
   * - ECO stage
     - 37.2 min, 42.1 GB peak
     - stopped, FLW-0974

Every figure up to global route equals trial 2 of runs/spares-grt.rst, so the flow repeats exactly.

The router violation
~~~~~~~~~~~~~~~~~~~~

The routed repair placed 4 new cells and routed every net with a port again. The router then kept one
M2 spacing violation through all 64 iterations, at the notch's west edge::

   violation type: Metal Spacing
       srcs: obstruction: ... net:pix_tdata[54]
       bbox = (137.6870, 153.6660) - (137.7000, 153.6840) on Layer M2
   [ERROR FLW-0974] The detailed router left 1 violations after the routed repair

The first detailed route had placed ``pix_tdata[54]`` without a violation. Commit 19dc51d makes the ECO
stage take the wires off a net that the router leaves with a violation and route it again, up to twice.
The ECO stage ran once more in the same clone with that file (from 07:37). The violation came back
identically before the first retry, and the retry's own routing stood at 2 violations after about ten
iterations at 08:33, when it was stopped to leave time for the sign-off run that followed. The retry did
not clear the violation. The offending M2 shape lay 13 nm from the notch obstruction, 2.3 um below the
port's pin, where the first route had kept M1 to M3 off the edge; eba7bc4 keeps M1 to M3 off strips inside the notch edges for
the repair's routing, and with it the ECO stage on this database routed with 0 violations (first table).

Routed database without the ECO stage
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

To give sign-off figures for the spares, the same clone finished the routed database without the ECO
stage (``PRE_FILLCELL_TCL=`` on the flow's fill, report and GDS steps, 08:33 to 08:38) and ran
``signoff run signoff/fxe.toml -j 10`` on it without ``--record``. This database has neither the ECO's Vt
swaps nor its hold buffers, so it is not a release candidate.

.. list-table::
   :header-rows: 1

   * - check
     - release 1.1 (1858955)
     - release 1.2 database without the ECO stage (89dbea4)
   * - setup, func SS
     - +6.4 ps
     - -1.8 ps on 1 endpoint (``u_gather.g_lane[2].u_lane.top_sum[27]``)
   * - setup, func TT and FF
     - +129.7 ps, +171.7 ps
     - +138.2 ps, +182.2 ps
   * - setup, shift SS
     - +328.7 ps
     - +333.9 ps
   * - hold, func and shift
     - +10.5 ps at SS, +5.2 ps at TT, +1.9 ps at FF
     - -14.7 ps at SS, -7.4 ps at TT, -4.1 ps at FF, all on ``u_gather.select_left[0][59]``/SI
   * - slew over 320 ps
     - none
     - 4 pins at SS, the worst 320.5 ps (``_131968_/B2``)
   * - clock slew at the flops
     - passed
     - 71.8 ps at TT on 1 of 13,283 pins, against 60 ps
   * - every other check (structure, equiv, rtl, gatesim, LVS, DRC, routing, power, IR drop and more)
     - passed
     - passed, 26 checks in all

The run (08:39 to 09:05) gave SIGNOFF FAIL with 26 checks passed and slack, clocks and electrical
failed. Besides the rows above, the clocks check found one flop clock pin at TT over its 60 ps slew limit
(71.8 ps at ``u_pix_out.storage[15][57]``/CLK), which release 1.1 did not have. The tree builder had hung
that flop on the branch net ``clknet_5_20_0_output_clk``, 44 um from its driver, among ten leaf buffers
and a dummy load; 660be17 moves such a flop below the nearest leaf buffer (first table).

The misses are the ones that the ECO stage exists to mend. In release 1.1 its routed repair put hold
buffers in front of two scan inputs of the same kind and its swaps cleared the slew pins, and the setup
miss is within what its Vt swaps took back there. Without a run that passes the ECO stage this is not
shown.

Spare cells
~~~~~~~~~~~

``make check-spares`` and ``make test-check-spares`` on that final database (the spares are the same
with or without the ECO stage, which locks every other cell):

::

   ok    spare cells                1120 in 80 modules, 1120 placed, 1.09% of 103202 placed logic cells, every module has every kind
   ok    inputs on ties             2480 input pins, each on its module's tie (gates TIEHI, flops TIELO)
   ok    outputs unread             960 gate and flop outputs unread (960 open, 0 on a net without load), 160 tie nets feed 2480 pins of their own module
   ok    clock and scan             160 flops with CLK, SE and SI on their module's tie, 160 spare nets reach no other cell or port
   ok    dont_touch                 960 gates and ties dont_touch, 160 flops not
   ok    threshold voltage          1120 of 1120 spares LVT
   ok    distance to module         25.4 um at (135.5, 165.2), nearest spare_m54, limit 30 um, 0 of 162219 points at 0.5 um over it,
                                    80 modules, largest spread 2.9 um (spare_m26), over macros and their halo 38.6 um at (273.2, 2.2), not counted
   check_spares rejected spares_drive_logic on outputs, as it must
   check_spares rejected spares_area_without_module on distance, as it must

The pictures and paths excerpt in runs/ are now the third attempt's; the spares stand where they stood
here.

Clock tree
~~~~~~~~~~

``make clock-report`` and ``make check-layout`` on the same database:

.. list-table::
   :header-rows: 1

   * - figure
     - release 1.1
     - release 1.2 without the ECO stage
   * - ``clk`` mean insertion and skew at the flops, SS
     - 437.2 ps, 71.9 ps
     - 431.7 ps, 74.6 ps
   * - ``clk`` mean insertion and skew at the flops, FF
     - 258.5 ps, 75.0 ps
     - 258.6 ps, 75.0 ps
   * - port registers from the flop mean, SS / FF
     - +34.0 / +38.6 ps
     - +36.3 / +41.5 ps (``u_pix_out.out_entry[105]``), within 44.4 ps
   * - SRAM leads inside 30 to 60 ps, SS / FF
     - 4 / 4 of 10
     - 2 / 6 of 10
   * - SLVT share
     - 6.3%
     - 6.1%
   * - utilization over the L, at the start and routed
     - 46.3%, 48.1%
     - 46.3%, 48.4%

Signal wire against free track length over the crossbar region, and global-route use there, release 1.1
first:

.. list-table::
   :header-rows: 1

   * - layer
     - M2
     - M3
     - M4
     - M5
     - M6
     - M7
   * - share of free tracks
     - 22.5 / 22.6%
     - 30.4 / 30.3%
     - 21.5 / 21.6%
     - 13.5 / 13.3%
     - 8.0 / 7.9%
     - 4.0 / 4.2%
   * - global route use
     - 70.8 / 66.3%
     - 63.5 / 58.0%
     - 49.2 / 45.0%
     - 42.0 / 42.1%
     - 45.9 / 47.0%
     - 39.0 / 40.5%

The spares cost the crossbar nothing it can measure here. Note that this database has no ECO reroute,
which in release 1.1 came after global route.

Hand-off views
~~~~~~~~~~~~~~

``make views VIEWS_CORES=4`` on a clean clone of 19dc51d, with ``FLOW_WORK`` at this clone's build, from
08:37 to 08:53, on the database without the ECO stage. The views check gave 0 misses, and the top check
passed: worst model against flat -20.2 / +13.9 ps at SS and -13.1 / +8.3 ps at FF (func; shift the same
within 0.2 ps), against 30 and 15 ps, and the top's global route 0 overflow with 261 cells in the notch.
These views are of a database that is not signed off and are not handed off.

Release bars
------------

``signoff run signoff/fxe.toml -j 10 --release --out build/signoff/release`` on the release run's build
(the clone of 10a4f4d, 18:55 to 19:18) gave **SIGNOFF PASS with 29 checks passed**; not applicable:
frozen, antenna, rebuilt, levels, faults. Its record check compared 16 figures with runs/signoff.csv and
passed them all.

CI (``.ci/run`` with an empty HOME) on a clean clone of dc31e2f, the commit that records this run, ran
from 18:58 to 19:14 and ended with status 0.

Not run
-------

- The third attempt's own proofs, sweep and reset simulation had not finished when its figures were
  written; the release run ran them all (under "Release run").

.. image:: release-1.2-route.png

Shift mode
----------

The shift figures above are sign-off's, and they cover every register, those behind the clock gates
included. This release's shift SDC held ``scan_en`` and ``scan_mode`` at 1 on the ports, which reach
every gate's SE, but sign-off reads a copy of the kit's SEQ Liberty in which the gate's clock arcs carry
no ``when`` condition, so the clock passed the gates. Its shift reports at SS hold 28,557 setup
endpoints, 14,874 of them in ``u_gather``, and paths to all 9 ``scan_out`` bits and 244 pixel-stream
outputs. OpenSTA with the kit's own Liberty, as the flow's reports and ``make views`` read it, gave the
registers behind the gates no clock in ``shift``, so this release's shift models carry no arc of
``scan_out[7:0]`` or the pixel stream (runs/views-top.rst). The scan paths between flops are timed in
``func`` too, and the worst hold at SS lies on the same SI pin in both modes (``u_vinterp.issue_vy[50]``/SI from ``scan_in[1]``, +9.2 ps). The shift SDC now
holds the scan flops' SE pins instead (runs/shift-mode.rst).
