Top: the drop model of the lane's supply pins
=============================================

The top's drop analysis feeds each hardened lane's current in at the centre of each of its supply pin shapes in the lane's LEF. With whole M6 straps as pins, all of a lane's current entered at the straps' midpoints, and the top read 6.1% of drop there (``top_signoff_second``). The lane's LEF therefore cuts each supply strap into pieces that together cover the same metal (scripts/write_views.tcl, 16 pieces in the hand-off views). To show that the figure has converged, the top's drop was run once more with the straps cut into 32 pieces, on the same layout and the same lane power (``make ir-pieces SUPPLY_PIECES=32``, the drop check alone, 6.5 minutes).

.. list-table::
   :header-rows: 1

   * - Lane supply pins
     - VDD
     - VSS
     - Worst point
     - Run
   * - Whole straps
     - 6.1%
     -
     - lane straps' midpoints
     - ``top_signoff_second``, layout of 2a5ef6f
   * - 16 pieces
     - 1.032% (7.22 mV)
     - 1.069% (7.48 mV)
     - the top's clock buffers in the spine, ``clkbuf_0_clk_flops_2_net`` at (388.7, 97.5) and ``clkbuf_leaf_4_clk_flops_0_net`` at (14.4, 99.4)
     - ``top_signoff_third``
   * - 32 pieces
     - 1.005% (7.04 mV)
     - 0.971% (6.80 mV)
     - the top's clock leaf buffers in the spine, ``clkbuf_leaf_16_clk_flops_0_net`` at (48.5, 104.0) and ``clkbuf_2_0__f_clk_flops_0_net`` at (15.3, 99.4)
     - this record

From 16 to 32 pieces the worst drop moves by 0.03 points on VDD and 0.10 on VSS, and with either cut the worst point lies in the top's own spine cells, not at a lane's pins, so the figure no longer depends on how finely the pins are cut. The lane's own share (0.19%, ``top_signoff_third``) adds to it for the 3% per rail, as scripts/ir_split.py sums.
