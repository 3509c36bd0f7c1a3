Release 1.4: revision 1 from its RTL, a fresh status word after a configuration reset, SRAM check derate
=========================================================================================================

Release 1.4 is revision 1 of the block (interface.rst, Framing check; ``ID.REVISION`` 1) built from
``rtl/`` in one new layout. It mends three faults of release 1.3 (design_review.rst, F1 to F3):

- F1, ``rtl/fxe_cdc.sv``. A configuration reset held the status acknowledge low, so the core's pending
  status word stayed frozen through the reset and was captured when it ended. The configuration side now
  acknowledges the first status request after its reset without a capture, until it has seen the request
  low, so ``STATUS`` and ``FRAMES`` keep their cleared values for that round trip and the first capture is
  of a word that the core loaded after the reset. The fault was in release 1.2's RTL as well.
- F2, ``flow/fxe_func.sdc`` and ``flow/fxe_shift.sdc``. The SDC derated the SRAMs' delays only, and their
  setup and hold checks were judged at the typical view's values. Both SRAM kinds now also get
  ``set_timing_derate -early -cell_check 1.10`` and ``-late -cell_check 1.10``.
- F3. The four-state reset simulation ran on revision 0's RTL and the base netlist only. With revision 1 in
  ``rtl/`` it runs on revision 1's RTL and on the release's netlist, in CI and in ``make signoff``.

Release 1.3 made revision 1 as a metal-only change on release 1.2's spares. Its scripts stay in ``eco/`` and
``signoff/fxe_eco1.toml`` and run at commit 58a5d96. This release needs none of them: the change is in the
RTL, so all 1,120 spares are free again.

The test of F1
--------------

``reset_config`` has a new group: a configuration reset of 100 ``cfg_clk`` cycles (500 ns) 20 lines into a
1 x 64 frame and one across the same frame's last pixel beat, each followed by four reads of one register
back to back, ``STATUS`` in a first frame and ``FRAMES`` in a second; every read is held to the 100 ns
rule, and the cleared values count only within 100 ns of the reset's end. Built with Verilator from the
release RTL with only the mend of ``fxe_cdc.sv`` taken out, the run fails with three errors at
``LANES`` 8, and the same three with ``LANES`` set to 6 in a scratch copy:

- ``STATUS 00140001 (BUSY 1 FRAMING_ERROR 0 STRIP 0 LINE 20) matches no core state of the last 100 ns``
- ``STATUS 003c0001 (BUSY 1 FRAMING_ERROR 0 STRIP 0 LINE 60) matches no core state of the last 100 ns``
- ``FRAMES 28 matches no core count of the last 100 ns``

With the mend it passes at both lane counts. A first form of the group, one ``STATUS`` read and one
``FRAMES`` read after each reset, caught only the ``FRAMES`` case: the first read came within two
``cfg_clk`` cycles of the reset's end, before the stale capture, and read the cleared value, so the group
reads each register four times. The other reset runs (``reset_core``, ``reset_sweep``, ``reset_both``,
and the sweeps of ``reset_config`` over snapshots, status transfers and register writes) pass with the
mend, in ``make function`` and in sign-off's ``bench`` and ``gatesim``.

Release run
-----------

A clean clone of 1a10385 in ``/var/cache/fxe/rel14``, with ``build/`` empty, ran ``make gds NUM_CORES=8``
from 08:16 to 10:37. The clone was then brought to 09db2f7, which changes no input of the flow
(``git diff 1a10385 09db2f7 -- flow rtl tb design.json`` is empty; the new commits add
``scripts/sram_checks.tcl``, make targets and documents), and ``make signoff NUM_CORES=8
SIGNOFF_CORES=10`` found every flow stage up to date and ran the sign-off and the own checks from 10:39.

