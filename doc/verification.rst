Verification
============

The testbench ``fxe_tb`` drives the block only at its ports and compares every pixel beat, bit for bit,
with a reference model that computes the whole output frame from the whole input frame
(``tb/fxe_model_pkg.sv``). The model was written from ``interface.rst`` before the RTL. Stimulus is
generated from seeds in ``tb/fxe_tb_stimulus_pkg.sv``, so the bench reads no data files. Both macros are
simulated with our own overwrite models in ``tb/models``.

Runs
----

.. list-table::
   :header-rows: 1

   * - run
     - covers
   * - ``workload``
     - one strip of 256 lines, inputs always valid, ``pix_tready`` always 1, smooth vectors; prints
       ``FIGURE cycles_per_line``
   * - ``stress`` (seeds 1 and 2)
     - random gaps on both inputs, random and bursty back-pressure, random unused bits; 3 x 96, 2 x 128
       and 1 x 112 lines, so every line-buffer word is rewritten
   * - ``interleave``
     - a single-queue source at both ends of the stated interleave, with and without back-pressure
   * - ``vectors``
     - zero vectors, +-32767 at f = 16, f = 0, odd fractions, depth ties
   * - ``geometry``
     - 16-pixel motion across strip boundaries both ways, off-frame rows above and below the frame, empty
       rows below the frame, holes everywhere, H = 32 on three strips, H = 256
   * - ``registers``
     - reset values, field masks, read-only and unmapped addresses, ``CONFIG_ERROR``, no start on an error
       or without ``ENABLE``, writes during a frame, ``STATUS`` and ``FRAMES``
   * - ``reset_core``
     - core reset in mid-frame and bit-exact next frame, an access on every port in the first cycle after,
       reset with every unit idle and gated, 64-cycle resets from random traffic
   * - ``reset_sweep``
     - a core reset in each cycle of a configuration snapshot, and in each cycle around a frame end with the
       vectors ahead, over the following status transfer too
   * - ``reset_config``
     - configuration reset in mid-frame, a request in the first cycle after and one held through the reset,
       8-cycle resets from random traffic, sweeps over a snapshot and over status transfers, 100-cycle
       resets in mid-frame and across a frame's end with ``STATUS`` or ``FRAMES`` read four times back to
       back after each
   * - ``reset_both``
     - both resets together at their minimum lengths from random traffic, with first beats and a request
       waiting, and while idle

Revision 1 adds the ``framing`` run, so the bench has 12 runs, and checks ``ID.REVISION`` and
``STATUS.FRAMING_ERROR`` in every read of every run. The model gives the
``tlast`` and ``tuser[0]`` that each beat of a frame must carry, and the bench compares every beat that it
sends inside a frame with it, so it knows when a fault is due.

.. list-table::
   :header-rows: 1

   * - ``framing`` case (both streams unless noted)
     - checked
   * - early, late and missing ``tlast``; missing and extra ``tuser[0]``; each on a frame-first beat too
     - ``FRAMING_ERROR`` 0 before the fault and 1 in every read from 3 cycles plus 100 ns after it, while
       busy and while idle; pixels bit-exact
   * - a frame without faults after one with a fault
     - the bit 0 from that frame's start
   * - 120 frame starts with a wrong first beat, one after another, random gaps
     - the bit 1 in every read from the frame's start (E1)
   * - ``tuser[1]`` inside a frame; idle beats with wrong framing
     - no error and no frame start; discarded beats are not checked
   * - core reset in mid-frame with the bit set
     - ``STATUS`` keeps the old snapshot until the next transfer, ``ID`` and ``STATUS`` in the first cycle
       after the reset, 0 within 100 ns
   * - configuration reset with the bit set, in mid-frame and idle
     - 0 or the core's bit in the first read after it, 1 again 150 ns later, ``ID`` in the first cycle
   * - frame-first beats held on one stream, then on both with ``ENABLE`` 0
     - the bit holds until the frame starts

``tests/framing_mutants.sh`` (``make framing-mutants``) builds the bench once for each of 18 small
changes to the new logic (a comparison flipped, a term or qualifier dropped, the strip flag not set
again, the start's check dropped, the clear moved to the frame end, a reset or a load dropped, the status
bit moved, the revision set to 0) and fails unless a run fails on each. All 18 are caught, 10 of them by
``framing`` alone. Swapping the priority of the set and the start's load is not among them. A mismatch in the
frame start's cycle would need a beat taken two cycles before, while the sequencer was still fetching,
so the swap cannot change any output; this is argued from the sequencing and not proven. On revision 0's
RTL (release 1.2) the bench of revision 1 failed every run on ``ID`` and ``framing`` on nearly every
check, and the other runs gave revision 0's cycle counts.

The 12 runs took 31 s together in ``make function`` (``-j 6``). Four RTL assertions stand beside them: the 7-cycle
gather bound in ``fxe_gather``, the depth-test bypass of back-to-back splats in ``fxe_splat``, and two in
``fxe_vinterp``. One checks that no group comes in the cycle after ``group_y`` changes, which the
registered row selects rely on. The other checks on every group that the registered column entries equal
the ones decoded from ``group_x``. A copy of the RTL whose entries are registered from ``group_x`` instead
of ``group_x_next`` stops the geometry run on that assertion.

