Top: west pins and the congestion at the west end
=================================================

About 316 ports enter the top at its west edge (clocks, resets, records,
line strobes, AHB-Lite and scan). A trial global route of the placed top
(M2 to M7, the layers' capacity taken down by a quarter) found its only
congestion there, in the 4 um margin west of lanes 0 and 4::

    [INFO GRT-9011] Tightest area (3.4, 116.3) (5.7, 118.6) um: 134% of what
      detailed routing can fill; 0.0% of the die is above 100%.

Cause
-----

Three pin arrangements were tried first, on two netlists of the top that
the RTL gave while the flow was written, each frozen for its runs. None
cleared the corner, and the netlist moved the overflow as much as the pins
did:

.. list-table::
   :header-rows: 1

   * - West pins
     - Netlist 1, overflow (tracks)
     - Netlist 2, overflow (tracks)
   * - M4, spine and 12 um on either side
     - 46
     - 423
   * - M4 and M6, spine and 2 um on either side
     - 77
     - 239
   * - M4 and M6, spine and 12 um on either side
     - 278
     - 348

The cells in the corner were the ports' own buffers: 221 of them stood in
the margin beside lanes 0 and 4, outside the spine. The flow adds them just
before global placement, so they join no region, and the west region
started at the core's west edge. Global placement keeps every cell that
joins no group out of all regions, so it pushed them out beside the lanes.
The lane's routed abstract, which obstructs M1 to M6 up to the lane's edge,
raised the overflow to 711 tracks.

Fix
---

The west region now starts 3 um into the spine, which leaves the port
buffers room at the spine's west end. On netlist 2 with the routed lane's
abstract:

.. list-table::
   :header-rows: 1

   * - Floorplan
     - Overflow (tracks)
     - Tightest area
   * - West region from the core's edge, pins on M4 and M6 within 2 um of the spine
     - 540
     - 133%, beside lane 0
   * - West region 3 um in, pins on M4 and M6 within 2 um of the spine
     - 0
     - 83%, in column 0
   * - West region 3 um in, pins on M4 within 12 um of the spine
     - 1
     - 82%, at the west region

The pins stay on M4 and M6 within 2 um of the spine.

Not checked
-----------

Nothing was detail-routed, so the router's own verdict on the west end is
not known. The clock tree was not built for these trials.
