# Fuyang-FXE

Fuyang-FXE is the frame extrapolation engine of a VR headset display SoC. It warps the last rendered
frame by its block motion vectors, 128-pixel strip by strip: a splat unit with a one-cycle depth test, a
hole filler, a bilinear vector interpolator, a gather crossbar over eight line-buffer SRAMs and eight
bilinear RGB lanes. It is hardened as one flat ASAP7 block at 1.125 GHz with ten SRAM macros, in an
L-shaped outline whose northeast quarter belongs to the compositor.

<img src="runs/release-1.2-route.png" alt="routed block" width="320">

The specification is [doc/interface.rst](doc/interface.rst), the implementation plan with its floorplan,
clock tree and RTL freeze is [doc/plan.rst](doc/plan.rst), the review of the plan is
[doc/design_review.rst](doc/design_review.rst), the verification is [doc/verification.rst](doc/verification.rst),
and the notes for the SoC integrator are [doc/integration.rst](doc/integration.rst). Runs and their records
are in [runs/](runs/).

## Status: release 1.3 signed off on release 1.2's database; its one-command run is open

Release 1.3 is revision 1 of the block: the framing check of doc/interface.rst (`STATUS.FRAMING_ERROR`,
`ID.REVISION` 1), added to release 1.2's layout as a metal-only change on 66 of its spare cells
(runs/release-1.3.rst). `make eco` built it from the final database of release 1.2's release run, and
`signoff run signoff/fxe_eco1.toml --record` gave **SIGNOFF PASS with 29 checks passed**, and
`--release` on the same build SIGNOFF PASS with 30. Its `[frozen]`
check finds no cell added, removed, moved or resized, 133 nets rerouted (goal 150), and the base layers,
M8, M9, V7 and V8 unchanged; eight masks changed (V1 to V4, M2 to M5). The layout is proved equal to the
patched RTL, and setup and hold are met in both modes at SS, TT and FF. The project's own checks passed
on its database (spare cells, scan shift through all nine chains, timed registers in both modes, the 18
mutants of the new logic), except the clock report's SRAM lead, as in release 1.2. The RTL, model and
bench of revision 1 are the patch `eco/revision1.patch`, so rtl/ and tb/ still build release 1.2. One
`make signoff` that rebuilds release 1.2 and then builds and signs off release 1.3 from a clean checkout
has not run (about 4.5 hours), and stands in signoff/pending, so release 1.3 is not signed off from a
clean checkout.

Release 1.2 is the block that `make signoff` built as one command from a clean clone of commit 10a4f4d
(runs/release-1.2.rst). It gave **SIGNOFF PASS with 28 checks passed**: setup and hold met in both modes
at SS, TT and FF, no slew, capacitance or fanout miss, 0 DRC and 0 router violations. It adds spare cells
for metal-only changes to release 1.1 (doc/plan.rst, "Spare cells"): 1,120 LVT cells in 80 modules,
every row point within 25.4 um of one (limit 30 um), and `make check-spares` passes on its database and
rejects both bad copies. The project's own checks passed on that database (floorplan, layout with the
crossbar track report, spare cells, scan shift through all nine chains, four-state reset, proofs,
column-entry sweep, ECO bad copies), except the clock report, so the command ended with status 1, as
release 1.1's did. Two targets of the plan that sign-off does not judge are missed after three tries
each, and stand in [signoff/pending](signoff/pending): the SRAM clock lead and the clock tree's
insertion and skew. `signoff run --release` on the same build also gave SIGNOFF PASS (29 checks), and
`make views` on its final database gave views whose check and top check passed.

Shift mode's SDC now holds the scan flops' SE pins and the reset bypass at 1, not the `scan_en` and
`scan_mode` ports, because with the ports held the kit's clock gate passes no clock in OpenSTA. Sign-off
reads its own copy of that Liberty, in which the clock passes, so its shift figures of releases 1.1 and
1.2 covered every register, and its timing group on release 1.2's database gives the same figures with
the new SDC. The release shift views did not: they had no arc of `scan_out[7:0]` or the pixel stream. The
views rebuilt from the new SDC have them, and `make check-mode-clocks` holds every register on a clock to
a timed pin in both modes with the kit's Liberty (runs/shift-mode.rst).

Changes after release 1.0 (doc/plan.rst):

