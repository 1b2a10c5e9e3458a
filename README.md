# Fellah-EBE

Fellah-EBE is the edge bias engine of a laser direct imager's data path. It takes polygon edges for up to eight exposure heads on one 128-bit record stream, moves every edge crossing along the scan line by a bias from the local pattern density and line width, restores x order, and rebuilds the spans of each line by winding number for the head's fill unit. It is built in ASAP7 at 1.5 GHz as one lane partition (`ebe_lane`, seven SRAMs), hardened once and placed eight times, and a top (`ebe_top`) that holds the record spine, the lane FIFOs, an AHB-Lite slave and the deadline trackers.

![Routed lane](runs/lane_route.png)

The routed lane, 168.3 um wide: the seven SRAMs (outlined in red) along the north edge in pipeline order, the span pins at the north-east corner, the spine-side pins on the south edge.

## Release status

Release 1.1 is declared at commit 2934e8f (record `release_1_1`). `make release NUM_CORES=14` and then `make handoff` from a clean clone of that commit gave SIGNOFF PASS with the release bars at both levels of both revisions, every project script passed, and every delivered constraints file read back clean (20:37 to 22:47 UTC on 2026-12-23). Two earlier release runs of 1.1 did not pass: the first failed both tops' `crossings` check on the shift mode's reset crossing, and the second passed `make release` but its `make handoff` failed the changed lane's read-back on the fill cells in its netlist; each fix is recorded with its run. The release before it, 1.0, is at 51c87b6 (record `release_1_0`). To rebuild a release, check out its commit and run `make release`, then `make handoff` (the tools are listed below).

### Changes since release 1.0

| Change | Reason | Record |
|---|---|---|
| The hand-off carries each level's constraints in plain SDC, with each port budget's reference register written out, and `make handoff` reads every delivered SDC back in a plain timer session; CI reads back the lane's | The delivered constraints sourced the sign-off command's own SDC helper, so no integrator could read them | Integration notes, Lane port budgets |
| The hand-off's netlist of each level is written from its database without the cells that have no signal pin | The changed lane's netlist from the ECO stage held 40,669 fill, decap and tap cells, which a timer reading the Liberty views takes for black boxes; its read-back failed in the second 1.1 release run | `release_1_1` |
| The top's global placement keeps the cell density at 25% within 0.6 um of each M5 strap pair in the spine, and sizes the spine's regions at 80% of what they allow, each ending at its lanes' east edge | Global routing overflowed by 1 to 2 tracks in gcells whose M3 and M4 tracks the straps' via stacks take | `top_overflow` |
| The top's tree step aims each column's registers 8 ps (SS) and 6 ps (FF) after its lanes' | Routing moves every column 7 to 10 ps earlier at SS than the tree step's estimate, and with the wider regions flat timing found column 3 16.0 ps early | `top_overflow` |
| The shift mode of both levels times `scan_en` under the mode's port budget with both values live, the lane's views carry its checks, and the top's reset crossing entry covers the shift mode | The scan enable's paths and the capture cycle at the shift clock were not timed; with the enable live, a capture takes `rst_n` into the reset synchronizer's first stage in the shift mode too | `scan_enable`, `release_1_1` |
| The lane bench's `short` run has a third phase that reaches the re-sort's three-pair repeat limit, formal checks settle the control draw's survivors, and the ECO lane with its solder threshold tied to `MIN_SPACE` is proved equal to the base lane | Mutant 110 (109 in the changed revision) survived on an argument that a formal search showed wrong, and review row L14 was not run | `lane_mutants`, Design review |

The RTL of both revisions, the lane's layout and the lane ECO are those of release 1.0. The base revision's RTL has been frozen since commit 8071c66, and the changed revision's RTL is the patch in eco/. Every figure below comes from the 1.1 release run (`release_1_1`) unless a row names another record.

