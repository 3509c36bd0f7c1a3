post-1.0-signoff
================

``make signoff NUM_CORES=8 SIGNOFF_CORES=10`` as one command, on a clean clone of commit a975cde with an
empty build folder, from 17:23 to 19:56 UTC on 2026-12-24 (153 minutes). It built the block from the RTL to
GDS, ran the whole ``signoff run --record`` and then the project's own checks on the final database. It
carries every change after release 1.0 (README, "Changes after release 1.0"), among them the design repair after the
global-route step's timing repair (a975cde, flow/grt_post.tcl).

The verdict is SIGNOFF FAIL, so the block is not signed off. 24 checks passed. ``rtl`` and ``clocks`` failed
only because their rows in signoff/pending no longer had anything to cover: the rtl check passed 7 of 7
items and the port registers passed at every corner. ``slack`` is open on two hold endpoints behind scan
inputs, and ``electrical`` on four pins of one net over the slew limit at SS.

Flow
----

.. list-table::
   :header-rows: 1

   * - stage
     - time
     - result
   * - synthesis
     - 3.4 min
     - 96,618 cells
   * - global placement, whole place step
     - 5.6 min, 9.8 min
     - 13,283 scan flops, start utilization 46.3% over the L
   * - clock tree and its repair
     - 7.4 min
     - setup -0.3 ps, hold +9.9 ps, 3,181 hold buffers; port registers -27.3 to +36.5 ps from the flop mean at
       SS, -26.9 to +39.6 ps at FF
   * - global route and its repair
     - 14.1 min
     - 0 overflow, setup +0.2 ps at SS with no failing endpoint, hold +10.0 ps; the repair after timing repair
       added 3 buffers on 2 nets and left the worst slew at 255.8 ps (SS) and 253.2 ps (FF)
   * - detailed route
     - 63.1 min, 39.2 GB peak
     - 0 violations
   * - ECO stage (Vt swaps) and fillers
     - 3.4 min
     - setup +6.4 ps at SS before and after; hold -10.0 ps at SS and -2.7 ps at FF on 2 endpoints, which no
       swap mends; 2 slew swaps, slew pins at SS from 8 to 4 (worst 323.8 ps), 0 at FF
   * - final report and GDS
     - 6.5 min
     - 101,862 placed cells, 14,195 um2 of cells
   * - ``signoff run``
     - 24 min, then the own checks to 19:56
     - FAIL (below)

The global route of this run gave the same figures as post-1.0-grt, the stopped run of 9d4b5ec, so the
stages up to it repeat.

Sign-off
--------

Passed: lock, size, design, bench (11 of 11 runs, 36.21 cycles a line), coverage (100% of lines and
branches), mutants (27 of 30 and 18 of 20), gatesim, structure, crossings, equiv, placement, grid, macros,
parasitics, corners, lvs, constrained, exceptions, sdc, power (100.1 mW, estimate), routing, ir (2.11%,
estimate), drc (0 beyond the stock markers) and goals (die area 75,845 um2). Not applicable: frozen,
antenna, rebuilt, levels, faults, record.

.. list-table::
   :header-rows: 1

   * - check
     - release-1.0 (a2ffb00)
     - post-1.0-signoff (a975cde)
   * - setup, func SS
     - -62.7 ps, 21 endpoints
     - +6.4 ps (``u_vinterp.select_y[0]`` to ``column_blend_y``)
   * - setup, func TT and FF
     - +93.7 ps, +147.6 ps
     - +124.9 ps, +167.0 ps
   * - setup, shift
     - +358.6 ps at SS
     - +335.4 ps at SS
   * - hold, func and shift
     - +3.2 ps at FF (met everywhere)
     - -9.3 ps at SS, -3.0 ps at TT, -1.1 ps at FF, on 2 endpoints (below)
   * - slew over 320 ps
     - 42 / 16 / 35 pins at SS / TT / FF
     - 4 pins at SS (worst 323.8 ps), none at TT or FF
   * - port registers against the mean arrival
     - 71.5 ps at SS (FAIL)
     - passed at every corner (the pending row is now empty)
   * - rtl, register next states
     - 80 differ
     - 7 of 7 items passed (the pending row is now empty)
   * - power, IR drop (estimates)
     - 100.5 mW, 2.09%
     - 100.1 mW, 2.11%

