Flat timing of the top and its lanes
====================================

``make flat-timing`` on the second whole sign-off runs of both levels (layout
built from commit 2a5ef6f): the top's netlist and parasitics, each lane from
the lane's sign-off netlist with ``read_spef -path``, the top's constraints
of each mode, OpenSTA, 12.5 minutes with two sessions of four threads. The
script fails::

    flat_timing: FAIL, func SS setup: worst slack -3.9 ps; clk at SS: column 3's registers -17.9 ps from its lanes' mean, beyond 10 ps

.. list-table::
   :header-rows: 1

   * - Mode, corner, check
     - Flat, all (ps)
     - Across a lane pin
     - Inside the lanes
     - Top's sign-off
   * - func SS setup
     - -3.9 (4 endpoints)
     - -3.9
     - +25.7
     - +2.8
   * - func SS hold
     - +22.9
     - +33.1
     - +27.4
     - +21.5
   * - func FF hold
     - +6.5
     - +6.6
     - +7.7
     - +0.4
   * - shift SS setup
     - +425.9
     - +5955.9
     - +9359.0
     - +425.9
   * - shift FF hold
     - +6.5
     - +6.6
     - +7.7
     - +0.4

The paths inside the lanes equal the lane's own sign-off (+25.7 ps setup,
+7.7 ps hold at FF). The four failing paths run from ``span_ready`` into
lanes 0, 1, 4 and 5 (-3.9, -3.2, -2.7 and -1.8 ps), through the ECO buffers
of ``top_hold_eco``. Read flat, the top's constraints count the port budgets
from the mean arrival of all 72,751 register and SRAM clock pins, lanes'
included, which lies about 6 ps later than the top's own registers' mean
that its sign-off uses. Setup at these pins therefore reads 6.7 ps worse
and hold 6.1 ps better than at sign-off. Which mean the block's budget
counts from is for the integrator to fix; the window at these pins is only
a few ps wide either way.

Clock arrival of ``clk`` at SS (ps, midway between early and late):

.. list-table::
   :header-rows: 1

   * - Column
     - Top registers, mean
     - Its lanes' registers, mean
     - Difference
   * - 0 (lanes 0 and 4)
     - 515.3
     - 523.2
     - -7.8
   * - 1 (lanes 1 and 5)
     - 514.6
     - 520.7
     - -6.1
   * - 2 (lanes 2 and 6)
     - 507.6
     - 514.9
     - -7.3
   * - 3 (lanes 3 and 7)
     - 495.2
     - 513.1
     - -17.9

The tree builder's matching after the tree estimated each lane's registers
at the lane pin plus its view's slowest path less 15 ps, about 7 ps early,
and left column 3 alone because its gap at the placement stage (4.7 ps) was
under the 8 ps at which it adds delay. At FF the differences are -7.3, -5.8,
-6.2 and -13.7 ps. The skew over all lane registers is 30.4 ps at SS and
21.4 ps at FF, and each lane's SRAM clock pins lead its registers by 30.1 ps
at FF (28.9 to 32.2), as planned. Both misses stand in signoff/pending.