Proofs
------

``make formal`` (tb/formal/run.sh, SymbiYosys with Yices, k-induction) proves four properties of the
units changed after freeze, from any state and with any inputs:

- ``fxe_seq`` issues no group in the cycle after ``group_y`` changes, on every path (line end, strip
  start, reset), which the registered row selects of ``fxe_vinterp`` rely on;
- ``fxe_frame_in`` writes each accepted beat exactly once to the right banks, address and data, gives
  the right ``lines_filled``, and holds ``frame_tready`` low in the cycle after every reset cycle,
  assuming from ``fxe_seq`` that a frame start comes with a strip start and ``running`` rises only with one;
- the carry-save column blend of ``fxe_lane`` equals bits 17:8 of the exact column sum for every pair of
  14-bit row sums and every 4-bit fraction;
- with ``fxe_seq`` driving ``fxe_vinterp``, the interpolator's column entries, registered from
  ``group_x_next``, equal the entries decoded from ``group_x`` on every group, and its row-select
  assertion holds too. The properties are the interpolator's own two assertions. Both units run on one
  clock here, so the interpolator's clock gate is not modelled. ``group_x`` changes only on a group or a
  reset, both of which open the gate, or on a strip start. A strip start comes only after the last group
  of a line has set ``group_x`` to 0, which we argue from the sequencing and do not prove. The bench
  assertion covers the gated clock.

Each proof also runs on a bad copy made by a script in tests/cases (``seq_group_after_line``,
``frame_in_idle_beat_counted``, ``lane_low_carry_dropped``, ``vinterp_entry_from_group_x``) and must end in
a failed assertion there. The
whole lane against the model's formula was not proven (it timed out at 15 minutes), nor the
interpolator's column pair chosen in stage 2, which rests on the bench. The proofs take about 3 minutes
and run in CI.

Mutants
-------

``signoff run --only mutants`` passed both bars on commit a3d9007 and again after the timing changes that
followed it, with six survivors. Once the core reset clears the configuration snapshot, the run on the
frozen RTL caught 27 of 30 over all modules and 18 of 20 in control logic, and five survivors are left: the
``config_capture`` mutant of ``fxe_cdc`` is now caught, since a snapshot that follows the held word no longer
matches the reset values. Each survivor was applied by hand to a copy of the RTL, and the bench passes on
every one. We found no legal test at the ports that catches them, for the reasons below, so they stay
listed. The runs on the RTL with the timing changes after freeze (plan, RTL freeze), the registered
column entries included, gave the same 27 of 30 and 18 of 20, with the same five survivors.

.. list-table::
   :header-rows: 1

   * - mutant
     - why no port shows it
   * - ``fxe_clock_gate``: ``scan_mode`` stuck at 0 in the test enable of the interpolator's gate
     - matters only with ``scan_mode = 1``, for which the specification defines no function; the bench
       also passes with ``scan_mode = 1`` on both designs, since a gate that stays open is invisible
   * - ``fxe.sv``: bit 1 of the ``gather_window`` decrement inverted
     - the gather clock stays open 11 cycles instead of 9 and never closes early; only power changes
   * - ``fxe_splat``: bit 8 of the clear word inverted
     - an empty cell then holds ``vx = 256``, but no unit reads the vector of an empty cell
   * - ``fxe_splat``: ``compare_valid`` dropped from ``pipe_empty``
     - a row clear would have to become possible within two cycles of a cell step while the splat owns the
       grid, which the row sequencing never allows
   * - ``fxe_vinterp``: ``returning`` stuck at 1
     - keeps the interpolator's gate open and writes row-cache entry 0 before the first load, which rewrites
       every entry before any line reads it

These are arguments backed by simulation, not proofs. The last two rest on the sequencing of splat, clear
and load, and a later change there can make them testable.

Coverage
--------

``signoff run --only design,bench,coverage`` counts the RTL's lines and branches over the 11 runs, at the
default ``LANES = 8``. On the RTL of commit aa4b158 the runs reach 910 of 912 lines (99.8%) and 392 of 397
branches (98.7%). No input at the ports reaches the five points that they miss, so each is excluded in
``signoff/fxe.toml`` with its reason, and the same runs then give 908 of 908 lines and 388 of 388 branches
(100%). The bars are 90% for both.

.. list-table::
   :header-rows: 1

   * - excluded point
     - why no input reaches it
   * - ``fxe_gather.sv`` line 102, window origin for a lane-0 column below 0
     - lane 0 starts at buffer column 16 or more and its interpolated vector is at least -256 (-16 pixels),
       so its column is never below 0
   * - ``fxe_splat.sv`` line 133, reach row clipped to ``H/8 + 1``
     - the vector stream carries block rows 0 to ``H/16 - 1`` only, so ``2 by + 3`` never exceeds ``H/8 + 1``
   * - ``fxe_pix_out.sv`` line 67, a slot kept from the previous group
     - at ``LANES = 8`` every group starts a beat, so no slot lies before its offset
   * - ``fxe_reset_sync.sv`` line 18, reset straight from the port
     - acts only with ``scan_mode = 1``, and the specification defines functional use only, with
       ``scan_mode = 0``

