trial-l-outline
===============

A trial of the L outline through every step up to global routing, before the RTL was complete. The
netlist was a throw-away stand-in with the real port list, the ten macros and 47,000 cells of registered
logic between them, built outside the repository and not kept. Outline 233.82 um square, cut to the L,
with the flow's own floorplan, pin, macro, grid and scan scripts.

Polygonal die
-------------

``initialize_floorplan`` took the six-vertex die and core and made rows only inside the L::

   [INFO IFP-0106] Initializing floorplan in polygon mode.
   [INFO IFP-1002] Added 850 polygon-aware rows for site asap7sc7p5t.

Every later step accepted it, so we keep the polygon and need no blockages over the compositor's quarter.

.. list-table::
   :header-rows: 1

   * - step
     - result on the L
   * - floorplan, rows
     - rows only inside the L
   * - taps
     - 1,168 taps and 3,636 end caps, none in the quarter
   * - power grid
     - no strap or via in the quarter (M1 to M9 counted by script)
   * - placement
     - nothing placed in the quarter, check_placement clean
   * - global route (no clock tree)
     - 0 overflow, 15% of the resources used, 1 min 36 s

Global route, by layer::

   Layer   Resource   Demand   Usage (%)   Overflow
   M2        781128   177662     22.74%    0 / 0 / 0
   M3       1010441   237635     23.52%    0 / 0 / 0
   M4        777905   110605     14.22%    0 / 0 / 0
   M5        863776    86433     10.01%    0 / 0 / 0
   M6        668478   108108     16.17%    0 / 0 / 0
   M7        712905     5698      0.80%    0 / 0 / 0

Faults found and fixed
----------------------

- The IO placer moved every pin. ``FOOTPRINT_TCL`` is a floorplan variable, so the placement stage erased it
  and ran ``place_pins`` over our pins, which ended up on the notch edges. check_floorplan reported 418 pins
  on a wrong edge. Fix: our pins are placed FIRM, and ``place_pins`` leaves them (``Number of I/O 0``).
- A crossing bound caught the scan enable. ``scan_en`` had an input delay against both clocks, so its
  cfg_clk delay of 1,500 ps reached clk registers under the 889 ps crossing bound: -982 ps on 1,800
  endpoints. Fix: the scan controls are timed against clk alone, and their paths into cfg_clk registers
  fall under the clk to cfg_clk bound.
- The reset inputs were unconstrained. OpenSTA starts no path at an input without an input delay, so
  ``set_max_delay -from`` rst_n bounded nothing and the first synchronizer stages were unconstrained
  endpoints. Fix: an input delay of 0 starts the path, and the bound and the hold false path stay.
- Two clock gates of the stand-in had their enables tied high, which OpenSTA reads as a stopped clock: 1,877
  unconstrained endpoints. The flow's endpoint check stopped the floorplan, as it must.

Figures
-------

.. list-table::
   :header-rows: 1

   * - figure
     - value
   * - start utilization over the L
     - 46.7% (cells 6,411 um2 after the scan swap, macros 11,798 um2, core 39,002 um2)
   * - scan flops
     - 6,807, no plain flop left
   * - placed setup WNS / TNS, slow corner
     - -45.8 ps / -45.8 ps, on one combinational feed-through of the stand-in (pix_tready to frame_tready),
       which the real block does not have; every register path met
   * - hold WNS, fast corner, before the clock tree
     - -11.0 ps
   * - SLVT share
     - 5.4% of 46,561 cells
   * - early sign-off (lock, sdc, constrained, taps)
     - passed; exceptions failed only because the stand-in has no clk to cfg_clk path
   * - check_floorplan
     - 10 items, 0 missed; 1 missed on the copy with a pixel pin moved to the west edge

Not checked here: clock tree, detailed routing, DRC.
