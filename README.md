# Fuyang-FXE

Fuyang-FXE is the frame extrapolation engine of a VR headset display SoC. It warps the last rendered
frame by its block motion vectors, 128-pixel strip by strip: a splat unit with a one-cycle depth test, a
hole filler, a bilinear vector interpolator, a gather crossbar over eight line-buffer SRAMs and eight
bilinear RGB lanes. It is hardened as one flat ASAP7 block at 1.125 GHz with ten SRAM macros, in an
L-shaped outline whose northeast quarter belongs to the compositor.

<img src="runs/post-1.0-eco-route.png" alt="routed block" width="320">

The specification is [doc/interface.rst](doc/interface.rst), the implementation plan with its floorplan,
clock tree and RTL freeze is [doc/plan.rst](doc/plan.rst), the review of the plan is
[doc/design_review.rst](doc/design_review.rst), the verification is [doc/verification.rst](doc/verification.rst),
and the notes for the SoC integrator are [doc/integration.rst](doc/integration.rst). Runs and their records
are in [runs/](runs/).

## Status: not signed off

Release 1.0 (tag v1.0) is the block that `make signoff` built from a clean clone of commit a2ffb00
(runs/release-1.0.rst); its hand-off views are made by `make views`. It gave SIGNOFF FAIL.

The latest whole run is post-1.0-signoff (runs/post-1.0-signoff.rst): `make signoff` as one command on a
clean clone of commit a975cde. It gave SIGNOFF FAIL: 24 checks passed, setup is met at every corner, and
the rtl check and the port registers now pass (their two checks failed only because their rows in
signoff/pending had nothing left to cover; the rows are gone). Open were hold on two endpoints behind scan
inputs (-9.3 ps at SS) and slew on four pins of one net (323.8 ps against 320 ps).

After it, run post-1.0-eco (runs/post-1.0-eco.rst) redid the ECO stage and everything after it on the same
routed block with the routed repair of 99a0ba5, in the clone of post-1.0-signoff, not from a clean
checkout. Slew then passed, and one hold endpoint stayed open: `scan_in[3]` into
`u_gather.select_left[0][40]`/SI, -9.7 ps at SS, which the repair skipped because of a name lookup that
c2dce95 fixes. That fix has not been through a run. The block is not signed off. Each open item stands in
[signoff/pending](signoff/pending) with its figure and cause.

Changes after v1.0 (doc/plan.rst):

| change | what it was judged on | figure |
|---|---|---|
| interpolator register arrays packed (d0381ac) | rtl check, run post-1.0-signoff | 7 of 7 items |
| column entries registered from the sequencer's `group_x_next` (6b39dbb) | run post-1.0-signoff | setup at SS +6.4 ps (release 1.0: -62.7 ps on 21 endpoints) |
| port registers balanced in the tree step (fb33037) | run post-1.0-signoff | widest +34.0 ps from the flop mean at SS and +38.7 ps at FF, within 44.4 ps (release 1.0: 71.5 ps) |
| ECO stage of Vt swaps before the fillers (9d4b5ec) | the routed release-1.0 block; run post-1.0-signoff | release 1.0: setup -62.7 ps to -1.7 ps; post-1.0-signoff: 2 swaps, slew pins 8 to 4 at SS |
| design repair again after the global-route step's timing repair (a975cde) | global route of 9d4b5ec; run post-1.0-signoff | worst slew at global route 291.9 to 255.8 ps at SS; slew pins after routing 42 / 16 / 35 (SS / TT / FF) in release 1.0, 4 / 0 / 0 |
| routed repair in the ECO stage: hold buffers, a buffer for far loads over the slew limit, rerouting (21711bd, 99a0ba5; name lookup c2dce95) | run post-1.0-eco | slew pins 4 to 0 at SS; hold endpoints 2 to 1 (-9.7 ps at SS, the one that the lookup missed) |

Every figure below comes from run post-1.0-signoff (commit a975cde), except the rows marked post-1.0-eco.
Figures that rest on the typical-only SRAM views are estimates.

