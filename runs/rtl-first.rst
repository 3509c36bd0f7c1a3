rtl-first
=========

The first synthesis and placement of the real RTL (``LANES`` = 8), which sized the outline. Placed timing
at the slow corner with scan flops, clock gates, 5% OCV (15% on the SRAMs) and uncertainty, ideal clocks.
The RTL's file list was design.json's plus ``rtl/fxe_xbar_line.sv``, which ``fxe_gather`` instantiates and
design.json did not yet list.

Outline
-------

Synthesis at the slow corner gave 119,967 cells and 14,585 um2 of standard cells, 11,856 of them flops
(DFFHQNx1). The scan swap adds 0.0729 um2 a flop, so 15,450 um2 at the start::

   core area over the L = (15,450 + 11,798) / 0.46 = 59,234 um2

With the core 2.16 um inside the die on every edge, a 286.74 um square bounding box gives 59,206 um2 over
the L, and the floorplan measured 46.4% at the start (15,689 um2 after the floorplan's tie cells and
sizing). This is about 3,100 um2 more cells than the plan's estimate of 8,700 um2 and 120,000 cells
against the planned 50,000, so the box is 286.74 um rather than 244 um. The banks' pin channels came out
35.9 um wide in the northwest arm and 38.0 um in the southeast arm.

Run
---

- ``make place``, with the endpoint check held back by a copy of the two hooks: that check, run right after
  the scan swap, named 5 registers of ``u_vinterp`` unconstrained. A fresh session on the same database
  found none, and none at placement, so the check now runs after macro placement in a fresh session.
- Global placement took 22 minutes on 6 threads, the whole placement stage 35 minutes.
- ``signoff run signoff/fxe.toml --early 3_place.odb``: lock, placement (taps), exceptions, constrained and
  sdc all passed, SIGNOFF PARTIAL. 50,320 timed endpoints, 1,160 under exceptions.
- check_floorplan: 10 items, none missed (start utilization 46.4%, SLVT 8.1% of 129,700 cells).
- Global route without a clock tree: 0 overflow, 19.6% of the resources, 1,100 mm of wire.

.. list-table::
   :header-rows: 1

   * - layer
     - usage
     - overflow
   * - M2
     - 33.7%
     - 0
   * - M3
     - 34.0%
     - 0
   * - M4
     - 14.5%
     - 0
   * - M5
     - 11.7%
     - 0
   * - M6
     - 13.8%
     - 0
   * - M7
     - 1.3%
     - 0

Timing
------

557 endpoints fail setup, WNS -377.8 ps, TNS -38,820 ps. Worst hold before the tree -13.2 ps (fast).
By unit:

.. list-table::
   :header-rows: 1

   * - unit
     - failing endpoints
     - worst slack (ps)
     - path
   * - u_frame_in
     - 26
     - -377.8
     - frame_tvalid (445 ps in) through 24 gates to frame_tready; lines_filled -227
   * - u_vinterp
     - 371
     - -216.2
     - select_weight_x, buffered to 34 and 41 loads, then the blend product into blend_top_x
   * - u_seq
     - 9
     - -69.0
     - pix_tready (311 ps in) to status_line
   * - u_gather
     - 71
     - -61.5
     - lane fraction_y_held to pixel (filter sum)
   * - u_splat
     - 69
     - -34.1
     - u_cdc.snapshot_height to column_last
   * - u_vec_in
     - 11
     - -33.0
     - u_cdc.snapshot_height to stored

The worst path::

   445.0  445.0 v input external delay
     4.9  449.9 v frame_tvalid (in)
   101.3  660.9 v _223209_/Y (AND5x2_ASAP7_75t_SL)
   ... 20 more OA21, OA22, OA222 and MAJ gates ...
    10.0 1208.1 ^ _223312_/Y (NOR2x1_ASAP7_75t_SL)
         1208.1 ^ u_frame_in.frame_tready$_SDFF_PN0_/D
          830.3   data required time
         -377.8   slack (VIOLATED)

Synthesis folded the two prepared outcomes (``open_same``, ``open_next``) into the comparisons, so
frame_tvalid lands at the head of the line and frame_height comparisons. The RTL fix is to register both
outcomes and the next line count, so that the accepted beat only selects. In u_vinterp the blend of a
10-bit vector by a 4-bit weight follows a weight register with 75 loads in the same cycle: one weight
register per lane and component, or a stage between select and blend, is needed. The four smaller groups
(-34 to -69 ps) are within reach of setup repair, which this stage of the flow does not run.

Not done here: clock tree, repair after the tree, detailed routing. The picture is rtl-first-place.png.
