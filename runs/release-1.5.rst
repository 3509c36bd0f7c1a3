Release 1.5: no flop left on a clock branch net
================================================

Release 1.5 is release 1.4's RTL (revision 1, ``ID.REVISION`` 1) laid out anew with one change in the
tree step (design_review.rst, F4). No RTL, testbench, SDC or floorplan input changed.

The fault
---------

Release 1.4's ``clk`` skew at the flops was 93.1 ps at SS and 86.0 ps at FF after routing, against the
plan's 60 and 45 ps and against release 1.2's 73.7 ps at SS. ``make clock-report`` on release 1.4's tree
step database (``4_cts.odb`` of its release run, placement estimate) gave 96.6 ps at SS (415.2 to 511.8
ps) and 85.9 ps at FF (232.9 to 318.8 ps). Two flops stood apart from the rest, ``u_seq.group_x[2]`` at
415.2 ps and ``u_pix_out.storage[6][11]`` at 416.8 ps at SS, where every other flop came at 443.0 ps or
later. The builder had hung each on a branch net beside the leaf buffers that the net feeds:

- ``u_seq.group_x[2]`` on ``clknet_3_6_0_clk_regs`` (driven by ``clkbuf_3_6_0_clk_regs``, six BUFx12 leaf
  buffers on the net), 39.3 ps of slew at its clock pin;
- ``u_pix_out.storage[6][11]`` on ``clknet_5_0_0_output_clk`` (five leaf buffers on the net), 38.8 ps.

So each was clocked one buffer level, about 27 ps at SS, ahead of its neighbours. The tree step's
"Flops on branch nets" moved such a flop only when its clock pin had more than 45 ps of slew; these two
had less and stayed.

The mend (commit 32f35b6)
-------------------------

``flow/cts_post.tcl`` now moves every flop on a clock net that also feeds a buffer, whatever its slew, to
the output of the nearest buffer on that net whose output clocks flops, and stops with FLW-0922 if such a
flop remains. The balancing's lifts of port registers, which come after this step, are unchanged.

The check: ``make clock-report`` now names every flop, port registers apart, that sits on a clock net
beside a buffer of the tree (a buffer whose output reaches more than port registers), and fails if there
is one. On release 1.4's databases it fails and names both flops:

::

    4_cts.odb, SS and FF:
    MISS branch flops 2 beside a buffer of the tree: u_pix_out.storage[6][11]$_DFFE_PP_ on clknet_5_0_0_output_clk;
         u_seq.group_x[2]$_DFF_P_ on clknet_3_6_0_clk_regs
    6_final.odb, SS and FF: the same two

On release 1.5's tree step and final databases it gives ``ok   branch flops 0 beside a buffer of the
tree``. ``make test-clock-report`` now also lifts the first flop of ``u_seq.group_x`` from its leaf net to
the net above its leaf buffer and requires the report to name it; on release 1.5's final database it
named ``u_seq.group_x[0]`` on ``clknet_3_2_0_clk_regs``. The report also names the three earliest and
latest flops of each clock.

Release run
-----------

