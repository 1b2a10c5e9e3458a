Runs
====

Each run that decided something has a record here. Slack is at SS with
ideal clocks and placement parasitics until the clock tree is built, and
with extracted parasitics on a routed layout, where hold is the worst of SS
and FF. Hold, routing overflow and DRC are not measured before the tree and
the router, so those columns stay empty for earlier runs, but for the
overflow of a few trial global routes of the placed top.

The records quote each step's result line, shortened where a step's own
log line is long: the equivalence step's lines give the level, the verdict
and the proof's time.

.. list-table::
   :header-rows: 1

   * - Record
     - Level
     - Stage reached
     - WNS (ps)
     - TNS (ps)
     - Hold
     - Overflow
     - DRC
     - Area
   * - ``first_synthesis``
     - lane
     - synthesis
     - -22 (estimate, port paths)
     -
     -
     -
     -
     - 4,709 um2 of cells, 3,511 um2 of SRAM
   * - ``first_synthesis``
     - top
     - synthesis
     - +1 (estimate)
     -
     -
     -
     -
     - 4,412 um2 of cells
   * - ``lane_channel_blockages``, blocked
     - lane
     - placement
     - -242.1
     - -3,003
     -
     -
     -
     - core 14,596 um2
   * - ``lane_channel_blockages``, open
     - lane
     - placement
     - -9.5
     - -30
     -
     -
     -
     - core 14,596 um2
   * - ``lane_place_repair``, before
     - lane
     - placement
     - -41.4
     - -41.4
     -
     -
     -
     - core 14,596 um2
   * - ``lane_place_repair``, after
     - lane
     - placement
     - +38.0
     - 0
     -
     -
     -
     - core 14,596 um2
   * - ``lane_merger_margin``, without
     - lane
     - placement
     - +41.9
     - 0
     -
     -
     -
     - core 14,596 um2
   * - ``lane_merger_margin``, with
     - lane
     - placement
     - +26.0
     - 0
     -
     -
     -
     - core 14,596 um2
   * - ``lane_place``
     - lane
     - placement, early sign-off PARTIAL
     - +26.0
     - 0
     -
     -
     -
     - 60.8% of a 14,596 um2 core
   * - ``lane_route``, SRAM branch at 0 ps
     - lane
     - clock tree
     - +19.5 (estimate)
     - 0
     - +10.0 (estimate), 328 buffers at SRAM inputs
     -
     -
     - core 14,596 um2
   * - ``lane_route``, SRAM branch at 30 ps
     - lane
     - clock tree
     - +19.0 (estimate)
     - 0
     - +10.0 (estimate), 47 buffers at SRAM inputs
     -
     -
     - core 14,596 um2
   * - ``lane_route``, M6 held back 25%
     - lane
     - global route
     -
     -
     -
     - 9 edges
     -
     - core 14,596 um2
   * - ``lane_route``
     - lane
     - routed, views, sign-off slack and electrical PASS
     - +22.6
     - 0
     - +7.6 (FF)
     - 0
     - 0
     - 62% of a 14,596 um2 core
   * - ``top_early``
     - top
     - synthesis, early sign-off PARTIAL
     -
     -
     -
     -
     -
     - 4,412 um2 of cells
   * - ``top_placement_regions``, registers alone
     - top
     - placement
     - -1697
     - -6,394,751
     -
     -
     -
     - die 150,295 um2
   * - ``top_placement_regions``, every cell grouped
     - top
     - placement
     - -817
     - -41,383
     -
     -
     -
     - die 150,295 um2
   * - ``top_placement_regions``, final regions
     - top
     - placement
     - -495
     - -7,827
     -
     -
     -
     - die 150,295 um2
   * - ``top_first_placement``
     - top
     - placement, early sign-off PARTIAL
     - -470.2 (-303.9 without scan ports)
     - -13,182 (-2,780 without scan ports)
     -
     - 0 tracks (trial global route)
     -
     - 29.8% of an 18,178 um2 spine, die 151,933 um2
   * - ``top_placement_regions``, loads twice, netlist 1
     - top
     - placement, trial global route
     - -460.5
     - -434,680
     -
     - 138 tracks
     -
     - die 151,933 um2
   * - ``top_placement_regions``, loads three times, netlist 1
     - top
     - placement, trial global route
     - -496.9
     - -6,240
     -
     - 46 tracks
     -
     - die 151,933 um2
   * - ``top_west_pins``, west region from the core's edge
     - top
     - placement, trial global route
     -
     -
     -
     - 540 tracks
     -
     - die 151,933 um2
   * - ``top_west_pins``, west region 3 um into the spine
     - top
     - placement, trial global route
     -
     -
     -
     - 0 tracks
     -
     - die 151,933 um2
   * - ``top_stock_clock_tree``
     - top
     - clock tree (stock, trial)
     - -791.5
     - -149,746
     - 11,619 misses before repair, 7,246 hold buffers
     -
     -
     - 37,037 cells
   * - ``top_place_timing``, before
     - top
     - placement
     - -513.3 (-255.6 without scan ports)
     - -30,113 (-18,900 without scan ports)
     -
     -
     -
     - 26,885 cells placed, die 151,933 um2
   * - ``top_place_timing``
     - top
     - placement, early sign-off PARTIAL
     - -21.4
     - -148
     -
     -
     -
     - 25,873 cells placed, 31% of an 18,178 um2 spine, die 151,933 um2
   * - ``lane_signoff_first``, whole sign-off run
     - lane
     - routed, sign-off FAIL (structure, ir, record)
     - +22.6
     - 0
     - +7.6 at FF
     - 0
     - 0
     - 62.3% of a 14,596 um2 core, 33,649 cells
   * - ``lane_signoff_first``, M5 straps at 2.7 um
     - lane
     - routed, drop check PASS (0.289%)
     - +28.3
     - 0
     - +8.6 at FF
     - 0
     - 0
     - 14,596 um2 core
   * - ``top_signoff_first``, lane at its 66% outline, whole sign-off run
     - lane
     - routed, sign-off PASS (28 checks)
     - +25.7
     - 0
     - +7.7 at FF
     - 0
     - 0
     - 65.8% of a 13,818 um2 core, 33,939 cells
   * - ``top_signoff_first``, routed top, own extraction
     - top
     - routed
     - +31
     - 0
     - -7.3 at FF
     - 1 track
     - 0
     - 45,781 cells (7,173 hold buffers), die 144,770 um2
   * - ``top_signoff_first``, whole sign-off run
     - top
     - routed, sign-off FAIL (structure, crossings, slack, constrained, ir)
     - +13.3
     - 0
     - -5.5 at FF
     - 1 track
     - 0
     - 45,781 cells
   * - ``top_hold_eco``, ECO judged on OpenROAD's extraction with cut resistances
     - top
     - routed, sign-off slack check PASS
     - +2.75
     - 0
     - +0.37 at FF
     - 1 track
     - 0
     - 45,785 cells (4 ECO buffers)
   * - ``top_signoff_second``, whole sign-off run
     - top
     - routed, sign-off PASS (29 checks)
     - +2.75
     - 0
     - +0.37 at FF
     - 1 track
     - 0
     - 45,785 cells, die 144,770 um2, drop 1.11% VDD
   * - ``top_flat_timing``, top and lanes flat
     - top and lanes
     - routed, flat timing FAIL (setup, column 3 clock)
     - -3.9
     - -11.5
     - +6.5 at FF
     -
     -
     - 149,642 endpoints
   * - ``span_ready_window``, lane with span_ready at 380 and -25 ps
     - lane
     - routed, routed check FAIL (FF hold)
     - +22.0
     - 0
     - -2.9 at FF
     - 0
     - 0
     - 33,601 cells
   * - ``span_ready_window``, lane with span_ready at 380 and -20 ps
     - lane
     - routed, routed check pass; drop check FAIL (0.54%)
     - +22.0
     - 0
     - +2.1 at FF
     - 0
     - 0
     -
   * - ``top_overflow``, inner clock nets on M5 to M7
     - top
     - routed, routed check pass
     - +18.1
     - 0
     - +6.4 at FF
     - 1 track
     - 0
     - no ECO buffer
   * - ``top_overflow``, M6 keeps back 5%
     - top
     - global route
     -
     -
     -
     - 1 track
     -
     - reverted
   * - ``top_overflow``, M4 keeps back nothing
     - top
     - routed
     - +18.1
     - 0
     - +6.4 at FF
     - 1 track
     - 0
     - reverted
   * - ``top_signoff_third``, lane, M5 pitch 1.35 um, whole sign-off run
     - lane
     - routed, sign-off PASS (28 checks)
     - +10.1
     - 0
     - +8.0
     - 0
     - 0
     - 33,725 cells, die 14,361 um2, drop 0.19%
   * - ``top_signoff_third``, whole sign-off run
     - top
     - routed, sign-off PASS (29 checks)
     - +11.8
     - 0
     - +6.9 at FF
     - 2 tracks
     - 0
     - 45,569 cells, die 144,768 um2, drop 1.07% VSS
   * - ``top_column_clock``, top and lanes flat
     - top and lanes
     - routed, flat timing pass
     - +9.6
     - 0
     - +6.9 at FF
     -
     -
     - columns within 6 ps of their lanes
   * - ``top_drop_pieces``, lane straps in 32 pieces
     - top
     - routed, drop check alone
     -
     -
     -
     -
     -
     - drop 1.005% VDD, 0.971% VSS
   * - ``cycle_exact_check``, ``lane_mutants``
     - lane and top
     - RTL benches with the cycle compare, mutants
     -
     -
     -
     -
     -
     - 30 of 30 and 19 of 20 mutants caught
   * - ``lane_eco_trial``, late change on a copy of the routed lane
     - lane
     - routed, trial
     - -844.2
     - -9,460
     - +7.0 at FF
     -
     - 0
     - 149 cells added, 0 moved
   * - ``eco_tests``, changed revision's benches and mutants
     - lane and top
     - RTL benches of the changed revision
     -
     -
     -
     -
     -
     - every run passes
   * - ``top_overflow``, M5 straps of the top at 10.8 um
     - top
     - global route (scratch build)
     -
     -
     -
     - 1 track
     -
     - reverted
   * - ``lane_eco_trial``, Round 7: second sum in SLVT, ``make lane-eco`` at f4f437a
     - lane
     - routed ECO
     - +10.1 (new nets partly without wires)
     - 0
     - +8.5 at FF
     -
     - 0
     - 150 cells added, 0 moved
   * - ``lane_eco_trial``, Round 8: resized cells keep their names, ``make lane-eco`` at 6161fee
     - lane
     - routed ECO
     - +7.5
     - 0
     - +8.5 at FF
     -
     - 0
     - 150 cells added, 0 moved, 44 SLVT
   * - ``release_1_0``, base revision, whole sign-off run with the release bars
     - lane
     - routed, sign-off PASS (29 checks)
     - +10.1
     - 0
     - +8.0
     - 0
     - 0
     - 33,725 cells, die 14,361 um2, drop 0.19%
   * - ``release_1_0``, base revision, whole sign-off run with the release bars
     - top
     - routed, sign-off PASS (30 checks)
     - +11.8
     - 0
     - +6.9 at FF
     - 1 to 2 tracks
     - 0
     - 45,569 cells, die 144,768 um2, drop 1.07% VSS
   * - ``release_1_0``, changed revision, a run of its own with ``--record``
     - lane
     - routed ECO, sign-off PASS (28 checks)
     - +7.5
     - 0
     - +8.5
     - 0
     - 0
     - 33,870 cells, 150 changed, drop 0.19%
   * - ``release_1_0``, changed revision, whole sign-off run with the release bars
     - lane
     - routed ECO, sign-off PASS (29 checks)
     - +7.7
     - 0
     - +8.5
     - 0
     - 0
     - 33,870 cells, 150 changed, drop 0.19%
   * - ``release_1_0``, changed revision, whole sign-off run with the release bars
     - top
     - routed, sign-off PASS (30 checks)
     - +12.5
     - 0
     - +6.9 at FF
     - 1 to 2 tracks (base layout)
     - 0
     - 45,569 cells, die 144,768 um2, drop 1.07% VSS
   * - ``top_overflow``, strap bands at 25% and regions at 80% (scratch builds of 30% and 40% bands, 0.6 and 1.2 um reach, 80% and 90% regions beside it)
     - top
     - routed, routed check pass
     - +16.7
     - 0
     - +7.2 at FF
     - 0
     - 0
     - flat timing failed the column balance (column 3 -16.0 ps at SS)
   * - ``top_overflow``, the tree step aims each column 8 ps (SS) and 6 ps (FF) late
     - top
     - routed, routed check pass, flat timing pass
     - +12.9
     - 0
     - +7.1 at FF
     - 0 (2 tracks with a 4 ps aim at FF)
     - 0
     - columns -3.1 to +5.1 ps at SS
   * - ``scan_enable``, ``scan_en`` live in the shift mode of both levels
     - lane, top
     - routed, sign-off slack, sdc, constrained and exceptions pass
     - shift +6539.8 (lane), +403.9 (top)
     - 0
     - ``scan_en`` +21.2 (lane), +33.0 (top) at FF
     -
     -
     - no repair needed
   * - ``top_overflow``, each column's region ends at its lanes' east edge
     - top
     - routed, floorplan and routed checks pass
     - +19.8
     - 0
     - +7.5 at FF
     - 0
     - 0
     - column 0 at 43% fill
   * - ``release_1_1``, first run, base revision, whole sign-off run with the release bars
     - lane
     - routed, sign-off PASS (29 checks)
     - +10.1
     - 0
     - +8.0
     - 0
     - 0
     - 33,725 cells, die 14,361 um2, drop 0.19%
   * - ``release_1_1``, first run, base revision, whole sign-off run with the release bars
     - top
     - routed, sign-off FAIL (29 of 30 checks; crossings, fixed after)
     - +19.8
     - 0
     - +7.5 at FF
     - 0
     - 0
     - 47,001 cells, die 144,768 um2, drop 0.96%
   * - ``release_1_1``, second run, base revision, whole sign-off run with the release bars
     - lane
     - routed, sign-off PASS (29 checks)
     - +10.1
     - 0
     - +8.0
     - 0
     - 0
     - 33,725 cells, die 14,361 um2, drop 0.19%
   * - ``release_1_1``, second run, base revision, whole sign-off run with the release bars
     - top
     - routed, sign-off PASS (30 checks)
     - +19.8
     - 0
     - +7.5 at FF
     - 0
     - 0
     - 47,001 cells, die 144,768 um2, drop 0.96%
   * - ``release_1_1``, second run, changed revision, whole sign-off run with the release bars
     - lane
     - routed ECO, sign-off PASS (29 checks)
     - +7.7
     - 0
     - +8.5
     - 0
     - 0
     - 33,870 cells, 150 changed, drop 0.19%
   * - ``release_1_1``, second run, changed revision, whole sign-off run with the release bars
     - top
     - routed, sign-off PASS (30 checks)
     - +21.2
     - 0
     - +7.5 at FF
     - 0
     - 0
     - 47,001 cells, die 144,768 um2, drop 0.96%
   * - ``release_1_1``, second run, ``make handoff``, read-back of every delivered SDC
     - lane, top
     - FAIL on the changed lane's netlist (fill cells), then PASS at 2934e8f in the same clone
     - +7.7 (changed lane), +19.5 (base top)
     - 0
     - +7.5 at FF
     -
     -
     - every level within 0.4 ps of sign-off
   * - ``release_1_1``, third run (of record), base revision, whole sign-off run with the release bars
     - lane
     - routed, sign-off PASS (29 checks)
     - +10.1
     - 0
     - +8.0
     - 0
     - 0
     - 33,725 cells, die 14,361 um2, drop 0.19%
   * - ``release_1_1``, third run (of record), base revision, whole sign-off run with the release bars
     - top
     - routed, sign-off PASS (30 checks)
     - +19.8
     - 0
     - +7.5 at FF
     - 0
     - 0
     - 47,001 cells, die 144,768 um2, drop 0.96%
   * - ``release_1_1``, third run (of record), changed revision, whole sign-off run with the release bars
     - lane
     - routed ECO, sign-off PASS (29 checks)
     - +7.5
     - 0
     - +8.5
     - 0
     - 0
     - 33,870 cells, 150 changed, drop 0.19%
   * - ``release_1_1``, third run (of record), changed revision, whole sign-off run with the release bars
     - top
     - routed, sign-off PASS (30 checks)
     - +21.2
     - 0
     - +7.5 at FF
     - 0
     - 0
     - 47,001 cells, die 144,768 um2, drop 0.96%
   * - ``release_1_1``, third run (of record), ``make handoff``, read-back of every delivered SDC
     - lane, top
     - PASS, every level of both revisions
     - +7.5 (changed lane), +19.5 (base top)
     - 0
     - +7.5 at FF
     -
     -
     - every level within 0.4 ps of sign-off
   * - ``eco_patch_order``, ECO patch in a fixed order, ``make lane-eco`` under any hash seed
     - lane
     - routed ECO
     - +7.5 (+7.7 with the other order of the OA33 pins)
     - 0
     - +26.4 at SS (FF not timed)
     -
     -
     - 150 cells added, 5 removed, 19 changed in place
   * - ``top_hclk_tree``, balanced ``hclk`` tree, the flow's routed timing
     - top
     - routed
     - +23.0
     - 0
     - +3.3 at FF
     - 0
     - 0
     - 47,032 cells; ``hclk`` registers within 5.4 ps at SS
   * - ``grade_1600``, 1.5 GHz layouts timed at 625 ps
     - lane, top
     - routed
     - -31.6 (lane, ``span_ready``), -21.9 (top, ``span_ready``)
     -
     -
     -
     -
     - 155 lane and 62 top endpoints under 0 ps
   * - ``grade_1600``, whole sign-off run at 625 ps, fanout capped at 64
     - lane
     - routed, sign-off PASS (28 checks)
     - +10.9
     - 0
     - +4.9
     - 0
     - 0
     - 33,967 cells, 5.2% SLVT, drop 0.20%
   * - ``grade_1600``, whole sign-off run at 625 ps
     - top
     - routed, sign-off PASS (29 checks)
     - +24.2
     - 0
     - +3.7 at FF
     - 0 (1 to 7 tracks in four earlier attempts)
     - 0
     - 50,143 cells, 6.0% SLVT, drop 1.06%
   * - ``release_1_2``, base revision, whole sign-off run with the release bars
     - lane
     - routed, sign-off PASS (29 checks)
     - +10.1
     - 0
     - +8.0
     - 0
     - 0
     - 33,725 cells, die 14,361 um2, drop 0.19%
   * - ``release_1_2``, base revision, whole sign-off run with the release bars
     - top
     - routed, sign-off PASS (30 checks)
     - +23.0
     - 0
     - +3.3 at FF
     - 0
     - 0
     - 47,032 cells, die 144,768 um2, drop 1.00%
   * - ``release_1_2``, changed revision, whole sign-off run with the release bars
     - lane
     - routed ECO, sign-off PASS (29 checks)
     - +7.5
     - 0
     - +8.5
     - 0
     - 0
     - 33,870 cells, 150 changed, drop 0.19%
   * - ``release_1_2``, changed revision, whole sign-off run with the release bars
     - top
     - routed, sign-off PASS (30 checks)
     - +24.4
     - 0
     - +2.8 at FF
     - 0
     - 0
     - 47,032 cells, die 144,768 um2, drop 1.00%
   * - ``release_1_2``, 1.6 GHz grade, whole sign-off run with the release bars
     - lane
     - routed, sign-off PASS (29 checks)
     - +10.9
     - 0
     - +4.9
     - 0
     - 0
     - 33,967 cells, 5.2% SLVT, drop 0.20%
   * - ``release_1_2``, 1.6 GHz grade, whole sign-off run with the release bars
     - top
     - routed, sign-off PASS (30 checks)
     - +24.2
     - 0
     - +3.7 at FF
     - 0
     - 0
     - 50,143 cells, 6.0% SLVT, drop 1.06%
   * - ``release_1_2``, ``make handoff``, read-back of every delivered SDC
     - lane, top
     - PASS, every level of both revisions and the grade
     - +7.5 (changed lane), +22.9 (base top)
     - 0
     - +2.8 at FF (changed top)
     -
     -
     - 1.5 GHz levels within 0.2 ps of sign-off, the grade's within 0.8 ps
   * - ``reset_ports``, the mended top placed and routed again
     - top, top 1.6 GHz
     - route
     - +20.8; +19.5 (1.6 GHz)
     - 0
     - +7.2 at FF; +3.2 at FF
     - 0
     - 0
     - routed timing check of the flow
   * - ``reset_ports``, ``make release`` of f8bd5d4, stopped after the base revision
     - lane, top
     - PASS (lane); FAIL (top, record only)
     - +20.8 (base top)
     - 0
     - +7.2 at FF (base top)
     - 0
     - 0
     - 48,995 top cells, drop 1.27%
   * - ``reset_ports``, the remaining runs of f8bd5d4's layouts: the base top again, ``make eco-signoff``, the grade's sign-off steps, ``make handoff``
     - top; changed lane and top; lane and top 1.6 GHz
     - PASS (all five runs), every script passed, every read-back passed
     - +20.8 (base top); +21.5 (changed top); +19.5 (1.6 GHz top)
     - 0
     - +7.2 at FF; +7.2 at FF; +3.2 at FF
     - 0
     - 0
     - 48,995 top cells (50,923 at 1.6 GHz), drop 1.27% (1.22%)
   * - ``workload_mix``, the sustained workload's mean line length
     - lane and top
     - case generator, its workload check and a short-line workload
     -
     -
     -
     -
     -
     - lines average 174.8 to 179.9 crossings; the check refuses 96
   * - ``top_bench_lanes``, the top bench at 5, 6 and 7 lanes
     - top
     - RTL bench on a copy with ``LANES`` set
     -
     -
     -
     -
     -
     - 10 of 10 runs pass at each; slowest workload lane 914 (7 lanes)
   * - ``reset_ports``, ``make release`` of 0894f51, stopped before the grade
     - lane and top, both revisions
     - PASS (all four runs), every script passed; stopped before the 1.6 GHz grade
     - +20.8 (base top); +21.5 (changed top)
     - 0
     - +7.2 at FF (both tops)
     - 0
     - 0
     - layouts equal to f8bd5d4's, byte for byte