| change | what it was judged on | figure |
|---|---|---|
| interpolator register arrays packed (d0381ac) | rtl check | 7 of 7 items |
| column entries registered from the sequencer's `group_x_next` (6b39dbb) | release 1.1 | setup at SS +6.4 ps (release 1.0: -62.7 ps on 21 endpoints) |
| port registers balanced in the tree step (fb33037) | release 1.1 | widest +34.0 ps from the flop mean at SS and +38.6 ps at FF, within 44.4 ps (release 1.0: 71.5 ps) |
| ECO stage of Vt swaps before the fillers (9d4b5ec) | release 1.1 | 2 swaps, slew pins 8 to 4 at SS |
| design repair again after the global-route step's timing repair (a975cde) | global route of 9d4b5ec; post-1.0-signoff | worst slew at global route 291.9 to 255.8 ps at SS; slew pins after routing 42 / 16 / 35 (SS / TT / FF) in release 1.0, 4 / 0 / 0 |
| routed repair in the ECO stage: hold buffers, a buffer for far loads over the slew limit, rerouting (21711bd, 99a0ba5, c2dce95) | release 1.1 | hold -10.0 ps on 2 endpoints to +8.8 ps at SS in the flow's timing; slew pins 4 to 0 |
| 1,120 spare cells in 80 modules after global placement (doc/plan.rst, "Spare cells") | release 1.2 | setup and hold within 10 ps of release 1.1's at every corner and all met, utilization 48.4% routed against 48.1% |
| a flop over 45 ps of clock slew moved below the nearest leaf buffer in the tree step (660be17) | release 1.2 | worst flop clock slew at the tree step 73.0 to 31.9 ps; 27.1 ps at TT in sign-off |
| ECO routing keeps M1 to M3 off strips inside the notch edges (eba7bc4) | release 1.2 | the router violation of `pix_tdata[54]` at the notch gone, 0 violations |
| a DRT-1231 stop in the ECO stage lists its pins and the stage runs again with their nets cleared (f28243c) | release 1.2 | one stop on one pin, then 0 violations |
| shift SDC holds the scan flops' SE pins and the reset bypass, not the scan ports (runs/shift-mode.rst) | release 1.2's database | sign-off's figures unchanged; registers timed in shift with the kit's Liberty 1,147 to 13,293 of 13,293; shift models' clock-to-output arcs 32 to 284 |

