# Fellah-EBE

Fellah-EBE is the edge bias engine of a laser direct imager's data path. It takes polygon edges for up to eight exposure heads on one 128-bit record stream, moves every edge crossing along the scan line by a bias from the local pattern density and line width, restores x order, and rebuilds the spans of each line by winding number for the head's fill unit. It is built in ASAP7 at 1.5 GHz as one lane partition (`ebe_lane`, seven SRAMs), hardened once and placed eight times, and a top (`ebe_top`) that holds the record spine, the lane FIFOs, an AHB-Lite slave and the deadline trackers.

![Routed lane](runs/lane_route.png)

The routed lane, 168.3 um wide: the seven SRAMs (outlined in red) along the north edge in pipeline order, the span pins at the north-east corner, the spine-side pins on the south edge.

## Release 1.0

Release 1.0 is declared at the commit that adds this text, which follows the release run's commit 02ae371 and the mending commits up to cb79c37. What is signed off:

- The base revision, both levels: SIGNOFF PASS with the release bars, the outline goals included, in a release run from a clean clone of 02ae371 (`make release`, record `release_1_0`), and every project script passed in the same run: the drop split, flat timing, scan shift of every chain, both equivalence proofs and the four-state reset check.
- The changed revision (Specification, Late change), both levels: SIGNOFF PASS with the release bars, in the same clone pulled to cb79c37 (`make eco-signoff SIGNOFF_FLAGS=--release`), after the first release run had found a naming fault of the ECO, three faults of the changed revision's configuration and a proof that the equivalence script could not settle, and they were mended. Every project script passed on it, the equivalence of the ECO's routed lane to the changed RTL included, and `make handoff` wrote both revisions at both levels.

The base revision's RTL has been frozen since commit 8071c66, and the changed revision's RTL is the patch in eco/. The table gives the release run's figures.