| Target | Specification | Base revision | Changed revision | Run |
|---|---|---|---|---|
| Clock `clk` | 666.67 ps (1.5 GHz), setup at SS | lane +10.1 ps; top +19.8 ps; flat +22.2 ps | lane +7.5 ps; top +21.2 ps; flat +7.5 ps | `release_1_1` |
| Hold at SS and FF | no negative slack | lane +8.0 ps; top +7.5 ps at FF; flat +7.5 ps | lane +8.5 ps; top +7.5 ps at FF; flat +7.5 ps | `release_1_1` |
| Clock balance across the hierarchy | each column's registers within 10 ps of its lanes' | -3.5 to +3.7 ps at SS, -1.3 to +1.3 ps at FF | -3.7 to +3.5 ps at SS, -1.4 to +1.2 ps at FF | `release_1_1` |
| Merger loop | at least 60 ps at SS kept for the late change; met after it | +78.9 ps through the gap compare to `in_ready`; +87.7 ps register to register | +7.5 ps into `in_ready` (the ECO stage's timing and sign-off; +7.7 ps in the second release run); +69.8 ps register to register | `release_1_0` (same lane layout), `lane_eco_trial`, `release_1_1` |
| Sustained rate | at least 900 crossings per 1000 cycles per lane | lane bench 924, top bench 908 (slowest lane) | lane bench 924, top bench 908 | `release_1_1`, `eco_tests` |
| Lane utilization | 66% | 66.0% of the core | 66.2% | `release_1_1` |
| Lane outline | about 2:1, at most 14,400 um2 | 168.318 x 85.32 um (14,361 um2), 1.97:1 | the same outline | `release_1_1` |
| Top outline, channels | about 7:2, channels at most 10 um, at most 146,500 um2 | 706.428 x 204.93 um (144,768 um2), 3.45:1, channels 8 um; global route with no overflow | the same layout | `release_1_1`, `top_overflow` |
| SLVT share | at most 32% of cells | 0% at both levels | 44 of 33,870 lane cells (0.13%) | `lane_eco_trial`, `release_1_1` |
| Static IR drop | lane 0.5%, top 2.5%, 3% in all on each rail | VDD 0.188% + 0.955% = 1.14%, VSS 0.191% + 0.958% = 1.15% | VDD 1.14%, VSS 1.15% (top 0.959%) | `release_1_1` |
| Size | about 305,000 placed cells, 56 SRAMs | 316,801 cells (8 x 33,725 lane + 47,001 top), 56 SRAMs | 317,961 cells (8 x 33,870 lane + 47,001 top) | `release_1_1` |
| ECO budget | at most 150 cells added or moved a lane | | 150 added, 0 moved (19 resized in place, 5 removed) | `release_1_1` |
| DRC, LVS, equivalence | clean | pass at both levels; the equivalence checker proves both routed netlists equal to the RTL | pass at both levels; the ECO's routed lane and the top are proved equal to the changed RTL | `release_1_1` |
| Coverage, mutants | 90% of lines and branches; 85% of 30 and 70% of 20 mutants | pass at both levels; lane 30 of 30 and 20 of 20, top 29 of 30 and 20 of 20 | lane 30 of 30 and 19 of 20, the survivor (110) proved equivalent; top 29 of 30 and 20 of 20 | `release_1_1`, `lane_mutants` |
| Cycle-exact check | every output on the same cycle as the reference model | every lane run compares every port in every cycle; fails on a copy with one more pipeline stage | every changed run, against the changed model | `cycle_exact_check`, `eco_tests` |
| Scan | every chain shifts, none mixes clocks; shift and capture timed | lane 4 chains of 1,934 flops; top 32 lane chains, 4 `clk` and 1 `hclk` chains (72,564 and 131 flops); `scan_en` timed live in the shift mode | lane chains of 1,934, 1,938, 1,959 and 1,934 flops; top 32 lane chains with them, 4 `clk` and 1 `hclk` chains (72,796 and 131 flops) | `release_1_1`, `scan_enable` |
| Hand-off constraints | readable without the sign-off tools | every level's SDC reads back clean, within 0.4 ps of sign-off | the same | `release_1_1` |

What is not signed off, or open:

- The base merger loop's winding and width paths from the re-sort's output register keep +55.6 and +37.8 ps at SS, under the 60 ps that the specification keeps for the loop. The changed lane's loop into `in_ready` keeps +7.5 ps, since the late change's select sits in it.
- The top's `hclk` port budgets count from `u_ahb.hrdata[6]`, which the sign-off command's SDC helper picks and which arrives 27.7 ps after the `hclk` registers' mean at SS (15.4 ps at FF), since those registers' arrivals fall in two groups 80 ps apart. The top was signed off against that pin, and the hand-off constraints name it. Timed against the mean itself in the functional mode, the AHB-Lite inputs keep +2.6 ps of hold at FF (+12.4 ps against the pin) and every other AHB-Lite port check keeps more than 18 ps (Integration notes, Port timing); the shift mode was not timed so.
- The changed lane's setup figure moved by 0.2 ps between the 1.1 release runs on the same inputs (+7.5, +7.7 and +7.5 ps), because scripts/eco_patch.py walked a set of net names, whose order follows Python's hash seed, and so put the gap compare's two parts on the pins of two OA33 gates in either order. The script now walks every set in sorted order and writes the same patch under every seed tried, which gives +7.5 ps (`eco_patch_order`). The release 1.1 figures are those of its own runs, and the changed revision was not signed off again with the fixed script.
- The SRAMs are the kit's fakeram views, typical only, so every figure that rests on their timing or power is an estimate (Integration notes, Known limits).
- A capture at the functional clock (at-speed test) is not timed.

signoff/pending is empty.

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
| `make eco-patch-repeat` | The ECO patch written again under four hash seeds on the base lane of the last `make lane-eco`, which fails if two patches differ |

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
