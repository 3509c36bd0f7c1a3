outline-275
===========

``make flow-ci test-check-floorplan`` on a clean clone of commit 322c414, with the outline derived again
from the rtl-ci synthesis: 275.40 um square, cut to the L (54,522 um2 of core). It ran synthesis,
floorplan and placement, the early sign-off, check_floorplan and the bad-pin case, as CI does, in 45
minutes on 8 threads.

Result
------

Every check passed::

   PASS  lock, placement (taps of 100,003 cells), exceptions, constrained, sdc   (signoff --early)
   ok    start utilization          46.4% over the L (target 46 +- 1), core 54523 um2
   ok    pin sides                  688 ports, 0 on a wrong edge, 0 unplaced
   ok    macro orientation          0:MY 1:R0 2:MY 3:R0 4:R180 5:MX 6:R180 7:MX u_grid_ram0:MY u_grid_ram1:R0
   ok    scan flops                 12633 scan flops, 0 plain
   ok    SLVT share                 6.2% of 100003 cells (limit 28%)
   check_floorplan: 10 items, 0 missed

On the copy with ``pix_tdata[0]`` moved to the west edge, check_floorplan reported
``MISS pin sides ... 1 on a wrong edge`` and the target went on, as it must.

Timing
------

Slow corner, ideal clocks, no setup repair at this stage: WNS -85.4 ps, TNS -11,619 ps (rtl-ci: -112.9 and
-22,942 on the larger outline). The worst path is ``u_cdc.snapshot_height`` to
``u_vinterp.select_bottom_y``, a comparison with the frame's last grid row in the same cycle as the row
select. Commit aa4b158 registers ``grid_rows - 1`` once a frame for it, and moves the handshake inputs
(``pix_tready``, ``frame_tvalid``) off the counters, but has not been placed yet. The lane's final sum
(about -40 ps in rtl-ci) is unchanged.

Not done here: clock tree, repair after the tree, routing. The picture is outline-275-place.png.

Follow-up on aa4b158
--------------------

The same target on a clean clone of aa4b158, whose RTL moves the handshake inputs off the counters and
registers the last grid row, placed with WNS -110.4 ps and TNS -20,771 ps, worse than above. The worst path
now starts at ``scan_en`` (input delay 30% of the period, left free in the flow's SDC) and ends at
``u_holefill.pick1``. The path itself was not read yet, so its cause is open. Reading that path is the next work. The early sign-off and the floorplan check were not read for this run.
