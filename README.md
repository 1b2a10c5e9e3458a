# Fellah-EBE

Fellah-EBE is the edge bias engine of a laser direct imager's data path. It takes polygon edges for up to eight exposure heads on one 128-bit record stream, moves every edge crossing along the scan line by a bias from the local pattern density and line width, restores x order, and rebuilds the spans of each line by winding number for the head's fill unit. It is built in ASAP7 at 1.5 GHz as one lane partition (`ebe_lane`, seven SRAMs), hardened once and placed eight times, and a top (`ebe_top`) that holds the record spine, the lane FIFOs, an AHB-Lite slave and the deadline trackers.

![Routed lane](runs/lane_route.png)

The routed lane: the seven SRAMs along the north edge in pipeline order, the span pins at the north-east corner, the spine-side pins on the south edge.

## Status

RTL freeze is declared at commit 8071c66, the last commit that changed rtl/. From here on an RTL change needs a reason from a report, a review or a failing test. Both levels reach GDS with make. The lane's whole sign-off run ends SIGNOFF PASS, and so does the top's on the layout of commit 2a5ef6f (records in runs/, figures in runs/signoff.csv). `make signoff` on a clean clone of commit f61a92b took 67 minutes. It rebuilt both levels, ended SIGNOFF PASS at both (lane 29 checks, top 30, the record check included), and passed the IR split, both scan shifts, both equivalence checks and the reset check. It failed only on flat timing, so the design is not signed off yet (see below).

| Target | Specification | Measured | Run | Commit |
|---|---|---|---|---|
| Clock `clk` | 666.67 ps (1.5 GHz), setup at SS | lane +25.7 ps; top +2.75 ps (sign-off, the top's paths and the lanes' views) | `top_signoff_first`, `top_signoff_second` | 29e4eb5, 2a5ef6f |
| Hold at SS and FF | no negative slack | lane +7.7 ps; top +0.37 ps at FF | `top_signoff_first`, `top_signoff_second` | 29e4eb5, 2a5ef6f |
| Sustained rate | at least 900 crossings per 1000 cycles per lane | lane bench 924, top bench 908 (slowest lane) | `top_signoff_first`, `top_signoff_second` | 29e4eb5, 2a5ef6f |
| Lane utilization | 66% | 65.8% of the core in the final layout, 64.1% placed | `top_signoff_first` | 29e4eb5 |
| Lane outline | about 2:1 | 168.318 x 85.32 um (14,361 um2), 1.97:1 | `top_signoff_first` | 29e4eb5 |
| Top outline, channels | about 7:2, channels at most 10 um | 706.428 x 204.93 um (144,770 um2), 3.45:1, channels 8 um | `top_signoff_second` | 2a5ef6f |
| SLVT share | at most 32% of cells | 0% at both levels | `top_signoff_second` | 2a5ef6f |
| Static IR drop | lane 0.5%, top 2.5%, 3% in all on each rail | VDD 0.287% + 1.109% = 1.40%, VSS 0.325% + 1.038% = 1.36% (scripts/ir_split.py) | `top_signoff_second` | 2a5ef6f |
| Size | about 305,000 placed cells, 56 SRAMs | 317,297 cells in the final layouts (8 x 33,939 lane + 45,785 top), 56 SRAMs | `top_signoff_second` | 2a5ef6f |
| DRC, LVS, equivalence | clean | pass at both levels; the equivalence checker proves both routed netlists equal to the RTL | `top_signoff_second` | 2a5ef6f |
| Coverage, mutants | 90% of lines and branches; 85% of 30 and 70% of 20 mutants | pass at both levels | `top_signoff_second` | 2a5ef6f |
| Scan | every chain shifts, none mixes clocks | lane 4 chains, top 32 lane chains, 4 `clk` and 1 `hclk` chains pass on the routed netlists | `top_signoff_second` | 2a5ef6f |

What is closed:

- Both levels go from RTL to GDS with make, and both whole sign-off runs pass every check.
- The top's last hold misses at the `span_ready` pins are mended by a scripted ECO on the routed database (flow/ebe_top/route_eco.tcl, record `top_hold_eco`).
- Scan shift (scripts/scan_shift.py) passes on both routed netlists, and fails on a netlist with a cut chain and a flop on another clock (tests/cases/scan_faults.sed).
- The four-state reset check, the equivalence of both routed netlists, the top's flow through routing and the IR split run in CI or in `make signoff`.

What is open:

- Flat timing (scripts/flat_timing.py, record `top_flat_timing`) fails. It reads -3.9 ps of setup at SS from `span_ready` into four lanes, because read flat the port budgets count from the mean arrival of all registers, lanes' included. It also finds the top's column 3 registers 17.9 ps ahead of their lanes' registers at SS, and columns 0 to 2 about 7 ps ahead, against 10 ps. Paths inside the lanes equal the lane's own sign-off. Both stand in signoff/pending.
- The top's global routing leaves 1 track of overflow on one M4 edge in the spine. Detailed routing of that layout has no violation (signoff/pending).
- The hold and setup window at the `span_ready` pins is a few ps wide at the top, because the lane's ready signal fans out to 100 registers behind its pin. Sign-off leaves +0.37 ps of hold and +2.75 ps of setup there.
- The drop analysis feeds a hardened block's current in at the centre of each of its pin shapes. The lane's abstract therefore cuts each supply strap into 16 pieces (scripts/write_views.tcl). The top's figure rests on that model, and it is 0 W for the lanes if the lane's own whole run is missing from build/signoff, so run the lane first.
- The outline cannot join the locked limits files, which have no key for it. It is given above and in the Integration notes.
- Three mutants survive at the lane (performance-only and an always-overwritten reset value), and the re-sort's `alternating` runs are bounded by the new-edge bin.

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
| tools/ | The tools' make include, the synthesis script and their README |
