rtl-ci
======

``make flow-ci`` from an empty build folder, on the RTL as it stood 90 minutes after rtl-first (98,523
cells at synthesis, 12,624 flops). It ran synthesis, floorplan and placement, the early sign-off and
check_floorplan. The file list was design.json's plus ``rtl/fxe_xbar_line.sv``, as in rtl-first. Since
rtl-first, the scan input of each swapped flop shares its D net instead of looping back its own output,
so that a synchronizer's first stage keeps a single source.

Result
------

The target failed, as it must, on one item of check_floorplan::

   MISS  start utilization          42.5% over the L (target 46 +- 1), core 59206 um2
   check_floorplan: 10 items, 1 missed

The RTL lost 2,300 um2 of cells since the outline was sized (13,387 um2 at the start, against 15,689).
At this size the outline would be 275.40 um square (46.2%). We keep 286.74 um until the RTL is frozen,
when the outline is derived again and fixed.

Everything else passed:

- the flow's own checks: every constraint matches, every endpoint is constrained, 10 macros legal, every
  supply pin connected (at floorplan, macro placement, power grid and detailed placement);
- ``signoff run --early``: lock, placement (taps of 99,976 cells), exceptions, constrained and sdc passed,
  SIGNOFF PARTIAL;
- check_floorplan: the other 9 items, SLVT 5.4%.

The run took 46 minutes: synthesis 5.5, floorplan 4, global placement 14, resizing 5.5, detailed
placement 5.5, early sign-off 2.5.

Timing
------

Slow corner, ideal clocks: WNS -112.9 ps, TNS -22,942 ps (797 endpoints, the scan inputs counted
beside their D pins), hold -9.3 ps at the fast corner.

.. list-table::
   :header-rows: 1

   * - unit
     - worst slack (ps)
     - path
   * - u_seq
     - -112.9
     - pix_tready (311 ps in) through a chain of OR gates into the status_frames counter
   * - u_pix_out
     - -81.3
     - pix_tready to out_entry
   * - u_frame_in
     - -73.1
     - frame_tvalid (445 ps in) to slot_base
   * - u_vinterp
     - -72.9
     - u_cdc.snapshot_height to select_bottom_x
   * - u_gather
     - -40.2
     - lane fraction_y_held to pixel

The three worst start at a stream handshake input, which arrives at 311 or 445 ps: the logic behind
pix_tready, frame_tvalid and vec_tvalid must select between prepared results rather than feed a counter
or comparison. The -378 ps of rtl-first in u_frame_in is down to -73 ps, and u_vinterp from -216 ps
to -73 ps.
