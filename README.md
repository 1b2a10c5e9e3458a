# Fellah-EBE

Fellah-EBE is the edge bias engine of a laser direct imager's data path. It takes polygon edges for up to eight exposure heads on one 128-bit record stream, moves every edge crossing along the scan line by a bias from the local pattern density and line width, restores x order, and rebuilds the spans of each line by winding number for the head's fill unit. It is built in ASAP7 at 1.5 GHz as one lane partition (`ebe_lane`, seven SRAMs), hardened once and placed eight times, and a top (`ebe_top`) that holds the record spine, the lane FIFOs, an AHB-Lite slave and the deadline trackers. A 1.6 GHz grade of the same RTL (`ebe_lane_1600`, `ebe_top_1600`) is built in the same outlines for a head that writes 25.6 Gpixel/s.

![Routed lane](runs/lane_route.png)

The routed lane, 168.3 um wide: the seven SRAMs (outlined in red) along the north edge in pipeline order, the span pins at the north-east corner, the spine-side pins on the south edge.

## Release status

Release 1.2 is the last declared release, at commit 900bf32 (record `release_1_2`). Its top has three faults at a reset, in both revisions and at both grades: after a legal 3-cycle `rst_n` pulse a beat taken at the first edge with `rst_n` high was lost, the lanes offered spans of discarded lines after `rst_n` rose, and an `hresetn` assertion between `hclk` edges could make the bridge run the previous core access again. The commits after it mend the top's RTL and lay the top out again at both grades, and every level that the mend changed is signed off with the release bars, with every script that the release runs passing. Those runs were not one `make release`, so no new release is declared; a `make release` of 0894f51 passed every step of both revisions and was stopped before the 1.6 GHz grade for want of time. The layouts below are those of commit f8bd5d4 (record `reset_ports`). The commits after it change no flow input of a layout: they state the sustained workload's mix of line lengths, add the checks and make targets listed below, write the views' abstract last, and change documents and records.

### Changes since release 1.2

| Change | Reason | Record |
|---|---|---|
| `rec_ready` is gated by the core reset synchronizer's output, each `span_valid` by a synchronizer beside its port and a register that reopens the port after the lane's column reset, and the slave's `start` no longer holds a term of `hresetn`. The Interface page (Resets) gives the edge from which the ports are low | The top bench's resets and deadline runs failed on the 1.2 RTL: `rec_ready` high at edges 2 and 3 of a reset, spans up to edge 8, the beat of edge 3 lost, `start` falling between `hclk` edges | `reset_ports` |
| The span ports' gates have placement regions in the die-edge margin at their lanes' `span_valid` pins, and the clock's inner nets may use M4 | Left free, the gates' registers were placed in the spine; with the inner clock nets on M5 to M7, M6 beside lane 4's FIFO clock gates overflowed by 3 to 15 tracks | `reset_ports` |
| The top bench streams beats through a 3-cycle `rst_n` pulse, judges the ports low from edge 2 of every reset, and asserts `hresetn` in mid-cycle as a core read starts; the four-state reset check fails if the bridge's `start` changes between `hclk` edges | The faults above, each caught on the 1.2 RTL | `reset_ports` |
| CI runs the coverage check at both levels and in the changed revision's bench step | Coverage was judged only outside CI since the RTL freeze | below |
| A failed make target is deleted | A failed check's report passed as up to date when make ran again on the same inputs | `reset_ports` |
| The Interface page, the specification and the integration notes state the access times, the reset outcomes and the rules that a verifier had to guess | Sentences that the design does not do | |
| The sustained workload's lines average at least 160 crossings (Specification, Lane pipeline); the case generator refuses a workload with a lower mean, and `make workload-check-demo` (a step of `make ci`) shows it refusing 64 lines of 96 crossings | The definition gave only the range of 64 to 256 crossings, and lines of 64 give at most 889 crossings per 1000 cycles, so a workload that met it could miss the goal | `workload_mix` |
| `make bench-lanes` runs every top bench run at 5 to 8 lanes on a copy of the sources, in CI at 5 | The runs at fewer lanes had been made once by hand | `top_bench_lanes` |
| The views' abstract, their make target, is written last, under another name until complete | A views run stopped after its slow corner's session left the abstract, and make took the views as made | `reset_ports` |

