Design review
=============

The plan was reviewed against the requirements before any design work, by working concrete cases through
it. A second round on the plan and the requirements added S1 to S3. Each row gives the failing case, its
severity, the fix now in the specification or the reason for none, and the test or run that covers it.
Bench runs are named by their ``+test`` plusarg.

The RTL changes after freeze (plan, RTL freeze) were checked against the specification, which added R12.
The other three changes showed no fault. The lane's carry-save column blend was proven equal to the exact
column sum for every pair of 14-bit row sums and every 4-bit fraction. The frame input's line-buffer
writes and ``lines_filled`` were proven against a plain beat counter, with resets and strip starts in any
cycle, given that a frame starts with a strip and ``running`` rises only with a strip start. The same proof
shows ``frame_tready`` low in the cycle after every cycle of reset. ``tb/formal/run.sh`` runs these proofs
and the sequencer proof of R12, then runs each on a copy of the RTL with a fault (``tests/cases``) and
fails unless that copy fails. The interpolator's column pair, now chosen in stage 2, was only read and
run through the bench.

The later change that registers the interpolator's column entries from ``group_x_next`` was checked the
same way and showed no fault in the RTL, but added R13. The entry of each column equals that of the
indexed read it replaces and ``min(((2x - 7) >> 4) + 1 + c, 17)`` for all 128 values of ``group_x`` (a
scratch model, not kept), and ``tb/vinterp_entry.sh`` reads every entry through the one-hot select for
both row parities. The entries equal the decode of ``group_x`` after every edge, because both registers
load from ``group_x_next``. Under the gated clock this holds because every strip loads a grid row before
its first group and any open edge reloads the entries, which was argued and not proven. A copy that
registers the entries from ``group_x`` fails all 11 bench runs on the new assertion.

Release 1.2's shift SDC added R14 after the release. Revision 1 (plan, Revision 1) was reviewed in one
round, before its RTL, against its specification and plan and the release RTL that it builds on, which
added E1 to E11. Its RTL then failed the new ``framing`` run on E1's case, which changed the fix of E1.
Three faults of release 1.3 found after its sign-off added F1 to F3, which release 1.4 mends. A fault of
release 1.4's clock tree added F4, which release 1.5 mends.

