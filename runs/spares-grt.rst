spares-grt
==========

The spare cells (doc/plan.rst, "Spare cells") were judged at placement, after the tree step and at global
route against release 1.1, before the release run of af84b49. Both trials started from release 1.1's
floorplan database, which the spares do not change, and ran the flow's placement, tree and global-route
steps with ``NUM_CORES=8`` from the working tree, so they are not clean-checkout runs.

- Trial 1: 75 modules on the grid alone, with the port-register balancing of release 1.1.
- Trial 2: the flow of af84b49, with 80 modules (5 added where macros left a row point beyond 27 um) and
  the balancing that feeds late gated registers below their own gate and takes back a round that widens
  the spread.

Port registers
--------------

Trial 1 showed the one path that the spares moved. The tree step put 11 output-FIFO entries at the top of
the northwest arm (``u_pix_out.out_entry[105]`` and its neighbours, about (101 to 115, 248 to 258) um)
62.5 ps after the flop mean at SS, against 36.5 ps in release 1.1 and sign-off's 44.4 ps. Their leaf
buffers hang 56 um below the level-5 buffer of the output gate, whose last stage took 111 ps. The
balancing could not lift them, since the net above was beyond its 40 um reach, and found no feed, because
it looked for one on ungated nets only::

   [WARNING FLW-0937] 3 late port registers on clknet_leaf_172_output_clk have no clock net near them to move to
   [INFO FLW-0935] Port registers after balancing: 11 beyond 30 ps of the flop mean, slow -25.2 to +62.5 ps, fast -23.4 to +63.2 ps

The cause is the tree's last stage, which the spares only shifted. The balancing now also feeds late
gated registers from a net below the same gate. On trial 2 its first round reached them, and its second
round, which lifted three more pins onto a loaded net, widened the spread and was taken back::

   [INFO FLW-0936] Round 1: 0 clock pins lifted, 5 feed and 0 delay buffers, 12 beyond 30 ps: slow -27.4 to +33.1 ps, fast -25.9 to +37.8 ps
   [INFO FLW-0936] Round 2: 3 clock pins lifted, 9 feed and 0 delay buffers, 13 beyond 30 ps: slow -27.8 to +67.0 ps, fast -26.3 to +71.6 ps
   [INFO FLW-0940] Round 2 widened the spread and is taken back: slow -27.4 to +33.1 ps, fast -25.9 to +37.8 ps

Figures
-------

.. list-table::
   :header-rows: 1

   * - step
     - figure
     - release 1.1
     - trial 1
     - trial 2
   * - placement
     - cells after repair
     - 102,568
     - 103,618
     - 103,688
   * - placement
     - setup / hold at SS / FF, ideal clocks (``flow/report_timing.tcl``)
     - -21.2 / -3.0 ps
     - not run
     - -17.3 / -3.0 ps
   * - placement
     - cell and macro area
     - 25,461 um2
     - not run
     - 25,614 um2
   * - tree
     - port registers against the flop mean at SS / FF
     - +36.5 / +39.6 ps
     - +62.5 / +63.2 ps
     - +33.1 / +37.8 ps
   * - tree
     - setup / hold after repair
     - -0.32 / +9.89 ps
     - +0.06 / +9.66 ps
     - +0.06 / +9.79 ps
   * - tree
     - hold buffers
     - 3,181
     - 3,501
     - 3,271
   * - global route
     - overflow
     - 0
     - 0
     - 0
   * - global route
     - setup / hold after repair
     - +0.089 / +10.003 ps
     - -2.032 / +10.002 ps
     - +0.018 / +10.013 ps
   * - global route
     - hold buffers
     - 66
     - 457
     - 171
   * - global route
     - wire length
     - 1,011,248 um
     - 1,013,196 um
     - 1,011,475 um
   * - global route
     - worst slew at SS
     - 255.8 ps
     - 255.9 ps
     - 255.6 ps

The placed trial 2 database passed the flow's own placement checks (nine chains of 1,643 to 1,644 and 138
flops, as before, and the only unclocked register pins being the 160 spare flops' clocks), ``signoff run
--early`` (constrained, exceptions and sdc passed on trial 1's placement), and, through a scratch copy of
the configuration pointing at trial 2's placed database, ``signoff run --only equiv,rtl,structure`` (all
three passed, so the spare flops and open outputs need no entry). ``make check-spares`` passed on trial
1's placement (27.8 um at (273.2, 110.7) over the rows, 38.0 um over bank 7 not counted), and
``make test-check-spares`` rejected its two bad copies there.

Not judged here: detailed routing, extraction and sign-off, which the release run covers, and the
crossbar's track use, which only the routed database gives.
