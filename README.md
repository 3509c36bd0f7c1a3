# Fuyang-FXE

Fuyang-FXE is the frame extrapolation engine of a VR headset display SoC. It warps the last rendered
frame by its block motion vectors, 128-pixel strip by strip: a splat unit with a one-cycle depth test, a
hole filler, a bilinear vector interpolator, a gather crossbar over eight line-buffer SRAMs and eight
bilinear RGB lanes. It is hardened as one flat ASAP7 block at 1.125 GHz with ten SRAM macros, in an
L-shaped outline whose northeast quarter belongs to the compositor.

<img src="runs/release-1.5-route.png" alt="routed block" width="320">

The specification is [doc/interface.rst](doc/interface.rst), the implementation plan with its floorplan,
clock tree and RTL freeze is [doc/plan.rst](doc/plan.rst), the review of the plan is
[doc/design_review.rst](doc/design_review.rst), the verification is [doc/verification.rst](doc/verification.rst),
and the notes for the SoC integrator are [doc/integration.rst](doc/integration.rst). Runs and their records
are in [runs/](runs/).

## Status: release 1.5, not signed off

Release 1.5 is revision 1 of the block (the framing check of doc/interface.rst, `STATUS.FRAMING_ERROR`,
`ID.REVISION` 1) built from `rtl/` in one new layout (runs/release-1.5.rst). One `make signoff
NUM_CORES=8 SIGNOFF_CORES=10` on a clean clone with an empty build folder built it to GDS and gave
**SIGNOFF PASS with 28 checks passed**: setup and hold met in both modes at SS, TT and FF, no slew,
capacitance or fanout miss, 0 DRC and 0 router violations. It is not signed off, because the clock
report misses the SRAM clock lead and the clock tree's insertion and skew, which stand in
[signoff/pending](signoff/pending). The clone built the layout at 32f35b6 and ran sign-off and the own
checks at a84e6a2, which changes no input of the flow.

Release 1.5 has release 1.4's RTL and one change in the clock tree step (doc/design_review.rst, F4): the
step moves every flop that the tree builder hangs on a clock net beside a buffer below the nearest buffer
there that clocks flops, whatever its slew, and `make clock-report` names any flop left so. Release 1.4
kept two such flops, clocked one buffer level ahead of the rest; without them the skew at the `clk`
flops is 67.0 ps at SS and 67.6 ps at FF (93.1 and 86.0 ps in release 1.4), still over the plan's 60 and
45 ps. Release 1.4 mended three faults of release 1.3 (F1 to F3), which release 1.5 keeps:

- After a configuration reset, `STATUS` and `FRAMES` took a status word frozen since the reset began
  (`rtl/fxe_cdc.sv`). The first status request after the reset is acknowledged without a capture. The
  `reset_config` run's group for it fails on the old RTL with three stale words and passes now.
