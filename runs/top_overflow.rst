Top: the spine's last global-route overflow
===========================================

Global routing of the top has left one or two tracks of overflow in the spine since the first full pass, while detailed routing of the same layouts had no violation. The router reports each such edge with free tracks left, over its adjusted capacity only. Four changes of layer settings and strap pitch were tried and judged at global route, and a fifth, which spreads the spine's logic away from the straps' via stacks, removed the overflow.

Cause
-----

The congestion reports of every run name edges in the spine's middle rows, beside a column's clock cluster (the tap, the column driver and its delay buffers, and the lane FIFO's clock gates) and the FIFO's read multiplexers. On the layout built before these changes the overflowing edge held the gated clocks' inner nets::

    srcs: net:clknet_0_clk_gated_69 net:clknet_0_clk_gated_73 net:clknet_1_0__f_clk_gated_62 ...
    comment: capacity:22 usage:21 congestion:1
    bbox = (211.4700, 108.8700) - (212.0400, 109.4400)

The edges that stay are gcells whose capacity is cut to 16 or 17 tracks, against 20 to 25 around them, at x = 222.3 um and x = 379.6 um in the spine. The layout at the first of them holds a VDD strap on M5 (x 222.91 to 223.03 um) whose via stacks land on each M2 rail, 0.54 um apart, beside a VDD strap on M7 (x 221.51 to 222.06 um), so the stacks take M3 and M4 tracks in those gcells, where column 1's FIFO read multiplexers need them most.

Attempts
--------

.. list-table::
   :header-rows: 1

   * - Attempt
     - Reason
     - Result
   * - Inner clock nets on M5 to M7 (``set_routing_layers -clock``), leaves on the signal layers
     - The first overflowing edge held the FIFO clock gates' inner nets
     - Those nets left M4. The overflow moved to data nets at (222.3, 102.6), 1 track. Kept, because the clock nets no longer crowd the spine's M4.
   * - M6 keeps back 5% of its tracks, not 10%
     - The spine's long buses could leave M4 for M6
     - No change: the same routes and the same edge, 1 track. Reverted.
   * - M4 keeps back nothing, not 5%
     - Each overflowing edge had free tracks
     - The first global route ended with no overflow, but the incremental route after ``repair_design``'s buffers left 1 track on the same edge. Reverted, since it hides the signal without removing the crowding.
   * - M5 straps of the top at 10.8 um, not 5.4 um
     - The via stacks under the M5 straps take M3 and M4 tracks in the overflowing gcells
     - Still 1 track, now on an edge at (397.3, 103.7), and the first routes overflowed more (1,023 tracks after the first pass, against 389). Reverted (judged at global route, in a scratch build).

Result of the first four
------------------------

The layout signed off in ``top_signoff_third`` ends global routing with 2 tracks of overflow on two edges (222.3, 103.2) and (379.6, 106.6), each with free tracks, and detailed routing has no violation. The miss stayed in signoff/pending. What would remove it is less logic in those gcells, by spreading the FIFO read multiplexers of columns 1 and 2 away from their clock clusters, which the spine's placement regions did not do then.

Spreading the logic at the cause
--------------------------------

The fifth attempt leaves the grid alone and keeps logic out of the gcells that the via stacks cut. Global placement now sees a partial blockage over each M5 strap pair in the spine and 0.6 um either side of it, which holds the cell density there to a set value (flow/ebe_top/regions.tcl, released again after global placement so that the legalizer keeps the taps and end caps under them). The spine's regions are sized for that lost room and given more room in all, so that a column's read multiplexers can spread along the spine rather than pack beside its clock cluster. Each setting was judged at global route in a scratch build of the top, placed on the lane views that carry the scan enable's checks (the last three rows) or on the earlier ones (the first four).

.. list-table::
   :header-rows: 1

   * - Band density
     - Band reach
     - Region fill
     - First routes
     - Overflow at the end of global route
   * - none (before)
     - none
     - 90%
     - 3,480 tracks
     - 2 tracks on 2 edges, 1 after repair
   * - 30%
     - 0.6 um
     - 90%
     - 2,668
     - 0 (the same with 4 and 8 threads)
   * - 40%
     - 0.6 um
     - 90%
     - 2,444
     - 0, then 1 track after repair at (84.4, 100.3)
   * - 30%
     - 1.2 um
     - 90%
     - 2,255
     - 8 tracks, 1 after repair
   * - 30%
     - 0.6 um
     - 90%
     - 3,167
     - 4 tracks, 0 after repair
   * - 30%
     - 0.6 um
     - 80%
     - 2,035
     - 0
   * - 25%
     - 0.6 um
     - 80%
     - 1,631
     - 0

The bands alone left the result at the mercy of small changes elsewhere: the same bands ended with no overflow on the earlier lane views and with 4 tracks on the new ones. With the regions at 80% as well, both densities tried ended clean, and 25% gave the fewest first-route overflows, so the flow keeps 25%, 0.6 um and 80%. The columns' regions grow from about 85 um to 113 um of the spine (40% full against 54%)::

    [INFO FLW-7116] 131 strap bands at 25% density cover 28% of the spine
    [INFO FLW-7112] Region spine_column_1: 4681 cells in 181.4 to 294.9 um, 40% full
    [INFO GRT-9038] Overflow of the first routes: 1631 tracks on 1366 gcell edges, 229 edges short of tracks.
    Total          6446041        700772           10.87%             0 /  0 /  0
    [INFO GRT-9011] Tightest area (380.8, 101.5) (383.0, 103.7) um: 108% of what detailed routing can fill; 0.0% of the die is above 100%.

The incremental routes after ``repair_design`` and the hold repair add no overflow, and detailed routing has no violation. Routed timing of the top (make top-final) moved as follows.

.. list-table::
   :header-rows: 1

   * - Routed top
     - Before
     - After
   * - func setup at SS
     - +11.8 ps
     - +16.7 ps
   * - func hold at FF
     - +6.9 ps
     - +7.2 ps
   * - shift hold at FF
     - +5.4 ps
     - +7.2 ps
   * - global-route overflow
     - 2 tracks
     - 0

The wider regions moved the columns' registers further from their taps, and flat timing then found column 3's registers 16.0 ps ahead of its lanes' at SS, against a limit of 10 ps (the other columns -8.4 to -1.5 ps). Every column had come out 7 to 10 ps earlier at SS, and 3 to 4 ps earlier at FF, than the clock tree step's placement estimate, in this layout and in release 1.0's. The tree step now aims each column that much late (flow/ebe_top/cts.mk, 8 ps at SS and 6 ps at FF, the FF figure raised by 2 ps so that the step, which adds a buffer only where both corners are over 5 ps early, is not held back at FF). The first build with that aim overflowed again by 2 tracks, at (382.5, 111.7) beside column 2's clock gates, with the fast aim at 4 ps. With 6 ps the route was clean again. A clean CI run then failed the top's floorplan check, because column 0's region, at 80% fill, reached 7 um past lane 0's east edge, and 120 of lane 0's 1,105 FIFO cells stood there. Each column's region now ends at its lanes' east edge, and column 0 is packed to 43% rather than 40% (an error stops the flow if a column would need more than the regions' earlier fill). The final layout gives:

.. list-table::
   :header-rows: 1

   * - Routed top
     - Release 1.0
     - Bands, regions and tree aim
   * - global-route overflow
     - 2 tracks
     - 0 (2,085 first-route overflows)
   * - func setup at SS (routed timing)
     - +11.8 ps
     - +19.8 ps
   * - func hold at FF
     - +6.9 ps
     - +7.5 ps
   * - hold buffers added at global route
     - 4,979
     - 5,440

Flat timing and the columns' balance on this layout are in the 1.1 release record. On the layout before the column cap, flat timing read +15.5 ps of setup at SS and +7.1 ps of hold at FF, with the columns -3.1 to +5.1 ps from their lanes at SS and -3.3 to +3.3 ps at FF.

The row ``ebe_top_overflow`` has left signoff/pending. The same layout serves the changed revision, whose top differs only in the lane's GDS and views. The whole sign-off of both revisions on this layout is in the 1.1 release record.
