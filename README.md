# Fuyang-FXE

Fuyang-FXE is the frame extrapolation engine of a VR headset display SoC. It warps the last rendered
frame by its block motion vectors, 128-pixel strip by strip: a splat unit with a one-cycle depth test, a
hole filler, a bilinear vector interpolator, a gather crossbar over eight line-buffer SRAMs and eight
bilinear RGB lanes. It is hardened as one flat ASAP7 block at 1.125 GHz with ten SRAM macros, in an
L-shaped outline whose northeast quarter belongs to the compositor.

![placement](runs/outline-275-place.png)

The specification is [doc/interface.rst](doc/interface.rst), the implementation plan with its floorplan
and clocking is [doc/plan.rst](doc/plan.rst), and the review of the plan is
[doc/design_review.rst](doc/design_review.rst). Runs and their records are in [runs/](runs/).

## Status

The block is not signed off. The RTL is complete at full size and passes its testbench bit-exact, and the
flow reaches global placement on the designed L floorplan. Setup timing after placement and the cell
count are still open (table below). Clock tree, routing, GDS and the full sign-off run have not been done.

| target | limit | measured | run |
|---|---|---|---|
| output bit-exact against the reference model | every run | 11 of 11 runs pass | `signoff run --only design,bench` |
| cycles per strip line (workload, 256 lines) | at most 40 | 36.21 | same |
| mutants caught | 26 of 30, 14 of 20 in control | 27 of 30, 17 of 20 (6 survivors, doc/verification.rst) | `signoff run --only mutants` |
| placed setup WNS at SS, 889 ps, ideal clocks | about -45 ps at this stage | -85.4 ps (open) | runs/outline-275.rst |
| placed standard cells | about 50,000 (estimate) | 100,003 (open) | runs/outline-275.rst |
| start utilization over the L (275.40 um box) | 46% | 46.4% | runs/outline-275.rst |
| SLVT share | at most 28% of cells | 6.2% | runs/outline-275.rst |
| global-route overflow (no clock tree yet) | 0 | 0 | runs/rtl-first.rst |
| hold at SS and FF, IR drop, DRC, LVS, crossbar track report | see the limits | not run yet | |

The bench and mutant figures come from commit aa4b158. The placement figures come from commit 322c414
(runs/outline-275.rst). A placement of aa4b158 gave -110.4 ps, with its worst path from scan_en (same record).

## Tools

The project needs the installed `signoff` command (its sign-off), OpenROAD-flow-scripts in `$FLOW_HOME`
with the ASAP7 platform, Yosys with `read_slang`, OpenROAD and Verilator. No package is installed from a
registry.

## Use

| command | what it does |
|---|---|
| `make ci` (`.ci/run`) | the test command: the lock, the design and bench checks and the mutants, then synthesis through global placement, `signoff run --early` on the placed database, and the floorplan and scan target check with its bad-input case |
| `make bench` | the bench alone (`signoff run --only design,bench`) |
| `make place` | synthesis, floorplan and placement into `build/flow` |

`build/` can be a link to a cache folder. Everything in it is rebuilt from the committed files.

## Open

The items that are not met yet stand in [signoff/pending](signoff/pending) with their figures.
