# Fellah-EBE

Fellah-EBE is the edge bias engine of a laser direct imager's data path. It takes polygon edges for up to eight exposure heads on one 128-bit record stream, moves every edge crossing along the scan line by a bias from the local pattern density and line width, restores x order, and rebuilds the spans of each line by winding number for the head's fill unit. It is built in ASAP7 at 1.5 GHz as one lane partition (`ebe_lane`, seven SRAMs), hardened once and placed eight times, and a top (`ebe_top`) that holds the record spine, the lane FIFOs, an AHB-Lite slave and the deadline trackers.

![Routed lane](runs/lane_route.png)

The routed lane, 168.3 um wide: the seven SRAMs (outlined in red) along the north edge in pipeline order, the span pins at the north-east corner, the spine-side pins on the south edge.

## Status

RTL freeze is declared at commit 8071c66, the last commit that changed rtl/. From here on an RTL change needs a reason from a report, a review or a failing test. Both levels reach GDS with make, and both whole sign-off runs end SIGNOFF PASS on the layouts of commit 1b04ea3, with the outline goals of the locked limits (records `top_signoff_third`, `top_column_clock`, `top_drop_pieces`; figures in runs/signoff.csv). Flat timing and the drop split pass on those runs. The only open item is one or two tracks of global-route overflow in the top's spine (below).

| Target | Specification | Measured | Run | Commit |
|---|---|---|---|---|
| Clock `clk` | 666.67 ps (1.5 GHz), setup at SS | lane +10.1 ps; top +11.8 ps (sign-off); flat +9.6 ps | `top_signoff_third`, `top_column_clock` | 1b04ea3 |
| Hold at SS and FF | no negative slack | lane +8.0 ps; top +6.9 ps at FF; flat +6.9 ps | `top_signoff_third`, `top_column_clock` | 1b04ea3 |
| Clock balance across the hierarchy | each column's registers within 10 ps of its lanes' | -5.9 to -4.4 ps at SS, -4.8 to -2.9 ps at FF | `top_column_clock` | 1b04ea3 |
| Merger loop reserve | at least 60 ps at SS | +78.9 ps through the gap compare to `in_ready`; +87.7 ps register to register in the merger | `top_signoff_third` | 1b04ea3 |
| Sustained rate | at least 900 crossings per 1000 cycles per lane | lane bench 924, top bench 908 (slowest lane) | `top_signoff_third` | 1b04ea3 |
| Lane utilization | 66% | 66.0% of the core in the final layout | `top_signoff_third` | 1b04ea3 |
| Lane outline | about 2:1, at most 14,400 um2 | 168.318 x 85.32 um (14,361 um2), 1.97:1 | `top_signoff_third` | 1b04ea3 |
| Top outline, channels | about 7:2, channels at most 10 um, at most 146,500 um2 | 706.428 x 204.93 um (144,768 um2), 3.45:1, channels 8 um | `top_signoff_third` | 1b04ea3 |
| SLVT share | at most 32% of cells | 0% at both levels | `top_signoff_third` | 1b04ea3 |
| Static IR drop | lane 0.5%, top 2.5%, 3% in all on each rail | VDD 0.188% + 1.032% = 1.22%, VSS 0.191% + 1.069% = 1.26% | `top_signoff_third` | 1b04ea3 |
| Size | about 305,000 placed cells, 56 SRAMs | 315,369 cells (8 x 33,725 lane + 45,569 top), 56 SRAMs | `top_signoff_third` | 1b04ea3 |
| DRC, LVS, equivalence | clean | pass at both levels; the equivalence checker proves both routed netlists equal to the RTL | `top_signoff_third` | 1b04ea3 |
| Coverage, mutants | 90% of lines and branches; 85% of 30 and 70% of 20 mutants | pass at both levels; lane 30 of 30 and 19 of 20 | `top_signoff_third`, `lane_mutants` | 1b04ea3 |
| Cycle-exact check | every output on the same cycle as the reference model | every lane run compares every port in every cycle; fails on a copy with one more pipeline stage | `cycle_exact_check` | 242da84 |
| Scan | every chain shifts, none mixes clocks | lane 4 chains, top 32 lane chains, 4 `clk` and 1 `hclk` chains | `top_signoff_second` | 2a5ef6f |

