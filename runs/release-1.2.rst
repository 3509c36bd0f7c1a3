release-1.2
===========

``make signoff NUM_CORES=8 SIGNOFF_CORES=10`` as one command, on a clean clone of commit 89dbea4 with an
empty build folder, from 05:02 UTC on 2026-12-25. It is release 1.1's block with the spare cells of
doc/plan.rst ("Spare cells") and the port-register balancing that they needed (runs/spares-grt.rst). A
first start on af84b49 was stopped in placement, 20 minutes in, to take 89dbea4, whose bad copies leave
the spares alone.

The run did not finish. The ECO stage's routed repair stopped the flow at 07:25 with FLW-0974, because
the detailed router left one violation, so no sign-off verdict exists for a release-1.2 database that
went through the whole flow. **Release 1.2 is not signed off.** The block goes out as release 1.1
(1858955), and the best database with the spares is the routed one described below.

Flow
----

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
--------------------

The routed repair placed 4 new cells and routed every net with a port again. The router then kept one
M2 spacing violation through all 64 iterations, at the notch's west edge::

   violation type: Metal Spacing
       srcs: obstruction: ... net:pix_tdata[54]
       bbox = (137.6870, 153.6660) - (137.7000, 153.6840) on Layer M2
   [ERROR FLW-0974] The detailed router left 1 violations after the routed repair

The first detailed route had placed ``pix_tdata[54]`` without a violation. Commit 19dc51d makes the ECO
stage take the wires off a net that the router leaves with a violation and route it again, up to twice.
We ran the ECO stage once more in the same clone with that file (from 07:37). The violation came back
identically before the first retry, and the retry's own routing stood at 2 violations after about ten
iterations at 08:33, when it was stopped, because the sign-off run that had to follow could not end before
the landing. So the retry has not been seen to clear the violation, and the cause (the pin access of a
port on the notch edge after a full reroute of the port nets) is open.

Routed database without the ECO stage
-------------------------------------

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
(71.8 ps at ``u_pix_out.storage[15][57]``/CLK), which release 1.1 did not have. Its cause was not looked
into. The worst path of each mode and corner is in release-1.2-paths.txt (``scripts/path_excerpts.py``).

The misses are the ones that the ECO stage exists to mend. In release 1.1 its routed repair put hold
buffers in front of two scan inputs of the same kind and its swaps cleared the slew pins, and the setup
miss is within what its Vt swaps took back there. Without a run that passes the ECO stage this is not
shown.

Spare cells
-----------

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

The spare modules over the final layout are in release-1.2-spares.png, and the routed layout in
release-1.2-route.png.

Clock tree
----------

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
--------------

``make views VIEWS_CORES=4`` on a clean clone of 19dc51d, with ``FLOW_WORK`` at this clone's build, from
08:37 to 08:53, on the database without the ECO stage. The views check gave 0 misses, and the top check
passed: worst model against flat -20.2 / +13.9 ps at SS and -13.1 / +8.3 ps at FF (func; shift the same
within 0.2 ps), against 30 and 15 ps, and the top's global route 0 overflow with 261 cells in the notch.
These views are of a database that is not signed off and are not handed off.

Not run
-------

- A clean ``make signoff`` that passes the ECO stage, and so a signed-off release 1.2.
- ``signoff run --record`` and ``--release``: the sign-off run above is on a database without the ECO
  stage and writes no record.
- The other own checks of ``make signoff`` on this database (ECO bad copies, routing audit, scan shift,
  proofs, column-entry sweep, four-state reset). The proofs, sweep and reset simulation read the RTL,
  which is release 1.1's, and CI ran them on 89dbea4.

.. image:: release-1.2-route.png