The lanes' RTL, layouts and views, and the lane ECO, are unchanged. The top's routed hold ECO step still runs in its route stage and changed no cell at either grade (no endpoint had less than 1.5 ps of hold slack at FF), so no ECO script or patch has fallen out of use. The top's RTL has changed since the freeze at 8071c66 only in commit d364a59, for the failing bench runs above.

### State of the mended top

Every sign-off run below carries the release bars and ends SIGNOFF PASS, on the layouts of f8bd5d4: the three tops were laid out again, and the lanes and the lane ECO are those of release 1.2. The runs were made on 2026-12-25 in two clean clones of f8bd5d4, with the locked limits beside them, whose layouts equal byte for byte those of this checkout's build, from which the pictures below were drawn (record `reset_ports`).

- `make release NUM_CORES=14`, from 01:02 to 02:52 UTC, stopped after the base revision: the base lane passed (29 checks) and every base script passed; the base top failed only `record`, on two figures that the new layout moved (wire length 379,057 um against 370,086, excepted endpoints 33,458 against 33,330). Those rows were renewed for all three tops by runs of the two checks with `--record`.
- The base top's whole run again, at 82347a7: SIGNOFF PASS (30 checks).
- `make eco-signoff SIGNOFF_FLAGS=--release` at 00b8aee: both levels of the changed revision pass (29 and 30) and every step passed.
- The steps of `make grade-signoff SIGNOFF_FLAGS=--release`, one by one, at 775c74f: `ebe_lane_1600` and `ebe_top_1600` pass (29 and 30) and every script passed.
- `make handoff`: base and changed revisions in the first clone, the grade in the second; every delivered SDC read back clean, within 0.6 ps of sign-off.
- `make release NUM_CORES=14` from a clean clone of 0894f51, from 12:08 UTC: the base and changed revisions passed every step (all four sign-off runs SIGNOFF PASS with the figures below, every script passed), with every layout equal byte for byte to those above; it was stopped at 16:05 as the grade's synthesis began, and `make handoff` was not run in that clone.

| Figure | Base top | Changed top | 1.6 GHz top |
|---|---|---|---|
| Setup at SS, hold at FF | +20.8 ps, +7.2 ps | +21.5 ps, +7.2 ps | +19.5 ps, +3.2 ps |
| Flat timing, setup at SS and hold at FF | +21.5 ps, +7.2 ps | +7.5 ps (inside the ECO lane), +7.2 ps | +16.6 ps, +2.7 ps |
| Columns against their lanes, SS and FF | -1.2 to +3.8 ps, -1.0 to +0.4 ps | -1.4 to +3.6 ps, -1.1 to +0.3 ps | +0.8 to +6.3 ps, -3.9 to +6.3 ps |
| Power | 526.7 mW | 527.6 mW | 561.6 mW |
| Placed cells of the top, SLVT | 48,995, none | 48,995, none | 50,923, 5.6% |
| Static drop, VDD and VSS (lane + top) | 1.272%, 1.181% | 1.273%, 1.182% | 1.214%, 1.218% |
| Scan, `clk` and `hclk` flops of the top's chains | 72,596 and 131 | 72,828 and 131 | 72,596 and 131 |
| Wire length of the top | 379,057 um | 379,057 um | 381,506 um |

The lanes' figures are those of release 1.2 (below). The targets table below gives release 1.2's figures; where the mended top differs, this table holds.

### Changes in release 1.2 (since release 1.1)

| Change | Reason | Record |
|---|---|---|
| The 1.6 GHz grade: levels `ebe_lane_1600` and `ebe_top_1600` with their locked limits, built by `make GRADE=1600` from the same RTL, flow and constraints, with what differs by grade in one settings file for each level and grade (constraints/grades). SLVT comes in through repair, and the grade's lane flow caps every net at 64 loads | A head at 25.6 Gpixel/s needs `clk` at 1.6 GHz | `grade_1600`, Specification (Speed grade 1.6 GHz) |
| The ECO patch script walks the gap compare's gates in a fixed order; `make eco-patch-repeat` writes the patch under four hash seeds and fails if two differ (in CI and in the changed revision's sign-off) | Two 1.1 release runs wrote the same patch with the inputs of two OA33 gates in another order, and timed the changed lane at +7.5 and +7.7 ps | `eco_patch_order` |
| The top's ungated `hclk` registers hang on a driver of their own, delayed after the tree to the gated ones; `make top-hclk-ports` times the AHB-Lite ports against the `hclk` registers' mean in both modes | The `hclk` registers arrived in two groups 80 ps apart, so the port budgets' reference register lay 27.7 ps after their mean and the AHB-Lite inputs kept +2.5 ps of hold at FF against it | `top_hclk_tree` |
| The top's picture is drawn again from the release layouts of both grades, and the grade's lane is drawn too | runs/top_route.png showed the first full pass's top, from before the spine's strap bands and regions | below |
| The re-sort's formal proof takes the kit's SRAM model from `FLOW_HOME` | It named the kit's install folder | |
| Synthesis fails where a constraint did not run | The synthesis tool only warns on a failed constraint and goes on without it | |

