Top: the spine's last global-route overflow
===========================================

Global routing of the top has left one or two tracks of overflow in the spine since the first full pass, while detailed routing of the same layouts had no violation. The router reports each such edge with free tracks left, over its adjusted capacity only. Four changes were tried and judged at global route.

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

Result
------

The layout signed off in ``top_signoff_third`` ends global routing with 2 tracks of overflow on two edges (222.3, 103.2) and (379.6, 106.6), each with free tracks, and detailed routing has no violation. The miss stays in signoff/pending. What would remove it is less logic in those gcells: spreading the FIFO read multiplexers of columns 1 and 2 away from their clock clusters, which the spine's placement regions do not do today. That was not tried.
