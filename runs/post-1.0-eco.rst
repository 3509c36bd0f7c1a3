post-1.0-eco
============

The ECO stage's routed repair on the routed block of post-1.0-signoff. In the clone of that run, after
``git pull`` to commit 99a0ba5 (the commits after a975cde change only the ECO stage, run records and
documents), the results from the ECO step on (``5_3_fillcell.odb``, ``5_route.*``, ``6_*``) were moved
aside, and ``make signoff NUM_CORES=8 SIGNOFF_CORES=10`` ran as one command from 21:12 UTC, with the sign-off verdict at 22:26 and the own checks after it, on
2026-12-24. The flow redid the ECO step, the final report and the GDS from the same ``5_2_route.odb``, then
the whole ``signoff run --record`` and the own checks. This is not a run from a clean checkout: the stages
up to detailed routing are those of post-1.0-signoff. A first try with 21711bd stopped in the router
(DRT-0206 on ``pix_tdata[229]`` and ``cfg_clk``, whose kept wires missed their port pins); 99a0ba5
reroutes every net with a port too.

The verdict is SIGNOFF FAIL, so the block is not signed off: 26 checks passed, ``electrical`` failed only
because its row in signoff/pending (carried from a975cde) had nothing left to cover, and ``slack`` is open. Setup, slew, the rtl check and the port registers pass. One hold endpoint stays
open: the routed repair took ``u_gather.select_left[0][40]``/SI for a port, because the database keeps the
brackets of that register's name escaped, and left it as it was. c2dce95 fixes the lookup (checked on the
routed database of a975cde), and has not yet been through a run.

ECO stage
---------

From ``eco.rpt`` (the stage's own extraction, read at SS and FF), 39.5 minutes and 42.0 GB peak:

.. list-table::
   :header-rows: 1

   * - figure
     - before the swaps
     - after the swaps
     - after the routed repair
   * - setup at SS
     - +6.4 ps
     - +6.4 ps
     - +6.4 ps
   * - hold at SS / FF
     - -10.0 / -2.7 ps, 2 endpoints
     - -10.0 / -2.7 ps, 2 endpoints
     - -11.1 / -2.5 ps, 1 endpoint
   * - slew pins over 320 ps at SS / FF
     - 8 / 0 (worst 332.5 ps)
     - 4 / 0 (worst 323.8 ps)
     - 0 / 0

The routed repair added 4 cells: 3 BUFx2 in front of ``u_gather.issued_strip_first``/SI (hold +13.4 ps at
the worse corner before routing) and one BUFx4 that drives 7 far loads of ``net16364``, whose paths had
400.9 ps of setup. It routed 694 nets again (the touched nets and every net with a port). The detailed
router ended with 0 violations after its fourth pass. Hold endpoints under the 10 ps margin at FF went from
132 to 206, all still positive; the rerouted port nets moved some of them.

Sign-off
--------

Passed: lock, size, design, bench, coverage, mutants, gatesim, structure, crossings, equiv, placement,
grid, macros, parasitics, corners, lvs, constrained, clocks, exceptions, sdc, power (100.1 mW, estimate),
ir (estimate), routing, drc (0 beyond the stock markers), rtl (7 of 7) and goals. ``electrical`` failed on
its stale pending row alone (slew, capacitance and port buffers passed); the row is removed after this run.
``runs/signoff.csv`` is this run's record, and post-1.0-eco-paths.txt has the worst setup and hold path of
each mode and corner (scripts/path_excerpts.py).

.. list-table::
   :header-rows: 1

   * - check
     - post-1.0-signoff (a975cde)
     - post-1.0-eco (99a0ba5)
   * - setup, func SS / TT / FF
     - +6.4 / +124.9 / +167.0 ps
     - +6.4 / +130.0 / +172.0 ps
   * - setup, shift SS
     - +335.4 ps
     - +328.7 ps
   * - hold, func and shift
     - -9.3 ps at SS, 2 endpoints
     - -9.7 ps at SS, -3.1 ps at TT, -0.2 ps at FF, 1 endpoint (``scan_in[3]`` to ``u_gather.select_left[0][40]``/SI)
   * - slew over 320 ps
     - 4 pins at SS
     - none
   * - next worst hold
     - +16.2 ps at SS (``u_seq.group_history[3]``/SI)
     - +10.5 ps at SS (same endpoint), +1.9 ps at FF (``u_grid_ram1`` raddr_in[5])

Own checks
----------

On 6_final.odb after the sign-off run, in the same ``make signoff``, each with its bad case:
``make check-layout`` passed 5 items (SLVT 6.3%) and rejected its five bad copies; ``make clock-report``
missed on the SRAM lead (6 of 10 outside 30 to 60 ps), with port registers inside the window, and rejected
both bad copies; ``make test-eco`` rejected both bad copies; ``make scan-shift`` passed 9 chains and
13,283 flops and rejected both broken netlists; ``make formal`` passed five proofs and each of four bad
copies failed; ``make vinterp-entry`` passed 1,152 groups and rejected the copy without the clamp. The
four-state reset simulation was still running on the netlist at 22:45, when this record was written, and
its result is not recorded here (it passed on the same RTL and netlist in post-1.0-signoff).

Not run
-------

- The routed repair's own stops (a net left without wires, a router violation) have not been seen to
  fail on a bad copy.
- c2dce95 (the escaped-bracket lookup) has not been through a run.
- The hand-off views were not rebuilt from this database.

.. image:: post-1.0-eco-route.png