The 1.5 GHz lane's layout is unchanged by these (its DEF is that of release 1.1 byte for byte), and so are the changed lane's ECO and figures. The 1.5 GHz top's tree, and with it its layout, changed with the `hclk` mend: its setup rose from +19.8 to +23.0 ps and its hold at FF fell from +7.5 to +3.3 ps (listed below). The release run's layouts are those drawn in the pictures of this README and in runs/ (their DEFs are the same, byte for byte, as the builds the pictures were drawn from).

### Changes in release 1.1 (since release 1.0)

| Change | Reason | Record |
|---|---|---|
| The hand-off carries each level's constraints in plain SDC, with each port budget's reference register written out, and `make handoff` reads every delivered SDC back in a plain timer session; CI reads back the lane's | The delivered constraints sourced the sign-off command's own SDC helper, so no integrator could read them | Integration notes, Lane port budgets |
| The hand-off's netlist of each level is written from its database without the cells that have no signal pin | The changed lane's netlist from the ECO stage held 40,669 fill, decap and tap cells, which a timer reading the Liberty views takes for black boxes; its read-back failed in the second 1.1 release run | `release_1_1` |
| The top's global placement keeps the cell density at 25% within 0.6 um of each M5 strap pair in the spine, and sizes the spine's regions at 80% of what they allow, each ending at its lanes' east edge | Global routing overflowed by 1 to 2 tracks in gcells whose M3 and M4 tracks the straps' via stacks take | `top_overflow` |
| The top's tree step aims each column's registers 8 ps (SS) and 6 ps (FF) after its lanes' | Routing moves every column 7 to 10 ps earlier at SS than the tree step's estimate, and with the wider regions flat timing found column 3 16.0 ps early | `top_overflow` |
| The shift mode of both levels times `scan_en` under the mode's port budget with both values live, the lane's views carry its checks, and the top's reset crossing entry covers the shift mode | The scan enable's paths and the capture cycle at the shift clock were not timed; with the enable live, a capture takes `rst_n` into the reset synchronizer's first stage in the shift mode too | `scan_enable`, `release_1_1` |
| The lane bench's `short` run has a third phase that reaches the re-sort's three-pair repeat limit, formal checks settle the control draw's survivors, and the ECO lane with its solder threshold tied to `MIN_SPACE` is proved equal to the base lane | Mutant 110 (109 in the changed revision) survived on an argument that a formal search showed wrong, and review row L14 was not run | `lane_mutants`, Design review |

### Targets and figures of release 1.2

The RTL of both revisions and the lane ECO are those of release 1.0, and the 1.5 GHz lane's layout is that of release 1.1. The base revision's RTL has been frozen since commit 8071c66, and the changed revision's RTL is the patch in eco/; the 1.6 GHz grade is the base RTL. Every figure below comes from the 1.2 release run (`release_1_2`), whose sign-off runs all carry the release bars, unless a row names another record.