A clean clone of 32f35b6 in ``/var/cache/fxe/rel15``, with ``build/`` empty, ran ``make gds NUM_CORES=8``
from 13:43 to 15:49. The clone was then brought to a84e6a2, which changes no input of the flow (``git diff
32f35b6 a84e6a2 -- flow rtl tb design.json`` is empty; the new commits change ``scripts/clock_report.tcl``,
the Makefile's ``test-clock-report``, a test case and documents), and ``make signoff NUM_CORES=8
SIGNOFF_CORES=10`` found every flow stage up to date and ran the sign-off and the own checks from 15:51.

.. list-table::
   :header-rows: 1

   * - stage
     - time
     - result
   * - synthesis
     - 3.1 min
     - 95,883 cells, 13,295 registers (as release 1.4)
   * - floorplan, placement
     - 1.0 min, 11.8 min
     - 1,120 spare cells in 80 modules; chains of 1,644 or 1,645 flops (8) and 140
   * - clock tree and its repair
     - 6.1 min
     - the two flops above moved below ``clkbuf_leaf_377_output_clk`` (5.4 um away) and
       ``clkbuf_leaf_48_clk_regs`` (2.8 um); worst flop clock slew 29.2 ps (39.3 ps in release 1.4); port
       registers -24.6 to +38.2 ps at SS and -24.8 to +39.4 ps at FF; setup +0.2 ps, hold +9.8 ps after 3,572
       hold buffers
   * - global route and its repair
     - 15.1 min
     - 0 overflow; 254 hold buffers more; worst slew 255.9 ps at SS
   * - detailed route
     - 71.2 min, 38.2 GB peak
     - 0 violations
   * - ECO stage
     - 2.4 min
     - setup +4.5 ps at SS, hold +6.8 ps at SS and +2.8 ps at FF, no slew or capacitance pin over: nothing
       to mend, 0 swaps
   * - final report and GDS
     - 4.8 min
     - ``6_final.odb``, ``6_final.spef``, ``6_final.gds``
   * - ``signoff run signoff/fxe.toml -j 10 --record``
     - 15:51 to about 16:16
     - **SIGNOFF PASS, 28 checks passed**; not applicable: frozen, antenna, rebuilt, levels, faults, record
       (14 figures written to ``runs/signoff.csv``)
   * - ``signoff run signoff/fxe.toml --release -j 6 --out build/signoff/release``, beside the own
       checks
     - about 16:17 to 17:02
     - **SIGNOFF PASS, 29 checks passed**; ``record`` compared 16 figures with ``runs/signoff.csv``
   * - own checks of ``make signoff``
     - about 16:16 to 16:56
     - all passed but the clock report (below)

Clock report
------------

``make clock-report`` on the final databases (``6_final.spef``, late arrivals, one session a corner):

.. list-table::
   :header-rows: 1

   * - figure
     - release 1.4, SS / FF
     - release 1.5, SS / FF
   * - ``clk`` insertion, min / mean / max
     - 377.8 / 430.3 / 470.9 ps, 215.0 / 256.7 / 301.1 ps
     - 400.6 / 428.2 / 467.6 ps, 231.2 / 255.2 / 298.8 ps
   * - skew at the flops
     - 93.1 ps, 86.0 ps
     - **67.0 ps, 67.6 ps**
   * - flops on branch nets
     - 2, 2
     - 0, 0
   * - port registers, widest from the flop mean
     - +35.0 ps, +39.0 ps
     - +33.7 ps, +38.1 ps
   * - SRAM lead over the mean of the flops that drive its inputs
     - 32.6 to 96.4 ps (5 of 10 outside 30 to 60), -1.8 to 44.7 ps (6 outside)
     - 35.4 to 94.2 ps (6 outside), 0.7 to 42.9 ps (6 outside)
   * - hold buffers
     - 3,845, none on the 1,392 SRAM inputs
     - 3,826, none on the SRAM inputs

At the tree step (placement estimate) the skew went from 96.6 to 68.9 ps at SS and from 85.9 to 68.7 ps at
FF, with the mean insertion unchanged (468.9 and 275.0 ps). After routing the earliest ``clk`` flops are
``u_vinterp.read_index`` and ``return_index`` at 400.6 ps at SS and ``u_frame_in.lb_write_data`` at
231.2 ps at FF; the latest at both corners are the output FIFO's entries ``u_pix_out.storage[*][116]``
(467.6 and 298.8 ps), below the output gate at the top of the northwest arm. The skew still misses the
plan's 60 and 45 ps, and the insertion its 400 and 250 ps.

Sign-off figures
----------------

From ``build/signoff/full/report.json``; worst paths in release-1.5-paths.txt.

.. list-table::
   :header-rows: 1

   * - figure
     - SS
     - TT
     - FF
   * - setup, ``func``
     - +4.5 ps (``u_gather.lane_fraction_x[17]`` to ``u_gather.g_lane[4].u_lane.top_sum[40]``)
     - +116.2 ps
     - +159.8 ps
   * - setup, ``shift``
     - +279.8 ps
     - +463.7 ps
     - +550.3 ps
   * - hold, both modes
     - +7.2 ps
     - +8.0 ps
     - +2.8 ps (``u_vinterp.column_blend_y[2][10]`` to ``u_gather.fraction_x[1][22]``)

Release 1.4 had setup +2.8 / +111.4 / +157.4 ps and hold +7.3 / +8.4 / +1.2 ps. Other sign-off figures:
102,741 placed cells, 14,298.0 um2 of cells, 829,524 um of wire, 0 router and 0 DRC violations, workload
power 100.2 mW (55.7 mW in the macros, estimate), static IR drop 2.09%, clock slew 22.8 ps (27.8 ps in
release 1.4), port skew 33.8 ps, sign-off's clock skew figure 59.6 ps (83.9 ps in release 1.4), 36.21
cycles a line.

SRAM inputs
-----------

``make sram-checks`` on the final database, one session a mode and corner, worst slack over the 1,392
SRAM inputs with the 10% check derate (without it, 5.0 ps more each); no input port reaches an SRAM
input:

.. list-table::
   :header-rows: 1

   * - corner
     - setup, ``func``
     - setup, ``shift``
     - hold, both modes
   * - SS
     - +208.8 ps (``u_lb_bank1`` ``ce_in``)
     - +9,319.8 ps
     - +65.0 ps (``u_grid_ram0`` ``wdata_in[25]``)
   * - TT
     - +380.0 ps (``u_lb_bank1`` ``ce_in``)
     - +9,491.0 ps
     - +26.9 ps (``u_grid_ram0`` ``wdata_in[25]``)
   * - FF
     - +475.1 ps (``u_lb_bank2`` ``addr_in[3]``)
     - +9,586.1 ps
     - +5.4 ps (``u_grid_ram0`` ``wdata_in[25]``)

``make test-sram-checks`` rejects the SDC without the ``-cell_check`` lines.

Own checks
----------

On the final database of the release run, from ``make signoff``:

- ``check-layout``: 5 items, 0 missed (SLVT share 6.6%, utilization 48.2% routed and 46.1% at the start;
  crossbar region 15,662 um2 with 23.1%, 30.5%, 22.9%, 13.4%, 8.3% and 4.2% of the free tracks on M2 to
  M7, global route 0 overflow); its five bad copies rejected, each on its own item.
- ``check-spares``: 8 items, 0 missed (1,120 spares in 80 modules, none used, 25.8 um at most from a row
  point to a module); both bad copies rejected.
- ``clock-report``: **failed** on the SRAM clock lead, as in every release since 1.1 (above); 0 flops on
  branch nets. Its three bad copies rejected, the new one included.
- ``check-mode-clocks``: 13,305 of 13,305 registers on a clock timed in ``func`` and in ``shift``; the
  shift SDC with constants on the ports rejected (1,159 timed).
- The ECO stage's two bad copies and the routing audit's three bad inputs: all rejected; the audit passes
  the final database.
- ``check-floorplan``: 11 items, 0 missed (chains 1,644 or 1,645 flops and 140).
- ``scan-shift``: the netlist of the final database has 13,295 scan flops and no flop without scan; all
  nine chains shift (8 of 1,644 or 1,645 flops on ``clk``, three of them inverted, and 140 on
  ``cfg_clk``); both broken netlists rejected.
- ``make formal``: the 5 proofs pass, and each of the 4 bad copies fails.
- ``vinterp-entry``: 1,152 groups pass, and the copy without the clamp fails (36 misses).
- ``reset-xstate`` on revision 1's RTL and ``reset-xstate-netlist`` on the release's synthesized netlist
  (``1_2_yosys.v``): ``RESET XSTATE PASS`` each, 2,773 ``clk`` and 491 ``cfg_clk`` cycles sampled, 640 of
  640 frame beats and 24 of 24 vector beats sent, 512 of 512 pixel beats received; the ``pix_tvalid``
  register without reset rejected.
- ``framing-mutants``: the bench of ``rtl/`` passes every run, and all 18 mutants of the framing logic
  are caught.
- ``sram-checks`` (above) and ``test-sram-checks``: passed.

Only the clock report failed, on the SRAM lead, so ``make signoff`` ended with status 1 at 16:56, as for
releases 1.1 to 1.4.

Hand-off views
--------------

``make views VIEWS_CORES=4 FLOW_WORK=/var/cache/fxe/rel15/build/flow`` on a second clean clone, of
a84e6a2, from 15:52, with its ``check-views`` and ``check-top``: the views check gave 0 misses and the top
check 0 misses. Model against flat timing: worst -20.0 / +13.7 ps at SS and -13.3 / +8.3 ps at FF in
``func`` and in ``shift``, against 30 and 15 ps, over 1,222 and 1,226 rows; the top's layout put 261
registers in the notch.

Layout
------

.. image:: release-1.5-route.png
   :width: 400

``make route-picture`` on the final database: 903,409 wire segments, most on M2 and M3, with the crossbar
region outlined.