What is closed:

- Both levels go from RTL to GDS with make, and both whole sign-off runs pass every check, the outline goals included.
- Flat timing of the top with its lanes passes in both modes. Every column's registers clock within 6 ps of their lanes' registers at SS and FF, since the tree matches the insertion that the lane's views report for each corner (`top_column_clock`).
- The `span_ready` pins keep room on both sides (+11.8 ps setup and +10.9 ps hold at the top, +10.5 ps and +17.3 ps flat), because the lane's budget for them now includes the top's clock derates. The top's hold ECO stage stays as the scripted stage for last hold misses and found none (`span_ready_window`).
- The lane bench compares every port with the cycle model in every run, and the lane's cycle rules are stated on the Lane pipeline page (`cycle_exact_check`). Review row R2 is closed by the `handoff` case (759 against a bound of 795).
- The top's drop converges with the lane's supply pins cut into 16 or 32 pieces (1.03% and 1.01% on VDD), and the Integration notes give each cut's figure (`top_drop_pieces`).
- Scan shift (scripts/scan_shift.py) passes on both routed netlists, and fails on a netlist with a cut chain and a flop on another clock (tests/cases/scan_faults.sed).

What is open:

- Global routing of the top leaves 1 to 2 tracks of overflow in the spine's middle rows beside the column clock clusters, each edge with free tracks, and detailed routing has no violation. Four attempts moved it or left it (`top_overflow`, signoff/pending).
- Lane mutant 110 (the re-sort's repeat-buffer limit) survives. No run reaches the state where it acts, and the argument for that in the design review is not a proof.
- The merger loop's winding and width paths from the re-sort's output register keep +55.6 and +37.8 ps at SS, under the 60 ps that the specification keeps for the loop. The paths through the gap compare, which the late change lengthens, keep +78.9 ps.
- The scan shift and its record are from the layout of 2a5ef6f; `make signoff` runs them again on every layout.
- The late change (Specification, Late change) is under way: its review (findings L1 to L18), the changed RTL, model and tests as patches in eco/ (every changed run passes), and a trial ECO on a copy of the routed lane (`lane_eco_trial`) that routes clean with 149 cells but misses setup. It is not signed off.

## Using the repository

You need the ASAP7 platform of OpenROAD-flow-scripts (`$FLOW_HOME`), OpenROAD, Yosys, Verilator, Python 3 and KLayout, the project's sign-off command `signoff`, and the synthesis, place-and-route, simulation and equivalence tools that tools/README.rst names with their versions. Everything that names those four tools lives in tools/.

| Command | Result |
|---|---|
| `make ci` | The test command: benches and mutants of both levels, the lane's flow through routing and views, its scan shift and equivalence, the reset check, the top's flow through routing and its equivalence, and early sign-off of both levels. It ends with a line `N passed, N failed`. |
| `make lane-place`, `lane-cts`, `lane-route`, `lane-final`, `lane-views` | The lane's flow, one stage at a time, each saved in build/ebe_lane |
| `make top-place`, `top-cts`, `top-final`, `top-early-placed` | The top's flow on the lane's views |
| `make reset-check`, `make lane-equivalence`, `make top-scan-shift` | The four-state reset check, the equivalence of a level's last netlist and its scan shift simulation |
| `signoff run signoff/ebe_lane.toml` | A whole sign-off run of a level (run the lane first) |
| `make ir-split`, `make flat-timing` | The IR split and flat timing, on both levels' last whole sign-off runs |
| `make ir-pieces SUPPLY_PIECES=32` | The top's drop alone with the lane's supply straps cut into 32 pieces |
| `make cycle-check-demo` | The lane bench on an RTL copy with one more pipeline stage, which must fail at a cycle mismatch |
| `make lane-macro-picture` | The routed lane's picture with its SRAMs outlined |
| `make signoff` | Both levels to GDS, both whole sign-off runs and every script above; it fails if any step fails |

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
| eco/ | The late change: its plan, and the changed RTL, model and cases as patches to a copy of the base sources |
| tools/ | The tools' make include, the synthesis script and their README |