| Target | Specification | Base revision | Changed revision | 1.6 GHz grade | Run |
|---|---|---|---|---|---|
| Clock `clk` | 666.67 ps (1.5 GHz; the grade 625 ps), setup at SS | lane +10.1 ps; top +23.0 ps; flat +23.6 ps | lane +7.5 ps; top +24.4 ps; flat +7.5 ps | 625 ps: lane +10.9 ps; top +24.2 ps; flat +16.6 ps | `release_1_2` |
| Hold at SS and FF | no negative slack | lane +8.0 ps; top +3.3 ps at FF; flat +5.5 ps | lane +8.5 ps; top +2.8 ps at FF; flat +5.9 ps | lane +4.9 ps; top +3.7 ps at FF; flat +4.0 ps | `release_1_2` |
| Clock balance across the hierarchy | each column's registers within 10 ps of its lanes' | 0.0 to +4.0 ps at SS, -1.1 to +3.4 ps at FF | -0.1 to +3.8 ps at SS, -1.2 to +3.3 ps at FF | -1.8 to +3.6 ps at SS, -3.1 to +1.8 ps at FF | `release_1_2` |
| `hclk` registers | no limit of the specification; the AHB-Lite port budgets count from one register | 131 registers within 5.4 ps at SS; budgets count from a register within 1 ps of their mean at SS and FF | the same | 131 registers within 17.1 ps at SS; budgets count from a register within 0.4 ps of their mean at SS and FF | `release_1_2`, `top_hclk_tree` |
| Merger loop | at least 60 ps at SS kept for the late change; met after it | +78.9 ps through the gap compare to `in_ready`; +87.7 ps register to register | +7.5 ps into `in_ready`; +69.8 ps register to register | +97.5 ps register to register (not held to the reserve; the grade carries no late change) | `release_1_0` (same lane layout), `lane_eco_trial`, `release_1_2` |
| Sustained rate | at least 900 crossings per 1000 cycles per lane | lane bench 924, top bench 908 (slowest lane) | lane bench 924, top bench 908 | the same benches at 625 ps: lane 924, top 908 | `release_1_2`, `eco_tests` |
| Lane utilization | 66% | 66.0% of the core | 66.2% | 66.0% | `release_1_2` |
| Lane outline | about 2:1, at most 14,400 um2 | 168.318 x 85.32 um (14,361 um2), 1.97:1 | the same outline | the same outline | `release_1_2` |
| Top outline, channels | about 7:2, channels at most 10 um, at most 146,500 um2 | 706.428 x 204.93 um (144,768 um2), 3.45:1, channels 8 um; global route with no overflow | the same layout | the same outline; global route with no overflow after four attempts | `release_1_2`, `top_overflow`, `grade_1600` |
| SLVT share | at most 32% of cells | 0% at both levels | 44 of 33,870 lane cells (0.13%) | lane 1,761 of 33,967 cells (5.2%); top 3,027 of 50,143 (6.0%) | `lane_eco_trial`, `release_1_2` |
| Static IR drop | lane 0.5%, top 2.5%, 3% in all on each rail | VDD 0.188% + 0.995% = 1.18%, VSS 0.191% + 0.962% = 1.15% | VDD 0.188% + 0.996% = 1.18%, VSS 0.191% + 0.963% = 1.15% | VDD 0.200% + 1.055% = 1.26%, VSS 0.203% + 1.010% = 1.21% (SRAMs at 4.267 and 2.667 mW) | `release_1_2` |
| Size | about 305,000 placed cells, 56 SRAMs | 316,832 cells (8 x 33,725 lane + 47,032 top), 56 SRAMs | 317,992 cells (8 x 33,870 lane + 47,032 top) | 321,879 cells (8 x 33,967 lane + 50,143 top), 56 SRAMs | `release_1_2` |
| ECO budget | at most 150 cells added or moved a lane | | 150 added, 0 moved (19 resized in place, 5 removed); the same patch under four hash seeds | no late change in this grade | `release_1_2`, `eco_patch_order` |
| DRC, LVS, equivalence | clean | pass at both levels; the equivalence checker proves both routed netlists equal to the RTL (18 s, 10 s) | pass at both levels; the ECO's routed lane and the top are proved equal to the changed RTL (34 s, 21 s) | pass at both levels; both routed netlists proved equal to the RTL (14 s, 7 s) | `release_1_2` |
| Coverage, mutants | 90% of lines and branches; 85% of 30 and 70% of 20 mutants | pass at both levels; lane 30 of 30 and 20 of 20, top 29 of 30 and 20 of 20 | lane 30 of 30 and 19 of 20, the survivor (110) proved equivalent; top 29 of 30 and 20 of 20 | pass at both levels, with the same benches and draws as the base revision | `release_1_2`, `lane_mutants` |
| Cycle-exact check | every output on the same cycle as the reference model | every lane run compares every port in every cycle; fails on a copy with one more pipeline stage | every changed run, against the changed model | the same lane bench, run at 625 ps | `cycle_exact_check`, `eco_tests`, `grade_1600` |
| Scan | every chain shifts, none mixes clocks; shift and capture timed | lane 4 chains of 1,934 flops; top 32 lane chains, 4 `clk` and 1 `hclk` chains (72,564 and 131 flops); `scan_en` timed live in the shift mode | lane chains of 1,934, 1,938, 1,959 and 1,934 flops; top 32 lane chains with them, 4 `clk` and 1 `hclk` chains (72,796 and 131 flops) | lane 4 chains of 1,934 flops; top 4 `clk` and 1 `hclk` chains (72,564 and 131 flops), with the lanes' 32 | `release_1_2`, `scan_enable` |
| Hand-off constraints | readable without the sign-off tools | every level's SDC reads back clean, within 0.2 ps of sign-off | the same | both levels' SDC read back clean (lane +11.5 ps setup, +4.8 ps hold; top +24.7 and +4.4 ps), within 0.8 ps of sign-off | `release_1_2` |
| Power | the sign-off run's workload (top: the whole block, its lanes included) | lane 64.4 mW; top 526.3 mW | lane 64.5 mW; top 527.2 mW | lane 68.6 mW; top 561.2 mW | `release_1_2` |

