Shift mode: constants on the scan flops
=======================================

Release 1.2's shift SDC held ``scan_en`` and ``scan_mode`` at 1 on the ports. Both reach the SE pin of
every clock gate through the test-enable OR of ``fxe_clock_gate``, and with the kit's Liberty OpenSTA
passes no clock edge through an ICGx1 whose SE is held at 1. In OpenSTA with the kit's views, every
register behind a gate therefore had no timed path in ``shift``. The shift models of ``make views``
showed it as 518 rows without a path (runs/views-top.rst), and ``check-top`` accepted them in ``shift``
only.

Sign-off was not affected. It reads a copy of the kit's SEQ Liberty in which the ICG's two clock arcs
to GCLK carry no ``when`` condition (10 lines differ from the kit's file, in both release 1.1's and
release 1.2's sign-off folders), so the clock passes the gates at any constant. Its shift timing of
release 1.2 clocked 13,293 register pins in each mode (``clocks``, items ``tree/func`` and
``tree/shift``), and its shift reports hold paths to gated registers: 14,874 of the 28,557 setup
endpoints at SS lie in ``u_gather``, against 14,861 of 28,082 in ``func``, and ``scan_out[7:0]`` and the
pixel stream have paths (9 and 244 output endpoints, as in ``func``). The worst shift hold at SS,
``scan_in[1]`` to ``u_vinterp.issue_vy[50]``/SI, lies behind the interpolator's gate. The ``constrained``
check passed in ``shift`` because the registers did have a clock there, so it missed nothing.

The scan paths between flops are timed in ``func`` too. ``func`` holds ``scan_en`` at 0, and the SI
pins' setup and hold checks still apply, so the same SI paths appear in both modes' reports: the worst
hold at SS is +9.2 ps on the same SI pin in both.

Change
------

``flow/fxe_shift.sdc`` now puts the constant 1 on each scan flop's SE pin, found by query (every SDF cell
whose SE is not tied, which leaves the spare flops out), and on ``scan_mode``'s loads other than the
test-enable OR, which is the reset synchronizers' bypass. ``scan_en`` and ``scan_mode`` themselves are
free, so the gates' SE pins are timed as data. The mode's name and its clocks are unchanged.

The first version left ``scan_mode`` free everywhere. Sign-off's timing group then failed setup in
``shift`` on 113 ``cfg_clk`` registers, -2.97 ns at SS from ``scan_mode`` to
``u_regs.reg_rdata[24]``/D. The free ``scan_mode`` reached every ``cfg_clk`` register's reset through
the configuration reset's bypass, and its budget of 3 ns on ``clk`` cannot meet the 889 ps bound of the
crossings. Holding the bypass at 1, as the tester does in ``shift``, removed those paths. ``scan_mode``
has exactly one other load in release 1.2's netlist, an inverter in the reset logic.

``make check-mode-clocks`` reads the final database with the kit's Liberty, as the flow and ``make views``
read it, and counts the registers on a clock that have a pin with a finite slack, in each mode.
``make test-check-mode-clocks`` gives it the old shift SDC (``tests/cases/shift_constants_on_ports.sdc``),
where it must fail. Both run in ``make signoff``.

Results
-------

All on release 1.2's final database (commit 10a4f4d, rebuilt by its release run).
``signoff run signoff/fxe.toml --only timing`` gave SIGNOFF PARTIAL with all 8 of its checks passed.

.. list-table::
   :header-rows: 1

   * - figure
     - release 1.2, shift SDC with port constants
     - shift SDC with flop constants
   * - registers timed with the kit's Liberty, ``func`` / ``shift``
     - 13,293 / 1,147 of 13,293
     - 13,293 / 13,293 of 13,293
   * - sign-off register clock pins, ``func`` / ``shift``
     - 13,293 / 13,293
     - 13,293 / 13,293
   * - sign-off setup endpoints in ``shift`` at SS
     - 28,557
     - 28,562 (the five gates' SE)
   * - setup, shift SS / TT / FF
     - +319.3 / +464.1 / +545.7 ps
     - +319.3 / +464.1 / +545.7 ps, ``rst_n`` to ``u_gather_gate.u_icg``/ENA
   * - hold, shift SS / TT / FF
     - +9.2 / +7.6 / +5.4 ps
     - +9.2 / +7.6 / +5.4 ps (``scan_in[1]`` to ``u_vinterp.issue_vy[50]``/SI at SS,
       ``u_vinterp.issue_vy[72]`` to ``u_gather.issued_vy[72]``/D at FF)
   * - output setup and hold in ``shift`` at SS
     - +6,594.6 ps (``scan_out[7]``), +71.2 ps (``pix_tdata[46]``)
     - the same
   * - gate SE checks in ``shift``, setup at SS and hold at FF
     - none
     - +5,839.3 ps from ``scan_en``, +91.9 ps from ``scan_mode``

``func`` is unchanged, and its figures equal release 1.2's record. The ECO stage's routed hold repair
reads the flow's SDC, which leaves ``scan_en`` and ``scan_mode`` free and therefore sees the shift paths,
so it needs no change.

Not run: a new ``signoff run --record``, since the layout did not change.
