clock-late-leaves
=================

A try at the skew target for ``clk`` (60 ps at SS, 45 ps at FF, doc/plan.rst), judged at the tree step.
It started from ``3_place.odb`` of run release-1.1 (commit 1858955) and ran the flow's ``do-cts`` with
``NUM_CORES=4`` on 2026-12-25, 00:04 to 00:13 UTC. It is commit 3787821 on the branch
``clock-late-leaves`` and is not in the main line.

Cause
-----

On the tree step of the main line, 34 of 1,227 leaf buffers clock their flops more than 25 ps after the
flop mean at SS, all of them below the output gate. The latest (521.6 ps against a mean of 471.1 ps)
are the output FIFO's entries at the top of the northwest arm, around (94, 260) um. Their leaf buffers
hang, 20 to a net, on ``clknet_5_23_0_output_clk`` and ``clknet_5_22_0_output_clk``, whose drivers stand
at about (113, 200) um, so the far leaves sit at the end of 60 um of loaded wire.

What changed
------------

After the SRAM clocks, ``cts_post.tcl`` moved every leaf buffer more than 25 ps late to a new BUFx12 at
the centre of the late leaves of its net, fed from the net above that net's driver
(``clknet_3_5_0_output_clk``).

Results
-------

From ``make clock-report`` on ``4_cts.odb`` (placement parasitics, one corner a session):

.. list-table::
   :header-rows: 1

   * - figure
     - main line
     - this try
   * - ``clk`` insertion at SS, min / mean / max
     - 443.1 / 471.1 / 521.6 ps
     - 443.1 / 471.3 / 528.7 ps
   * - skew at SS and FF
     - 78.5 and 79.5 ps
     - 85.6 and 82.7 ps
   * - widest port register from the flop mean, SS
     - +36.6 ps, none outside 44.4 ps
     - +57.3 ps, 2 outside 44.4 ps
   * - setup and hold after the tree's repair
     - -0.32 and +9.89 ps
     - -0.32 and +9.89 ps

The 34 leaves came in by only 8 ps (the latest flop from 521.8 to 513.6 ps before the port register
pass), because the new buffers are fed over the same distance from a net that arrives little earlier.
The port register pass then lifted three clock pins, and the widest port register
(``u_pix_out.out_entry[95]``) came out at +57.3 ps, so skew grew.

Decision
--------

Not taken. The skew and insertion targets stay listed in signoff/pending with the figures of the main
line.