What is not signed off, or open:

- Nothing of release 1.2 is open against a limit: all six sign-off runs passed with the release bars, and signoff/pending is empty. Release 1.0 and 1.1 were not rebuilt from their commits in this release's run.
- The mended top is signed off at every level that changed, but in runs spread over two clones and several commands (above), not in one `make release` and `make handoff` from one clean clone, so no release is declared for it. The `make release` of 0894f51 took 3 hours 57 minutes for the two revisions and was stopped before the grade, which takes about 2 hours more, and `make handoff` about 10 minutes: about six hours in all on this machine.
- Sign-off's bench check runs the top at `LANES` = 8 only, since it allows no override of the design's parameters. `make bench-lanes` (a step of `make ci` at 5 lanes) runs every top bench run on a copy of the sources with `LANES` set and cases generated for that many lanes; at 5, 6 and 7 lanes all 10 runs passed (slowest lane of the workload 929, 928 and 914 crossings per 1000 cycles, record `top_bench_lanes`). Only the 8-lane top is laid out. A `rst_n` pulse shorter than 3 cycles is not allowed, and can leave a span port closed until the next core reset (Interface, Resets).
- The base merger loop's winding and width paths from the re-sort's output register keep +55.6 and +37.8 ps at SS, under the 60 ps that the specification keeps for the loop. The changed lane's loop into `in_ready` keeps +7.5 ps, since the late change's select sits in it. The 1.6 GHz grade carries no late change, and its loop is reported (+97.5 ps register to register), not held to the reserve.
- The top's global route has little room at both grades: the lane FIFOs of columns 1 and 2 are the spine's tightest M2, and small changes to the top move a track or two of overflow between them (`grade_1600`, `top_overflow`). The release layouts end with none.
- The 1.5 GHz top's hold at FF fell from +7.5 to +3.3 ps with the `hclk` mend, on `span_ready[6]` into lane 6, whose pin now clocks 6.6 ps later (`top_hclk_tree`); flat timing reads +5.5 ps there. It passes, with less margin than before. The mended 1.5 GHz top's worst hold at FF is +7.2 ps (+7.2 ps flat), and its path was not read apart from that; the thinnest hold is now the 1.6 GHz top's, +3.2 ps at FF (+2.7 ps flat).
- The SRAMs are the kit's fakeram views, typical only, so every figure that rests on their timing or power is an estimate (Integration notes, Known limits).
- A capture at the functional clock (at-speed test) is not timed.

signoff/pending is empty.

## Layouts

![Routed top, 1.5 GHz](runs/top_route.png)

![Routed top, 1.6 GHz](runs/top_route_1600.png)

The routed tops of f8bd5d4 at 1.5 GHz and 1.6 GHz (706.4 um wide): eight lanes in two rows of four, the spine between them with its column stages and lane FIFOs, the AHB-Lite slave and record ingress at the west end, and each lane's span port gate in the die-edge margin at its span pins. The release 1.2 tops are in that commit's runs/. The 1.6 GHz lane is in runs/lane_route_1600.png.

## Using the repository

The lane ECO runs in CI, and the changed revision's sign-off runs and scripts run in `make signoff`.

