post-1.0-grt
============

``make signoff NUM_CORES=8 SIGNOFF_CORES=10`` on a clean clone of commit 9d4b5ec with an empty build
folder, started at 15:30 UTC on 2026-12-24 and stopped at 16:13 during detailed routing (its first iteration,
20% done with 0 violations). It has no routed, extracted or sign-off figure. It judges, at the tree step and at global route, the three changes after release 1.0
taken together: the column entries registered from ``group_x_next`` (6b39dbb), the port registers
balanced in the tree step (fb33037) and the packed interpolator arrays (d0381ac). The ECO stage of
9d4b5ec runs after detailed routing, so this run does not reach it.

Figures of the tree step come from its own log (``4_1_cts.log``, parasitics estimated from placement).
Figures at global route come from a timing session on ``5_1_grt.odb`` with global-route parasitics, the
flow's SDC and both corners (a scratch script that reports ``find_timing_paths`` counts,
``report_worst_slack``, ``report_tns`` and the worst endpoints).

Flow
----

.. list-table::
   :header-rows: 1

   * - stage
     - time
     - result
   * - synthesis
     - 2.9 min
     -
   * - global placement, resizing
     - 6.3 min, 0.9 min
     -
   * - clock tree and its repair
     - 7.1 min
     - setup -0.32 ps, hold +9.9 ps, 3,181 hold buffers
   * - global route and its repair
     - 13.9 min
     - 0 overflow, setup +0.1 ps after repair (from -54.6 ps), 66 hold buffers, 101,859 cells

Against release 1.0
-------------------

.. list-table::
   :header-rows: 1

   * - figure
     - release-1.0 (a2ffb00)
     - post-1.0-grt (9d4b5ec)
   * - setup after the tree's repair, SS
     - -33.7 ps
     - -0.3 ps
   * - hold buffers from the tree's repair
     - 3,735
     - 3,181
   * - port registers of ``clk`` against the flop mean, tree step, SS
     - not measured at the tree step; 71.5 ps at sign-off
     - -27.3 to +36.5 ps (585 registers), 10 beyond 30 ps and none beyond 44.4 ps
   * - the same at FF
     - 52.3 ps at sign-off
     - -26.9 to +39.6 ps
   * - SRAM clock lead, tree step, SS / FF
     - 25.7 to 83.3 / -5.2 to 41.3 ps at sign-off
     - 35.4 to 93.1 / 10.2 to 39.7 ps
   * - setup at global route, SS
     - -34.9 ps, 4 endpoints
     - +0.2 ps, 0 endpoints
   * - hold at global route, FF and SS
     - not read
     - +10.0 ps, 0 endpoints at either corner
   * - overflow at global route
     - 0
     - 0

Worst setup endpoints at global route, SS (slack in ps):

.. code-block:: text

   u_vinterp.issue_vx[8]                   0.2
   u_vinterp.column_blend_x[2][13]         0.3
   u_vec_in.row[7]                         0.5
   u_gather.g_lane[2].u_lane.top_sum[27]   0.7
   u_vec_in.row[6]                         0.7
   u_vinterp.column_blend_y[2][13]         0.7
   u_frame_in.frame_tready                 2.5

Reading
-------

The 16 cache-select endpoints of release 1.0 are gone: no ``select_*`` or ``entry_select`` register is
among the 25 worst endpoints of ``clk``, which reach +5.9 ps. The first reads of the new cache path are
``column_blend`` and ``issue_vx``, two stages later. The tree step found the port registers
within 44.4 ps of the flop mean at both corners on this placement, so its balancing moved no clock pin
here. Ten registers behind the output gate stay beyond 30 ps, since the step moves no pin across a clock
gate. The same step on the release-1.0 placement moved 6 pins and added 72 delay buffers, and there the
frame input lost the late clock that had hidden its path (``frame_tvalid`` to ``u_frame_in.lb_write[3]``,
-76.9 ps after the tree's repair). On this placement that path is not among the worst.

Repair at global route stops at zero, so many endpoints sit within a few picoseconds of it. In release
1.0 the worst setup slack went from -34.9 ps at global route to -62.7 ps at sign-off, on another path. The ECO stage's Vt
swaps took the routed release-1.0 block from -62.7 ps to -1.7 ps, so this margin has to come from the
routed block and the ECO stage together, which this run does not show.

SRAM leads at SS are 35.4 to 93.1 ps, above the 60 ps of the window on six banks, and at FF three
SRAMs are under 30 ps (bank 0 at 10.2 ps, bank 7 at 18.7 ps, grid RAM 0 at 20.5 ps).