| Target | Specification | Base revision | Changed revision | Run |
|---|---|---|---|---|
| Clock `clk` | 666.67 ps (1.5 GHz), setup at SS | lane +10.1 ps; top +11.8 ps; flat +9.6 ps | lane +7.7 ps; top +12.5 ps; flat +7.7 ps | `release_1_0` |
| Hold at SS and FF | no negative slack | lane +8.0 ps; top +6.9 ps at FF; flat +6.9 ps | lane +8.5 ps; top +6.9 ps at FF; flat +6.9 ps | `release_1_0` |
| Clock balance across the hierarchy | each column's registers within 10 ps of its lanes' | -5.9 to -4.4 ps at SS, -4.8 to -2.9 ps at FF | -6.1 to -4.5 ps at SS, -5.0 to -3.0 ps at FF | `release_1_0` |
| Merger loop | at least 60 ps at SS kept for the late change; met after it | +78.9 ps through the gap compare to `in_ready`; +87.7 ps register to register | +7.5 ps into `in_ready` (the ECO stage's timing), +7.7 ps worst in sign-off; +69.8 ps register to register | `release_1_0`, `lane_eco_trial` |
| Sustained rate | at least 900 crossings per 1000 cycles per lane | lane bench 924, top bench 908 (slowest lane) | lane bench 924, top bench 908 | `release_1_0`, `eco_tests` |
| Lane utilization | 66% | 66.0% of the core | 66.2% | `release_1_0` |
| Lane outline | about 2:1, at most 14,400 um2 | 168.318 x 85.32 um (14,361 um2), 1.97:1 | the same outline | `release_1_0` |
| Top outline, channels | about 7:2, channels at most 10 um, at most 146,500 um2 | 706.428 x 204.93 um (144,768 um2), 3.45:1, channels 8 um | the same layout | `release_1_0` |
| SLVT share | at most 32% of cells | 0% at both levels | 44 of 33,870 lane cells (0.13%) | `lane_eco_trial` |
| Static IR drop | lane 0.5%, top 2.5%, 3% in all on each rail | VDD 0.188% + 1.032% = 1.22%, VSS 0.191% + 1.069% = 1.26% | VDD 0.188% + 1.033% = 1.22%, VSS 0.191% + 1.070% = 1.26% | `release_1_0` |
| Size | about 305,000 placed cells, 56 SRAMs | 315,369 cells (8 x 33,725 lane + 45,569 top), 56 SRAMs | 316,529 cells (8 x 33,870 lane + 45,569 top) | `release_1_0` |
| ECO budget | at most 150 cells added or moved a lane | | 150 added, 0 moved (19 resized in place, 5 removed) | `release_1_0` |
| DRC, LVS, equivalence | clean | pass at both levels; the equivalence checker proves both routed netlists equal to the RTL | pass at both levels; the ECO's routed lane is proved equal to the changed RTL through the changed synthesis | `release_1_0` |
| Coverage, mutants | 90% of lines and branches; 85% of 30 and 70% of 20 mutants | pass at both levels; lane 30 of 30 and 19 of 20 | pass at both levels; lane 30 of 30 and 18 of 20 | `release_1_0`, `eco_tests` |
| Cycle-exact check | every output on the same cycle as the reference model | every lane run compares every port in every cycle; fails on a copy with one more pipeline stage | every changed run, against the changed model | `cycle_exact_check`, `eco_tests` |
| Scan | every chain shifts, none mixes clocks | lane 4 chains of 1,934 flops; top 32 lane chains, 4 `clk` and 1 `hclk` chains | lane chains of 1,934, 1,938, 1,959 and 1,934 flops, the 29 new flops in chains 1 and 2; top 32 lane chains with them, 4 `clk` and 1 `hclk` chains | `release_1_0` |

What is not signed off, or open:

- Global routing of the top leaves 1 to 2 tracks of overflow in the spine's middle rows beside the column clock clusters, each edge with free tracks, and detailed routing has no violation. Sign-off does not judge the global route, so the top's runs of both revisions pass, but the specification's own rule of no overflow is not met. Four attempts moved it or left it (`top_overflow`, signoff/pending).
- Lane mutant 110 (the re-sort's repeat-buffer limit) survives. No run reaches the state where it acts, and the argument for that in the design review is not a proof.
- The base merger loop's winding and width paths from the re-sort's output register keep +55.6 and +37.8 ps at SS, under the 60 ps that the specification keeps for the loop. The changed lane's loop into `in_ready` keeps +7.5 ps, since the late change's select sits in it.
- The SRAMs are the kit's fakeram views, typical only, so every figure that rests on their timing or power is an estimate (Integration notes, Known limits).
- The scan capture and the change of `scan_en` are not timed (the block is constrained in `func` and `shift` only).
- The release run's changed revision was run again in the same clone after the fixes, not in a new clone; the base revision's inputs did not change between the two commits (`release_1_0`).
- The changed lane's mutants leave two survivors (control draw 109 and 110), argued in the design review and not proved.

## Using the repository

The lane ECO runs in CI, and the changed revision's sign-off runs and scripts run in `make signoff`.

You need the ASAP7 platform of OpenROAD-flow-scripts (`$FLOW_HOME`), OpenROAD, Yosys, Verilator, Python 3 and KLayout, the project's sign-off command `signoff`, and the synthesis, place-and-route, simulation and equivalence tools that tools/README.rst names with their versions. Everything that names those four tools lives in tools/.

| Command | Result |
|---|---|
| `make ci` | The test command (about 30 minutes): benches and mutants of both levels, the changed revision's benches, the lane's flow through routing and views, the read-back of the lane's hand-off constraints, the lane ECO on that layout, the lane's scan shift and equivalence, the reset check, the top's flow through routing and its equivalence, and early sign-off of both levels. It ends with a line `N passed, N failed`. |
| `make lane-place`, `lane-cts`, `lane-route`, `lane-final`, `lane-views` | The lane's flow, one stage at a time, each saved in build/ebe_lane |
| `make top-place`, `top-cts`, `top-final`, `top-early-placed` | The top's flow on the lane's views |
| `make reset-check`, `make lane-equivalence`, `make top-scan-shift` | The four-state reset check, the equivalence of a level's last netlist and its scan shift simulation |
| `signoff run signoff/ebe_lane.toml` | A whole sign-off run of a level (run the lane first) |
| `make ir-split`, `make flat-timing` | The IR split and flat timing, on both levels' last whole sign-off runs |
| `make ir-pieces SUPPLY_PIECES=32` | The top's drop alone with the lane's supply straps cut into 32 pieces |
| `make formal`, `make eco-equal-thresholds` | The formal checks of the lane's surviving mutants, and the proof of the ECO lane with its solder threshold tied to `MIN_SPACE` against the base lane |
| `make cycle-check-demo` | The lane bench on an RTL copy with one more pipeline stage, which must fail at a cycle mismatch |
| `make lane-macro-picture` | The routed lane's picture with its SRAMs outlined |
| `make lane-eco`, `lane-eco-views`, `top-eco-gds`, `top-eco-views`, `eco-tree` | The changed revision: the ECO on a copy of the routed lane, its views, the top streamed and timed on them, and the changed copy of the sources in build/eco_tree |
| `make signoff` | Both revisions of both levels to GDS, every whole sign-off run and every script above; it fails if any step fails. `make base-signoff` and `make eco-signoff` run one revision each. |
| `make release` | `make signoff` with the release bars on every sign-off run |
| `make handoff` | The hand-off views of both revisions and levels in build/handoff, after `make signoff`, with the constraints in plain SDC, each read back as an integrator reads it (Integration notes) |
| `make lane-handoff-check`, `make handoff-faults` | The lane's hand-off constraints written from its own views and read back as an integrator reads them, and the read-back on the faulty inputs of tests/cases/handoff_sdc, each of which must fail |

Make `build/` a link to a folder outside the checkout if you want results to outlive it. A stage runs again only when the content of its inputs changes.

## Where things are

| Folder | Contents |
|---|---|
| doc/ | The specification, the interface (ports, formats, registers), the lane pipeline, the design review table and the integration notes |
| rtl/ | SystemVerilog: rtl/lane, rtl/top, and the wrappers for SRAMs, clock gates and synchronizers in rtl/common |
| model/, tests/cases/ | The reference model and the generated test cases |
| tb/ | The lane and top benches, and simulation models of the kit's SRAMs and clock gate |
| constraints/ | SDC by level and mode (func, shift), and the flow's SDC |
| flow/ | Layout settings and hooks by level: floorplan, macros, pins, power grid, clock tree, routing |
| scripts/ | The project's own checks (floorplan and scan targets, SLVT share, routed layout, timing reports) and the CI script |
| signoff/ | The locked limits, the sign-off configuration of each level, and signoff/pending, the list of open items |
| runs/ | The table of runs and a record of each run that decided something |
| eco/ | The late change: its plan, the changed RTL, model and cases as patches to a copy of the base sources, the changed revision's sign-off configurations and its record of figures |
| tools/ | The tools' make include, the synthesis script and their README |
