# Fellah-EBE

Fellah-EBE is the edge bias engine of a laser direct imager's data path. It takes polygon edges for up to eight exposure heads on one 128-bit record stream, moves every edge crossing along the scan line by a bias from the local pattern density and line width, restores x order, and rebuilds the spans of each line by winding number for the head's fill unit. It is built in ASAP7 at 1.5 GHz as one lane partition (`ebe_lane`, seven SRAMs), hardened once and placed eight times, and a top (`ebe_top`) that holds the record spine, the lane FIFOs, an AHB-Lite slave and the deadline trackers.

![Routed lane](runs/lane_route.png)

The routed lane: the seven SRAMs along the north edge in pipeline order, the span pins at the north-east corner, the spine-side pins on the south edge.

## Status

The design is not signed off, and RTL freeze has not been declared. Both levels now reach GDS. The lane's whole sign-off run at its 66% outline ends SIGNOFF PASS, and the top's first whole run fails five checks, all listed in signoff/pending. The figures below come from the runs and commits named in each row (records in runs/).

| Target | Specification | Measured | Run | Commit |
|---|---|---|---|---|
| Clock `clk` | 666.67 ps (1.5 GHz), setup at SS | lane +25.7 ps; top +13.3 ps (sign-off) | `lane_signoff_66`, `top_signoff_first` | 29e4eb5, c1d96a9 |
| Hold at SS and FF | no negative slack | lane +7.7 ps; top -5.5 ps at FF on 4 `span_ready` inputs into lanes | `lane_signoff_66`, `top_signoff_first` | 29e4eb5, c1d96a9 |
| Sustained rate | at least 900 crossings per 1000 cycles per lane | lane bench 924, top bench 908 (slowest lane) | `lane_signoff_66`, `top_signoff_first` | 29e4eb5, c1d96a9 |
| Lane utilization | 66% | 65.8% of the core in the final layout, 64.1% placed | `lane_signoff_66` | 29e4eb5 |
| Lane outline | about 2:1 | 168.318 x 85.32 um (14,361 um2), 1.97:1 | `lane_signoff_66` | 29e4eb5 |
| Top outline, channels | about 7:2, channels at most 10 um | 705.6 x 205.2 um (144,770 um2), 3.44:1, channels 8 um | `top_signoff_first` | c1d96a9 |
| SLVT share | at most 32% of cells | 0% at both levels | `lane_signoff_66`, `top_first_route` | c1d96a9 |
| Static IR drop | lane 0.5%, top 2.5% of each rail | lane passes (within 0.5%); top 6.1% VDD, 5.3% VSS | `lane_signoff_66`, `top_signoff_first` | 29e4eb5, c1d96a9 |
| Size | about 305,000 placed cells, 56 SRAMs | 317,293 cells in the final layouts (8 x 33,939 lane + 45,781 top, hold buffers included), 56 SRAMs | `top_first_route` | c1d96a9 |
| DRC, LVS, equivalence | clean | pass at both levels | `lane_signoff_66`, `top_signoff_first` | 29e4eb5, c1d96a9 |
| Coverage | 90% of lines and branches | the coverage check passes at both levels | `lane_signoff_66`, `top_signoff_first` | 29e4eb5, c1d96a9 |
| Mutants | 85% of 30, 70% of 20 in control | pass at both levels | `lane_signoff_66`, `top_signoff_first` | 29e4eb5, c1d96a9 |

What is closed:

- Both levels go from RTL to GDS with make. The lane's whole sign-off run passes every check (28). The top has its own clock trunk with one tap a column, matched to the lanes' registers within 5 ps at SS.
- Scan shift simulation (scripts/scan_shift.py): the lane's four chains pass on the routed netlist, the top's 37 chains on its clock-tree netlist with the lane's.
- The four-state reset check and the equivalence of the lane's routed netlist pass, and run in CI with the lane's scan shift and the top's flow through routing.

What is open:

- The top's whole run fails on 9 unread AHB-Lite inputs not yet listed, 123 crossings without entries, hold at FF (-5.5 ps, 4 endpoints), the `rst_n` hold cut in shift mode without a bound, and a static drop of 6.1% (the bump sources and the lanes' own grids are the first suspects). The hold repair after the top's tree needs 7,173 buffers, mostly on scan hops across clock branches.
- Flat timing across the hierarchy, and the scripts for skew across the hierarchy and for the IR split, have not been run. The top's scan shift has not been run on its routed netlist (it compiles for 16 minutes, so it is not in CI).
- RTL freeze is not declared, and the outline has not joined the limits.
- Three mutants survive at the lane (performance-only and an always-overwritten reset value), and the re-sort's `alternating` runs are bounded by the new-edge bin.

## Using the repository

You need the ASAP7 platform of OpenROAD-flow-scripts (`$FLOW_HOME`), OpenROAD, Yosys, Verilator, Python 3 and KLayout, the project's sign-off command `signoff`, and the synthesis, place-and-route, simulation and equivalence tools that tools/README.rst names with their versions. Everything that names those four tools lives in tools/.

| Command | Result |
|---|---|
| `make ci` | The test command: benches and mutants of both levels, the lane's flow through routing and views, its scan shift and equivalence, the reset check, the top's flow through routing and early sign-off of both levels. It ends with a line `N passed, N failed`. |
| `make lane-place`, `lane-cts`, `lane-route`, `lane-final`, `lane-views` | The lane's flow, one stage at a time, each saved in build/ebe_lane |
| `make top-place`, `top-cts`, `top-final`, `top-early-placed` | The top's flow on the lane's views |
| `make reset-check`, `make lane-equivalence`, `make lane-scan-shift` | The four-state reset check, the equivalence of a level's last netlist and its scan shift simulation |
| `signoff run signoff/ebe_lane.toml` | A whole sign-off run of a level (run the lane first) |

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
