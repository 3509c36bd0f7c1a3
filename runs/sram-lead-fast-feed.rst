sram-lead-fast-feed
===================

A third try at the SRAM clock lead of 30 to 60 ps at SS and FF (doc/plan.rst), judged at the tree step
and at global route. It started from ``3_place.odb`` of run release-1.1 (commit 1858955) and ran the
flow's ``do-cts`` and ``do-grt`` steps with ``NUM_CORES=4`` on 2026-12-24, 23:23 to 23:59 UTC, with
``cts_post.tcl`` changed as below. It is commit 4d9f8d1 on the branch ``sram-lead-fast-feed`` and is not
in the main line.

What changed
------------

The two tries before it fed each SRAM from the latest ungated net that still arrived early enough,
over BUFx12 repeaters every 50 um, and set its lead with BUFx12 delay buffers. The arm-end banks then
came out short at FF even with no delay buffer (``u_lb_bank0`` 10.2 ps at the tree step, 7.2 ps routed),
and the others long at SS. Liberty gives the reason. At 30 ps of input slew, the SS to FF delay ratio of
a BUFx12 (LVT) is 0.61 to 0.63, that of a BUFx2 under a 10 to 20 fF load 0.50 to 0.53, and the flops'
tree, through a clock gate and seven levels, ran at 0.60 (433.3 and 259.2 ps in post-1.0-signoff). Only
a path with a smaller ratio than the flops' can lead them by the same amount at both corners. This try
therefore

- fed every SRAM from the root net of the ungated tree (``clknet_0_clk``),
- used BUFx12f repeaters every 80 um,
- set the lead with BUFx2 delay cells, and
- weighted a miss at FF ten times one at SS when it chose their count, since the plan gives FF the
  priority.

Results
-------

Leads from ``make clock-report`` on ``4_cts.odb`` (placement parasitics, one corner a session). The main
line's leads are from the same report on the routed database of post-1.0-signoff, whose tree step is
the main line's, and its other figures from the logs of release-1.1 on the same placement.

.. list-table::
   :header-rows: 1

   * - figure
     - main line
     - this try
   * - SRAM leads at SS
     - 32.2 to 95.2 ps, 4 of 10 inside (routed)
     - 46.5 to 120.8 ps, 2 of 10 inside (tree step)
   * - SRAM leads at FF
     - 7.2 to 43.6 ps, 2 of 10 inside (routed)
     - 34.7 to 51.1 ps, 10 of 10 inside (tree step)
   * - delay cells before the SRAMs
     - 0 to 2 BUFx12
     - 0 to 9 BUFx2 (9 on both grid RAMs, 0 on banks 0, 6 and 7)
   * - setup after the tree's repair, SS
     - -0.32 ps
     - +0.30 ps
   * - hold endpoints at global route, before repair
     - 275, worst -4.4 ps
     - 574, worst -19.3 ps at ``u_gather.u_xbar_odd.window[0]``
   * - hold buffers from global route's repair
     - 66
     - 695
   * - setup after global route's repair
     - +0.09 ps
     - -2.64 ps on 2 endpoints (``u_vinterp.column_blend_x``)

The FF window was met on every SRAM, the SS window on two. A bank whose FF lead sits at the window's
floor (``u_lb_bank0``, 31.1 ps at the tree step with no delay cell) is 96.6 ps ahead at SS. The earlier
SRAM clocks also move the read data earlier at FF, and the crossbar's window registers then missed
hold by up to 19.3 ps, which cost 629 more hold buffers in the crossbar region.

Decision
--------

Not taken. It misses the SS side on eight SRAMs, as the ratios predict, and pays for the FF side with
hold buffers where the wiring is densest. Hold at the SRAM inputs already passes in post-1.0-signoff
with no hold buffer there. With the kit's LVT and SLVT buffers, this is the third try that misses the
window at both corners, and the lead stays listed in signoff/pending with its best figure.
