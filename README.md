# Fuyang-FXE

Fuyang-FXE is the frame extrapolation engine of a VR headset display SoC. It warps the last rendered
frame by its block motion vectors, 128-pixel strip by strip: a splat unit with a one-cycle depth test, a
hole filler, a bilinear vector interpolator, a gather crossbar over eight line-buffer SRAMs and eight
bilinear RGB lanes. It is hardened as one flat ASAP7 block at 1.125 GHz with ten SRAM macros, in an
L-shaped outline whose northeast quarter belongs to the compositor.

<img src="runs/release-1.0-route.png" alt="routed block" width="320">

The specification is [doc/interface.rst](doc/interface.rst), the implementation plan with its floorplan,
clock tree and RTL freeze is [doc/plan.rst](doc/plan.rst), the review of the plan is
[doc/design_review.rst](doc/design_review.rst), the verification is [doc/verification.rst](doc/verification.rst),
and the notes for the SoC integrator are [doc/integration.rst](doc/integration.rst). Runs and their records
are in [runs/](runs/).

## Status: release 1.0, not signed off

Release 1.0 (tag v1.0) is the block that `make signoff` built from a clean clone of commit a2ffb00 in one
command (runs/release-1.0.rst). Only SIGNOFF PASS counts as signed off, and that run gave SIGNOFF FAIL:
24 checks passed, `clocks` failed, and `slack`, `electrical` and `rtl` are open. The hand-off views are
made from its final database by `make views`. Each open item stands in [signoff/pending](signoff/pending)
with its figure and cause.

Changes after v1.0, not yet taken through `make signoff` (doc/plan.rst):

| change | what it was judged on | figure |
|---|---|---|
| interpolator register arrays packed (d0381ac) | rtl check on its netlist | 7 of 7 |
| column entries registered from the sequencer's `group_x_next` (6b39dbb) | global route, setup at SS | the 16 cache-select endpoints at +145.8 ps; WNS -37.7 ps (`frame_tvalid` to `frame_tready`) |
| port registers balanced in the tree step (fb33037) | tree step on the release-1.0 placement | 0 of 586 beyond 30 ps at SS and FF (was 85 beyond 44.4 ps); setup after the tree -76.9 ps at `u_frame_in.lb_write[3]`, which lost its late clock |
| ECO stage of Vt swaps before the fillers (9d4b5ec) | the routed release-1.0 block | setup at SS -62.7 ps (21) to -1.7 ps (1), slew pins 42 to 24 at SS and 35 to 30 at FF, hold unchanged |

All of them together, in run post-1.0-grt (runs/post-1.0-grt.rst: `make signoff` on a clean clone of
9d4b5ec, stopped during detailed routing): after the tree, setup at SS -0.3 ps and 3,181 hold buffers
(release 1.0: -33.7 ps and 3,735), port registers -27.3 to +36.5 ps from the flop mean at SS and -26.9
to +39.6 ps at FF. At global route, 0 overflow, setup +0.2 ps at SS with no failing endpoint and hold
+10.0 ps. These are estimates before routing, and no sign-off figure exists for this commit yet.

Every figure below comes from run release-1.0. Figures that rest on the typical-only SRAM views are
estimates.