Every figure below comes from run release-1.3 (runs/release-1.3.rst, which sets them against release
1.2's); the crossbar track report is release 1.2's, since the change kept every wire there. Figures that
rest on the typical-only SRAM views are estimates.

| target | limit | measured | status |
|---|---|---|---|
| output bit-exact against the reference model | every run | 12 of 12 runs, on the RTL and both netlists | met |
| cycles per strip line (workload, 256 lines) | at most 40 | 36.21 | met |
| line and branch coverage | 90% each | 100% and 100%, five points excluded with reasons | met |
| mutants caught | 26 of 30, 14 of 20 in control | 26 of 30, 18 of 20; 18 of 18 of the new logic (doc/verification.rst) | met |
| setup, both modes, every corner | 0 | +4.9 ps at SS in func; +127.3 ps TT, +181.5 ps FF; +303.9 ps in shift | met |
| hold, both modes, every corner | 0 | +8.3 ps at SS, +6.0 ps at TT, +3.8 ps at FF | met |
| slew | Liberty's 320 ps | no pin over, worst 311.5 ps at SS | met |
| port registers against the mean arrival | 5% of the period (44.4 ps) | 34.5 ps at SS, 37.5 ps at FF | met |
| netlist matches the RTL (rtl) | every register | 7 of 7 items, against the patched RTL | met |
| equivalence, DRC, LVS, routing | kit deck, no error beyond a stock block's | passed, 0 DRC and 0 router violations | met |
| die area (outline) | at most 75,846 um2 | 75,845 um2, 275.40 um box with the NE quarter left out | met |
| placed cells | 100,000 planned | 103,208 with 1,120 spares, 66 of them used | met (size check) |
| utilization over the L | 46% at the start | 46.3% at the start, 48.4% routed | met |
| SLVT share | at most 28% of cells | 6.2% | met |
| workload power (estimate) | | 100.2 mW | |
| static IR drop per rail (estimate) | 3% | 2.11% | met |
| clock insertion and skew at the flops | 400 and 60 ps at SS, 250 and 45 ps at FF (doc/plan.rst) | 433.1 and 73.7 ps at SS, 259.6 and 75.3 ps at FF | missed after three tries |
| SRAM clock lead | 30 to 60 ps at SS and FF | 29.3 to 94.0 ps at SS, -2.0 to 45.7 ps at FF | missed after three tries |
| scan chains | 8 on clk, 1 on cfg_clk | 8 x 1,643-1,649 and 139, all shift | met |
| spare cells (doc/plan.rst) | about 1% of the cells, a module within 30 um of every row point | 1,120 cells (1.09%) in 80 modules, 1,054 free, 25.5 um at most | met |
| metal-only change (signoff/fxe_eco1.toml) | no cell added, removed, moved or resized; 150 nets rerouted at most; base layers, M8, M9 and their vias kept | 0, 0, 0, 0; 133 nets; kept | met |
| control outputs known after reset (four-state) | no X | passed on RTL and netlist | met |

The SRAM lead cannot hold the window at both corners with the kit's LVT and SLVT buffers, since the
flops' tree scales from SS to FF by 0.60 and a buffer chain by 0.61 to 0.65 (doc/plan.rst). Hold passes at
every SRAM input without a hold buffer. The clock spread sits below the output gate, whose far leaves at
the top of the northwest arm come out about 50 ps after the flop mean.

### Crossbar track use

Signal wire against free track length over the crossbar region (the elbow and both stage-1 areas, 15,662
um2) of the final database, from `make check-layout` in run release-1.2. Global route had no overflow. The
congestion picture of release 1.1, whose shares are within 0.2 points of these, is
runs/release-1.1-congestion.png.

| layer | M2 | M3 | M4 | M5 | M6 | M7 |
|---|---|---|---|---|---|---|
| share of free tracks | 22.6% | 30.3% | 21.7% | 13.3% | 7.9% | 4.2% |
| global route use | 70.9% | 63.5% | 49.3% | 41.9% | 45.8% | 39.1% |

## Tools

The project needs the installed `signoff` command (its sign-off), OpenROAD-flow-scripts in `$FLOW_HOME`
with the ASAP7 platform, Yosys with `read_slang`, OpenROAD, KLayout, Verilator, Icarus Verilog and SymbiYosys with Yices.
`.ci/run` installs nothing.

## Use

| command | what it does |
|---|---|
| `make ci` (`.ci/run`, which runs it with `make -j2`) | the test command: the lock, design, bench, coverage and mutant checks, the 18 framing mutants, the proofs, the interpolator's column-entry sweep, the four-state reset simulation on the RTL with its bad case, and beside them synthesis through placement with the chains stitched, `signoff run --early` on the placed database, the floorplan and scan target check with its bad case, the spare-cell check on the placed database with its two bad copies, the SRAM check-derate test on the placed database with its bad SDC, and the four-state reset simulation on the synthesized netlist |
| `make signoff` | the block to GDS, then the whole `signoff run --record` and the project's own checks (layout, spare cells, clock report, timed registers in both modes, ECO stage and its routing audit, SRAM input slack per mode and corner, floorplan, scan shift, proofs, column-entry sweep, four-state reset on RTL and netlist, framing mutants), each with its bad case; it takes hours and runs outside CI |
| `make views`, `make test-views` | the hand-off views from the final database into `build/views`, and their check on bad copies |
| `make bench`, `make formal`, `make vinterp-entry` | the bench alone (`signoff run --only design,bench`), the proofs alone, the column-entry sweep alone |
| `make place`, `make grt`, `make gds` | the flow into `build/flow`, to placement, global route or GDS |
| `make check-spares`, `make test-check-spares` | the spare cells on the final database (`FXE_CHECK_ODB=` for another): count by kind, ties, open outputs, no clock or chain, dont_touch, Vt and the largest distance from a row to a module, then two bad copies |
| `make sram-checks`, `make test-sram-checks` | worst setup and hold slack at the SRAM inputs in each mode at SS, TT and FF (`SRAM_ODB=` for another database), with the SDC's check derate seen to act; the bad case is the SDC without it |
| `make framing-mutants` | the 18 mutants of the framing logic, each of which must fail a bench run |
| `make check-mode-clocks`, `make test-check-mode-clocks` | with the kit's Liberty, every register on a clock has a timed pin in `func` and in `shift` (`MODES_ODB=` for another database); the bad case is the shift SDC that held the scan ports |
| `make check-layout`, `make clock-report`, `make scan-shift`, `make reset-xstate`, `make test-eco`, `make test-eco-route` | one own check on the final database or the RTL; `test-eco` runs the ECO stage on two bad copies of the routed database, and `test-eco-route` the routed repair's audit on three bad inputs |
| `make route-picture`, `make congestion-picture` | the pictures in runs/ |

`build/` can be a link to a cache folder. Everything in it is rebuilt from the committed files.

## Releases

| release | commit | run record | verdict |
|---|---|---|---|
| 1.0 | a2ffb00 | [runs/release-1.0.rst](runs/release-1.0.rst) | SIGNOFF FAIL (setup -62.7 ps at SS on 21 endpoints) |
| 1.1 | 1858955 | [runs/release-1.1.rst](runs/release-1.1.rst) | SIGNOFF PASS |
| 1.2 | 10a4f4d | [runs/release-1.2.rst](runs/release-1.2.rst) | SIGNOFF PASS, and `signoff run --release` on its build SIGNOFF PASS |
| 1.3 | 58a5d96 | [runs/release-1.3.rst](runs/release-1.3.rst) | SIGNOFF PASS and `--release` SIGNOFF PASS (signoff/fxe_eco1.toml) on `make eco` from release 1.2's release build; the one-command run from a clean checkout has not run |

A release is the commit that its run built. It stays buildable from that commit, for example
`git checkout 10a4f4d && make signoff` (about 3.5 hours on 8 cores, with about 42 GB of memory at
detailed routing and in the ECO stage). `make views` then writes its hand-off views.