Hold. The two endpoints are the first flops of two scan chains, fed straight from their ports:
``scan_in[3]`` into ``u_gather.select_left[0][40]``/SI (-9.3 ps at SS, -3.0 ps at TT, -0.4 ps at FF) and
``scan_in[1]`` into ``u_gather.issued_strip_first``/SI (-0.7 ps at SS, -1.1 ps at FF). Each path is the
port, its input buffer and about 17 fF of wire. Sign-off counts the input delay from its own register
nearest the mean arrival (``u_vinterp.pair_slope_x[60]``, 404.2 ps at SS), while the flow's SDC counts from
the register that was nearest the mean when the tree was built (``u_gather.g_lane[2].u_lane.top_sum[31]``).
The flow repaired these paths to its 10 ps margin at global route, and sign-off's reference arrives earlier
against these two late chain heads. The next port path, ``scan_in[4]``, has +21.6 ps. The ECO stage only
swaps Vt flavors, and the slower flavor of a buffer is not in the flow's libraries, so it could not mend
them.

Slew. The four pins (``_133402_/A2``, ``_133726_/A2`` and two more) hang on one net of
``place16365`` (BUFx5, already SLVT), which global route read under the 256 ps that the margin keeps, and
extraction over 320 ps. In release 1.0 there were 42.

Clock tree and SRAM lead
------------------------

From ``make clock-report`` on the final database, with extracted parasitics, one corner a session:

.. list-table::
   :header-rows: 1

   * - figure
     - plan target
     - release-1.0 SS / FF
     - post-1.0-signoff SS / FF
   * - ``clk`` mean insertion at the flops
     - 400 ps SS, 250 ps FF
     - 447.0 / 266.4 ps
     - 433.3 / 259.2 ps
   * - ``clk`` skew at the flops
     - 60 ps SS, 45 ps FF
     - 122.8 / 86.7 ps
     - 75.5 / 80.3 ps
   * - port registers from the flop mean
     - within 44.4 ps
     - up to 71.5 ps at SS
     - widest +34.0 / +38.7 ps
   * - SRAM lead over the mean of its flops
     - 30 to 60 ps
     - 25.7 to 83.3 / -5.2 to 41.3 ps
     - 32.2 to 95.2 / 7.2 to 43.6 ps
   * - hold buffers
     -
     - 4,032 (3.9%), 0 on SRAM inputs
     - 3,463 (3.4%), 0 on 1,392 SRAM inputs

SRAM leads, SS / FF in ps: grid_ram0 33.8 / 21.0, grid_ram1 32.2 / 20.1, bank0 43.7 / 7.2, bank1 74.5 /
29.1, bank2 95.2 / 43.6, bank3 77.7 / 30.2, bank4 50.2 / 18.0, bank5 64.7 / 25.7, bank6 70.0 / 23.0, bank7
63.6 / 19.3. Four of ten are inside 30 to 60 ps at SS and two at FF. Hold passes at every SRAM input.

Crossbar track use
------------------

``make check-layout`` on the final database, over the crossbar region (three boxes, 15,662 um2), with the
congestion picture in post-1.0-signoff-congestion.png: signal wire against free track length M2 22.6%, M3
30.3%, M4 21.6%, M5 13.5%, M6 7.9%, M7 4.0%; global route use M2 66.2%, M3 58.0%, M4 45.0%, M5 42.3%, M6
47.1%, M7 40.4%. Global route had no overflow anywhere.

Own checks
----------

All ran on 6_final.odb after the sign-off run, each with its bad case, in the same ``make signoff``:

.. list-table::
   :header-rows: 1

   * - check
     - result
     - bad case
   * - ``make check-layout``
     - pass: SLVT 6.3%, 48.1% over the L, crossbar tracks as above
     - each of five bad copies rejected on its own item
   * - ``make clock-report``
     - MISS: 6 of 10 SRAM leads outside 30 to 60 ps at SS, 8 of 10 at FF; port registers pass
     - SRAMs without a clock and a late port register rejected
   * - ``make test-eco``
     - (bad copies only)
     - a twin of another size and a database without wires rejected
   * - ``make check-floorplan``
     - pass: 11 items, chains of 1,643 and 1,644 flops (eight on clk) and 138 (cfg_clk)
     - (run in CI on the placed database)
   * - ``make scan-shift``
     - pass: 9 chains, 13,283 flops
     - swapped scan inputs and a scan enable tied low rejected
   * - ``make formal``
     - pass: five proofs
     - four bad copies end in failed assertions
   * - ``make vinterp-entry``
     - pass: 1,152 groups
     - the copy without the clamp rejected (36 misses)
   * - ``make reset-xstate``, ``reset-xstate-netlist``
     - pass on the RTL and the synthesized netlist
     - a pix_tvalid register without reset rejected

``make signoff`` exited with status 2, from the sign-off verdict and the clock report. The worst setup and
hold path of each mode and corner is in post-1.0-signoff-paths.txt (scripts/path_excerpts.py).

Not run
-------

- The hand-off views were not rebuilt from this database; those of release 1.0 stand.
- ``signoff run --release`` was not run, since open items remain.

.. image:: post-1.0-signoff-route.png