| target | limit | measured | status |
|---|---|---|---|
| output bit-exact against the reference model | every run | 11 of 11 runs, on the RTL and both netlists | met |
| cycles per strip line (workload, 256 lines) | at most 40 | 36.21 | met |
| line and branch coverage | 90% each | 100% and 100%, five points excluded with reasons | met |
| mutants caught | 26 of 30, 14 of 20 in control | 27 of 30, 18 of 20 (5 survivors, doc/verification.rst) | met |
| setup at SS, `func` | 0 | -62.7 ps, 21 endpoints | open |
| setup at TT and FF, and in `shift` | 0 | +93.7 ps, +147.6 ps, +358.6 ps | met |
| hold, both modes, every corner | 0 | +3.2 ps at FF | met |
| slew | Liberty's 320 ps | 42 pins over at SS, 16 at TT, 35 at FF | open |
| port register skew | 5% of the period (44.4 ps) | 71.5 ps at SS | failed |
| netlist matches the RTL (rtl) | every register | 80 registers differ by name | open |
| equivalence, DRC, LVS, routing | kit deck, no error beyond a stock block's | passed, 0 DRC and 0 router violations | met |
| die area (outline) | at most 75,846 um2 | 75,845 um2, 275.40 um box with the NE quarter left out | met |
| placed cells | 100,000 planned | 102,945 (97,350 synthesized) | met (size check) |
| utilization over the L | 46% at the start | 46.2% at the start, 48.0% routed | met |
| SLVT share | at most 28% of cells | 7.1% | met |
| workload power (estimate) | | 100.5 mW, 55.8 mW in the macros | |
| static IR drop per rail (estimate) | 3% | 2.09% | met |
| clock insertion and skew at the flops | 400 and 60 ps at SS (doc/plan.rst) | 447.0 and 122.8 ps | open |
| SRAM clock lead | 30 to 60 ps | 25.7 to 83.3 ps at SS, -5.2 to 41.3 ps at FF | open |
| scan chains | 8 on clk, 1 on cfg_clk | 8 x 1,619-1,620 and 138, all shift | met |
| control outputs known after reset (four-state) | no X | passed on RTL and netlist | met |

In release 1.0 the ECO stage was not in the flow, so its slew and setup misses are what routing left. The
stage now in the flow swaps cells between Vt flavors of the same footprint and adds no buffer or wire.
The slew pins that remain on the release block hang on two buffers that are already SLVT, and need a
buffer or a larger cell with new routing, which the stage does not do yet.

### Crossbar track use

Signal wire against free track length over the crossbar region (the elbow and both stage-1 areas, 15,662
um2) of the final database, from `make check-layout` in run release-1.0. The congestion picture is
runs/release-1.0-congestion.png.

| layer | M2 | M3 | M4 | M5 | M6 | M7 |
|---|---|---|---|---|---|---|
| share of free tracks | 22.9% | 30.1% | 23.1% | 14.7% | 8.5% | 4.6% |
| global route use | 66.6% | 57.8% | 46.2% | 43.4% | 47.5% | 40.9% |

## Tools

The project needs the installed `signoff` command (its sign-off), OpenROAD-flow-scripts in `$FLOW_HOME`
with the ASAP7 platform, Yosys with `read_slang`, OpenROAD, KLayout, Verilator, Icarus Verilog, and SymbiYosys with Yices. No
package is installed from a registry.

## Use

| command | what it does |
|---|---|
| `make ci` (`.ci/run`, which runs it with `make -j2`) | the test command: the lock, design, bench, coverage and mutant checks, the proofs, the interpolator's column-entry sweep, the four-state reset simulation with its bad case, and beside them synthesis through placement with the chains stitched, `signoff run --early` on the placed database, and the floorplan and scan target check with its bad case |
| `make signoff` | the block to GDS, then the whole `signoff run --record` and the project's own checks (layout, clock report, ECO stage, floorplan, scan shift, proofs, column-entry sweep, four-state reset), each with its bad case; it takes hours and runs outside CI |
| `make views`, `make test-views` | the hand-off views from the final database into `build/views`, and their check on bad copies |
| `make bench`, `make formal`, `make vinterp-entry` | the bench alone (`signoff run --only design,bench`), the proofs alone, the column-entry sweep alone |
| `make place`, `make grt`, `make gds` | the flow into `build/flow`, to placement, global route or GDS |
| `make check-layout`, `make clock-report`, `make scan-shift`, `make reset-xstate`, `make test-eco` | one own check on the final database or the RTL; `test-eco` runs the ECO stage on two bad copies of the routed database |
| `make route-picture`, `make congestion-picture` | the pictures in runs/ |

`build/` can be a link to a cache folder. Everything in it is rebuilt from the committed files.