| target | limit | measured | status |
|---|---|---|---|
| output bit-exact against the reference model | every run | 11 of 11 runs, on the RTL and both netlists | met |
| cycles per strip line (workload, 256 lines) | at most 40 | 36.21 | met |
| line and branch coverage | 90% each | 100% and 100%, five points excluded with reasons | met |
| mutants caught | 26 of 30, 14 of 20 in control | 27 of 30, 18 of 20 (5 survivors, doc/verification.rst) | met |
| setup, both modes, every corner | 0 | +6.4 ps at SS in func; +124.9 ps TT, +167.0 ps FF; +335.4 ps in shift | met |
| hold, both modes, every corner | 0 | -9.3 ps at SS, -3.0 ps at TT, -1.1 ps at FF, 2 endpoints (scan_in[3], scan_in[1]); post-1.0-eco: -9.7 / -3.1 / -0.2 ps, 1 endpoint (scan_in[3]) | open |
| slew | Liberty's 320 ps | 4 pins over at SS (323.8 ps), none at TT or FF; post-1.0-eco: none | met in post-1.0-eco |
| port registers against the mean arrival | 5% of the period (44.4 ps) | +34.0 ps at SS, +38.7 ps at FF | met |
| netlist matches the RTL (rtl) | every register | 7 of 7 items | met |
| equivalence, DRC, LVS, routing | kit deck, no error beyond a stock block's | passed, 0 DRC and 0 router violations | met |
| die area (outline) | at most 75,846 um2 | 75,845 um2, 275.40 um box with the NE quarter left out | met |
| placed cells | 100,000 planned | 101,862 (96,618 synthesized) | met (size check) |
| utilization over the L | 46% at the start | 46.3% at the start, 48.1% routed | met |
| SLVT share | at most 28% of cells | 6.3% | met |
| workload power (estimate) | | 100.1 mW, 55.8 mW in the macros | |
| static IR drop per rail (estimate) | 3% | 2.11% | met |
| clock insertion and skew at the flops | 400 and 60 ps at SS (doc/plan.rst) | 433.3 and 75.5 ps at SS, 259.2 and 80.3 ps at FF | open |
| SRAM clock lead | 30 to 60 ps | 32.2 to 95.2 ps at SS, 7.2 to 43.6 ps at FF | open |
| scan chains | 8 on clk, 1 on cfg_clk | 8 x 1,643-1,644 and 138, all shift | met |
| control outputs known after reset (four-state) | no X | passed on RTL and netlist | met |

The hold misses are the first flops of two scan chains, fed straight from their ports. The flow repaired
them to its 10 ps margin against its own reference register, and sign-off times the port from a register
that arrives earlier. In post-1.0-eco the routed repair mended one of them with three buffers and the slew
net with one, and took the other for a port; c2dce95 corrects that lookup.

### Crossbar track use

Signal wire against free track length over the crossbar region (the elbow and both stage-1 areas, 15,662
um2) of the final database, from `make check-layout` in run post-1.0-signoff. The congestion picture is
runs/post-1.0-signoff-congestion.png.

| layer | M2 | M3 | M4 | M5 | M6 | M7 |
|---|---|---|---|---|---|---|
| share of free tracks | 22.6% | 30.3% | 21.6% | 13.5% | 7.9% | 4.0% |
| global route use | 66.2% | 58.0% | 45.0% | 42.3% | 47.1% | 40.4% |

## Tools

The project needs the installed `signoff` command (its sign-off), OpenROAD-flow-scripts in `$FLOW_HOME`
with the ASAP7 platform, Yosys with `read_slang`, OpenROAD, KLayout, Verilator, Icarus Verilog, and SymbiYosys with Yices. No
package is installed from a registry.

## Use

| command | what it does |
|---|---|
| `make ci` (`.ci/run`, which runs it with `make -j2`) | the test command: the lock, design, bench, coverage and mutant checks, the proofs, the interpolator's column-entry sweep, the four-state reset simulation with its bad case, and beside them synthesis through placement with the chains stitched, `signoff run --early` on the placed database, and the floorplan and scan target check with its bad case |
| `make signoff` | the block to GDS, then the whole `signoff run --record` and the project's own checks (layout, clock report, ECO stage and its routing audit, floorplan, scan shift, proofs, column-entry sweep, four-state reset), each with its bad case; it takes hours and runs outside CI |
| `make views`, `make test-views` | the hand-off views from the final database into `build/views`, and their check on bad copies |
| `make bench`, `make formal`, `make vinterp-entry` | the bench alone (`signoff run --only design,bench`), the proofs alone, the column-entry sweep alone |
| `make place`, `make grt`, `make gds` | the flow into `build/flow`, to placement, global route or GDS |
| `make check-layout`, `make clock-report`, `make scan-shift`, `make reset-xstate`, `make test-eco`, `make test-eco-route` | one own check on the final database or the RTL; `test-eco` runs the ECO stage on two bad copies of the routed database, and `test-eco-route` the routed repair's audit on three bad inputs |
| `make route-picture`, `make congestion-picture` | the pictures in runs/ |

`build/` can be a link to a cache folder. Everything in it is rebuilt from the committed files.