.. list-table::
   :header-rows: 1
   :widths: 5 30 8 30 27

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - R1
     - The kit's SRAM models OR each write into the old word, so line 48 reads line 0 OR line 48 and the
       first write of every word stays unknown.
     - serious
     - Own overwrite models for both macros (``tb/models``), used for RTL and netlists.
     - ``stress``: strips of 96 lines and more, so every line-buffer word is rewritten, bit-exact.
   * - R2
     - With ten vectors a block row, a block of the neighbouring strip that moves 10 pixels never reaches the
       strip's edge cells, and every strip boundary shows a seam.
     - serious
     - Twelve vectors a block row (32 pixels beyond each side); cells outside the band's 20 columns are
       dropped. The reference model works frame-wide.
     - ``geometry``: 16-pixel motion across strip boundaries in both directions, several strips.
   * - R3
     - A source that sends a block row's vectors after its 16 frame lines deadlocks the two streams.
     - moderate
     - The streams are independent, and ``interface.rst`` states the interleave that a single-queue source
       must keep.
     - ``interleave``: both ends of the stated range, single-queue driver.
   * - R4
     - "Source lines y-16 to y+17 are filled" is never true for the first and last 16 lines of a strip.
     - moderate
     - Every readiness range is clipped to the frame.
     - Every run starts and ends strips; ``geometry`` runs H = 32 on three strips and H = 256.
   * - R5
     - A core reset in mid-frame loses the frame position, and later strips get wrong edge replication.
     - moderate
     - ``tuser[1]`` marks a frame start on all streams; after a core reset the block discards input up to
       the next frame start; the configuration is taken at frame start only.
     - ``reset_core``, ``reset_config``: each reset alone in mid-traffic, bit-exact output on the next frame.
   * - R6
     - A unit whose clock gate is closed when the core reset arrives keeps its counters.
     - moderate
     - The domain's reset is ORed into every functional gate enable; the minimum reset length covers the
       gate.
     - ``reset_core``: resets with every unit idle and gated, in three variants; the four-state reset
       simulation (``make reset-xstate`` on the RTL and ``make reset-xstate-netlist`` on the synthesized
       netlist), whose first netlist run found the configuration snapshot left unknown by the core reset.
   * - R7
     - Eight balanced chains cannot also keep the clock domains apart.
     - moderate
     - Eight chains on ``clk`` and one on ``cfg_clk`` (``scan_in[8:0]``, ``scan_out[8:0]``).
     - The ``scan chains`` item of check_floorplan in CI traces all nine chains on the placed database;
       ``make scan-shift`` shifts a pattern through them (passed on the placed and clock-tree databases
       of d05ec54).
   * - R8
     - About 1,170 SRAM inputs miss hold at FF by 26 to 38 ps.
     - moderate
     - The SRAM clock pins lead the flops that drive them by about 40 ps. The SRAMs are taken off the
       builder's tree, and each gets its own buffer beside its clock pin, fed by repeaters from the
       ungated tree, with delay buffers chosen per corner for the lead (plan, Clock tree).
     - Hold at the fast corner in the full sign-off run; hold buffers at macro pins and each SRAM's lead
       at SS and FF from ``make clock-report``. In run first-pass the SRAM clocks came out 75 ps behind to
       25 ps ahead of their flops, hold at FF missed by 3.3 ps at six data inputs of one bank, and 147 of
       1,404 SRAM inputs have a hold buffer. With own buffers, run release-1.0 gave leads of 25.7 to 83.3
       ps at SS and -5.2 to 41.3 ps at FF on the final database, hold passed at every corner, and no SRAM
       input has a hold buffer. The window at both corners is not reached (signoff/pending).
   * - R9
     - The track report's region left out crossbar stage 1, where the 960 read bits land.
     - moderate
     - The crossbar region is the union of the elbow and both stage-1 areas, defined by name.
     - Track report by layer on the routed block (``make check-layout``): in run first-pass the routed
       signal wires in the region use 23.5% of the free M2 tracks, 30.8% of M3, 22.4% of M4, 13.0% of M5,
       8.0% of M6 and 3.6% of M7; the global route left no gcell over capacity there.
   * - R10
     - 16 + 20 + 4 turnaround cycles plus a 9-cycle tail gives 40.035 cycles a line on a 256-line strip.
     - moderate
     - At most 2 turnaround cycles a line (38, or 44 with 6 lanes).
     - ``workload``: ``FIGURE cycles_per_line``.
   * - R11
     - M6 and M8 are both horizontal, so the lower grid reaches M8 only where straps happen to cross.
     - moderate
     - Sparse M7 straps join M6 to M8.
     - Grid check of ``signoff run --early`` in CI; IR drop of the full run: 2.1% in run first-pass,
       within the 3% limit, with the grid check passed.
   * - S1
     - Vectors run ahead of pixels, so the vector stream can accept the first beat of frame N+1 while frame N
       still arrives. A core reset then pairs every later frame with the next frame's vectors.
     - serious
     - Each stream's frame-first beat is held at its port until both streams hold one and the block is
       idle; both are accepted in the same cycle.
     - ``reset_sweep``: a core reset in each cycle around a frame boundary with vectors ahead, for both readings of the boundary (pixel output end, frame stream end).
   * - S2
     - A core reset clears the held status word while ``cfg_clk`` captures it, so software can read a value
       that never existed.
     - moderate
     - The held data of both crossings is never reset and is loaded only for a new transfer; only the
       handshake control is reset, and the minimum reset length lets the old request drain.
     - ``reset_sweep``, ``reset_config``: resets swept over the cycles of status transfers, with STATUS and FRAMES reads checked.
   * - S3
     - It was undefined whether splats above or below the frame count as hole-fill neighbours; the two
       readings differ by 16 source lines at the frame's top and bottom.
     - moderate
     - Off-frame rows and columns within the band are splatted and count as neighbours; only the
       interpolator clamps the cell index to the frame.
     - ``geometry``: the top block row moves up by 16 pixels while the others move down. The bottom edge is reached only by the random vector patterns.
   * - R12
     - The registered row selects of ``fxe_vinterp`` hold the rows of the previous ``group_y`` for one cycle.
       A sequencer that lets ``line_ready`` rise in the cycle after a line's last group issues the next
       line's first group with those rows. The rule that prevents this was shown by one scratch run that
       is not kept, and the RTL assertion compares ``group_y`` only, not ``bottom_limit``.
     - moderate
     - No RTL change. A proof on ``fxe_seq`` shows, from any state and with any inputs, that no group
       comes in the cycle after ``group_y`` changes, for all three causes (line end, strip start, reset).
       ``bottom_limit`` changes only with the frame's snapshot, and every strip loads at least one grid row
       (18 or more interpolator clock edges) before its first group.
     - ``tb/formal/run.sh``, job ``seq``, and its bad copy ``tests/cases/seq_group_after_line.sh``, on which
       the proof fails. With the RTL assertion removed, that copy fails all 11 bench runs, and a copy whose
       selects lag ``group_y`` by a second cycle fails 9 of them (all but ``workload`` and
       ``reset_sweep``).
   * - R13
     - The clamp of a column entry to 17 acts only for ``group_x`` of 124 to 127, which ``LANES = 6`` and
       7 reach and the bench at ``LANES = 8`` never does. A copy without the clamp reads 0 for column 2
       there, yet passes all 11 bench runs and the column-entry proof, whose assertion uses the same
       function on both sides. Coverage no longer counts the clamp, so nothing flags it.
     - moderate
     - No RTL change. A sweep of ``fxe_vinterp`` alone checks all three columns of every ``group_x``, in
       three orders with random stalls, against the formula for both row parities.
     - ``tb/vinterp_entry.sh``: it passes on the RTL (1,152 groups) and must fail on the bad copy
       ``tests/cases/vinterp_entry_clamp_dropped.sh``, with exactly 36 misses at ``group_x`` 124 to 127.
       ``make vinterp-entry`` runs it in CI and in ``make signoff``.
   * - R14
     - Release 1.2's shift SDC holds ``scan_en`` and ``scan_mode`` at 1 on the ports, and both reach
       every ICG's SE. With the kit's Liberty, OpenSTA passes no clock edge through a gate whose SE is
       held at 1, so 12,146 of the 13,293 registers on a clock have no timed pin in ``shift``, and the
       shift models carry no arc of ``scan_out[7:0]`` or the pixel stream. Sign-off's own Liberty copy
       lets the clock pass, so its shift figures covered every register.
     - moderate
     - The constant moves to each scan flop's SE pin and to ``scan_mode``'s reset bypass, found by query.
       The gates' SE is timed as data. Sign-off's figures are unchanged.
     - ``make check-mode-clocks`` (13,293 of 13,293 in both modes) and its bad case
       ``tests/cases/shift_constants_on_ports.sdc``; ``check-top`` without the special case for rows
       that have no path in ``shift`` (runs/shift-mode.rst)
   * - E1
     - The frame start clears ``FRAMING_ERROR`` a cycle before the frame-first beats can be accepted, and
       their mismatch sets it three cycles after, so the two never meet. A snapshot in between shows
       ``BUSY`` 1 with the bit at 0 for a frame whose first beat is wrong, against "the set wins".
     - serious
     - The frame-first beats wait at the ports while the frame starts, so the start loads their framing
       from the registered port bits in place of a plain clear. The bit is 1 from the frame's second
       cycle, and the specification says so.
     - ``framing``: 120 frame starts with a wrong first beat one after another, random gaps, every read
       held to 1 from the start; the mutants ``start_check_dropped`` and ``start_vector_check_dropped``
   * - E2
     - A ``first_pending`` flag cleared by the acceptance itself is already 0 in the cycle that checks
       the strip's first beat, so every correct strip gives an error and a missing ``tuser[0]`` on beat 0
       passes.
     - serious
     - The flag is cleared by the registered acceptance (``taken``, ``beat_valid``).
     - ``framing`` (missing and extra ``tuser[0]`` on both streams); every other run, which would fail on
       the false errors; the mutants ``*_strip_not_rearmed``
   * - E3
     - ``armed`` stays 1 through a configuration reset, so a read of ``ID`` held through it drives
       ``reg_rdata[4]`` while ``reg_ack`` is 0.
     - moderate
     - The new read-data terms come through ``read_value`` and keep the register's reset, and the plan's
       gate terms carry the reset, the read strobe and the address.
     - ``reset_config`` and ``framing`` (reads held through the configuration reset); equivalence of the
       layout with the patched RTL
   * - E4
     - ``status_capture`` is high in every cycle of a configuration reset, so a capture that won over
       the reset would show ``FRAMING_ERROR`` 1 with reset values in the other fields.
     - moderate
     - The reset wins over the capture, as for the other status fields, and the specification says so.
     - ``framing``: a configuration reset with the bit set, read in the first cycle after it; the mutant
       ``config_reset_dropped``
   * - E5
     - The port captures' hold is the tight side (minimum input delay 0, leaf up to 44 ps late), and
       moving a capture to a nearer module makes it worse.
     - moderate
     - Hold of a capture is mended with more data delay (a spare buffer or inverter pair, or a farther
       module) within its setup slack.
     - revision 1's sign-off timing at SS, TT and FF (runs/release-1.3.rst)
   * - E6
     - The capture flops hang on the ``tready`` leaf with up to 30 um of new wire, which can raise the
       slew at its pins and move the ``tready`` register's arrival.
     - moderate
     - The leaf's slew and arrival are read before and after the change.
     - ``make clock-report`` on both databases; sign-off's ``clocks`` (port skew and clock slew)
   * - E7
     - ``make check-spares`` requires every spare to be tied and open, so it fails on any database that
       uses spares.
     - moderate
     - The ECO writes the list of used spares, and the check holds the rest to the spare rules and counts
       both.
     - ``make check-spares`` and ``make test-check-spares`` on revision 1's database
   * - E8
     - The bit is cleared at the next frame start, about 125 ns after a frame ends, so a poll once per
       frame misses most errors of a frame's last strip.
     - minor
     - No change to the requested behaviour. The specification tells software to clear ``CTRL.ENABLE``
       and read ``STATUS`` once ``BUSY`` is 0 to see every frame's errors.
     - none; the behaviour is specified
   * - E9
     - A frame whose last strip carries more lines than ``H`` gives no framing error, since the extra beats
       are held and then discarded while idle.
     - minor
     - The specification states the limit.
     - ``framing``: idle beats with wrong framing leave the bit at 0
   * - E10
     - The vector stream's table did not say that ``tuser[0]`` comes with ``tuser[1]``, so a source
       could send ``2'b10`` on the frame-first beat and get an error on every frame.
     - minor
     - The table now gives ``tuser[1]`` (with ``tuser[0]``), as the frame stream's does.
     - ``framing``: a missing ``tuser[0]`` on the vector stream's frame-first beat sets the bit
   * - E11
     - The plan said that no new path starts at a port but the captures, and that every other new path
       stays in one clock. ``reg_addr``, ``reg_req`` and ``reg_write`` reach the read-data flops, and the
       held bit crosses to ``cfg_clk``.
     - minor
     - The plan names both, under the register port's 2.5 ns budget and the crossings' 889 ps bound.
     - revision 1's sign-off (``slack``, ``crossings``)
   * - F1
     - A configuration reset holds the status acknowledge low, so the core's pending status word stays
       frozen for the whole reset and is captured when it ends: after a 100-cycle reset ``STATUS`` read
       ``BUSY`` 1, ``LINE`` 54 for a frame that had ended 400 ns before. The word is older than 100 ns from
       about 16 ``cfg_clk`` cycles of reset.
     - serious
     - After its reset the configuration side acknowledges the first status request without a capture,
       until it has seen the request low (``fxe_cdc``). ``STATUS`` and ``FRAMES`` keep their cleared values
       for that round trip.
     - ``reset_config``: 100-cycle resets in mid-frame and across a frame's end, four reads back to back
       after each; on the old RTL it fails on three stale words
   * - F2
     - The SDC derated the SRAMs' delays only, so their setup and hold checks were judged against the
       typical view's 50 ps at SS, TT and FF, not the plan's 55 ps.
     - moderate
     - ``set_timing_derate -cell_check 1.10``, early and late, on both SRAM kinds in both modes.
     - ``make sram-checks`` (worst setup and hold at the SRAM inputs per mode and corner, with the derate
       seen to act) and ``make test-sram-checks`` (fails the SDC without it); sign-off's ``slack``
   * - F3
     - The four-state reset check ran on revision 0's RTL and the base netlist only, so revision 1's new
       flops, several of them without reset, were never simulated in four states.
     - moderate
     - Revision 1 is in ``rtl/``, so the RTL run covers it; the netlist run is in CI and in ``make
       signoff``.
     - ``make reset-xstate``, ``make reset-xstate-netlist``, ``make test-reset-xstate``
   * - F4
     - The tree step moved a flop that the builder had hung on a branch net, beside the leaf buffers that the
       net feeds, only when its clock pin had over 45 ps of slew. Release 1.4 kept two such flops
       (``u_seq.group_x[2]``, ``u_pix_out.storage[6][11]``, 39.3 and 38.8 ps), clocked one buffer level
       ahead of the rest, which set the skew at the flops: 96.6 ps at SS at the tree step.
     - minor
     - The tree step moves every flop on a clock net that also feeds a buffer below the nearest buffer
       there that clocks flops, whatever its slew, and stops if one stays (``cts_post.tcl``).
     - ``make clock-report`` names every flop but a port register beside a buffer of the tree (both on
       release 1.4's tree); ``make test-clock-report`` lifts one flop onto its branch net and requires it
       named; release 1.5