.. list-table::
   :header-rows: 1

   * - stage
     - time
     - result
   * - synthesis
     - 3.9 min
     - 95,883 cells (96,618 for release 1.2's RTL), 13,295 registers
   * - floorplan, placement
     - 1.1 min, 15.7 min
     - 1,120 spare cells in 80 modules; chains of 1,644 or 1,645 flops (8) and 140 (``scan_chains.txt``)
   * - clock tree and its repair
     - 7.6 min
     - worst flop clock slew 39.3 ps; port registers -24.6 to +38.2 ps at SS and -24.8 to +39.3 ps at FF;
       setup +0.2 ps, hold +9.8 ps after 3,591 hold buffers
   * - global route and its repair
     - 17.4 min
     - 0 overflow; 254 hold buffers more; worst slew 255.8 ps at SS
   * - detailed route
     - 84.6 min, 38.4 GB peak
     - 0 violations
   * - ECO stage
     - 3.3 min
     - setup -9.7 ps on 4 endpoints and 12 slew pins at SS before, 0 and 0 after 5 swaps; no hold miss, so
       no routed repair (hold +8.6 ps at SS and +1.2 ps at FF in the stage's own timing)
   * - final report and GDS
     - 6.4 min
     - ``6_final.odb``, ``6_final.spef``, ``6_final.gds``
   * - ``signoff run signoff/fxe.toml -j 10 --record``
     - 10:39 to about 11:08
     - **SIGNOFF PASS, 28 checks passed**; not applicable: frozen, antenna, rebuilt, levels, faults, record
       (14 figures written to ``runs/signoff.csv``)
   * - ``signoff run signoff/fxe.toml --release -j 6 --out build/signoff/release``, beside the own
       checks
     - 11:10 to about 11:55
     - **SIGNOFF PASS, 29 checks passed**; ``record`` compared 16 figures with ``runs/signoff.csv``
   * - own checks of ``make signoff``
     - about 11:08 to 11:45
     - all passed but the clock report (below)

Sign-off figures (``build/signoff/full/report.json``; worst paths in release-1.4-paths.txt):

.. list-table::
   :header-rows: 1

   * - figure
     - SS
     - TT
     - FF
   * - setup, ``func``
     - +2.8 ps
     - +111.4 ps
     - +157.4 ps
   * - setup, ``shift``
     - +280.3 ps
     - +464.2 ps
     - +550.9 ps
   * - hold, both modes
     - +7.3 ps
     - +8.4 ps
     - +1.2 ps (``u_gather.fraction_x[3][31]`` to ``u_gather.lane_fraction_x[31]``)

Other sign-off figures: 102,765 placed cells, 14,301.7 um2 of cells, 828,565 um of wire, 0 router and 0
DRC violations, workload power 100.1 mW (55.7 mW in the macros, estimate), static IR drop 2.09%, clock
slew 27.8 ps, port skew 34.7 ps, 36.21 cycles a line.

SRAM inputs
-----------

``make sram-checks`` on the final database with ``6_final.spef`` and propagated clocks, one OpenROAD
session a mode and corner, gives the worst slack over the 1,392 connected SRAM data, address and enable
inputs with the 10% check derate, and the same pin's slack without it:

.. list-table::
   :header-rows: 1

   * - corner
     - setup, ``func``
     - setup, ``shift``
     - hold, both modes
   * - SS
     - +202.3 ps (``u_lb_bank1`` ``ce_in``; +207.3 without the derate)
     - +9,313.3 ps
     - +61.1 ps (``u_grid_ram0`` ``wdata_in[25]``; +66.1 without)
   * - TT
     - +371.9 ps (``u_lb_bank2`` ``addr_in[3]``)
     - +9,482.9 ps
     - +23.4 ps (``u_grid_ram0`` ``wdata_in[25]``; +28.4 without)
   * - FF
     - +463.9 ps (``u_lb_bank2`` ``addr_in[3]``)
     - +9,574.9 ps
     - +2.4 ps (``u_grid_ram0`` ``wdata_in[25]``; +7.4 without)

So setup and hold are met at every SRAM input at SS, TT and FF with the derate that the plan counts, and
the derate takes 5.0 ps off each worst slack. No path from an input port ends at an SRAM input in any
mode or corner. These figures come from the flow's own extraction; sign-off extracts again, and its
worst hold of the block, +1.2 ps at FF, is a flop-to-flop path. ``make test-sram-checks`` rejects the SDC
without the ``-cell_check`` lines (the slack grows by 0.0 ps without the derate).

Own checks
----------

On the final database of the release run, from ``make signoff``:

- ``check-layout``: 5 items, 0 missed (SLVT share 6.6%, utilization 48.2% routed and 46.1% at the start;
  crossbar region 15,662 um2 with 23.1%, 30.4%, 22.7%, 13.4%, 8.5% and 4.2% of the free tracks on M2 to
  M7, global route 0 overflow); its five bad copies rejected, each on its own item.
- ``check-spares``: 8 items, 0 missed (1,120 spares in 80 modules, none used, every input on its tie,
  every output open, no clock or chain, 960 dont_touch, all LVT, 25.8 um at most from a row point to a
  module); both bad copies rejected.
- ``clock-report``: **failed** on the SRAM clock lead, as in releases 1.1 to 1.3: 32.6 to 96.4 ps at SS
  (5 of 10 outside 30 to 60 ps) and -1.8 to 44.7 ps at FF (6 of 10 outside). ``clk`` insertion 430.3 ps
  mean at SS with 93.1 ps of skew at the flops, 256.7 ps at FF with 86.0 ps; port registers within +35.0
  ps at SS and +39.0 ps at FF of the flop mean (limit 44.4 ps); 3,845 hold buffers, none on the 1,392
  SRAM inputs. Both bad copies rejected.
- ``check-mode-clocks``: 13,305 of 13,305 registers on a clock timed in ``func`` and in ``shift``; the
  shift SDC with constants on the ports rejected (1,159 timed).
- The ECO stage's two bad copies and the routing audit's three bad inputs: all rejected; the audit passes
  the final database.
- ``check-floorplan``: 11 items, 0 missed.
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
- ``sram-checks`` (above) and ``test-sram-checks``: passed, the SDC without the check derate rejected.

Only the clock report failed, so ``make signoff`` ended with status 1 at 11:45, as for releases 1.1 and
1.2. The skew at the flops is larger than release 1.2's (93.1 against 73.7 ps at SS); why was not
traced.

Hand-off views
--------------

``make views VIEWS_CORES=4 FLOW_WORK=/var/cache/fxe/rel14/build/flow`` on a second clean clone, of
09db2f7, from 10:40, then ``make check-views`` and ``make check-top`` there: the views check gave 0
misses and the top check 0 misses. Model against flat timing: worst -20.0 / +13.7 ps at SS and -13.3 /
+8.2 ps at FF in ``func`` and in ``shift`` (at ``scan_out[8]``), against 30 and 15 ps, over 1,222 and
1,226 rows; the top's layout put 261 registers in the notch. The model SDC carries the SRAM check derates
beside the delay derates.

Layout
------

.. image:: release-1.4-route.png
   :width: 400

``make route-picture`` on the final database: 900,948 wire segments, most on M2 and M3, with the crossbar
region outlined.