- The SDC derates the SRAMs' setup and hold checks by 10% (`-cell_check`), as the plan counts. `make
  sram-checks` on the release database: worst SRAM-input setup +208.8 / +380.0 / +475.1 ps and hold
  +65.0 / +26.9 / +5.4 ps at SS / TT / FF, all met with the derate; `make test-sram-checks` rejects the
  SDC without it.
- The four-state reset simulation runs on revision 1: `make reset-xstate` on the RTL and `make
  reset-xstate-netlist` on the release's synthesized netlist both gave `RESET XSTATE PASS` (no control
  output unknown after reset, 2,773 `clk` and 491 `cfg_clk` cycles sampled, 512 of 512 pixel beats),
  and `make test-reset-xstate` rejects the `pix_tvalid` register without reset. CI runs all three.

The project's own checks passed on the release database (layout with the crossbar track report, spare
cells, timed registers in both modes, ECO stage and routing audit bad cases, SRAM inputs, floorplan,
scan shift, proofs, column-entry sweep, four-state reset, framing mutants), except the clock report,
which misses the SRAM clock lead as every release since 1.1 has, so the command ended with status 1. Two
targets of the plan that sign-off does not judge are missed after three tries each, and stand in
[signoff/pending](signoff/pending): the SRAM clock lead and the clock tree's insertion and skew. `signoff
run --release` on the same build also gave SIGNOFF PASS (29 checks), and `make views` on the release
database gave views whose check and top check show 0 misses.

Release 1.3 made revision 1 as a metal-only change on release 1.2's spare cells. Its scripts stay in
`eco/` with `signoff/fxe_eco1.toml` and run at commit 58a5d96, where `rtl/` is still revision 0; the
build and CI no longer use them.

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
| revision 1 (framing check) in `rtl/`, built from the RTL in place of release 1.3's spare-cell change | release 1.4 | 95,883 cells synthesized (96,618 for revision 0), setup at SS +2.8 ps (release 1.2: +4.9 ps) |
| the first status request after a configuration reset acknowledged without a capture (F1, 1a10385) | release 1.4 | the new `reset_config` group: 3 stale words without the change, 0 with it |
| SRAM setup and hold checks derated 10% in both modes (F2, 1a10385) | release 1.4 | worst SRAM-input hold +2.4 ps at FF with the derate, 5.0 ps less than without it |
| every flop on a clock net beside a buffer moved below a buffer in the tree step, whatever its slew (F4, 32f35b6) | release 1.5 | `clk` skew at the flops 93.1 to 67.0 ps at SS and 86.0 to 67.6 ps at FF; worst flop clock slew at the tree step 39.3 to 29.2 ps |

Every figure below comes from run release-1.5 (runs/release-1.5.rst). Figures that rest on the
typical-only SRAM views are estimates.

| target | limit | measured | status |
|---|---|---|---|
| output bit-exact against the reference model | every run | 12 of 12 runs, on the RTL and both netlists | met |
| cycles per strip line (workload, 256 lines) | at most 40 | 36.21 | met |
| line and branch coverage | 90% each | 100% and 100%, five points excluded with reasons | met |
| mutants caught | 26 of 30, 14 of 20 in control | 26 of 30, 18 of 20; 18 of 18 of the framing logic (doc/verification.rst) | met |
| setup, both modes, every corner | 0 | +4.5 ps at SS in func; +116.2 ps TT, +159.8 ps FF; +279.8 ps in shift | met |
| hold, both modes, every corner | 0 | +7.2 ps at SS, +8.0 ps at TT, +2.8 ps at FF | met |
| setup and hold at the SRAM inputs, SRAM checks derated 10% (make sram-checks) | 0 | setup +208.8 / +380.0 / +475.1 ps, hold +65.0 / +26.9 / +5.4 ps at SS / TT / FF | met |
| slew | Liberty's 320 ps | no pin over | met |
| port registers against the mean arrival | 5% of the period (44.4 ps) | 33.7 ps at SS, 38.1 ps at FF | met |
| netlist matches the RTL (rtl) | every register | 7 of 7 items | met |
| equivalence, DRC, LVS, routing | kit deck, no error beyond a stock block's | passed, 0 DRC and 0 router violations | met |
| die area (outline) | at most 75,846 um2 | 75,845 um2, 275.40 um box with the NE quarter left out | met |
| placed cells | 100,000 planned | 102,741 with 1,120 spares | met (size check) |
| utilization over the L | 46% at the start | 46.1% at the start, 48.2% routed | met |
| SLVT share | at most 28% of cells | 6.6% | met |
| workload power (estimate) | | 100.2 mW | |
| static IR drop per rail (estimate) | 3% | 2.09% | met |
| clock insertion and skew at the flops | 400 and 60 ps at SS, 250 and 45 ps at FF (doc/plan.rst) | 428.2 and 67.0 ps at SS, 255.2 and 67.6 ps at FF | missed after three tries |
| SRAM clock lead | 30 to 60 ps at SS and FF | 35.4 to 94.2 ps at SS, 0.7 to 42.9 ps at FF | missed after three tries |
| scan chains | 8 on clk, 1 on cfg_clk | 8 x 1,644-1,645 and 140 (13,295 flops), all shift | met |
| spare cells (doc/plan.rst) | about 1% of the cells, a module within 30 um of every row point | 1,120 cells (1.09%) in 80 modules, all free, 25.8 um at most | met |
| control outputs known after reset (four-state) | no X | passed on revision 1's RTL and on the release's synthesized netlist | met |

The SRAM lead cannot hold the window at both corners with the kit's LVT and SLVT buffers, since the
flops' tree scales from SS to FF by 0.60 and a buffer chain by 0.61 to 0.65 (doc/plan.rst). Setup and hold
pass at every SRAM input with the check derate, and no SRAM input has a hold buffer. The clock spread sits
below the output gate, whose far leaves at the top of the northwest arm come out late.

### Crossbar track use

Signal wire against free track length over the crossbar region (the elbow and both stage-1 areas, 15,662
um2) of the final database, from `make check-layout` in run release-1.5. Global route had no overflow.

| layer | M2 | M3 | M4 | M5 | M6 | M7 |
|---|---|---|---|---|---|---|
| share of free tracks | 23.1% | 30.5% | 22.9% | 13.4% | 8.3% | 4.2% |
| global route use | 66.7% | 58.2% | 46.0% | 42.2% | 47.3% | 40.5% |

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
| 1.4 | 09db2f7 | [runs/release-1.4.rst](runs/release-1.4.rst) | SIGNOFF PASS from `make signoff` on a clean clone (layout built at 1a10385, which has the same flow inputs), and `--release` on its build SIGNOFF PASS |
| 1.5 | a84e6a2 | [runs/release-1.5.rst](runs/release-1.5.rst) | SIGNOFF PASS from `make signoff` on a clean clone (layout built at 32f35b6, which has the same flow inputs), and `--release` on its build SIGNOFF PASS |

A release is the commit that its run built. It stays buildable from that commit, for example
`git checkout a84e6a2 && make signoff` (about 3 hours on 8 cores, with about 40 GB of memory at
detailed routing). Release 1.3 is the exception: it is `make eco` at 58a5d96 on release 1.2's final
database. `make views` then writes its hand-off views.