The first two are defensive code that no lane count reaches. The pixel packing arm and the interpolator's
clamp of the cache entry to 17 serve 6 and 7 lanes, which the bench cannot select because it keeps the
default parameter. At ``LANES = 8`` the last group starts at pixel 120, whose cells are entries 15 to 17.
Since the column entries are registered (plan, RTL freeze), that clamp lies in the function
``column_entry``, whose branches the coverage count does not instrument. Its exclusion was dropped, and
the clamp is not measured at all. The run on that RTL reaches 969 of 969 lines and 398 of 398 branches with
the four remaining exclusions. On a scratch copy of
the RTL with a default of 6 lanes, outside the project's runs, the 11 runs pass and reach both arms, and the
first two points stay unreached. Seven lanes were not run. The reset bypass is left to the scan shift
simulation.

Four-state reset simulation
---------------------------

``make reset-xstate`` runs ``tests/reset_xstate/fxe_reset_xstate_tb.sv`` in Icarus on the RTL in
``rtl/``, revision 1. Every
register and memory starts at X and every input is known. Both resets are applied at their minimum lengths,
and each control output (``frame_tready``, ``vec_tready``, ``pix_tvalid``, ``pix_tlast``, ``pix_tuser``,
``reg_ack``, ``scan_out``) is checked at every falling ``clk`` edge from the third reset edge on, over 300
idle cycles, a register write and one frame of 32 lines. ``make reset-xstate-netlist`` runs the same bench
on the synthesized netlist with the platform's cell models, where an X no longer takes the else branch of
an RTL ``if``. ``make test-reset-xstate`` runs it on a copy of ``fxe_pix_out.sv`` whose ``pix_tvalid``
register has no reset, and must fail on ``pix_tvalid``. CI runs the RTL run and the bad copy, and the
netlist run on its own synthesis; ``make signoff`` runs all three on the release's.

The first netlist run failed. The core reset left the configuration snapshot in ``fxe_cdc`` unknown, the
sequencer's band logic then drove the splat gate's enable to X from ``clk`` edge 69, and ``frame_tready``
and ``pix_tvalid`` became unknown in the first frame. The RTL run had hidden it. The snapshot now resets to
the registers' reset values, as the reset table of ``interface.rst`` requires, and both runs pass.

``fxe_gather`` and ``fxe_xbar_line`` used to stop Icarus, which rejects a part-select of a packed array
element picked by a loop index. Those reads are now written as shifts and casts. Yosys's ``equiv_make``,
``equiv_simple`` and ``equiv_induct`` proved the new pair equal to the old one (9,735 of 9,735 points).

The interpolator's bottom-row clamp was moved off the row arithmetic for timing: ``(2y - 7) >> 4 >= rows - 1``
became ``y >= 8 rows - 4``, with the limit registered once a frame. A Yosys SAT proof over every 12-bit ``y``
and 9-bit row count showed the two comparisons equal, and the same proof fails with the limit off by one.

Scan shift simulation
---------------------

``make scan-shift`` writes the netlist of a stitched database and traces each chain from ``scan_in[k]``
through SI pins, buffers and inverters to ``scan_out[k]``. It then shifts a random pattern, 64 bits longer
than the chain, through all nine chains at once in Verilator, with ``scan_en = scan_mode = 1``, both resets
high and both clocks at 100 MHz. Each ``scan_out`` must return the pattern after exactly the chain's length,
inverted when the chain has an odd number of inverting stages. Cells come from the kit's Liberty, except the
clock gate, whose function the script writes itself. ``make test-scan-shift`` shows the check failing on
two scan inputs of chain 3 swapped (the trace rejects it) and on one flop of chain 5 with its scan enable
tied low (only the simulation rejects it). On the final database of release 1.5 all nine chains passed
(1,644 or 1,645 flops on clk, 140 on cfg_clk, 13,295 in all; runs/release-1.5.rst). Verilator is two-state, so an unknown
cannot show at ``scan_out``, and the run has no delays: shift timing is left to ``signoff`` in ``shift``.

Gate-level simulation
---------------------

``signoff run`` runs every bench run on the synthesized and the routed netlist, from three random starts
and from all ones. In run first-pass every run failed from the all-ones start on both netlists, with
``BENCH ERROR cycle 3: port active in core reset``, and passed from the random starts. The bench counted
the edges of the power-up reset from one edge before the first one at which ``rst_n`` is sampled, so it
demanded ``pix_tvalid = 0`` a cycle earlier than the specification does ("from the third clk cycle after
rst_n is sampled low"); a start at 0 hid it. The bench now starts its count the way it does for every
later reset, and ``signoff run --only gatesim`` on the same two netlists then passed every run from every
start.

Not done yet
------------

Gate-level simulation with timing, the scan shift with delays, and a test of ``scan_mode = 1`` in
functional use, which the specification does not define.