You need the ASAP7 platform of OpenROAD-flow-scripts (`$FLOW_HOME`), OpenROAD, Yosys, Verilator, Python 3 and KLayout, the project's sign-off command `signoff`, and the synthesis, place-and-route, simulation and equivalence tools that tools/README.rst names with their versions. Everything that names those four tools lives in tools/.

| Command | Result |
|---|---|
| `make ci` | The test command (54 minutes on a clean clone of 56fcd93 on this machine, most of it in the 1.5 GHz layout chain; the function checks with coverage took 23): the case generator's refusal of a short-line workload (`make workload-check-demo`), benches, coverage and mutants of both levels, the changed revision's benches and coverage, the top bench at 5 lanes, the lane's flow through routing and views, the read-back of the lane's hand-off constraints, the lane ECO on that layout, the lane's scan shift and equivalence, the reset check, the top's flow through routing and its equivalence, early sign-off of both levels, and beside them the 1.6 GHz grade's lane and top flows through routing with their early sign-off. It ends with a line `N passed, N failed`. |
| `make lane-place`, `lane-cts`, `lane-route`, `lane-final`, `lane-views` | The lane's flow, one stage at a time, each saved in build/ebe_lane |
| `make top-place`, `top-cts`, `top-final`, `top-early-placed` | The top's flow on the lane's views |
| `make reset-check`, `make lane-equivalence`, `make top-scan-shift` | The four-state reset check, the equivalence of a level's last netlist and its scan shift simulation |
| `signoff run signoff/ebe_lane.toml` | A whole sign-off run of a level (run the lane first) |
| `make ir-split`, `make flat-timing` | The IR split and flat timing, on both levels' last whole sign-off runs |
| `make ir-pieces SUPPLY_PIECES=32` | The top's drop alone with the lane's supply straps cut into 32 pieces |
| `make formal`, `make eco-equal-thresholds` | The formal checks of the lane's surviving mutants, and the proof of the ECO lane with its solder threshold tied to `MIN_SPACE` against the base lane |
| `make cycle-check-demo` | The lane bench on an RTL copy with one more pipeline stage, which must fail at a cycle mismatch |
| `make bench-lanes BENCH_LANES=5` | Every top bench run on a copy of the sources with the top's `LANES` set to 5 (5 to 8) and cases generated for that many lanes, in build/top_lanes |
| `make workload-check-demo` | The case generator's check of the sustained workload (Specification, Lane pipeline) on 64 lines of 96 crossings with two repeat passes, which meet every rule but the least average of 160 crossings and must be refused, and on the lane workload test's lines, which must pass |
| `make lane-macro-picture` | The routed lane's picture with its SRAMs outlined |
| `make lane-eco`, `lane-eco-views`, `top-eco-gds`, `top-eco-views`, `eco-tree` | The changed revision: the ECO on a copy of the routed lane, its views, the top streamed and timed on them, and the changed copy of the sources in build/eco_tree |
| `make signoff` | Both revisions of both levels and the 1.6 GHz grade to GDS, every whole sign-off run and every script above; it fails if any step fails. `make base-signoff` and `make eco-signoff` run one revision each. |
| `make release` | `make signoff` with the release bars on every sign-off run |
| `make handoff` | The hand-off views of both revisions and of the 1.6 GHz grade at both levels in build/handoff, after `make signoff`, with the constraints in plain SDC, each read back as an integrator reads it (Integration notes) |
| `make lane-handoff-check`, `make handoff-faults` | The lane's hand-off constraints written from its own views and read back as an integrator reads them, and the read-back on the faulty inputs of tests/cases/handoff_sdc, each of which must fail |
| `make eco-patch-repeat` | The ECO patch written again under four hash seeds on the base lane of the last `make lane-eco`, which fails if two patches differ |
| `make ... GRADE=1600` | Any flow stage, check or script above for the 1.6 GHz grade, in build/ebe_lane_1600 and build/ebe_top_1600, with the settings of constraints/grades |
| `make grade-signoff` | The 1.6 GHz grade to GDS, both whole sign-off runs (`signoff run signoff/ebe_lane_1600.toml`, then `ebe_top_1600.toml`) and every script; part of `make signoff` |
| `make top-hclk-ports`, `make top-hclk-tree` | The AHB-Lite ports' slack against the `hclk` registers' mean arrival in both modes, and the `hclk` tree's arrivals register by register |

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
